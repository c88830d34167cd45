source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set mode $::env(TIMING_MODE)
set stage final_$mode

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
if {![check_setup -verbose]} {
  error "$mode constraints leave ends untimed"
}
source flow/report.tcl
