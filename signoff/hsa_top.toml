include = ["signoff/hsa_top.limits.toml", "signoff/hsa_top_bist.limits.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hsa_top/synth.v"
def = "build/hsa_top/final.def"
gds = "build/hsa_top/final.gds"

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

[[macro]]
name = "hsa_station"
lef = "build/hsa_station/views/hsa_station.lef"
gds = "build/hsa_station/final.gds"
lib = { slow = "build/hsa_station/views/hsa_station_slow.lib", typical = "build/hsa_station/views/hsa_station_typ.lib", fast = "build/hsa_station/views/hsa_station_fast.lib" }
report = "build/signoff/hsa_station/report.json"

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

# workload power of release 1.1, 20% under release 1.0
[[goal]]
figure = "power_mw"
max = 70.0

[power]
workload = "test=workload"

# the memory self-test testbench, in the coverage and mutants checks
[[extra_bench]]
top = "hsa_bist_tb"
files = ["tb/bench_pkg.sv", "model/hsa_model.sv", "tb/hsa_bist_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bist", "+test=functional", "+test=mode_fall", "+test=mode_reset", "+test=restart",
  "+test=faults +memory_faults=rotate", "+test=scan_start", "+test=mode_rise"]

# memory faults planted in a copy by the faulty model of tests/cases/hsa_sram_fault.sv; the self-test
# testbench, which the sign-off command runs only in coverage and mutants, must flag each one
[[fault]]
name = "bist_stuck_station0"
patch = "tests/cases/faults/stuck_station0.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[0] first 1 in cycle t+297"

[[fault]]
name = "bist_stuck_station1"
patch = "tests/cases/faults/stuck_station1.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[1] first 1 in cycle t+1175"

[[fault]]
name = "bist_stuck_station2"
patch = "tests/cases/faults/stuck_station2.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[2] first 1 in cycle t+443"

[[fault]]
name = "bist_stuck_station3"
patch = "tests/cases/faults/stuck_station3.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[3] first 1 in cycle t+1285"

[[fault]]
name = "bist_no_rise"
patch = "tests/cases/faults/no_rise.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[1] first 1 in cycle t+903"

[[fault]]
name = "bist_no_fall"
patch = "tests/cases/faults/no_fall.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[2] first 1 in cycle t+1791"

[[fault]]
name = "bist_alias"
patch = "tests/cases/faults/alias.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[3] first 1 in cycle t+521"

[[fault]]
name = "bist_coupling"
patch = "tests/cases/faults/coupling.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[0] first 1 in cycle t+343"

[[fault]]
name = "bist_lost_write_b"
patch = "tests/cases/faults/lost_write_b.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[2] first 1 in cycle t+3489"

[[fault]]
name = "bist_lost_write_row"
patch = "tests/cases/faults/lost_write_row.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[1] first 1 in cycle t+5437"

[[fault]]
name = "bist_read_a"
patch = "tests/cases/faults/read_a.patch"
command = "make bist-bench BIST_RUNS=+test=bist"
says = "memory fault: bist_fail[3] first 1 in cycle t+563"
