set previous place
set stage cts
source flow/open.tcl
stage_checks {placement power_grid clocked timed}

# gated nets that their own gate drives within the slew aim
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set direct_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate"] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= $clock_slew} {
    lappend direct_nets [get_full_name $net]
  }
}
puts "clock tree: [llength $direct_nets] gated nets driven by their gate alone"
if {[llength $direct_nets]} {
  set_cts_config -skip_nets $direct_nets
}

# The cells' fanout limit of 8 binds the tree as well, so no cluster takes more sinks.
# Roots are sized by their load, so a gate with a few sinks gets a small buffer.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout \
  -max_skew $clock_skew -max_slew $clock_slew

# The four clock pins of each memory go on one leaf, because its timing view takes read data from
# A_CLK and B_CLK while the BIST inputs are checked at the BIST clock pins.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
  set leaf [[$inst findITerm A_CLK] getNet]
  foreach name {B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [$inst findITerm $name]
    if {[$pin getNet] ne $leaf} {
      $pin disconnect
      $pin connect $leaf
      incr moved
    }
  }
}
puts "clock tree: $moved memory clock pins moved to the leaf of their memory's A_CLK"
estimate_parasitics -placement

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
estimate_parasitics -placement

# The memories' inputs need up to 0.85 ns of hold at the slow corner, so hold is padded beyond zero.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew -scene slow > $::env(BUILD)/reports/cts.skew.rpt

write_db $build/cts.odb
