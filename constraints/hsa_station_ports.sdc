source constraints/boundary.sdc

# link from the top's input, reset and configuration registers
set link_inputs [get_ports {rst_n cand_valid cand_data* cfg_threshold*}]
set_input_delay {*}$outside -max $link_input_max $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# survivors to the frame builder
set survivor_outputs [get_ports {surv_valid surv_data*}]
set_output_delay {*}$outside -max $survivor_output_max $survivor_outputs
set_output_delay {*}$outside -min $survivor_output_min $survivor_outputs

# scan chains, passed through the top unchanged
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# memory self-test start from the top's register, results to the top's registers
# The results of u_station3 travel 3.7 mm to the top's registers beside the north edge, which flat
# timing in shift mode found 0.31 ns over the 3.5 ns of the survivors, so they have 5.0 ns.
set_input_delay {*}$outside -max $link_input_max [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -max 5.0 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs
