# The memory self-test as the workload on the ECO'd partition station-9-eco, which is the partition
# that the hand-off ships: the patched RTL and reference model, the same constraints and the
# self-test bench as the design's bench. Run with --only bench,gatesim,power,ir, as the base's.
include = ["signoff/hsa_station.limits.toml", "signoff/hsa_station_bist.limits.toml"]
name = "hsa_station_eco_bist"
design = "build/eco/hsa_station_bist.json"

[files]
synth = "build/eco/hsa_station/synth.v"
def = "build/hsa_station_eco/final.def"
gds = "build/hsa_station_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsa_station_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsa_station_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hsa_station_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
# the kit's behavioural core in a model of the project's own, which plants read faults only in the
# self-test testbench's faults run
model = ["tb/hsa_memory_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# budgets of the partition inside the top
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cand_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

# held 0.15 ns past the mean clock arrival, since the top captures survivors after it (flat timing)
[[timing.port]]
name = "surv_*"
output_ns = [-0.15, 3.5]

# scan ports rebudgeted from flat timing: the top's scan pins are on its south edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_in*"
modes = ["bist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["bist"]
output_ns = [0.0, 5.0]

# memory self-test: start from the top's register, results to the top's registers 3.7 mm away at most (flat timing)
[[timing.port]]
name = "bist_start"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 5.0]

[[allow]]
what = "unread_input"
names = ["cand_data[0]", "cand_data[12]", "cand_data[24]", "cand_data[36]", "cand_data[48]", "cand_data[60]", "cand_data[72]", "cand_data[84]"]
reason = "spare bits of the eight hit fields carry no function in a candidate; bit 0 marks a configuration packet, which the top takes out before the partition"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
workload = "test=bist"
mode = "bist"
from_ns = "bist_start_ns"
to_ns = "bist_done_ns"
