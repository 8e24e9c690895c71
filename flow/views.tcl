source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

# One corner a session: with both loaded, the fast model would take the slow clock-to-output times.
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
read_db $::env(FLOW_INPUT)
read_timing_views $corner
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values

# The extraction rules hold one process corner, so the SPEF files of both corners carry the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# the abstract and the constraints once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_sdc -no_timestamp $views/$top.sdc
}
