set previous floorplan
set stage place
source flow/open.tcl
stage_checks {placement power_grid clocked timed}

repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI

# a first placement orders the scan chains
global_placement -density $place_density -skip_io
source flow/spares.tcl
source flow/scan_stitch.tcl

# port buffers once the chains reach their ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

global_placement -density $place_density -timing_driven {*}$place_routability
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
