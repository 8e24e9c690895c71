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

# Signals on M2 to M7 and clocks from M4; M8 and M9 carry only the supply mesh. The adjustments keep room on the
# lower layers for the detailed router's pin access.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(FLOW_REPORTS)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# timing on the global routes, then repair with the routes kept up to date
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental

# The scan enable tree is constant in functional mode, and repair passes over a constant net, so its slews are
# repaired with the case analysis lifted, as sign-off times them in shift mode.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# ASAP7's technology LEF states no antenna rules, so the check is expected to find nothing; a count above 0 is
# repaired here and again by the detailed router.
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "global route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $reports/antenna_global.rpt]
  puts "global route: $antennas antenna violations after repair"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_OUTPUT)
