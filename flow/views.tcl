# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
source flow/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb

# The view leaves out the port drivers, which would be counted into every arc.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
# A hardened block is routed around and never across, so every layer in use is blocked whole.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
