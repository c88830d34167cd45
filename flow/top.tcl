set design hsa_top

# outline
set aspect 2.2
set core_margin 5.0
set channel_limit 40.0
set west_strip 110.0

# partitions
set block_count 4
set partition_halo 3.78

# ports
set pin_layer Metal3
set vertical_pin_layer Metal2
# Pins stay where release 1.2 placed them, whatever the netlist, and the self-test's take the north edge.
set pin_table flow/top_pins.tsv
set pin_spacing 2.0

# layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1

# scan
set scan_flop sg13g2_sdfrbp_1
set plain_flop sg13g2_dfrbp_1
set chain_limit 1000
set scan_chains 3

# placement
set place_density 0.60
# The frame builder's all-to-all wiring makes its core the tightest routing of the die. The placer
# looks at routes once the density overflow is down to 0.4 and swells cells until they need at most
# 85% of what the router has there.
set place_routability {-routability_driven -routability_target_rc_metric 0.85 -routability_check_overflow 0.4}
# make top-routability-trials places the top once for each of these aims, each to global route
set routability_trials {
  off {}
  mode {-routability_driven}
  aim90 {-routability_driven -routability_target_rc_metric 0.90 -routability_check_overflow 0.4}
  aim85 {-routability_driven -routability_target_rc_metric 0.85 -routability_check_overflow 0.4}
  aim85_from_0.2 {-routability_driven -routability_target_rc_metric 0.85 -routability_check_overflow 0.2}
}
if {[info exists ::env(ROUTABILITY_TRIAL)]} {
  set place_routability [dict get $routability_trials $::env(ROUTABILITY_TRIAL)]
}

# spares
set spare_cells {sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_xor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_antennanp}
# A link group holds a register and its load mux for a new configuration bit, and a pin group the
# gates for a survivor's valid, so both get a second of each.
set spare_link_cells [concat $spare_cells sg13g2_sdfrbp_1 sg13g2_mux2_1]
set spare_pin_cells [concat $spare_cells sg13g2_and2_1 sg13g2_antennanp]
set spare_pin_offset 25.0
set spare_pitch 400.0
# The frame builder's core, from the global-route record of release 1.1, takes no grid group.
set frame_core {1450.0 2150.0}

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set clock_skew 0.15
# Sign-off holds clock pins to 150 ps at the typical corner. The tree aims at that at the slow
# corner, and the flops' clock power hardly changes with slew in this range.
set clock_slew 0.15
set hold_margin 0.05

# routing
# Metal4 at the top carries no pins and no grid, only the straps' via stacks, which the router
# counts as obstacles, so it keeps a smaller share back than in the partition.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.10 Metal5 0.15 TopMetal1 0.15}
set diode sg13g2_antennanp
set diode_blocks {hsa_station}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reset repeaters from the tree's root to each partition's rst_n, along the west strip
set reset_repeater sg13g2_buf_8
set reset_repeater_step 300.0
