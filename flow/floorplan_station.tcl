# outline
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
set core_right [expr {$core_x + $sites * $site_width}]
set core_top [expr {$core_y + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $core_x}] [expr {$core_top + $core_y}]] \
  -core_area [list $core_x $core_y $core_right $core_top]

# memories
# Banks 0 and 1 sit on the north edge in R0 and banks 2 and 3 on the south edge in MX, so that the
# pins on each memory's lower edge face the central band. The two of a row abut at their halos,
# which leaves no channel between them for the placer to fill.
set memory_width $block_width
set memory_height $block_height
set row_width [expr {2 * $memory_width + 2 * $macro_halo}]
set west_x [expr {$core_x + round(($sites * $site_width - $row_width) / 2 / $site_width) * $site_width}]
set east_x [expr {$west_x + $memory_width + 2 * $macro_halo}]
set north_y [expr {$core_top - $memory_height}]
set south_y $core_y
foreach name $blocks x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin sides
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
