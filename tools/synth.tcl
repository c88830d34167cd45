set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# cells that scan insertion, the clock tree or the router can't take
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_dl?q* sg13g2_dlhr_1 sg13g2_dllr_1
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers keep their names and stay even where constant or equal from reset on,
# so that the sign-off's register pairing and the scan chains see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/reports/synth.cells.rpt
report_checks -path_count 10 > $out/reports/synth.paths.rpt
write_netlist $out/synth.v
write_register_record $out/reports/synth.registers.tsv
