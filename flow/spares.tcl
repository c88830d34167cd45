# Spare groups for late changes in metal. Each group lies in one or two rows at a point that the
# level's own file chooses. Gates, diodes and ties are placed firm and dont_touch. Flops are placed
# firm but stay free of dont_touch, since the tree builder stops on a dont_touch sink, and they are
# kept by the chains and the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]

# the reset that most flops take
set resets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      dict incr resets [$net getName]
    }
  }
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]

# rows and what the spares already hold of them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]

proc spare_slot {x y width} {
  global rows taken
  set best {}
  set best_distance {}
  foreach entry $rows {
    lassign $entry row x_min y_min x_max y_max
    if {$x_max - $x_min < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {min(max($x, $x_min), $x_max - $width)}]
    set left [expr {$x_min + (($left - $x_min) / $site) * $site}]
    set right [expr {$left + $width}]
    set free 1
    foreach span [expr {[dict exists $taken $y_min] ? [dict get $taken $y_min] : {}}] {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set distance [expr {abs($y_min - $y) + abs($left - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row $left $y_min $right]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no room for $width at ($x $y)"
  }
  lassign $best row left bottom right
  dict lappend taken $bottom [list $left $right]
  return [list $left $bottom [$row getOrient]]
}

# $cells is a list of masters; each group's cells go into two lines of about equal width
set spare_count 0
set spare_flops 0
set tie_count 0
proc spare_group {group x y cells} {
  global block db dbu clock_net scan_net reset_net scan_flop spare_count spare_flops tie_count
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set masters [lmap cell $cells {$db findMaster $cell}]
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set lines {{} {}}
  set widths {0 0}
  foreach master $masters {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $master]]
    lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
  }

  set inputs {}
  set untouchable {}
  set index 0
  foreach line $lines width $widths offset {0 1} {
    if {![llength $line]} {
      continue
    }
    set row_height [[lindex $line 0] getHeight]
    lassign [spare_slot [expr {$x - $width / 2}] [expr {$y + $offset * $row_height}] $width] left bottom orient
    foreach master $line {
      set kind [string map {sg13g2_ {}} [$master getName]]
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      incr index
      incr spare_count
      if {[$master getName] eq $scan_flop} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $scan_net
        lappend inputs [$inst findITerm D]
        incr spare_flops
        continue
      }
      lappend untouchable $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal] || [$master getName] eq "sg13g2_antennanp"} {
          lappend inputs $iterm
        }
      }
    }
  }

  # inputs tied low, eight to a tie cell, which sits at the group's first line
  set tie_master [$db findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    lassign [spare_slot $x $y [$tie_master getWidth]] left bottom orient
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tielo_$tie_count"]
    $tie setOrient $orient
    $tie setLocation $left $bottom
    $tie setPlacementStatus FIRM
    set net [odb::dbNet_create $block "spare_${group}_low_$tie_count"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend untouchable $tie
    incr tie_count
    incr spare_count
  }
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
}

source flow/spares_$::env(LEVEL).tcl
global_connect
puts "spares: $spare_count cells, $spare_flops flops, $tie_count ties"
