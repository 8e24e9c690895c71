source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
define_corners slow fast
read_timing_views slow 1
read_timing_views fast 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file normalize $::env(FLOW_REPORTS)]

proc write_results {} {
  global output
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $output.v
}

proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# slew and capacitance limits broken on the timer's present wires, the scan enable tree included
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports scan_en]
  regexp -all -line {VIOLATED} $text
}

# data and enable inputs of the macros, and their clock pins
set macro_inputs {}
set macro_clocks {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach iterm [$instance getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}

proc macro_hold {} {
  set worst ""
  foreach pin $::macro_inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Extraction drops the router's patches, so the routed design is written first and again after any change.
write_results
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup [worst_slack -max]
set hold [worst_slack -min]
set macro_hold [macro_hold]
set limits [limit_violations]
set markers [router_markers $::env(FLOW_ROUTE_DRC)]
report_design_area
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, macro input hold %.1f ps, %d slew or load violations, %d router markers" \
  $setup $hold $macro_hold $limits $markers]
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_SLACK_MARGIN) && $macro_hold >= $::env(ECO_MACRO_HOLD_MARGIN) && $limits == 0 \
  && $markers == 0} {
  puts "eco: nothing to repair"
  exit
}

# repair on extracted wires, then an incremental route of what changed
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

# Sign-off's extraction reads hold at the macro inputs up to 6.5 ps worse than this one does, so those ends get a
# larger margin. A pin's uncertainty replaces its clock's, so it is the constraints' value plus the difference.
# Ends that meet their margin get no padding: without that, 13 macro ends under a test margin took 607 buffers.
write_sdc -no_timestamp $reports/eco_constraints.sdc
set in [open $reports/eco_constraints.sdc]
regexp -line {^set_clock_uncertainty -hold (\S+) clk_core$} [read $in] -> clock_hold
close $in
set macro_uncertainty [expr {$clock_hold + $::env(ECO_MACRO_HOLD_MARGIN) - $::env(ECO_HOLD_SLACK_MARGIN)}]
set_clock_uncertainty -hold $macro_uncertainty $macro_clocks
repair_timing -hold -hold_missed_only -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_clock_uncertainty -hold $macro_clocks
detailed_placement
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::env(ROUTE_END_ITERATIONS) -verbose 1
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
write_results

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: after repair setup %.1f ps, hold %.1f ps, macro input hold %.1f ps, %d slew or load violations, %d router markers" \
  [worst_slack -max] [worst_slack -min] [macro_hold] [limit_violations] [router_markers $reports/eco_drc.rpt]]
