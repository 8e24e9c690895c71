source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)
read_timing_views slow
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_constrained

# port buffers, then slew, capacitance and fanout repair, which also builds the scan enable tree
estimate_parasitics -placement
buffer_ports

# Functional mode holds scan_en at 0, and repair passes over a constant net, so its tree is repaired with the
# case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Setup repair before the tree, where the settings ask for it (PLACE_SETUP_REPAIR). The eight-lane layout needs it:
# the timing-driven placer leaves the fanout of each row filter's history at its smallest cells (r15).
if {$::env(PLACE_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 0
}

set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose

# macros: orientation N or FN, inside the core, fixed, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set name [$instance getName]
  set box [$instance getBBox]
  if {[$instance getOrient] ni {R0 MY}} {
    error "macros: $name has orientation [$instance getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {![$instance isFixed]} {
    error "macros: $name is not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
