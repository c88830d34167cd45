# Station mask on the routed top, in metal only. Each station takes the register and load mux of
# the spare group beside its link's input register, the AND gate of the group beside its
# partition's survivor pins, and spare buffers as repeaters on the way. No cell is added, moved or
# resized; the router rewires the nets that change.
set previous base
set stage eco
source flow/open.tcl
stage_checks {placement power_grid clocked timed routed}

set block [ord::get_db_block]
set touched {}
set used {}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# first unused spare of a kind in a group
proc spare {group kind} {
  global block used
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_${group}_${kind}_*" $name] && $name ni $used} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    error "eco: no spare $kind left in group $group"
  }
  set name [lindex [lsort -dictionary $found] 0]
  lappend used $name
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  return $inst
}

proc register {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "eco: no register $pattern"
}

# the net that a pin is on, after buffers
proc source_net {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# moves a pin to a net, and marks both nets for rerouting
proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  lappend touched $net
  return $net
}

# mask path figures at the slow corner, from placement estimates
proc mask_report {label} {
  global block mask_gates
  estimate_parasitics -placement
  foreach station [lsort [dict keys $mask_gates]] {
    set pin [get_pins [dict get $mask_gates $station]/B]
    set path [find_timing_paths -through $pin -path_delay max -scene slow]
    puts [format "eco %s: station %d mask slew %.3f ns at the gate, slack %.3f ns" $label $station \
      [get_property $pin slew_max] [get_property $path slack]]
  }
}

global_route -start_incremental

# channel groups that the mask nets pass, station by station
set mask_channels {c0b c1b c2b c2c}
set mask_gates [dict create]
set repeaters [dict create]
for {set station 0} {$station < $block_count} {incr station} {
  # mask register, loaded with bit 17 of the link's input register when a packet is there
  set flop [spare "w$station" sdfrbp_1]
  set mux [spare "w$station" mux2_1]
  set word [[[register "u_link$station.word\\\[17\\\]*"] findITerm Q] getNet]
  set word_zero [source_net [[[register "u_link$station.word\\\[0\\\]*"] findITerm Q] getNet]]
  set word_valid [source_net [[[register "u_link$station.word_valid*"] findITerm Q] getNet]]
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [lsort [list [[source_net [[$inst findITerm A] getNet]] getName] [[source_net [[$inst findITerm B] getNet]] getName]]]
    if {$inputs eq [lsort [list [$word_zero getName] [$word_valid getName]]]} {
      set idle [[$inst findITerm Y] getNet]
    }
  }
  if {$idle eq ""} {
    error "eco: no packet decode of link $station"
  }
  # the mux selects the register's own output while no packet is there
  set next [new_net "eco_mask_next_$station"]
  rewire [$mux findITerm A0] $word
  rewire [$mux findITerm A1] [[$flop findITerm Q] getNet]
  rewire [$mux findITerm S] $idle
  rewire [$mux findITerm X] $next
  rewire [$flop findITerm D] $next

  # survivor valid gated by the inverted mask, beside the partition's pins
  set gate [spare "e$station" and2_1]
  set diode [spare "e$station" antennanp]
  set pin [[$block findInst "u_station$station"] findITerm surv_valid]
  set kept [$pin getNet]
  set survivor [new_net "eco_surv_valid_$station"]
  rewire $pin $survivor
  rewire [$gate findITerm A] $survivor
  rewire [$diode findITerm A] $survivor
  rewire [$gate findITerm X] $kept
  dict set mask_gates $station [$gate getName]

  # mask straight to the gate first, for the figures without repeaters
  set mask [new_net "eco_mask_$station"]
  rewire [$flop findITerm Q_N] $mask
  rewire [$gate findITerm B] $mask
  dict set repeaters $station [list [spare "w$station" buf_8] [spare [lindex $mask_channels $station] buf_8]]
}
mask_report "unbuffered"

# repeaters beside the register and in the channel
dict for {station buffers} $repeaters {
  set gate [$block findInst [dict get $mask_gates $station]]
  set net [[$gate findITerm B] getNet]
  set index 0
  foreach buffer $buffers {
    rewire [$buffer findITerm A] $net
    set net [new_net "eco_mask_${station}_$index"]
    rewire [$buffer findITerm X] $net
    incr index
  }
  rewire [$gate findITerm B] $net
}
mask_report "buffered"

# every net that changed is routed anew
set nets {}
foreach net $touched {
  if {[$net getName] ni [lmap item $nets {$item getName}]} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
global_route -end_incremental
puts "eco: [llength $used] spares used, [llength $nets] nets rerouted"

detailed_route -output_drc $build/reports/eco.drc -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
