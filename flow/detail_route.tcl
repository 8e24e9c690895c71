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

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set reports [file normalize $::env(FLOW_REPORTS)]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::env(ROUTE_END_ITERATIONS) -verbose 1

write_db $::env(FLOW_OUTPUT)
