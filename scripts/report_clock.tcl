source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(REPORT_THREADS)

set corner $::env(REPORT_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set clock_name clk_core

read_db $::env(FLOW_INPUT)
read_timing_views $corner
set block [ord::get_db_block]

# A built tree leaves the clock port driving a few buffers; before it the port drives every sink, and no figure
# here would mean anything.
set port_loads [llength [[[$block findBTerm $clock_name] getNet] getITerms]]
if {$port_loads > 16} {
  puts "FAIL $::env(FLOW_INPUT) has no clock tree: $clock_name drives $port_loads pins"
  exit 1
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_propagated_clock [all_clocks]

# extracted parasitics once the design is routed, placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Without -for_timing the extraction reaches the timer only through a SPEF file, and every figure here would be
# timed on pin loads alone.
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "parasitics: extracted"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# internal clock latency of the macros, from their Liberty, in ps
proc internal_latency {master} {
  set file $::platform/lib/NLDM/$master.lib
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set scale [dict get {1ns 1000.0 1ps 1.0 100ps 100.0 10ps 10.0} [lindex [regexp -inline {time_unit\s*:\s*"([^"]+)"} $text] 1]]
  set latency {early 0.0 late 0.0}
  foreach {kind key} {min_clock_tree_path early max_clock_tree_path late} {
    set at [string first $kind $text]
    if {$at < 0} continue
    set values [regexp -inline {values\s*\(([^)]*)\)} [string range $text $at end]]
    set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [lindex $values 1]]
    if {![llength $numbers]} {
      error "report_clock: $kind of $master has no values"
    }
    set pick [expr {$key eq "early" ? "min" : "max"}]
    dict set latency $key [expr {$scale * [tcl::mathfunc::$pick {*}$numbers]}]
  }
  return $latency
}

# sinks: register clock pins and every clock pin of the macros
set sinks {}
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros {}
set internal {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set cell [get_cells [$instance getName]]
  set name [get_full_name $cell]
  set master [[$instance getMaster] getName]
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin liberty_port]
    if {$port eq ""} continue
    if {[get_property $pin direction] eq "input" && [get_property $port is_clock]} {
      lappend clock_pins $pin
      dict set sinks [get_full_name $pin] $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {![llength $clock_pins]} {
    puts "FAIL macro $name has no clock pin"
    exit 1
  }
  if {![dict exists $internal $master]} {
    dict set internal $master [internal_latency $master]
    puts [format "internal clock latency of %s: %.1f ps early, %.1f ps late" $master \
      [dict get $internal $master early] [dict get $internal $master late]]
  }
  dict set macros $name [dict create master $master clock_pins $clock_pins inputs $inputs outputs $outputs \
    internal [dict get $internal $master]]
}
if {[dict size $sinks] == 0 || [dict size $macros] == 0} {
  puts "FAIL no clock sinks or no macros found"
  exit 1
}

# arrival of the rising clock edge, midway between the early and the late derate, with the macros' own latency
proc arrival {pin {internal {early 0.0 late 0.0}}} {
  set head "($::clock_name ^) r "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "report_clock: no arrival of $::clock_name at [get_full_name $pin]"
  }
  expr {($early + [dict get $internal early] + $late + [dict get $internal late]) / 2.0}
}

set arrivals {}
set latest {}
set earliest {}
set register_sum 0.0
set register_count 0
dict for {name pin} $sinks {
  set instance [get_property $pin instance]
  set macro [get_full_name $instance]
  if {[dict exists $macros $macro]} {
    set time [arrival $pin [dict get $macros $macro internal]]
  } else {
    set time [arrival $pin]
    set register_sum [expr {$register_sum + $time}]
    incr register_count
  }
  dict set arrivals $name $time
  if {$latest eq "" || $time > [lindex $latest 1]} {
    set latest [list $name $time]
  }
  if {$earliest eq "" || $time < [lindex $earliest 1]} {
    set earliest [list $name $time]
  }
}
set register_mean [expr {$register_sum / max(1, $register_count)}]
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

puts [format "%s at %s: %d sinks, %d of them on %d macros; register mean %.1f ps" $clock_name $corner \
  [dict size $sinks] [expr {[dict size $sinks] - $register_count}] [dict size $macros] $register_mean]
puts [format "latest %.1f ps at %s" {*}[lreverse $latest]]
puts [format "earliest %.1f ps at %s" {*}[lreverse $earliest]]

# per-macro clock arrival and hold slack for the hand-off
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-60s %-18s %-6s %10s %10s %12s %12s" macro master pin "arrival" "offset" "hold_in" "hold_out"]
set worst_hold ""
dict for {macro data} $macros {
  set hold_in ""
  foreach pin [dict get $data inputs] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($hold_in eq "" || $slack < $hold_in)} {
      set hold_in $slack
    }
  }
  set hold_out ""
  foreach pin [dict get $data outputs] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($hold_out eq "" || $slack < $hold_out)} {
      set hold_out $slack
    }
  }
  if {$hold_in eq "" || $hold_out eq ""} {
    puts "FAIL macro $macro has no hold slack on its inputs or outputs"
    exit 1
  }
  foreach slack [list $hold_in $hold_out] {
    if {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
  foreach pin [dict get $data clock_pins] {
    set time [dict get $arrivals [get_full_name $pin]]
    puts $report [format "%-60s %-18s %-6s %10.1f %10.1f %12.1f %12.1f" $macro [dict get $data master] \
      [get_property $pin name] $time [expr {$time - $register_mean}] $hold_in $hold_out]
  }
}
close $report
puts "per-macro clock arrival and hold slack in $::env(REPORT_FILE)"

puts [format "FIGURE clock_insertion_ps_%s %.1f" $tag $insertion]
puts [format "FIGURE clock_skew_ps_%s %.1f" $tag $skew]
puts [format "FIGURE macro_hold_slack_ps_%s %.1f" $tag $worst_hold]

set missed 0
if {$insertion > $insertion_limit} {
  puts [format "FAIL insertion delay %.1f ps at %s is over %s ps" $insertion $corner $insertion_limit]
  set missed 1
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps at %s is over %s ps" $skew $corner $skew_limit]
  set missed 1
}
exit $missed
