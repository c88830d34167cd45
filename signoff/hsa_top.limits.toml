# Ettringite-HSA top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail shared with the partitions

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316              # 120.24 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"                     # every port in every mode, clocks too
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "west*"                 # station links
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "east*"                 # survivor frames to the track finder
modes = ["func"]
output_ns = [0.0, 3.3]

[[goal]]
figure = "bench_slots"         # candidate slots per station
min = 16
max = 24

[[goal]]
figure = "throughput_per_slot" # M candidates/s for the block per slot: 240 at 24 slots
value = "bench_throughput_mcps / bench_slots"
min = 10.0

[[goal]]
figure = "bench_min_end_to_end_cycles"
min = 69

[[goal]]
figure = "bench_max_end_to_end_cycles"
max = 69

# outline at RTL freeze: four partitions stacked with channels of at most 40 um, about 2.2:1
[[goal]]
figure = "die_area_um2"
min = 6100000
max = 6300000
