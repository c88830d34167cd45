# strict-run checks and the failing-path table, both the router's own
proc stage_checks {checks} {
  check_run $checks
}

proc failing_paths {scene file} {
  report_failing_paths -format tsv -scene $scene -file $file
}
