read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# only the wires of the reset repeaters' nets, the tree's root included, over the cells, without the grid
proc on_chain {net} {
  foreach iterm [$net getITerms] {
    if {[string match reset_rep_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[on_chain $net]} {
    incr kept
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
if {$kept == 0} {
  error "reset picture: no net of a reset repeater in $::env(PICTURE_DEF)"
}
puts "reset picture: $kept nets"
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
