source flow/libraries.tcl
source flow/design.tcl

# The routed layout from its DEF, extracted as sign-off does: the rules' single process model, and the kit's via
# resistances from its RC settings, which the technology LEF leaves at zero. One corner a session.
read_physical_views
read_def $::env(FLOW_INPUT)

set in [open $platform/setRC.tcl]
foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $in]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $resistance}]
}
close $in

define_process_corner -ext_model_index 0 $::env(FLOW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_SPEF)
