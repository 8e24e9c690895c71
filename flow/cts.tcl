source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
define_corners slow fast
read_timing_views slow 1
read_timing_views fast 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

# LVT tree, clock wires estimated on M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# Port budgets count from the mean clock arrival, so the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The SRAM inputs need about 50 ps of hold at every corner.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
