# Without TOP_NETLIST the partition is timed alone and its port timing is written to
# FLAT_TABLE. With it, the top and the copies are linked as one design and each copy is held
# to that table.
set corner $::env(FLAT_CORNER)
set table $::env(FLAT_TABLE)
set flat [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]

proc need {path} {
  if {![file readable $path]} {
    error "flat timing: missing $path"
  }
  return $path
}

# libraries, netlists and parasitics
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty [need $lib]
}
need $::env(STATION_NETLIST)
need $::env(STATION_SPEF)
need $::env(FLAT_SDC)
if {$flat} {
  need $::env(TOP_SPEF)
  need $table
  read_verilog [need $::env(TOP_NETLIST)]
  read_verilog $::env(STATION_NETLIST)
  link_design hsa_top
  set copies $::env(FLAT_COPIES)
} else {
  read_verilog $::env(STATION_NETLIST)
  link_design hsa_station
  set copies {""}
}

proc read_parasitics {} {
  global flat copies
  if {$flat} {
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
      read_spef -path $copy $::env(STATION_SPEF)
    }
  } else {
    read_spef $::env(STATION_SPEF)
  }
}

# The SDC places the port delays at the registers' mean clock arrival, which needs the
# parasitics, and its loads are only timed once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat %s: %s, %s corner, copies %s" [expr {$flat ? "hsa_top" : "hsa_station"}] \
  [file tail $::env(FLAT_SDC)] $corner [expr {$flat ? $copies : "none"}]]
puts [format "setup: wns %.3f tns %.3f" $setup_wns $setup_tns]
puts [format "hold: wns %.3f tns %.3f" $hold_wns $hold_tns]

# mean clock arrival at a copy's registers, midway between early and late, macros left out
proc mean_clock_arrival {copy} {
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $prefix* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "flat timing: no registers in '$copy'"
  }
  return [expr {$sum / $count}]
}

# The cells on either side of a port stand in for its pin, because a hierarchical pin has
# no timing of its own: the cells that an input feeds and the cell that drives an output.
proc port_cells {copy name direction} {
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  set net [get_nets -quiet $prefix$name]
  if {$net eq ""} {
    error "flat timing: no net $prefix$name"
  }
  set cells {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical] || ![string match $prefix* [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq $direction} {
      lappend cells $pin
    }
  }
  if {$cells eq {} && $direction eq "output"} {
    error "flat timing: nothing drives $prefix$name"
  }
  return $cells
}

