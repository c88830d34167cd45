set previous cts
source flow/open.tcl
stage_checks {placement power_grid clocked timed}

if {[llength $diode_blocks]} {
  source flow/block_diodes.tcl
}

# Metal2 takes the pin access of the memories and the cells, so the upper layers carry more of the load.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The report is written only for edges still over capacity, and detailed routing starts only
# from none.
file delete $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 50 -verbose
if {[file exists $build/reports/congestion.rpt]} {
  error "global route: overflow left, see $build/reports/congestion.rpt"
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $diode -ratio_margin 30
estimate_parasitics -global_routing
set stage global_route
source flow/report.tcl

write_db $build/groute.odb
write_guides $build/groute.guide

