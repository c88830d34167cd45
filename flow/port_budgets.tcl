# usage: tclsh flow/port_budgets.tcl DESIGN OUT
lassign $argv design out_file

# The mode SDCs are read in a plain interpreter, where the SDC commands only note their arguments.
proc read_constraints {sdc mode path} {
  if {![string match constraints/* $path]} {
    dict set ::outside $path 1
    return
  }
  lappend ::read $path
  set source [open $path]
  set text [read $source]
  close $source
  interp eval $sdc $text
}

proc note_clock {mode args} {
  if {![regexp -- {-name (\S+)} $args -> name] || ![regexp -- {-period (\S+)} $args -> period]} {
    error "$mode: unread clock: $args"
  }
  dict set ::clocks $mode "$name $period"
}

proc note_case {mode value pins} {
  dict lappend ::cases $mode "$pins=$value"
}

proc note_objects {mode args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "$mode: unread object query: $args"
  }
  join [lindex $args 0]
}

proc note_delay {mode direction args} {
  set clock ""
  set reference ""
  set sides {max min}
  while {[string match -* [lindex $args 0]] && ![string is double [lindex $args 0]]} {
    set args [lassign $args option]
    switch -- $option {
      -clock { set args [lassign $args clock] }
      -reference_pin { set args [lassign $args reference] }
      -max - -min { set sides [string range $option 1 end] }
      -add_delay {}
      default { error "$mode: unread option $option of an $direction delay" }
    }
  }
  if {[llength $args] != 2 || ![string is double -strict [lindex $args 0]] || $clock eq ""} {
    error "$mode: unread $direction delay: $args"
  }
  lassign $args delay ports
  foreach side $sides {
    dict set ::budgets [list $mode $direction $ports] $side $delay
  }
  dict set ::budgets [list $mode $direction $ports] clock [expr {$reference eq "" ? $clock : "$clock (mean arrival)"}]
}

set read {}
set outside {}
set clocks {}
set cases {}
set budgets {}
foreach mode {func shift bist} {
  set sdc [interp create]
  interp eval $sdc {rename source {}}
  interp alias $sdc source {} read_constraints $sdc $mode
  interp alias $sdc create_clock {} note_clock $mode
  interp alias $sdc set_case_analysis {} note_case $mode
  interp alias $sdc set_input_delay {} note_delay $mode input
  interp alias $sdc set_output_delay {} note_delay $mode output
  foreach command {get_ports get_clocks} {
    interp alias $sdc $command {} note_objects $mode
  }
  foreach command {all_inputs all_outputs set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load} {
    interp alias $sdc $command {} list
  }
  # the sign-off procedures are not read, so their reference at the registers' mean clock arrival is noted by name
  interp eval $sdc {proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean_arrival }}
  interp eval $sdc [list source constraints/${design}_$mode.sdc]
  interp delete $sdc
  if {![dict exists $clocks $mode]} {
    error "$mode: no clock"
  }
}
if {![dict size $budgets]} {
  error "$design: no port delays"
}

# table
set table [open $out_file w]
puts $table "Port budgets of $design as delays in ns outside the block, read from [join [lsort -unique $read] {, }]."
if {[dict size $outside]} {
  puts $table "Files that the project's constraints source, not read here: [join [dict keys $outside] {, }]."
  puts $table "The hand-off constraints in constraints/ give every reference as a clock pin and need none of them."
}
puts $table ""
puts $table [format "%-6s %-10s %-7s %-7s %-20s %s" mode direction max min clock ports]
dict for {key sides} $budgets {
  lassign $key mode direction ports
  set limits {}
  foreach side {max min} {
    lappend limits [expr {[dict exists $sides $side] ? [dict get $sides $side] : "-"}]
  }
  puts $table [format "%-6s %-10s %-7s %-7s %-20s %s" $mode $direction {*}$limits [dict get $sides clock] $ports]
}
puts $table ""
foreach mode {func shift bist} {
  lassign [dict get $clocks $mode] name period
  set held [expr {[dict exists $cases $mode] ? "held by case analysis: [join [dict get $cases $mode] {, }]" : "no case analysis"}]
  puts $table [format "%s: %s at %.3f ns, %s" $mode $name $period $held]
}
close $table
puts "port budgets: [dict size $budgets] rows, $out_file"
