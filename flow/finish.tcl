# the routed stage: route, or the top's reset stage after it
set previous [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
set stage final
source flow/open.tcl
stage_checks {placement power_grid clocked timed routed route_violations antennas}

read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
source flow/report.tcl
report_clock_skew -scene slow > $build/reports/final.skew.rpt
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
