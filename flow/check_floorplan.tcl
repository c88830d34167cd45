source flow/kit.tcl
source flow/station.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0
proc verdict {name pass detail} {
  global misses
  if {$pass} {
    puts "check $name: pass, $detail"
  } else {
    puts "check $name: miss, $detail"
    incr misses
  }
}
proc microns {value} {
  expr {$value / 1000.0}
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# targets of the specification
set utilization_range {45.0 55.0}
set aspect_range {1.4 1.6}
set least_halo 5.0
set memory_count 4
set west_targets {clk rst_n cand_valid cand_data* cfg_threshold* scan_en test_mode scan_in* bist_start}
set east_targets {surv_valid surv_data* scan_out* bist_done bist_fail}
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set grid_layers {Metal1 Metal5 TopMetal1}
set memory_strap_layer Metal5
set core_metal5_straps 0
set longest_chain 1000
regexp {STATION_CHAINS\s*=\s*(\d+)} [read [open rtl/hsa_pkg.sv]] -> chain_target

# outline and utilization
set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set used 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend memories $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f%% of %.0f um2 (cells and macros), target %s%%" $utilization $core_area [join $utilization_range " to "]]
verdict aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "core %.1f x %.1f um, %.2f:1" [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]] $aspect]

# memories: count, place, orientation and pins facing the core's centre
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set placed_right 1
set facing 1
set orientations {}
foreach inst $memories {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set north [expr {$y0 > $core_middle}]
  set expected [expr {$north ? "R0" : "MX"}]
  lappend orientations "[$inst getName] [$inst getOrient]"
  if {[$inst getOrient] ne $expected || $x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set placed_right 0
  }
  foreach other $memories {
    if {$other ne $inst && [overlaps [box [$inst getBBox]] [box [$other getBBox]]]} {
      set placed_right 0
    }
  }
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lassign [box [$iterm getBBox]] px0 py0 px1 py1
      set pin_y [expr {$pin_y + ($py0 + $py1) / 2.0}]
      incr pins
    }
  }
  if {!$pins || ($pin_y / $pins - ($y0 + $y1) / 2.0) * ($core_middle - ($y0 + $y1) / 2.0) <= 0} {
    set facing 0
  }
}
verdict memories [expr {[llength $memories] == $memory_count && $placed_right}] \
  "[llength $memories] of $memory_count inside the core, apart, R0 north and MX south: [join $orientations {, }]"
verdict memory_pins $facing "signal pins of every memory face the core's centre"

# keep-outs around the memories
set halo [expr {round($macro_halo * 1000)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [box [$inst getBBox]]
  foreach memory $memories {
    lassign [box [$memory getBBox]] x0 y0 x1 y1
    if {[overlaps $cell [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {$macro_halo >= $least_halo && ![llength $intruders]}] \
  "halo $macro_halo um (at least $least_halo), [llength $intruders] cells inside: [lrange $intruders 0 4]"

# pin sides and layers
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
foreach {side targets edge} [list west $west_targets $die_x0 east $east_targets $die_x1] {
  foreach port [get_ports $targets] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {($side eq "west" && [$shape xMin] != $edge) || ($side eq "east" && [$shape xMax] != $edge)} {
          lappend wrong_side [$bterm getName]
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend wrong_layer [$bterm getName]
        }
      }
    }
  }
}
set signal_ports [expr {[llength [get_ports $west_targets]] + [llength [get_ports $east_targets]]}]
set all_signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr all_signal_ports
  }
}
verdict pin_sides [expr {![llength $wrong_side] && $signal_ports == $all_signal_ports}] \
  "$signal_ports ports, links, scan inputs and the self-test start west, survivors, scan outputs and the self-test results east; off their edge: [lrange $wrong_side 0 4]"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict pin_layers [expr {![llength $wrong_layer] && $supply_layers eq $supply_pin_layer}] \
  "signal pins at most $top_signal_layer, off: [lrange $wrong_layer 0 4]; supply pins on $supply_layers"

