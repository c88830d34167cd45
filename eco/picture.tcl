read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# only the wires of the nets that the ECO made, over the cells, without the grid
foreach net [[ord::get_db_block] getNets] {
  if {![string match eco_* [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
