set clock_period 40.0
source constraints/clock.sdc

# scan shift: every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test control holds the internal reset inactive during shift
set_case_analysis 1 [get_ports test_mode]

set link_input_max 3.0
set survivor_output_max 3.5
set scan_input_max 12.0
set scan_output_max 12.0
source constraints/hsa_station_ports.sdc
