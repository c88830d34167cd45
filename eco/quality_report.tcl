# Paths through the quality gating of the ECO'd partition, from the extracted parasitics: setup at
# the slow corner and hold at the fast one, at each gate and at the survivor register.
set stage quality_report
source eco/open_final.tcl

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  error "quality: no pin $name on [get_full_name $cell]"
}

# the spare gates that the ECO connected: an output on a net other than a spare tie net
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match *sdfrbp* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [string match spare_* [$net getName]]} {
      continue
    }
    set output [get_pins $name/[[$iterm getMTerm] getName]]
    set late [find_timing_paths -through $output -path_delay max -scene slow]
    set early [find_timing_paths -through $output -path_delay min -scene fast]
    puts [format "quality %s (%s): slew %.3f ns, setup slack %.3f ns, hold slack %.3f ns" $name $master \
      [get_property $output slew_max] [get_property $late slack] [get_property $early slack]]
    incr gates
  }
}
if {!$gates} {
  error "quality: no connected spare gate"
}

foreach pattern {u_slots.surv_valid* u_slots.surv_record*} {
  set pins [lmap cell [get_cells $pattern] {pin_of $cell D}]
  set late [find_timing_paths -to $pins -path_delay max -scene slow]
  set early [find_timing_paths -to $pins -path_delay min -scene fast]
  puts [format "quality register %s: setup slack %.3f ns, hold slack %.3f ns" $pattern [get_property $late slack] [get_property $early slack]]
}
