source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
source flow/clock.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
read_timing_views $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set report $::env(FLOW_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$::env(FLOW_MODE) eq "func"} {
  report_clock_arrivals [file rootname $report].clock
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set negative [total_negative_slack -max]
set summary [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f setup_worst %.1f hold_worst %.1f" \
  $::env(FLOW_MODE) $::env(FLOW_CORNER) [expr {min($setup, 0)}] $negative [expr {min($hold, 0)}] $setup $hold]
puts $summary
set out [open $report a]
puts $out $summary
close $out
