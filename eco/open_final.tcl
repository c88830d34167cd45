# the final database with its tree and both corners' parasitics, as the mode timing opens it
source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
