read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the nets on the spare gates that the ECO connected, the cut and the quality bits among them
set kept {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match spare_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      lappend kept [$net getName]
    }
  }
}
set kept [lsort -unique $kept]
puts "picture: [llength $kept] nets: $kept"

# only their wires over the cells, without the grid, framed around their pins
set area {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$net getName] ni $kept} {
    odb::dbWire_destroy $wire
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set area [expr {$area eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : \
      [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
        [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]}]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
lassign $area x0 y0 x1 y1
save_image -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] \
  -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
