set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first so that flops and clock buffers come from it
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libraries \
    $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libraries {}
foreach macro $::env(MACROS) {
  lappend macro_libraries $libraries/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops are put in after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_liberty -dont_use $dont_use {*}$cell_libraries {*}$macro_libraries

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set words {}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend words -include $folder
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$words {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, always enabled ones too
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# An ECO's synthesis builds its operators as the synthesis that the ECO starts from did (SYNTH_LIKE, that run's
# choices.txt), so that the new netlist can be proved against the old layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort medium {*}$like
report_results
report_choices > $out/choices.txt
report_checks -path_count 5 > $out/timing.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist -flat $out/synth.v

# counts and area for the floorplan and the records
set totals {cells 0 cell_area 0.0 registers 0 clock_gates 0 macros 0 macro_area 0.0 lvt 0 rvt 0 slvt 0}
set in [open $out/cells.rpt r]
foreach line [split [read $in] \n] {
  if {[scan $line " %d %f %s %s" count area name extra] != 3 || $name eq "cells"} continue
  if {[string match fake* $name]} {
    dict incr totals macros $count
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    continue
  }
  dict incr totals cells $count
  dict set totals cell_area [expr {[dict get $totals cell_area] + $area}]
  if {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
    dict incr totals registers $count
  }
  if {[string match ICG* $name]} {
    dict incr totals clock_gates $count
  }
  switch -glob $name {
    *_ASAP7_75t_L { dict incr totals lvt $count }
    *_ASAP7_75t_R { dict incr totals rvt $count }
    *_ASAP7_75t_SL { dict incr totals slvt $count }
  }
}
close $in
set counts [open $out/counts.txt w]
dict for {key value} $totals {
  puts $counts [format "%-12s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
puts $counts [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $totals slvt] / max(1, [dict get $totals cells])}]]
close $counts
