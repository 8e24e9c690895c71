source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set database [ord::get_db]

# Every DFFHQN flop outside the synchronizers becomes the SDFH of the same drive and threshold. SE goes to
# scan_en now, SI is wired when the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}
set swapped 0
set unscanned {}
set others {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} continue
  set name [$instance getName]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend others $name
    }
    continue
  }
  if {[is_unscanned $name]} {
    lappend unscanned $name
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$instance findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan swap: $name/$pin is unconnected"
    }
    lappend connections $pin $net
  }
  set location [$instance getLocation]
  set orient [$instance getOrient]
  set status [$instance getPlacementStatus]
  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block [$database findMaster $twin] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $unscanned] synchronizer flops left unscanned, [llength $others] other sequential cells"
foreach name $unscanned {
  puts "  unscanned $name"
}
foreach name $others {
  puts "  not swapped [[[$block findInst $name] getMaster] getName] $name"
}
if {$swapped == 0} {
  error "scan swap: no flop found"
}

write_db $::env(FLOW_OUTPUT)
