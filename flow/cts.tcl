set previous place
set stage cts
source flow/open.tcl
stage_checks {placement power_grid clocked timed}

# The cells' fanout limit of 8 binds the tree as well, so no cluster takes more sinks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_fanout -max_skew $clock_skew
estimate_parasitics -placement

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
estimate_parasitics -placement

# The memories' inputs need up to 0.85 ns of hold at the slow corner, so hold is padded beyond zero.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew -scene slow > $::env(BUILD)/reports/cts.skew.rpt

write_db $build/cts.odb
