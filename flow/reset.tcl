# Reset repeaters of the routed top. Each partition's rst_n pin gets a chain of repeaters of its own
# from the root of the reset tree, the net that the internal reset's gate drives, along the west
# strip. The partitions are closed with rst_n arriving 3.0 ns after their registers' mean clock, and
# the tree that the repair builds for the frame builder's registers does not know that budget, so
# the partitions' pins leave it. New repeaters take free sites only, no cell moves, and the router
# rewires the nets that change. The stage stops if a pin's new arrival is later than its old one.
set previous route
set stage reset
source flow/open.tcl
stage_checks {placement power_grid clocked timed routed route_violations antennas}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the net above a pin's buffers
proc root_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# rst_n arrival at each partition's pin, slow corner, placement estimate of the wires
proc reset_arrivals {label} {
  global block_count
  estimate_parasitics -placement
  set arrivals {}
  for {set copy 0} {$copy < $block_count} {incr copy} {
    set pin [get_pins u_station$copy/rst_n]
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    puts [format "reset %s: u_station%d rst_n arrival %.3f ns" $label $copy $arrival]
    lappend arrivals $arrival
  }
  return $arrivals
}

set partitions {}
for {set copy 0} {$copy < $block_count} {incr copy} {
  set inst [$block findInst u_station$copy]
  if {$inst eq "NULL"} {
    error "reset: no partition u_station$copy"
  }
  lappend partitions $inst
}

# the root: every partition's rst_n must come from one net above its buffers
set root ""
foreach inst $partitions {
  set net [root_net [[$inst findITerm rst_n] getNet]]
  if {$root eq ""} {
    set root $net
  } elseif {$net ne $root} {
    error "reset: [$inst getName] rst_n comes from [$net getName], not from [$root getName]"
  }
}
set root_driver [[driver_of $root] getInst]
set root_box [$root_driver getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
puts [format "reset: root %s, driven by %s (%s) at (%.1f, %.1f)" [$root getName] [$root_driver getName] \
  [[$root_driver getMaster] getName] [um $root_x] [um $root_y]]
set before [reset_arrivals "before"]

# free sites of the strip, row by row: fillers go, and are placed again once the repeaters stand
set master [[ord::get_db] findMaster $reset_repeater]
if {$master eq "NULL"} {
  error "reset: no cell $reset_repeater"
}
set width [$master getWidth]
set strip_low [expr {round($core_margin * $dbu)}]
set strip_high [expr {round([[[lindex $partitions 0] getBBox] xMin] - $partition_halo * $dbu)}]
foreach inst $partitions {
  set edge [expr {round([[$inst getBBox] xMin] - $partition_halo * $dbu)}]
  if {$edge < $strip_high} {
    set strip_high $edge
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $strip_high || [$box xMax] <= $strip_low} continue
  if {[dict exists $rows [$box yMin]]} {
    error "reset: two rows at [um [$box yMin]] um in the strip"
  }
  dict set rows [$box yMin] [list $row {}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $strip_high || [$box xMax] <= $strip_low} continue
  if {[dict exists $rows [$box yMin]]} {
    lassign [dict get $rows [$box yMin]] row used
    dict set rows [$box yMin] [list $row [lappend used [list [$box xMin] [$box xMax]]]]
  }
}
puts [format "reset: %d fillers taken out, %d rows in the strip from %.2f to %.2f um" $removed [dict size $rows] \
  [um $strip_low] [um $strip_high]]

# the free site nearest a point, in the strip; the cell takes it at once
proc place_repeater {name x y} {
  global block master width rows strip_low strip_high
  set best ""
  dict for {row_y entry} $rows {
    lassign $entry row used
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy > [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans [lsort -integer -index 0 $used]
    set row_box [$row getBBox]
    set start [expr {max($strip_low, [$row_box xMin])}]
    set end [expr {min($strip_high, [$row_box xMax])}]
    foreach span [concat $spans [list [list $end $end]]] {
      lassign $span low high
      # the gap from start to low, site-aligned
      set first [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set last [expr {$low - $width}]
      if {$last >= $first} {
        set cx [expr {$x - $width / 2}]
        set at [expr {$cx < $first ? $first : ($cx > $last ? $last : $cx)}]
        set at [expr {$origin + (($at - $origin) / $site) * $site}]
        if {$at < $first} {
          set at $first
        }
        set cost [expr {$dy + abs($at + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $dy $cost $row_y $at]
        }
      }
      if {$high > $start} {
        set start $high
      }
    }
  }
  if {$best eq ""} {
    error "reset: no free site for $name"
  }
  lassign $best - - row_y at
  lassign [dict get $rows $row_y] row used
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  dict set rows $row_y [list $row [lappend used [list $at [expr {$at + $width}]]]]
  return $inst
}

global_route -start_incremental

# one chain a partition, repeaters evenly from the root to the pin, none further apart than the step
set step [expr {round($reset_repeater_step * $dbu)}]
set column [expr {$strip_high - $width}]
set added 0
foreach inst $partitions {
  set copy [string range [$inst getName] [string length u_station] end]
  set pin [$inst findITerm rst_n]
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [expr {abs($pin_y - $root_y) + abs([$pin_box xMin] - $root_x)}]
  set count [expr {max(1, int(ceil(double($distance) / $step)))}]

  # the pin leaves its branch, and buffers left with no load go
  set old [$pin getNet]
  touch $old
  $pin disconnect
  while {[llength [loads_of $old]] == 0 && [driver_of $old] ne "" && [is_buffer [[driver_of $old] getInst]]} {
    set buffer [[driver_of $old] getInst]
    set above [[$buffer findITerm A] getNet]
    puts "reset: [$buffer getName] drove only u_station$copy rst_n, taken out"
    touch $above
    odb::dbInst_destroy $buffer
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    set touched [lsearch -all -inline -not -exact $touched $old]
    odb::dbNet_destroy $old
    set old $above
  }

  set net $root
  touch $root
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$root_y + ($pin_y - $root_y) * $index / $count}]
    set x [expr {$index == 0 ? $root_x : $column}]
    set repeater [place_repeater "reset_rep_${copy}_$index" $x $y]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "reset_chain_${copy}_$index"]
    [$repeater findITerm X] connect $net
    touch $net
    set box [$repeater getBBox]
    puts [format "reset: u_station%s repeater %d at (%.2f, %.2f)" $copy $index [um [$box xMin]] [um [$box yMin]]]
    incr added
  }
  $pin connect $net
}
global_connect

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "reset: $added repeaters added, [llength $touched] nets rerouted"
set after [reset_arrivals "after"]
foreach was $before now $after copy [lsearch -all $before *] {
  if {$now > $was} {
    error [format "reset: u_station%d rst_n arrives later with its chain (%.3f against %.3f ns)" $copy $now $was]
  }
}

filler_placement $fillers
global_connect
detailed_route -output_drc $build/reports/reset.drc -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

write_db $build/reset.odb
write_def $build/reset.def
