source flow/kit.tcl
source flow/station.tcl
set build $::env(BUILD)

read_verilog $build/synth.v
link_design hsa_station
read_sdc constraints/hsa_station_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# outline
set site_width 0.48
set row_height 3.78
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
set core_right [expr {$core_x + $sites * $site_width}]
set core_top [expr {$core_y + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $core_x}] [expr {$core_top + $core_y}]] \
  -core_area [list $core_x $core_y $core_right $core_top]

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memories
# Banks 0 and 1 sit on the north edge in R0 and banks 2 and 3 on the south edge in MX, so that the
# pins on each memory's lower edge face the central band. The two of a row abut at their halos,
# which leaves no channel between them for the placer to fill.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 4} {
  error "expected four memories, found [llength $memories]"
}
set master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [expr {[$master getWidth] / 1000.0}]
set memory_height [expr {[$master getHeight] / 1000.0}]
set row_width [expr {2 * $memory_width + 2 * $macro_halo}]
set west_x [expr {$core_x + round(($sites * $site_width - $row_width) / 2 / $site_width) * $site_width}]
set east_x [expr {$west_x + $memory_width + 2 * $macro_halo}]
set north_y [expr {$core_top - $memory_height}]
set south_y $core_y
foreach name $memories x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# full scan
source flow/scan_swap.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
source flow/grid.tcl

# ports
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_spacing -corner_avoidance 20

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
