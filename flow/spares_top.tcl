# Groups beside each link's input register, beside each partition's survivor pins, along the
# channels, and on a grid over both strips. The grid leaves out the frame builder's core, whose
# routing is the tightest of the die.
set points {}
proc spare_point {group x y cells} {
  global points
  spare_group $group $x $y $cells
  lappend points [list $x $y]
}

# beside each link's input register
for {set station 0} {$station < $block_count} {incr station} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "u_link$station.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no cells of u_link$station"
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
  spare_point "w$station" $x $y $spare_link_cells
}

# beside each partition's survivor pins, and along the channel south of it
for {set station 0} {$station < $block_count} {incr station} {
  set partition [$block findInst "u_station$station"]
  lassign [[$partition findITerm surv_valid] getAvgXY] found x y
  if {!$found} {
    error "spares: surv_valid of u_station$station has no place"
  }
  set box [$partition getBBox]
  spare_point "e$station" [expr {[$box xMax] / double($dbu) + $partition_halo + $spare_pin_offset}] \
    [expr {$y / double($dbu)}] $spare_pin_cells
  if {$station == $block_count - 1} {
    continue
  }
  set below [[$block findInst "u_station[expr {$station + 1}]"] getBBox]
  set channel_y [expr {([$below yMax] + [$box yMin]) / 2.0 / $dbu}]
  foreach share {0.25 0.5 0.75} part {a b c} {
    spare_point "c$station$part" [expr {([$box xMin] + $share * ([$box xMax] - [$box xMin])) / double($dbu)}] \
      $channel_y $spare_cells
  }
}

# grid over both strips
set core [$block getCoreArea]
set partition_box [[$block findInst u_station0] getBBox]
set strips [list \
  west [expr {([$core xMin] + [$partition_box xMin]) / 2.0 / $dbu}] \
  east [expr {([$partition_box xMax] + [$core xMax]) / 2.0 / $dbu}]]
set index 0
foreach {strip x} $strips {
  for {set y [expr {[$core yMin] / double($dbu) + $spare_pitch / 2}]} {$y < [$core yMax] / double($dbu)} \
      {set y [expr {$y + $spare_pitch}]} {
    if {$strip eq "east" && $y > [lindex $frame_core 0] && $y < [lindex $frame_core 1]} {
      continue
    }
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) < $spare_pitch / 2 && abs([lindex $point 1] - $y) < $spare_pitch / 2} {
        set near 1
      }
    }
    if {!$near} {
      spare_point "g$index" $x $y $spare_cells
      incr index
    }
  }
}
