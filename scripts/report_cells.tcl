source flow/design.tcl

set slvt_limit $::env(SLVT_SHARE_LIMIT)
set hold_limit $::env(HOLD_AREA_LIMIT)
set hold_pattern $::env(HOLD_BUFFER_PATTERN)

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# logic cells only: macros, taps, fillers and decaps are left out
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts {R 0 L 0 SL 0}
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set unknown {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
  incr cells
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match $hold_pattern [$instance getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

if {[llength $unknown]} {
  puts "FAIL [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL no logic cells in $::env(FLOW_INPUT)"
  exit 1
}

set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d; area %.1f um2" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $area]
puts [format "hold buffers (%s) %d, %.1f um2" $hold_pattern $hold_cells $hold_area]
puts [format "FIGURE slvt_cell_pct %.2f" $slvt_share]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_share]

set missed 0
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.2f%% is over %s%%" $slvt_share $slvt_limit]
  set missed 1
}
if {$hold_share >= $hold_limit} {
  puts [format "FAIL hold buffers take %.2f%% of the cell area, not under %s%%" $hold_share $hold_limit]
  set missed 1
}
exit $missed
