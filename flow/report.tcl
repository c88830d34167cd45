set reports $::env(BUILD)/reports
file mkdir $reports

report_checks -path_delay max -scene slow -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/$stage.setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow > $reports/$stage.limits.rpt
failing_paths slow $reports/$stage.failing.tsv

set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
puts [format "timing %s: setup wns %.3f tns %.2f (slow), hold wns %.3f (fast)" $stage $setup_wns $setup_tns $hold_wns]
report_design_area
