# The routed partition with its count compare turned round: an inverter after the compare's driver
# and one in front of each of its loads keep the function, and the nearest net with the survivor
# register's cone is then the inverted one. The quality ECO takes its other branch on this case.
set previous base
set stage case
source flow/open.tcl
stage_checks {placement power_grid clocked timed}

set block [ord::get_db_block]

# compare as the quality ECO found it on the same base
set log [open $::env(QUALITY_ECO_LOG)]
set found [regexp -all -inline -line {^eco: count compare (\S+) at (\S+) \((\S+)\), fanout (\d+)$} [read $log]]
close $log
if {[llength $found] != 5} {
  error "case: [expr {[llength $found] / 5}] count compare lines in $::env(QUALITY_ECO_LOG), 1 expected"
}
lassign $found -> compare_name driver_name master_name fanout
set compare [$block findNet $compare_name]
if {$compare eq "NULL"} {
  error "case: no net $compare_name in the base"
}
set driver ""
set loads {}
foreach iterm [$compare getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {$driver eq "" || [[$driver getInst] getName] ne $driver_name
    || [[[$driver getInst] getMaster] getName] ne $master_name || [llength $loads] != $fanout} {
  error "case: $compare_name in the base is not the compare of the log ($driver_name, $master_name, fanout $fanout)"
}

# each new inverter starts on the pin it serves
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set added {}
proc add_inverter {name iterm input output} {
  global block inverter added
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set inst [odb::dbInst_create $block $inverter $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend added $inst
}

# The compare's wire is removed, since it still runs to the loads that now leave the net.
set wire [$compare getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set inverted [odb::dbNet_create $block inverted_compare_n]
add_inverter inverted_compare $driver $compare $inverted

# CASE_UNINVERTED_LOAD leaves the first load on the inverted net without its inverter, so that the
# case is no longer equivalent to the RTL.
set uninverted [expr {[info exists ::env(CASE_UNINVERTED_LOAD)] && $::env(CASE_UNINVERTED_LOAD)}]
set index 0
foreach iterm $loads {
  $iterm disconnect
  if {$uninverted && $index == 0} {
    $iterm connect $inverted
    puts "case: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left on [$inverted getName] without its inverter"
  } else {
    set net [odb::dbNet_create $block inverted_compare_load_$index]
    add_inverter inverted_compare_load_$index $iterm $inverted $net
    $iterm connect $net
  }
  incr index
}

# The fillers make way for the new cells and come back after them. Every other cell is held in
# place meanwhile. The fillers are removed by name, because remove_fillers also takes the decap
# cell that the router left.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    odb::dbInst_destroy $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $fillers
check_placement -verbose

file mkdir $build/case
write_db $build/case/base.odb
write_verilog $build/case/base.v
puts "case: $compare_name inverted after $driver_name onto inverted_compare_n and again before\
  [expr {[llength $added] - 1}] of its $fanout loads, [llength $added] inverters placed"
