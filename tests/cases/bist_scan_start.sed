# fails: test=scan_start
# The top's start register ignores bist_start while scan_en is 1. The RTL has no chains, so there a
# rise of bist_start during a shift would no longer start a run.
s/bist_start_held <= test_mode && bist_start && (bist_armed || bist_start_held);/bist_start_held <= test_mode \&\& !scan_en \&\& bist_start \&\& (bist_armed || bist_start_held);/
