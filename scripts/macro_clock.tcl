source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(REPORT_THREADS)

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set clock_name clk_core

read_db $::env(REPORT_INPUT)
read_timing_views $corner
set block [ord::get_db_block]

# Parasitics of sign-off's extraction at this corner. The constraints ask for clock arrivals while they are read,
# so the parasitics come first, and again after the loads that the constraints set.
set spef $::env(REPORT_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# internal clock latency of a macro from its Liberty, early and late, in ps
proc internal_latency {master} {
  set in [open $::platform/lib/NLDM/$master.lib]
  set text [read $in]
  close $in
  set scale [dict get {1ns 1000.0 100ps 100.0 10ps 10.0 1ps 1.0} [lindex [regexp -inline {time_unit\s*:\s*"([^"]+)"} $text] 1]]
  set latency {early 0.0 late 0.0}
  foreach {group side pick} {min_clock_tree_path early min max_clock_tree_path late max} {
    set at [string first $group $text]
    if {$at < 0} continue
    set values [lindex [regexp -inline {values\s*\(([^)]*)\)} [string range $text $at end]] 1]
    set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
    if {![llength $numbers]} {
      error "macro_clock: $group of $master has no values"
    }
    dict set latency $side [expr {$scale * [tcl::mathfunc::$pick {*}$numbers]}]
  }
  return $latency
}

# rising clock arrival midway between the early and late derated times, or "" where the clock does not arrive
proc arrival {pin {internal {early 0.0 late 0.0}}} {
  utl::redirectStringBegin
  report_arrival -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + [dict get $internal early] + $late + [dict get $internal late]) / 2.0}
}

# worst slack of the pins, or "" where no check reaches them (the timer reads INF there)
proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $::env(REPORT_FILE) w]
puts $out [join [list session $mode $corner] \t]

# flops of the clock, without clock gates and macros
set flop_times {}
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set time [arrival $pin]
  if {$time ne ""} {
    lappend flop_times $time
  }
}
if {![llength $flop_times]} {
  puts "FAIL no flop is clocked by $clock_name"
  exit 1
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set sink_low [tcl::mathfunc::min {*}$flop_times]
set sink_high [tcl::mathfunc::max {*}$flop_times]
puts $out [join [list flops [llength $flop_times] [format %.2f $flop_mean] [format %.2f $sink_low] [format %.2f $sink_high]] \t]

# each macro: clock pins, inputs, read data
set latencies {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} continue
  set cell [get_cells [$instance getName]]
  set name [get_full_name $cell]
  set master_name [$master getName]
  if {![dict exists $latencies $master_name]} {
    dict set latencies $master_name [internal_latency $master_name]
    puts $out [join [list internal $master_name {*}[dict values [dict get $latencies $master_name]]] \t]
  }
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin liberty_port] eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[sta::is_clock $pin] || [get_property [get_property $pin liberty_port] is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  foreach pin $clock_pins {
    set time [arrival $pin [dict get $latencies $master_name]]
    if {$time eq ""} {
      puts $out [join [list clock $name $master_name [get_property $pin name] none] \t]
      continue
    }
    set sink_low [expr {min($sink_low, $time)}]
    set sink_high [expr {max($sink_high, $time)}]
    puts $out [join [list clock $name $master_name [get_property $pin name] [format %.2f $time]] \t]
  }
  foreach {side pins} [list in $inputs out $outputs] {
    foreach {check property} {setup slack_max hold slack_min} {
      puts $out [join [list slack $name $side $check [worst $pins $property]] \t]
    }
  }
}

puts $out [join [list sinks [format %.2f $sink_low] [format %.2f $sink_high]] \t]
puts $out [join [list worst [worst_slack -max] [worst_slack -min]] \t]
close $out
puts "macro_clock: $mode at $corner written to $::env(REPORT_FILE)"
