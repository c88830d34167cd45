# A grid of groups over the band between the memory rows, where the logic lies.
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  if {[$box yMin] / double($dbu) > $middle} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $macro_halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $macro_halo)}]
  }
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set band_height [expr {$band_top - $band_bottom}]

for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    spare_group "g$column$row" [expr {$core_left + ($column + 0.5) * $core_width / $spare_columns}] \
      [expr {$band_bottom + ($row + 0.5) * $band_height / $spare_rows}] $spare_cells
  }
}
