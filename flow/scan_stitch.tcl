# Each chain takes a band of the core of equal flop count, south to north, and runs through it
# in columns from the west edge, where its scan_in pin is, to the east edge, where scan_out is.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains $scan_chains
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $chain_limit} {
  error "scan: [llength $flops] flops need chains of $length, over $chain_limit"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The order file counts each chain from its scan_in pin and names the flops as the netlist does,
# without escapes, for the shift simulation.
set column_width 40000
set order [open $::env(BUILD)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
set by_height [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set rise [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $rise]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set position 0
  foreach entry $keyed {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    puts $order "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # the constant that the RTL drives on scan_out gives way to the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "scan: chain $chain holds $position flops"
}
close $order
