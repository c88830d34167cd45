set clock_period 40.0
source constraints/clock.sdc

# scan shift: every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test control holds the internal reset inactive during shift
set_case_analysis 1 [get_ports test_mode]

set scan_input_max 10.0
set scan_output_max 10.0
source constraints/hsa_top_ports.sdc
