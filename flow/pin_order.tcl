# usage: tclsh flow/pin_order.tcl FINAL.def OUT
lassign $argv def_file out_file

# header and pin section
set source [open $def_file]
set design ""
set units ""
set die ""
set declared ""
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^DESIGN (\S+) ;} $line -> design]} continue
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {^PINS (\d+) ;} $line -> declared]} {
    while {[gets $source line] >= 0 && $line ne "END PINS"} {
      append section $line " "
    }
    break
  }
}
close $source
if {$design eq "" || $units eq "" || $die eq "" || $declared eq ""} {
  error "$def_file: no DESIGN, UNITS, DIEAREA or PINS statement"
}
if {$line ne "END PINS"} {
  error "$def_file: the pin section has no end"
}
lassign $die die_west die_south die_east die_north

# edge and position of every pin
set rows {}
set supplies {}
set count 0
foreach statement [split [string trim $section] ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {![regexp {^- (\S+) } $statement -> pin]} {
    error "$def_file: unparsed pin statement: $statement"
  }
  incr count
  set direction [expr {[regexp {\+ DIRECTION (\S+)} $statement -> word] ? [string tolower $word] : ""}]
  set use [expr {[regexp {\+ USE (\S+)} $statement -> word] ? $word : "SIGNAL"}]
  set layers [lsort -unique [regexp -all -inline -- {\+ LAYER \S+} $statement]]
  if {$direction eq "" || ![llength $layers]} {
    error "$def_file: pin $pin has no direction or no layer"
  }
  set layer [join [lmap word $layers {lindex $word 2}] ","]
  if {$use in {POWER GROUND}} {
    lappend supplies [list $pin $layer $direction]
    continue
  }
  if {[llength $layers] != 1 || ![regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> x1 y1 x2 y2]
      || ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orient]} {
    error "$def_file: pin $pin has no single shape and placement"
  }
  # Only unrotated pins occur in this flow, so any other orientation stops the script.
  if {$orient ne "N"} {
    error "$def_file: pin $pin is placed $orient"
  }
  set edges {}
  if {$x + $x1 <= $die_west} { lappend edges west }
  if {$x + $x2 >= $die_east} { lappend edges east }
  if {$y + $y1 <= $die_south} { lappend edges south }
  if {$y + $y2 >= $die_north} { lappend edges north }
  if {[llength $edges] != 1} {
    error "$def_file: pin $pin at ($x $y) touches [llength $edges] edges of the die"
  }
  set edge [lindex $edges 0]
  set position [expr {$edge in {west east} ? $y + ($y1 + $y2) / 2.0 - $die_south : $x + ($x1 + $x2) / 2.0 - $die_west}]
  lappend rows [list $edge $position $pin $layer $direction]
}
if {$count != $declared} {
  error "$def_file: $count pins read, $declared declared"
}

# west and east from south to north, north and south from west to east
set table [open $out_file w]
puts $table [format "# %s, die %.3f x %.3f um, pin centres in um along each edge from the south-west corner" \
  $design [expr {($die_east - $die_west) / double($units)}] \
  [expr {($die_north - $die_south) / double($units)}]]
puts $table "edge\tposition\tpin\tlayer\tdirection"
foreach edge {west north east south} {
  set along [lmap row $rows {expr {[lindex $row 0] eq $edge ? $row : [continue]}}]
  foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $along]] {
    lassign $row edge position pin layer direction
    puts $table [format "%s\t%.3f\t%s\t%s\t%s" $edge [expr {$position / double($units)}] $pin $layer $direction]
  }
}
foreach supply $supplies {
  lassign $supply pin layer direction
  puts $table "straps\t-\t$pin\t$layer\t$direction"
}
close $table
puts "pin order: [llength $rows] pins on the edges, [llength $supplies] supply pins, $out_file"
