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
