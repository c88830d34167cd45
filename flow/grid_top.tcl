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

# TopMetal2: VSS and VDD straps in turn, 28 um apart, the supply pins of the block
set top_width 6.0
set top_pitch 56.0
set top_offsets {VSS 20.0 VDD 48.0}
foreach {net offset} $top_offsets {
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch -offset $offset -nets $net
}

# channels: the channel's TopMetal1 straps of a net whose TopMetal2 strap does not lie wholly over
# the channel's rows take no via from the pattern above. Such a net gets a TopMetal2 strap of its own
# over the rows, as far from the pattern's straps as the rows allow, and at least the kit's space
# beside a wide line (TopMetal2 wider than 5.0 um over a run of more than 50 um: 5.0 um; IHP SG13G2
# layout rules, TopMetal2). A strap that the grid generator adds there on its own goes on the
# TopMetal2 tracks and need not keep this space.
set wide_space 5.0
set half [expr {$top_width / 2}]
foreach bottom [lrange $bottoms 0 2] {
  set low [expr {$bottom - $channel + $partition_halo + $half}]
  set high [expr {$bottom - $partition_halo - $half}]
  # the pattern's strap centres near the channel, by net
  set centres {}
  foreach {net offset} $top_offsets {
    set first [expr {int(floor(($low - $core_y - $offset) / $top_pitch)) - 1}]
    for {set k $first} {$k <= $first + 3} {incr k} {
      lappend centres [list $net [expr {$core_y + $offset + $k * $top_pitch}]]
    }
  }
  foreach {net offset} $top_offsets {
    set served 0
    foreach centre $centres {
      lassign $centre other y
      if {$other eq $net && $y >= $low - 1e-6 && $y <= $high + 1e-6} {
        set served 1
      }
    }
    if {$served} {
      continue
    }
    # the centre in [low, high] with the widest space to every other strap, on the 0.01 um grid
    set best {}
    for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + 0.01}]} {
      set space 1e9
      foreach centre $centres {
        set space [expr {min($space, abs($y - [lindex $centre 1]) - $top_width)}]
      }
      if {$best eq {} || $space > [lindex $best 1] + 1e-9} {
        set best [list [expr {round($y * 100) / 100.0}] $space]
      }
    }
    lassign $best y space
    if {$best eq {} || $space < $wide_space - 1e-6} {
      error "channel under [format %.2f $bottom] um: no place for a $net strap $wide_space um from its neighbours"
    }
    add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch -nets $net \
      -offset [expr {$y - $core_y}] -number_of_straps 1
    lappend centres [list $net $y]
    puts [format "grid: channel under %.2f um, %s strap at y = %.2f um, %.2f um from its neighbours" $bottom $net $y $space]
  }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: the TopMetal2 straps join their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells hsa_station -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
