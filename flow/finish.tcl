source flow/kit.tcl
source flow/station.tcl
set build $::env(BUILD)
set stage final
check_run {placement power_grid clocked timed routed route_violations antennas}

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/hsa_station_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source flow/report.tcl
report_clock_skew -scene slow > $build/reports/final.skew.rpt
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
