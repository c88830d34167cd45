# Parasitics at the corners' RC, as sign-off takes them: capacitance 12% over nominal at the slow
# corner and 12% under it at the fast one, resistance nominal at both.
set build $::env(BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# the routed stage's DEF: route, or the top's reset stage after it
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
read_def $build/$from.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/final_slow.spef

# factors apply to the values now held, so the fast corner is reached from the slow one
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/final_fast.spef
