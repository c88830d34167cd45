set_voltage_domain -name CORE -power VDD -ground VSS

# strips and channels: rails strapped by TopMetal1, under TopMetal2 straps that are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# channels: either net every 75.6 um, the nets 37.8 um apart
set strap_width 2.2
set strap_pitch 75.6
foreach {net offset} {VSS 13.6 VDD 51.4} {
  set first [expr {int(ceil(($partition_x - $core_x - $offset) / $strap_pitch))}]
  set last [expr {int(floor(($partition_right - $core_x - $offset) / $strap_pitch))}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -nets $net \
    -offset [expr {$offset + $first * $strap_pitch}] -number_of_straps [expr {$last - $first + 1}]
}

# strips: VDD and VSS side by side, a pair at each end of the rails and at most 75.6 um apart between
# Each end of a strip rail gets a strap of either net 1 um inside it, because the clock tree puts its
# largest buffers at the die edge and beside the partitions, and most of a rail's drop falls in its
# 18 ohm via stack to TopMetal1.
set pair_spacing 2.4
set pair_width [expr {2 * $strap_width + $pair_spacing}]
set strip_inset 1.0
foreach {left right} [list $core_x [expr {$partition_x - $partition_halo}] \
    [expr {$partition_right + $partition_halo}] $core_right] {
  set span [expr {$right - $left - 2 * $strip_inset - $pair_width}]
  set gaps [expr {int(ceil($span / $strap_pitch))}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $pair_spacing -starts_with POWER \
    -pitch [expr {floor($span / $gaps * 100) / 100}] -number_of_straps [expr {$gaps + 1}] \
    -offset [expr {$left + $strip_inset + $strap_width / 2 - $core_x}]
}

add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 56.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: the TopMetal2 straps join their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells hsa_station -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
