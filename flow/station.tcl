set design hsa_station

# outline
set core_width 1320.0
set core_height 880.0
set core_margin 5.0

# memories
set block_count 4
set macro_halo 10.0

# ports
set west_ports {clk rst_n cand_valid cand_data* cfg_threshold* scan_en test_mode scan_in* bist_start}
set east_ports {surv_valid surv_data* scan_out* bist_done bist_fail}
set pin_layer Metal3
set vertical_pin_layer Metal2
set pin_spacing 4.0
# Pins stay where release 1.1 placed them, whatever the netlist, so the top's routing to them stays.
set pin_table flow/station_pins.tsv

# layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# scan
set scan_flop sg13g2_sdfrbp_1
set plain_flop sg13g2_dfrbp_1
set chain_limit 1000
set scan_chains 4

# placement
set place_density 0.62
set place_routability {}

# spares
# A grid of 6 by 4 groups of one flop each keeps the chains at 966 flops.
set spare_cells {sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_xor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_antennanp}
set spare_columns 6
set spare_rows 4

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set clock_skew 0.15
# Sign-off holds clock pins to 150 ps at the typical corner. The tree aims at that at the slow
# corner, and the flops' clock power hardly changes with slew in this range.
set clock_slew 0.15
set hold_margin 0.1

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode sg13g2_antennanp
set diode_blocks {}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
