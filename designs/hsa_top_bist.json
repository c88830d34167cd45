{
 "top": "hsa_top",
 "files": [
  "rtl/hsa_pkg.sv",
  "rtl/hsa_clock_gate.sv",
  "rtl/hsa_sram.sv",
  "rtl/hsa_mbist.sv",
  "rtl/hsa_station_input.sv",
  "rtl/hsa_request_xbar.sv",
  "rtl/hsa_bank.sv",
  "rtl/hsa_response_xbar.sv",
  "rtl/hsa_retract.sv",
  "rtl/hsa_slots.sv",
  "rtl/hsa_station.sv",
  "rtl/hsa_link_input.sv",
  "rtl/hsa_config.sv",
  "rtl/hsa_frame.sv",
  "rtl/hsa_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.316,
   "target_ns": 8.316
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hsa_bist_tb",
  "files": [
   "tb/bench_pkg.sv",
   "model/hsa_model.sv",
   "tb/hsa_bist_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=bist",
   "+test=functional",
   "+test=mode_fall",
   "+test=mode_reset",
   "+test=restart",
   "+test=faults +memory_faults=rotate",
   "+test=scan_start",
   "+test=mode_rise"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/hsa_model.sv",
 "macros": [
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "hsa_station"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/hsa_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
