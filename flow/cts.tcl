source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
source flow/clock.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
define_corners slow fast
read_timing_views slow 1
read_timing_views fast 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a tree of their own, clocked apart from their registers, so their clock
# pins are taken off the clock net while the register tree is built.
set macro_terms {}
foreach iterm [macro_clock_terms] {
  lappend macro_terms $iterm [$iterm getNet]
  $iterm disconnect
}
puts "clock tree: [expr {[llength $macro_terms] / 2}] macro clock pins taken off the clock net"

# LVT tree, clock wires estimated on M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)
set ::clock_tree_built 1
estimate_parasitics -placement

# A macro clock pin loads a tree net like 40 registers, so each macro gets a buffer of its own. It hangs on the
# ungated net whose driver, with the buffer's stage added, comes closest to SRAM_CLOCK_LEAD ahead of the register
# mean, and the choice stands if the macro then arrives within SRAM_CLOCK_WINDOW ahead of that mean.
set mean [mean_clock_arrival clk_core slow]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
set reach [dbu $::env(SRAM_CLOCK_REACH)]
set stage $::env(SRAM_CLOCK_STAGE)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set drivers {}
foreach net [ungated_clock_nets clk_core] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set time [rising_arrival [sta_pin $driver] slow]
  if {$time eq ""} continue
  lappend drivers [list $net $time {*}[term_center $driver]]
}
puts [format "clock tree: register mean %.1f ps, %d ungated nets" $mean [llength $drivers]]

proc buffer_term {buffer direction} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
}

# Least and greatest lead of a macro's clock pins on the register mean, and their latest arrival. The slow corner
# alone is judged: on placement estimates the fast corner reads the macros up to 35 ps later than the registers,
# where extraction of the routed tree finds them within 7 ps of the mean.
proc macro_lead {terms} {
  set times [lmap iterm $terms { rising_arrival [sta_pin $iterm] slow }]
  set latest [tcl::mathfunc::max {*}$times]
  list [expr {$::mean - $latest}] [expr {$::mean - [tcl::mathfunc::min {*}$times]}] $latest
}

# The buffer stands between the driver and the macro, at most SRAM_CLOCK_DRIVE from the macro, so that neither the
# tree net nor the buffer drives a long wire alone. Where no net gives the window, the nearest miss is kept and
# reported.
proc hang_macro {buffer terms} {
  global drivers target reach stage
  lassign [term_center [lindex $terms 0]] x y
  set drive [dbu $::env(SRAM_CLOCK_DRIVE)]
  set input [buffer_term $buffer INPUT]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set untried {}
  foreach candidate $drivers {
    lassign $candidate source time driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
      lappend untried $candidate
    }
  }
  set best {}
  while {[llength $untried]} {
    set ranked [lsort -real -index 0 [lmap candidate $untried { list [expr {abs([lindex $candidate 1] + $stage - $target)}] {*}$candidate }]]
    lassign [lindex $ranked 0] gap source time driver_x driver_y
    set untried [lmap candidate [lrange $ranked 1 end] { lrange $candidate 1 end }]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set share [expr {$distance > $drive ? double($drive) / $distance : 1.0}]
    set buffer_x [expr {round($x + ($driver_x - $x) * $share)}]
    set buffer_y [expr {round($y + ($driver_y - $y) * $share)}]
    $buffer setLocation $buffer_x $buffer_y
    $input connect $source
    estimate_parasitics -placement
    lassign [macro_lead $terms] latest earliest arrival
    set stage [expr {$arrival - $time}]
    set miss [expr {max(0, -$latest, $earliest - $::env(SRAM_CLOCK_WINDOW))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $source $buffer_x $buffer_y $latest]
    }
    if {$miss == 0} {
      return [list $source $latest]
    }
    $input disconnect
  }
  lassign $best miss source buffer_x buffer_y latest
  $buffer setLocation $buffer_x $buffer_y
  $input connect $source
  puts [format "clock tree: no net within reach puts %s 0 to %s ps ahead of the register mean; kept %s, %.1f ps ahead" \
    [[[lindex $terms 0] getInst] getName] $::env(SRAM_CLOCK_WINDOW) [$source getName] $latest]
  return [list $source $latest]
}

set by_instance {}
foreach {iterm net} $macro_terms {
  dict lappend by_instance [$iterm getInst] $iterm
}
set index 0
set buffers {}
dict for {instance terms} $by_instance {
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_[incr index]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  [buffer_term $buffer OUTPUT] connect $net
  foreach iterm $terms {
    $iterm connect $net
  }
  lassign [hang_macro $buffer $terms] source lead
  $buffer setDoNotTouch 1
  puts [format "clock tree: %s from %s through %s, %.1f ps ahead of the register mean" [$instance getName] \
    [$source getName] [$buffer getName] $lead]
  lappend buffers $buffer $terms
}
connect_supplies
detailed_placement

# Later buffers and legalization move the arrivals a little, so macros that left the window are hung again.
estimate_parasitics -placement
foreach {buffer terms} $buffers {
  lassign [macro_lead $terms] latest earliest
  if {$latest < 0 || $earliest > $::env(SRAM_CLOCK_WINDOW)} {
    puts [format "clock tree: %s left the window at %.1f ps, hung again" [$buffer getName] $latest]
    $buffer setDoNotTouch 0
    hang_macro $buffer $terms
    $buffer setDoNotTouch 1
  }
}
detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read again once the tree stands.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_arrivals $::env(FLOW_REPORTS)/clock_tree_built.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $::env(FLOW_REPORTS)/clock_tree.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_OUTPUT)
