# The memory self-test as the workload on the ECO'd top top-12-eco2 with four copies of the ECO'd
# partition, which the hand-off ships: the patched RTL and reference model, the same constraints and
# the self-test bench as the design's bench. Run with --only bench,gatesim,power,ir, as the base's.
include = ["signoff/hsa_top.limits.toml", "signoff/hsa_top_bist.limits.toml"]
name = "hsa_top_eco_bist"
design = "build/eco/hsa_top_bist.json"
patience = 4

[files]
synth = "build/eco/hsa_top/synth.v"
def = "build/hsa_top_eco/final.def"
gds = "build/hsa_top_eco/final.gds"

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
lef = "build/hsa_station_eco/views/hsa_station.lef"
gds = "build/hsa_station_eco/final.gds"
lib = { slow = "build/hsa_station_eco/views/hsa_station_slow.lib", typical = "build/hsa_station_eco/views/hsa_station_typ.lib", fast = "build/hsa_station_eco/views/hsa_station_fast.lib" }
report = "build/signoff/hsa_station_eco_bist/report.json"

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

[power]
workload = "test=bist"
mode = "bist"
# The partition's own self-test run (hsa_station_eco_bist, --only) ends as PARTIAL, which the top does
# not take, so its figure of station-9-eco is given here and must follow the partition.
macro_mw.hsa_station = 8.784
from_ns = "bist_start_ns"
to_ns = "bist_done_ns"
