source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
read_timing_views slow
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Scan inputs are wired when the chains are stitched after this step.
check_constrained {*/SI}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT)