set ports {}
set unread {}
if {$flat} {
  set objects [get_pins [lindex $copies 0]/*]
} else {
  set objects [concat [all_inputs] [all_outputs]]
}
foreach object $objects {
  set name [lindex [split [get_full_name $object] /] end]
  if {$name in {clk scan_en test_mode}} continue
  set direction [get_property $object direction]
  if {[port_cells [lindex $copies 0] $name $direction] eq {}} {
    lappend unread $name
  } else {
    lappend ports $name $direction
  }
}
puts "[expr {[llength $ports] / 2}] ports timed, [llength $unread] inputs unread inside: $unread"

# Late and early time at a port, from the copy's mean clock arrival: the arrival at an
# input, the required time at an output.
proc port_times {copy name direction mean} {
  set late {}
  set early {}
  foreach pin [port_cells $copy $name $direction] {
    foreach edge {rise fall} {
      set arrival_max [get_property $pin arrival_max_$edge]
      set arrival_min [get_property $pin arrival_min_$edge]
      if {$direction eq "input"} {
        lappend late $arrival_max
        lappend early $arrival_min
      } else {
        lappend late [expr {$arrival_max + [get_property $pin slack_max_$edge]}]
        lappend early [expr {$arrival_min - [get_property $pin slack_min_$edge]}]
      }
    }
  }
  foreach time [concat $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      return untimed
    }
  }
  if {$direction eq "input"} {
    return [list [expr {[tcl::mathfunc::max {*}$late] - $mean}] [expr {[tcl::mathfunc::min {*}$early] - $mean}]]
  }
  return [list [expr {[tcl::mathfunc::min {*}$late] - $mean}] [expr {[tcl::mathfunc::max {*}$early] - $mean}]]
}

# paths across the partition's ports
set crossing {}
foreach copy $copies {
  foreach {name direction} $ports {
    lappend crossing {*}[port_cells $copy $name $direction]
  }
}
puts "worst setup paths across the partition's ports:"
report_checks -path_delay max -through $crossing -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $crossing -digits 3
puts "worst hold paths across the partition's ports:"
report_checks -path_delay min -through $crossing -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $crossing -digits 3

set misses 0
if {$setup_wns < 0 || $hold_wns < 0} {
  incr misses
}

if {!$flat} {
  set mean [mean_clock_arrival ""]
  set out [open $table w]
  puts $out "port\tdirection\tlate\tearly"
  foreach {name direction} $ports {
    set times [port_times "" $name $direction $mean]
    if {$times eq "untimed"} {
      error "flat timing: $name is not timed in the partition alone"
    }
    puts $out [join [list $name $direction {*}$times] \t]
  }
  close $out
  puts [format "port timing of the partition alone written to %s, mean clock arrival %.3f ns" $table $mean]

  # The macros' timing views take read data from A_CLK and B_CLK only, so the BIST clock pins,
  # on the same net, are reported beside them.
  foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x16_c2_bm_bist"] {
    set arrivals {}
    foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
      lappend arrivals [get_property [get_pins [get_full_name $macro]/$name] arrival_max_rise]
    }
    lassign $arrivals a a_bist b b_bist
    puts [format "macro clock pins %s: A_CLK %.4f A_BIST_CLK %.4f B_CLK %.4f B_BIST_CLK %.4f ns, spread %.4f ns" \
      [get_full_name $macro] $a $a_bist $b $b_bist \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
} else {
  set own [dict create]
  set rows [open $table]
  gets $rows
  while {[gets $rows line] >= 0} {
    lassign [split $line \t] name direction late early
    dict set own $name [list $direction $late $early]
  }
  close $rows

  set unread {}
  set held {}
  set test_mode_held [regexp {_(shift|bist)\.sdc$} $::env(FLAT_SDC)]

  # A margin is how far the copy in place leaves the time that the partition's own timing
  # assumed at the port: later inputs and earlier required outputs eat into it.
  foreach copy $copies {
    set mean [mean_clock_arrival $copy]
    puts [format "%s: mean clock arrival %.3f ns" $copy $mean]
    set worst [dict create]
    foreach {name direction} $ports {
      if {![dict exists $own $name]} {
        error "flat timing: $name is not in $table"
      }
      lassign [dict get $own $name] - own_late own_early
      set times [port_times $copy $name $direction $mean]

      # An output that nothing at the top reads, or an input that case analysis holds in
      # shift and bist mode (the reset, behind test_mode), has no path in place. Any other
      # untimed port is an error.
      if {$times eq "untimed"} {
        if {$direction eq "output"} {
          lappend unread "$copy/$name"
          continue
        }
        if {$test_mode_held} {
          lappend held "$copy/$name"
          continue
        }
        error "flat timing: $copy $name is not timed"
      }
      lassign $times late early
      if {$direction eq "input"} {
        set margins [list late [expr {$own_late - $late}] $late $own_late early [expr {$early - $own_early}] $early $own_early]
      } else {
        set margins [list late [expr {$late - $own_late}] $late $own_late early [expr {$own_early - $early}] $early $own_early]
      }
      foreach {check margin value assumed} $margins {
        set key "$direction $check"
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $margin $name $value $assumed]
        }
      }
    }
    dict for {key entry} $worst {
      lassign $entry margin name value assumed
      set verdict [expr {$margin < 0 ? "miss" : "met"}]
      if {$margin < 0} {
        incr misses
      }
      puts [format "budget %s %s: %s margin %.3f ns at %s (in place %.3f, own %.3f)" $copy $key $verdict $margin $name $value $assumed]
    }
  }
}

if {$flat} {
  puts "[llength $unread] outputs not read at the top: $unread"
  puts "[llength $held] inputs held by case analysis: $held"
}

if {$misses > 0} {
  puts "flat timing: fail, $misses misses"
  exit 1
}
puts "flat timing: pass"