# supply grid: Metal1 rails, TopMetal1 straps that are the supply pins, Metal5 straps over the memories
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Shapes shorter than 10 um are the landing pads of via stacks, not straps.
set least_strap 10000
set off_grid {}
set rails 0
set top_straps 0
set core_straps 0
set memory_straps {}
foreach net {VDD VSS} {
  set pin_boxes {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pin_boxes [box $shape]
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      lassign [box $shape] sx0 sy0 sx1 sy1
      set memory ""
      foreach inst $memories {
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        if {$sx0 >= $x0 - $halo && $sy0 >= $y0 - $halo && $sx1 <= $x1 + $halo && $sy1 <= $y1 + $halo} {
          set memory [$inst getName]
        }
      }
      if {[$shape isVia]} {
        if {$memory ne "" && [via_layers $shape] eq [list Metal4 $memory_strap_layer]} {
          dict lappend memory_straps $memory $net:via
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$layer ni $grid_layers} {
        lappend off_grid "$net $layer"
      } elseif {$length < $least_strap} {
        continue
      } elseif {$layer eq "Metal1"} {
        incr rails
      } elseif {$layer eq $supply_pin_layer} {
        incr top_straps
        if {[$shape getDX] > [$shape getDY] || [$shape yMin] > $core_y0 || [$shape yMax] < $core_y1
            || [box $shape] ni $pin_boxes} {
          lappend off_grid "$net $layer strap at x [microns [$shape xMin]] is no full-height pin"
        }
      } elseif {$layer eq $memory_strap_layer && $memory ne ""} {
        dict lappend memory_straps $memory $net:strap
      } else {
        incr core_straps
      }
    }
  }
}
set bare_memories {}
foreach inst $memories {
  set found [expr {[dict exists $memory_straps [$inst getName]] ? [dict get $memory_straps [$inst getName]] : {}}]
  foreach item {VDD:strap VSS:strap VDD:via VSS:via} {
    if {$item ni $found} {
      lappend bare_memories "[$inst getName] $item"
    }
  }
}
set off_grid [lsort -unique $off_grid]
verdict grid_layers [expr {![llength $off_grid] && ![llength $bare_memories] && $rails && $top_straps
  && $core_straps == $core_metal5_straps}] \
  "$rails Metal1 rails, $top_straps $supply_pin_layer straps, $core_straps $memory_strap_layer straps off the memories\
  ($core_metal5_straps allowed); shapes off $grid_layers and straps that are no full-height pin: [lrange $off_grid 0 3];\
  memories without $memory_strap_layer straps or their Metal4 vias: [lrange $bare_memories 0 3]"

# routing layers: the flow's setting, and any wire already routed
set highest [lindex [split $signal_layers -] end]
set clock_highest [lindex [split $clock_layers -] end]
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict routing_layers [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level
  && [[$tech findLayer $clock_highest] getRoutingLevel] <= $top_level && ![llength $high_wires]}] \
  "signals $signal_layers, clocks $clock_layers, wires above $top_signal_layer: [llength $high_wires]"

# scan chains, traced from each scan_in through buffers and inverter pairs to scan_out
proc through_buffers {net} {
  set reached {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet] $inverted
      } elseif {[regexp {^sg13g2_inv} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } else {
        lappend reached $iterm $inverted
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached $bterm $inverted
      }
    }
  }
  return $reached
}

# the placer may size a scan flop up, so any drive of it counts
set scan_family [regsub {_[0-9]+$} $scan_flop ""]
set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ${scan_family}_* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^sg13g2_(df|dl[hl]|sdfbb)} $name]} {
    lappend other_flops [$inst getName]
  }
}
set lengths {}
set broken {}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next {}
    foreach {item inverted} [through_buffers $net] {
      if {[$item getTypeName] eq "dbBTerm"} {
        if {[$item getName] eq "scan_out\[$chain\]" && !$inverted} {
          set ended 1
        }
      } elseif {[[$item getMTerm] getName] eq "SCD" && !$inverted} {
        lappend next [$item getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    lappend broken $chain
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
verdict scan_chains [expr {$chains == $chain_target && ![llength $broken] && !$unchained && ![llength $other_flops]
  && [tcl::mathfunc::max {*}$lengths 0] <= $longest_chain}] \
  "$chains chains of $chain_target, lengths $lengths (at most $longest_chain), broken: $broken, flops off the chains: $unchained, plain flops: [llength $other_flops], memories are on no chain"

set reached_flops 0
foreach {item inverted} [through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[$item getTypeName] eq "dbITerm" && !$inverted && [[$item getMTerm] getName] eq "SCE"
      && [dict exists $scan_flops [[$item getInst] getName]]} {
    incr reached_flops
  }
}
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      lappend queue [[lindex [lsearch -all -inline -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] ""] 0] getNet]
    }
  }
}
verdict scan_enable [expr {$reached_flops == [dict size $scan_flops] && $widest <= 9}] \
  "scan_en reaches $reached_flops of [dict size $scan_flops] scan flops through buffers, widest net $widest pins"

if {$misses} {
  error "$misses floorplan and scan checks missed"
}
