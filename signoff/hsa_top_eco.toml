include = ["signoff/hsa_top.limits.toml", "signoff/hsa_top_bist.limits.toml"]
name = "hsa_top_eco"
design = "build/eco/design.json"
patience = 4

# the patched RTL synthesised is the reference, the ECO'd layout the design
[files]
synth = "build/eco/hsa_top/synth.v"
def = "build/hsa_top_eco/final.def"
gds = "build/hsa_top_eco/final.gds"

# The station mask is made in metal on the base's routed top: spare cells are connected, and every
# cell, place, port, pin and the clock tree stay. Metal1 to Metal5 and Via1 to Via4 may change,
# and the layers named here may not.
[frozen]
start = "build/hsa_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: the router rewires the changed nets on Metal1 to Metal5, and the top metals keep the grid and the partitions' supply"

[[mode]]
name = "func"
sdc = ["constraints/hsa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsa_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hsa_top_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
# the kit's behavioural core in a model of the project's own, which plants read faults only in the
# self-test testbench's faults run
model = ["tb/hsa_memory_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# the partition after its own ECO of release 1.4, in all four places
[[macro]]
name = "hsa_station"
lef = "build/hsa_station_eco/views/hsa_station.lef"
gds = "build/hsa_station_eco/final.gds"
lib = { slow = "build/hsa_station_eco/views/hsa_station_slow.lib", typical = "build/hsa_station_eco/views/hsa_station_typ.lib", fast = "build/hsa_station_eco/views/hsa_station_fast.lib" }
report = "build/signoff/hsa_station_eco/report.json"

# shift-mode and scan budgets; the link and east budgets of func are the specification's
[[timing.port]]
name = "west*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "east*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# the memory self-test mode keeps the budgets of func
[[timing.port]]
name = "west*"
modes = ["bist"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "rst_n"
modes = ["bist"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "east*"
modes = ["bist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_in*"
modes = ["bist"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["bist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 3.7]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 3.3]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 3.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# workload power of release 1.1, which the ECO keeps, and no cell added
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "cells_added"
max = 0

[power]
workload = "test=workload"

# the memory self-test testbench, in the coverage and mutants checks, with the patched reference model
[[extra_bench]]
top = "hsa_bist_tb"
files = ["tb/bench_pkg.sv", "build/eco/src/model/hsa_model.sv", "tb/hsa_bist_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bist", "+test=functional", "+test=mode_fall", "+test=mode_reset", "+test=restart",
  "+test=faults +memory_faults=rotate", "+test=scan_start", "+test=mode_rise"]

# faults of the quality-0 term planted in the patched copy, which the patched bench must fail
[[fault]]
name = "quality_three_bits"
patch = "tests/cases/quality/quality_three_bits.patch"
fails = "bench"

[[fault]]
name = "quality_upper_bits"
patch = "tests/cases/quality/quality_upper_bits.patch"
fails = "bench"

[[fault]]
name = "quality_inverted"
patch = "tests/cases/quality/quality_inverted.patch"
fails = "bench"
