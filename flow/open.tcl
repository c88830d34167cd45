source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)

read_db $build/$previous.odb
set ::clock_tree_built [expr {$previous in {cts groute route reset base}}]
read_sdc constraints/${design}_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
