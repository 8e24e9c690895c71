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

# The writer dates the file. A fixed date line lets the same layout extract to the same bytes.
set in [open $::env(FLOW_SPEF)]
set text [read $in]
close $in
if {![regsub -line {^\*DATE .*$} $text {*DATE "Thu Jan  1 00:00:00 1970"} text]} {
  error "extract: no *DATE line in $::env(FLOW_SPEF)"
}
set out [open $::env(FLOW_SPEF) w]
puts -nonewline $out $text
close $out
