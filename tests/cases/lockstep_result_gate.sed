# The bank's result stage is clocked only behind a compare, so result_won and result_displaced of the
# last lookup are held instead of cleared in the cycle after it.
s/\.enable      (compare_valid || result_valid),/.enable      (compare_valid),/
