# Quality-0 rule on the routed partition, in metal only. The survivor decision's count compare is
# gated with the OR of the four quality bits, at its driver and ahead of every copy, so that
# surv_valid and every record bit follow it together. Spare cells of one group do the gating; no
# cell is added, moved or resized, and the router rewires the nets that change.
set previous base
set stage eco
source flow/open.tcl
stage_checks {placement power_grid clocked timed routed}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# inversion from an input pin to the output, by cell function; 0 where the cell is not unate
proc pin_sense {inst pin} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_buf_* - sg13g2_and2_* - sg13g2_and3_* - sg13g2_and4_* - sg13g2_or2_* - sg13g2_or3_* -
    sg13g2_or4_* - sg13g2_dlygate* { return 1 }
    sg13g2_inv_* - sg13g2_nand2_* - sg13g2_nand2b_* - sg13g2_nand3_* - sg13g2_nand3b_* - sg13g2_nand4_* -
    sg13g2_nor2_* - sg13g2_nor2b_* - sg13g2_nor3_* - sg13g2_nor4_* - sg13g2_a21oi_* - sg13g2_o21ai_* -
    sg13g2_a22oi_* - sg13g2_a221oi_* - sg13g2_a21boi_* {
      if {[string match *b_* $master] && [string match *_N $pin]} { return 1 }
      return -1
    }
    sg13g2_a21o_* - sg13g2_o21a_* - sg13g2_a22o_* - sg13g2_a221o_* { return 1 }
    sg13g2_a21bo_* { return [expr {[string match *_N $pin] ? -1 : 1}] }
  }
  return 0
}

# Walks the combinational fanout of a net to register pins, with the sense of each path. Returns a
# dict of endpoint pin to the set of senses seen, and fails on a cell that is not unate.
proc fanout_cone {start} {
  set endpoints [dict create]
  set todo [list [list $start 1]]
  set seen [dict create]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net sense
    set todo [lrange $todo 1 end]
    set key "[$net getId]/$sense"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst]} {
        dict lappend endpoints "[plain_name $inst]/$pin" $sense
        continue
      }
      set step [pin_sense $inst $pin]
      if {$step == 0} {
        error "eco: [plain_name $inst] ([[$inst getMaster] getName]) on the cone of [plain_name $start] is not unate"
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] [expr {$sense * $step}]]
        }
      }
    }
  }
  return $endpoints
}

# combinational fanin nets of a pin, back to registers and ports
proc fanin_nets {iterm} {
  set nets {}
  set todo [list [$iterm getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    set source [driver_of $net]
    if {$source eq "" || [is_register [$source getInst]]} {
      continue
    }
    foreach input [[$source getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend todo [$input getNet]
      }
    }
  }
  return $nets
}

# nets on the combinational fanout of a net
proc fanout_nets {start} {
  set nets [list $start]
  set todo [list $start]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [lsearch -exact $nets $next] < 0} {
          lappend nets $next
          lappend todo $next
        }
      }
    }
  }
  return $nets
}

# the survivor register: surv_valid and the 47 record bits
set record_bits 48
set record_flops {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match {u_slots.surv_valid$*} $name]} {
    set valid_flop $inst
  }
  if {[string match {u_slots.surv_valid$*} $name] || [string match {u_slots.surv_record\[*\]$*} $name]} {
    lappend record_flops $inst
  }
}
set record_pins [lsort [lmap inst $record_flops {string cat [plain_name $inst] /D}]]
if {[llength $record_pins] != $record_bits} {
  error "eco: [llength $record_pins] survivor register bits found, $record_bits expected"
}
set valid_pin "[plain_name $valid_flop]/D"

# a net's cone when it is exactly the register's D pins, all of them, with one sense each
proc exact_cone {net} {
  global record_pins
  if {[catch {fanout_cone $net} cone]} {
    return ""
  }
  if {[lsort [dict keys $cone]] ne $record_pins} {
    return ""
  }
  dict for {pin senses} $cone {
    if {[llength [lsort -unique $senses]] != 1} {
      return ""
    }
  }
  return $cone
}

