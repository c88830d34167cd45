source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)

read_verilog $build/synth.v
link_design $design
read_sdc constraints/${design}_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# outline, blocks and pin sides
set site_width 0.48
set row_height 3.78
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
set blocks [lsort -dictionary $blocks]
if {[llength $blocks] != $block_count} {
  error "expected $block_count blocks, found [llength $blocks]"
}
set block_master [[$block findInst [lindex $blocks 0]] getMaster]
set block_width [expr {[$block_master getWidth] / 1000.0}]
set block_height [expr {[$block_master getHeight] / 1000.0}]
source flow/floorplan_$::env(LEVEL).tcl

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# full scan
source flow/scan_swap.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
source flow/grid_$::env(LEVEL).tcl

# ports, at the positions of a pin table where the level has one
if {[info exists pin_table]} {
  set table [open $pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match pin\t* $line]} {
      continue
    }
    lassign [split $line \t] pin layer x_min y_min x_max y_max
    place_pin -pin_name $pin -layer $layer -pin_size [list [expr {($x_max - $x_min) / 1000.0}] [expr {($y_max - $y_min) / 1000.0}]] \
      -location [list [expr {($x_min + $x_max) / 2000.0}] [expr {($y_min + $y_max) / 2000.0}]]
    incr placed
  }
  close $table
  set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
  if {$placed != $ports} {
    error "pin table $pin_table places $placed pins of $ports"
  }
  puts "pins: $placed placed from $pin_table"
} else {
  place_pins -hor_layers $pin_layer -ver_layers $vertical_pin_layer -min_distance $pin_spacing -corner_avoidance 20
}

# synthesis buffers go, placement buffers anew
set buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

write_db $build/floorplan.odb
