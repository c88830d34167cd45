source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set stage final_shift

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
if {![check_setup -verbose]} {
  error "shift constraints leave ends untimed"
}
source flow/report.tcl
