set previous groute
source flow/open.tcl
stage_checks {placement power_grid clocked timed routed route_violations antennas}
estimate_parasitics -global_routing

filler_placement $fillers
global_connect
detailed_route -output_drc $build/reports/route.drc -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
