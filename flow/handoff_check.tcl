set folder $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)
set tolerance $::env(HANDOFF_TOLERANCE)
set stage [dict get {func final shift final_shift bist final_bist} $mode]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set label "hand-off check $design $mode $corner"

proc fail {message} {
  puts "$::label: fail: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Timing runs in a caught script, so that an error of any kind ends the check as a failure.
proc run {script} {
  if {[catch {uplevel #0 $script} message]} {
    fail $message
  }
}

# kit and partition views, hand-off netlist and parasitics
run {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [need $lib]
  }
  read_verilog [need $folder/$design.v]
  link_design $design
}

# The constraints are read alone: a source command inside them, or any warning, fails the check.
rename ::source ::handoff_source
proc ::source {args} {
  error "the constraints source [lindex $args end]"
}
set status [catch {with_output_to_variable notes {read_sdc [need $constraints]}} message]
rename ::source {}
rename ::handoff_source ::source
puts -nonewline $notes
if {$status} {
  fail "[file tail $constraints] does not read: $message"
}
if {[regexp -nocase -line {^\[?(warning|error).*$} $notes line]} {
  fail "[file tail $constraints]: $line"
}

run {
  read_spef [need $folder/${design}_$corner.spef]
}

# Every port but the clock and the ports held by case analysis has a minimum and a maximum delay,
# each against a register's clock pin.
set file [open $constraints]
set text [read $file]
close $file
set delays {}
foreach {line kind bound} [regexp -all -inline -line {^set_(input|output)_delay .* -(min|max) .*$} $text] {
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] || ![string match "* -reference_pin *" $line]} {
    fail "a port delay without a port or a reference pin: $line"
  }
  dict set delays $kind $port $bound 1
}
set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $text]
set held [lmap {line port} $held { set port }]
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
foreach {kind ports} [list input [all_inputs] output [all_outputs]] {
  foreach port [lmap object $ports { get_full_name $object }] {
    if {$port in $clocks || $port in $held} continue
    foreach bound {min max} {
      if {![dict exists $delays $kind $port $bound]} {
        fail "$port has no $bound $kind delay"
      }
    }
  }
}

# every end timed
with_output_to_variable notes {set complete [check_setup -verbose]}
puts -nonewline $notes
if {!$complete} {
  fail "check_setup finds ends or ports left untimed"
}

# paths of the final report: start, end pin, its edge and slack
set report [need $folder/reports/$stage.$check.rpt]
set file [open $report]
set paths {}
set previous ""
foreach line [split [read $file] \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set end ""
  } elseif {$end eq "" && [regexp {^\s+[0-9.]+\s+data arrival time} $line]} {
    regexp {([\^v]) (\S+) \(} $previous -> edge end
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    lappend paths [list $start $end $edge $slack]
  }
  set previous $line
}
close $file
if {![llength $paths]} {
  fail "no paths in $report"
}

# A path starts or ends at a port or at a cell, by the name that the report gives.
proc object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_cells $name]
}

# worst slack of the report against the session's
set report_wns [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 3 }]]
set session_wns [sta::worst_slack -$side]
puts [format "%s: %s wns report %.3f hand-off %.4f" $label $check $report_wns $session_wns]
if {abs($session_wns - $report_wns) > $tolerance} {
  fail [format "%s wns %.3f differs from the final report's %.3f by more than %s ns" \
    $check $session_wns $report_wns $tolerance]
}

# every path of the report timed again from the same start to the same end
set worst 0.0
foreach path $paths {
  lassign $path start end edge slack
  set found [find_timing_paths -from [object $start] [dict get {^ -rise_to v -fall_to} $edge] [object $end] \
    -path_delay $side -group_path_count 1]
  if {![llength $found]} {
    fail "no path from $start to $end"
  }
  set again [get_property [lindex $found 0] slack]
  set worst [expr {max($worst, abs($again - $slack))}]
  if {abs($again - $slack) > $tolerance} {
    fail [format "path %s to %s: slack %.3f against %.3f in the final report" $start $end $again $slack]
  }
}
puts [format "%s: %d paths of %s.%s.rpt within %.4f ns" $label [llength $paths] $stage $check $worst]
puts "$label: pass"
