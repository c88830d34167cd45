# Mask and survivor-valid paths of the ECO'd top, at the slow corner from the extracted parasitics
# and at the fast corner for hold.
set stage mask_report
source eco/open_final.tcl

foreach gate [lsort [lmap cell [get_cells spare_e*_and2_1_*] {get_full_name $cell}]] {
  set mask [get_pins $gate/B]
  set valid [get_pins $gate/A]
  set net [get_nets -of_objects $mask]
  if {![llength $net] || [string match spare_* [get_full_name $net]]} {
    continue
  }
  set late [find_timing_paths -through $mask -path_delay max -scene slow]
  set early [find_timing_paths -through $mask -path_delay min -scene fast]
  set survivor [find_timing_paths -through $valid -path_delay max -scene slow]
  puts [format "mask %s: slew %.3f ns at the gate, setup slack %.3f ns, hold slack %.3f ns; survivor valid through the gate: setup slack %.3f ns" \
    $gate [get_property $mask slew_max] [get_property $late slack] [get_property $early slack] [get_property $survivor slack]]
}
