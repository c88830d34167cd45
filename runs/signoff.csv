name,figure,value
written by flow/release_records.py from the reports of make signoff from a clean clone of commit 685e7cb (release 1.4.2),rows,78
hsa_station,bench_end_to_end_cycles,69
hsa_station,bench_slots,24
hsa_station,bench_throughput_mcps,240.5
hsa_station,cell_area_um2,395741
hsa_station,core_area_um2,1.16258e+06
hsa_station,die_area_um2,1.192e+06
hsa_station,excepted_endpoints,0
hsa_station,exceptions,6
hsa_station,hold_slack_ns,0.046509
hsa_station,period_ns,8.316
hsa_station,power_mw,13.6118
hsa_station,setup_slack_ns,1.39493
hsa_station,synth_cells,12077
hsa_station,timed_endpoints,29991
hsa_station,wire_length_um,994583
hsa_station_bist,bench_bist_cycles,11270
hsa_station_bist,bench_bist_done_ns,93873.1
hsa_station_bist,bench_bist_start_ns,151.8
hsa_station_bist,power_mw,8.78368
hsa_station_eco,bench_end_to_end_cycles,69
hsa_station_eco,bench_slots,24
hsa_station_eco,bench_throughput_mcps,240.5
hsa_station_eco,cell_area_um2,395741
hsa_station_eco,core_area_um2,1.16258e+06
hsa_station_eco,die_area_um2,1.192e+06
hsa_station_eco,excepted_endpoints,0
hsa_station_eco,exceptions,6
hsa_station_eco,hold_slack_ns,0.046508
hsa_station_eco,period_ns,8.316
hsa_station_eco,power_mw,13.6481
hsa_station_eco,setup_slack_ns,1.31167
hsa_station_eco,synth_cells,12072
hsa_station_eco,timed_endpoints,29991
hsa_station_eco,wire_length_um,995205
hsa_station_eco_bist,bench_bist_cycles,11270
hsa_station_eco_bist,bench_bist_done_ns,93873.1
hsa_station_eco_bist,bench_bist_start_ns,151.8
hsa_station_eco_bist,power_mw,8.78421
hsa_top,bench_end_to_end_cycles,69
hsa_top,bench_slots,24
hsa_top,bench_throughput_mcps,240.5
hsa_top,cell_area_um2,238898
hsa_top,core_area_um2,6.19827e+06
hsa_top,die_area_um2,6.26282e+06
hsa_top,excepted_endpoints,0
hsa_top,exceptions,6
hsa_top,hold_slack_ns,0.041988
hsa_top,period_ns,8.316
hsa_top,power_mw,67.7809
hsa_top,setup_slack_ns,1.92951
hsa_top,synth_cells,6434
hsa_top,throughput_per_slot,10.0208
hsa_top,timed_endpoints,17769
hsa_top,wire_length_um,1.04908e+06
hsa_top_bist,bench_bist_cycles,11270
hsa_top_bist,bench_bist_done_ns,93873.1
hsa_top_bist,bench_bist_start_ns,151.8
hsa_top_bist,power_mw,42.0278
hsa_top_eco,bench_end_to_end_cycles,69
hsa_top_eco,bench_slots,24
hsa_top_eco,bench_throughput_mcps,240.5
hsa_top_eco,cell_area_um2,238898
hsa_top_eco,core_area_um2,6.19827e+06
hsa_top_eco,die_area_um2,6.26282e+06
hsa_top_eco,excepted_endpoints,0
hsa_top_eco,exceptions,6
hsa_top_eco,hold_slack_ns,0.042362
hsa_top_eco,period_ns,8.316
hsa_top_eco,power_mw,67.9508
hsa_top_eco,setup_slack_ns,1.92901
hsa_top_eco,synth_cells,6464
hsa_top_eco,throughput_per_slot,10.0208
hsa_top_eco,timed_endpoints,17781
hsa_top_eco,wire_length_um,1.06011e+06
hsa_top_eco_bist,bench_bist_cycles,11270
hsa_top_eco_bist,bench_bist_done_ns,93873.1
hsa_top_eco_bist,bench_bist_start_ns,151.8
hsa_top_eco_bist,power_mw,42.0314
