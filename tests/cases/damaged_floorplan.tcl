# Writes a copy of the placed partition with one fault of each kind that the floorplan check
# must catch: a turned memory, a link pin on the east edge, a cell in a keep-out, a cut chain
# and a memory without its Metal5 supply straps.
source flow/kit.tcl
read_db $::env(BUILD)/place.odb
set block [ord::get_db_block]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set by_height [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $memories]
set south [lindex $by_height 0]
$south setPlacementStatus PLACED
$south setOrient R0

set die [$block getDieArea]
place_pin -pin_name cand_valid -layer Metal3 -location [list [expr {[$die xMax] / 1000.0}] 400.0] -pin_size {0.4 0.4}

set memory_box [[lindex $memories 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    $inst setLocation [$memory_box xMin] [expr {[$memory_box yMin] - 2000}]
    [$inst findITerm SCD] disconnect
    break
  }
}

set strapped [[lindex $by_height end] getBBox]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5" && [$shape getDX] > 10000
          && [$shape yMin] > [$strapped yMin] && [$shape yMax] < [$strapped yMax]
          && [$shape xMin] < [$strapped xMax] && [$shape xMax] > [$strapped xMin]} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}

write_db $::env(BUILD)/damaged.odb
