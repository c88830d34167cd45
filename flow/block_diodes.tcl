# OpenROAD's abstract of a hardened block has no antenna values, so a net across the block's edge can
# break the rule in the GDS while check_antennas passes. A diode goes beside each input pin of such a
# block and beside each gate that the block drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode]
set protected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $diode_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend protected $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend protected $sink
        }
      }
    }
  }
}

# each diode starts on its pin and is moved into a row by the legalizer
set count 0
foreach iterm $protected {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set cell [odb::dbInst_create $block $diode_master "antenna_block_$count"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  incr count
}
global_connect
detailed_placement
puts "antenna: $count diodes at the pins of [join $diode_blocks {, }]"

# A diode is a load, so a net that the repair left at the fanout limit of 8 would now pass it.
estimate_parasitics -placement
repair_design
detailed_placement