# The count compare is the net nearest the register with that cone. Nets in the compare's own
# fanin have the same cone, so of these the one with no such net downstream is taken.
set candidates {}
foreach net [fanin_nets [$valid_flop findITerm D]] {
  set source [driver_of $net]
  if {$source ne "" && ![is_register [$source getInst]] && [exact_cone $net] ne ""} {
    lappend candidates $net
  }
}
set nearest {}
foreach net $candidates {
  set downstream 0
  foreach other $candidates {
    if {$other ne $net && [lsearch -exact [fanin_nets [driver_of $other]] $net] >= 0} {
      set downstream 1
    }
  }
  if {!$downstream} {
    lappend nearest $net
  }
}
if {[llength $nearest] != 1} {
  error "eco: [llength $nearest] nearest nets with the survivor register's cone: [lmap net $nearest {plain_name $net}]"
}
set compare [lindex $nearest 0]
set compare_driver [driver_of $compare]
set ahead {}
foreach net [fanin_nets $compare_driver] {
  set source [driver_of $net]
  if {$source ne "" && [is_register [$source getInst]]} {
    lappend ahead [regsub {\[.*} [plain_name [$source getInst]] {}]
  }
}
set ahead [lsort -unique $ahead]
puts "eco: count compare [plain_name $compare] at [plain_name [$compare_driver getInst]]\
  ([[[$compare_driver getInst] getMaster] getName]), fanout [expr {[llength [$compare getITerms]] - 1}]"
puts "eco: registers ahead of it: $ahead"
if {[lsearch -glob $ahead {u_slots.decision_count*}] < 0} {
  error "eco: no decision count ahead of [plain_name $compare], so it is not the count compare"
}

# Quality bits from the slot multiplexer: at each quality bit of the record, the input of the D
# gate that is off the compare's cone. The record register's own inputs depend on the compare.
set quality_lsb 20
set compare_nets [fanout_nets $compare]
set quality {}
for {set bit $quality_lsb} {$bit < $quality_lsb + 4} {incr bit} {
  set flop [lsearch -inline -glob $record_flops [string map {[ \\[ ] \\]} "*surv_record\[$bit\]*"]]
  if {$flop eq ""} {
    set flop [$block findInst "u_slots.surv_record\[$bit\]\$_DFF_PP0_"]
  }
  set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
  set found {}
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [lsearch -exact $compare_nets [$input getNet]] < 0} {
      lappend found [list [$input getNet] [pin_sense $gate [[$input getMTerm] getName]]]
    }
  }
  if {[llength $found] != 1} {
    error "eco: record bit $bit: [llength $found] inputs off the compare's cone at [plain_name $gate]"
  }
  lassign [lindex $found 0] net bit_sense
  puts "eco: quality bit [expr {$bit - $quality_lsb}] on [plain_name $net], [expr {$bit_sense < 0 ? {inverted} : {true}}],\
    fanout [expr {[llength [$net getITerms]] - 1}]"
  if {$bit_sense >= 0} {
    error "eco: quality bit [plain_name $net] is not inverted, and the gating takes inverted bits"
  }
  lappend quality $net
}

# The cut is the compare, or the net on a named pin for the check of the script itself.
# ECO_UNCHECKED_CUT skips the cone check and the routing, only to write the netlist of a wrong
# cut for the equivalence check's bad input.
set cut $compare
if {[info exists ::env(ECO_CUT_AT)]} {
  lassign [split $::env(ECO_CUT_AT) /] cut_inst cut_pin
  set cut [[[$block findInst $cut_inst] findITerm $cut_pin] getNet]
}
set unchecked [expr {[info exists ::env(ECO_UNCHECKED_CUT)] && $::env(ECO_UNCHECKED_CUT)}]
set cone [exact_cone $cut]
if {$cone eq ""} {
  set reached [expr {[catch {fanout_cone $cut} found] ? "none" : [llength [dict keys $found]]}]
  set message "eco: cone check: the fanout of [plain_name $cut] is not exactly the D pins of the survivor register\
    ($reached of $record_bits pins reached, with one sense each)"
  if {!$unchecked} {
    error $message
  }
  puts "$message; going on unchecked"
  set sense 1
} else {
  set sense [lindex [dict get $cone $valid_pin] 0]
  puts "eco: cone check: [plain_name $cut] reaches exactly the $record_bits D pins of the survivor register"
}
puts "eco: cut [plain_name $cut], [expr {$sense > 0 ? {true} : {inverted}}] survival at surv_valid"

