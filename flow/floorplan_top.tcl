# outline
# The stack of four partitions and three channels sets the height, and the aspect ratio the width.
# The partitions lie a whole number of rows apart, so that their pins stay on the top's tracks.
set pitch [expr {floor(($block_height + $channel_limit) / $row_height) * $row_height}]
set channel [expr {$pitch - $block_height}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set rows [expr {ceil((3 * $pitch + $block_height) / $row_height - 1e-6)}]
set core_top [expr {$core_y + $rows * $row_height}]
set die_height [expr {$core_top + $core_y}]
set sites [expr {round(($die_height / $aspect - 2 * $core_x) / $site_width)}]
set core_right [expr {$core_x + $sites * $site_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $core_x}] $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# partitions, u_station0 at the north, between the west and east strips
set partition_x [expr {$core_x + round($west_strip / $site_width) * $site_width}]
set partition_right [expr {$partition_x + $block_width}]
set bottoms {}
foreach name $blocks index {0 1 2 3} {
  set y [expr {$core_y + (3 - $index) * $pitch}]
  lappend bottoms $y
  place_macro -macro_name $name -location [list $partition_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
puts [format "floorplan: die %.2f x %.2f um, west strip %.2f um, east strip %.2f um, channels %.2f um" \
  [expr {$core_right + $core_x}] $die_height [expr {$partition_x - $core_x}] [expr {$core_right - $partition_right}] $channel]

# The channels stay free of logic, which would crowd their mouths, while clock and repair buffers may
# still go there.
foreach bottom [lrange $bottoms 0 2] {
  set blockage [odb::dbBlockage_create $block [expr {round($partition_x * 1000)}] \
    [expr {round(($bottom - $channel) * 1000)}] [expr {round($partition_right * 1000)}] [expr {round($bottom * 1000)}]]
  $blockage setSoft
}

# pin sides
# Each link enters beside its own partition, and the frame leaves at the middle of the east edge.
set middle [expr {($core_y + $core_top) / 2}]
foreach bottom $bottoms station {0 1 2 3} {
  set_io_pin_constraint -pin_names [get_ports "west${station}_*"] \
    -region left:[expr {$bottom + 20}]-[expr {$bottom + $block_height - 20}]
}
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [get_ports {east_*}] -region right:[expr {$middle - 300}]-[expr {$middle + 300}]

# Scan inputs and controls leave the south edge under the west strip, which the partitions' scan inputs
# face, and scan outputs under the east strip.
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in*}] \
  -region bottom:[expr {$core_x + 2}]-[expr {$partition_x - 2}]
set_io_pin_constraint -pin_names [get_ports {scan_out*}] \
  -region bottom:[expr {$partition_right + 2}]-[expr {$core_right - 2}]

# The memory self-test's pins take the free north edge, so that no pin of release 1.2 moves.
set_io_pin_constraint -pin_names [get_ports {bist_start}] \
  -region top:[expr {$core_x + 2}]-[expr {$partition_x - 2}]
set_io_pin_constraint -pin_names [get_ports {bist_done bist_fail*}] \
  -region top:[expr {$partition_right + 2}]-[expr {$core_right - 2}]
