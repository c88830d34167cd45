set clock_period 8.316
source constraints/clock.sdc

# memory self-test: test control on, so the SRAMs take their BIST inputs, and no shift
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set link_input_max 3.0
set survivor_output_max 3.5
# In place the top needs survivors held up to 0.02 ns past the copy's mean clock arrival, where the
# partition alone assumed -0.03 ns (flat timing of station-6 in top-8), so they are held to 0.15 ns.
set survivor_output_min -0.15
set scan_input_max 5.0
set scan_output_max 5.0
source constraints/hsa_station_ports.sdc
