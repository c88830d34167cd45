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
