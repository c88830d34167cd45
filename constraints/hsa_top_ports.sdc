source constraints/boundary.sdc

# station links and reset
set link_inputs [get_ports {rst_n west*}]
set_input_delay {*}$outside -max 3.7 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# frames to the track finder
set frame_outputs [get_ports {east*}]
set_output_delay {*}$outside -max 3.3 $frame_outputs
set_output_delay {*}$outside -min 0.0 $frame_outputs

# scan chains
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# memory self-test, registered at the top in both directions
set_input_delay {*}$outside -max 3.7 [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -max 3.3 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs
