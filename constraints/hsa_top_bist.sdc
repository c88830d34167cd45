set clock_period 8.316
source constraints/clock.sdc

# memory self-test: test control on, so the SRAMs take their BIST inputs, and no shift
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set scan_input_max 2.5
set scan_output_max 3.3
source constraints/hsa_top_ports.sdc
