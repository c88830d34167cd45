set clock_period 8.316
source constraints/clock.sdc

# scan shift is off in normal operation
set_case_analysis 0 [get_ports scan_en]
# test control is off in normal operation, so the internal reset follows rst_n
set_case_analysis 0 [get_ports test_mode]

set scan_input_max 2.5
set scan_output_max 3.3
source constraints/hsa_top_ports.sdc
