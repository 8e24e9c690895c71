source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $args {
      if {[string match $prefix* [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# edges of the macro groups
proc group_box {group} {
  set box {}
  lassign [dict get $::macro_groups $group] master_name pattern
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne $master_name || ![string match $pattern [$instance getName]]} continue
    set bounds [$instance getBBox]
    set edges [list [microns [$bounds xMin]] [microns [$bounds yMin]] [microns [$bounds xMax]] [microns [$bounds yMax]]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}
set source_box [group_box source]
set reference_box [group_box reference]
set collocated_box [group_box collocated]
set south_box [group_box current]
set margin $::env(PIN_EDGE_MARGIN)

# west: unit records and source fill, above the source buffers
set_io_pin_constraint -pin_names [ports pu_ src_] \
  -region left:[expr {[lindex $source_box 3] + $margin}]-[expr {[lindex $reference_box 1] - $margin}]

# north: reference and collocated fill, over the gap between the window band and the collocated file
set_io_pin_constraint -pin_names [ports ref_ col_] \
  -region top:[expr {[lindex $reference_box 2] + $margin}]-[expr {[lindex $collocated_box 0] - $margin}]

# east: results and motion write-back
set_io_pin_constraint -pin_names [ports result_ motion_] \
  -region right:[expr {$::env(EAST_PINS_FROM) * $die_height}]-[expr {$::env(EAST_PINS_TO) * $die_height}]

# south: control port, resets and scan at the east end
set_io_pin_constraint -pin_names [ports ctl_ rst_ scan_] \
  -region bottom:[expr {[lindex $south_box 2] + $margin}]-[expr {$die_width - $margin}]

# clock entry at the middle of the south edge
set clock_x [expr {$::env(CLOCK_ENTRY_X) * $die_width}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name clk_ctl -layer M5 -location [list [expr {$clock_x + $::env(CLOCK_PIN_SPACING)}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5

write_db $::env(FLOW_OUTPUT)
