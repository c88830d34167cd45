source flow/kit.tcl
source flow/station.tcl
set build $::env(BUILD)
set stage place
check_run {placement power_grid clocked timed}

read_db $build/floorplan.odb
read_sdc constraints/hsa_station_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI

# a first placement orders the scan chains
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

global_placement -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# legality, supplies and constraints
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose]} {
  error "constraints leave ends untimed"
}

estimate_parasitics -placement
source flow/report.tcl

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
