# fails: test=mode_rise
# The top's start register is no longer cleared by test_mode, so a bist_start left at 1 through
# functional mode lets the stopped controller go on when test_mode rises again.
s/bist_start_held <= test_mode && bist_start && (bist_armed || bist_start_held);/bist_start_held <= bist_start \&\& (bist_armed || bist_start_held);/
