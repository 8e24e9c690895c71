source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

# A mode's constraints as the timer holds them on the routed design, port delays included, so that they stand
# without the helper that computed them.
read_db $::env(FLOW_INPUT)
read_timing_views slow
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_OUTPUT)
