# The scan flop has two more pins than the plain one, so each flop is made anew in its place
# and takes over the nets, the name and the placement of the one that it replaces.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set plain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plain_flop} {
    lappend plain $inst
  }
}

foreach inst $plain {
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D RESET_B Q Q_N} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}
puts "scan: [llength $plain] flops made $scan_flop"
