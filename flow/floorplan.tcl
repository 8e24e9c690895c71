source flow/libraries.tcl
source flow/design.tcl
set_thread_count $::env(FLOW_THREADS)

read_physical_views
read_timing_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $top

# cell area with scan flops, and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![is_unscanned [$instance getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed: 53% starting utilization of the frozen netlist gave 4550 sites by 700 rows. A netlist
# that no longer fits under the utilization limit stops here rather than growing the die.
set row_height 0.270
set site_width 0.054
set margin $::env(FLOORPLAN_MARGIN)
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%%, limit %.1f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION_LIMIT)}]]
if {$utilization > $::env(UTILIZATION_LIMIT)} {
  error [format "floorplan: the netlist needs %.1f%% of the fixed core, over the limit of %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION_LIMIT)}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# signals on M2 to M7, clocks from M4; M8 and M9 carry only the supply mesh
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Sensor keep-out. A hard blockage keeps cells out, obstructions keep M1 to M4 out, and the rows are cut so
# that the M1 and M2 rails stop at its edge.
set keepout_size $::env(KEEPOUT_SIZE)
set keepout_x [expr {$::env(KEEPOUT_X) * $die_width - $keepout_size / 2}]
set keepout_y [expr {$::env(KEEPOUT_Y) * $die_height - $keepout_size / 2}]
set keepout [list [dbu $keepout_x] [dbu $keepout_y] [dbu [expr {$keepout_x + $keepout_size}]] [dbu [expr {$keepout_y + $keepout_size}]]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout
}

lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box yMax] <= $keepout_bottom} continue
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} continue
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set left_sites [expr {($keepout_left - $x) / $step}]
  set right_start [expr {$x + int(ceil(double($keepout_right - $x) / $step)) * $step}]
  set right_sites [expr {([$box xMax] - $right_start) / $step}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
  }
}

write_db $::env(FLOW_OUTPUT)