# first unused spare of a kind in a group
proc spare {group kind} {
  global block used
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_${group}_${kind}_*" $name] && $name ni $used} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    error "eco: no spare $kind left in group $group"
  }
  set name [lindex [lsort -dictionary $found] 0]
  lappend used $name
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  return $inst
}

# moves a pin to a net, and marks both nets for rerouting
proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  lappend touched $net
  return $net
}

# The group nearest the quality bits' drivers and loads, since the bits come late from the slot
# multiplexer and the buf_8 drives the cut's loads from wherever it is.
set points {}
foreach net $quality {
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
  }
}
set group ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_mux2_} [$inst getName] -> name]} {
    lassign [$inst getLocation] x y
    set distance 0
    foreach point $points {
      set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$group eq "" || $distance < $group_distance} {
      set group $name
      set group_distance $distance
    }
  }
}
puts [format "eco: spare group %s, %.1f um from the %d pins on average" $group \
  [expr {$group_distance / double($dbu) / [llength $points]}] [llength $points]]

# The mux passes the compare where q0 | q1, and otherwise the compare gated by q2 | q3, so that
# each quality bit meets at most three gates. The compare itself is early. A buf_8 drives the
# cut's loads, which the spare mux is too weak for.
global_route -start_incremental
lassign $quality qn0 qn1 qn2 qn3
set compare_raw [new_net eco_quality_compare]
rewire [driver_of $cut] $compare_raw

set high01 [new_net eco_quality_any01]
set gate [spare $group nand2_1]
rewire [$gate findITerm A] $qn0
rewire [$gate findITerm B] $qn1
rewire [$gate findITerm Y] $high01

set low23 [new_net eco_quality_low23]
set gate [spare $group and2_1]
rewire [$gate findITerm A] $qn2
rewire [$gate findITerm B] $qn3
rewire [$gate findITerm X] $low23

set gated [new_net eco_quality_gated23]
if {$sense > 0} {
  # cut & (q2 | q3)
  set inverted [new_net eco_quality_compare_n]
  set gate [spare $group inv_1]
  rewire [$gate findITerm A] $compare_raw
  rewire [$gate findITerm Y] $inverted
  set gate [spare $group nor2_1]
  rewire [$gate findITerm A] $inverted
  rewire [$gate findITerm B] $low23
  rewire [$gate findITerm Y] $gated
} else {
  # cut | (qn2 & qn3)
  set gate [spare $group or2_1]
  rewire [$gate findITerm A] $compare_raw
  rewire [$gate findITerm B] $low23
  rewire [$gate findITerm X] $gated
}

set selected [new_net eco_quality_selected]
set gate [spare $group mux2_1]
rewire [$gate findITerm S] $high01
rewire [$gate findITerm A0] $gated
rewire [$gate findITerm A1] $compare_raw
rewire [$gate findITerm X] $selected

set gate [spare $group buf_8]
rewire [$gate findITerm A] $selected
rewire [$gate findITerm X] $cut
puts "eco: [llength $used] spares used: [lsort $used]"

if {$unchecked} {
  stage_checks {placement power_grid clocked timed}
  write_verilog $build/unchecked.v
  puts "eco: netlist of an unchecked cut written, not routed"
  exit
}

# the cut's paths at the slow corner, from placement estimates
estimate_parasitics -placement
set path [find_timing_paths -through [get_nets [plain_name $cut]] -path_delay max -scene slow]
puts [format "eco: slack through the cut %.3f ns at the slow corner, placement estimate" [get_property $path slack]]

# ECO_NETLIST_ONLY ends the run here with the gated netlist, for a case whose own new nets were
# never routed.
if {[info exists ::env(ECO_NETLIST_ONLY)] && $::env(ECO_NETLIST_ONLY)} {
  stage_checks {placement power_grid clocked timed}
  write_verilog $build/eco.v
  puts "eco: netlist written, not routed"
  exit
}

# every net that changed is routed anew
set nets {}
foreach net $touched {
  if {[$net getName] ni [lmap item $nets {$item getName}]} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
global_route -end_incremental
puts "eco: [llength $used] spares used, [llength $nets] nets rerouted: [lsort [lmap net $nets {plain_name $net}]]"

detailed_route -output_drc $build/reports/eco.drc -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
