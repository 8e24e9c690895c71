source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
read_timing_views slow
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# scan flops by clock domain
set domain {}
foreach clock {clk_core clk_ctl} {
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
      error "scan stitch: $name is clocked by both clocks"
    }
    dict set domain $name $clock
  }
}
set flops {clk_core {} clk_ctl {}}
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  set name [$instance getName]
  if {![dict exists $domain $name]} {
    error "scan stitch: $name has no clock"
  }
  lassign [$instance getLocation] x y
  dict lappend flops [dict get $domain $name] [list $name $x $y]
}

# The last chain takes the control clock, the others share the core clock's flops.
set chains [llength [get_ports {scan_in[*]}]]
if {$chains < 2 || [llength [get_ports {scan_out[*]}]] != $chains} {
  error "scan stitch: $chains scan inputs and [llength [get_ports {scan_out[*]}]] scan outputs"
}
set limit $::env(SCAN_CHAIN_LIMIT)
set core_flops [dict get $flops clk_core]
set core_chains [expr {$chains - 1}]
if {[llength [dict get $flops clk_ctl]] > $limit} {
  error "scan stitch: [llength [dict get $flops clk_ctl]] control flops exceed one chain of $limit"
}
if {[llength $core_flops] > $core_chains * $limit} {
  error "scan stitch: [llength $core_flops] core flops exceed $core_chains chains of $limit"
}

# Chains by location: the core flops are cut into vertical strips of equal count, and each strip is walked in
# bands of rows, alternating in direction.
set band [dbu $::env(SCAN_BAND_HEIGHT)]
proc walk {members band} {
  set ordered {}
  foreach member $members {
    lassign $member name x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $name $row $key]
  }
  lmap member [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $member 0 }
}
set order {}
set sorted [lsort -integer -index 1 $core_flops]
set total [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend order [walk [lrange $sorted $first $last] $band]
}
lappend order [walk [dict get $flops clk_ctl] $band]

proc net_of {iterm base} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $base]
    $iterm connect $net
  }
  return $net
}

set record [open $::env(FLOW_REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set clock [expr {$chain == $chains - 1 ? "clk_ctl" : "clk_core"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach name $members {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] scan_chain_${chain}_[incr links]]
  }

  # the scan output was tied low until now
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] ni {TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_SL}} {
        error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  $output connect $net
  puts $record "chain $chain $clock [llength $members] [join $members { }]"
  puts "scan stitch: chain $chain on $clock with [llength $members] flops"
}
close $record

write_db $::env(FLOW_OUTPUT)
