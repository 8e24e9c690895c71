source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# one broken rule per copy of the placed design
switch $::env(MUTATION) {
  macro_orientation {
    foreach instance [$block getInsts] {
      if {[[$instance getMaster] isBlock]} {
        $instance setPlacementStatus PLACED
        $instance setOrient R180
        break
      }
    }
  }
  keepout_cell {
    set x [expr {round(0.40 * [$die dx])}]
    set y [expr {round(0.55 * [$die dy])}]
    foreach instance [$block getInsts] {
      if {[string match SDFH* [[$instance getMaster] getName]]} {
        $instance setLocation $x $y
        break
      }
    }
  }
  pin_side {
    place_pin -pin_name pu_valid -layer M4 -location [list [microns [$die xMax]] [expr {[microns [$die dy]] / 2}]] \
      -force_to_die_boundary
  }
  channel_tap {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[microns [$box dx]] < 14} break
    }
    foreach instance [$block getInsts] {
      if {[[$instance getMaster] getType] ne "CORE_WELLTAP"} continue
      lassign [$instance getLocation] x y
      if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
        odb::dbInst_destroy $instance
      }
    }
  }
  spare_clusters {
    set nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] spare_*]
    foreach name $nets {
      [$block findNet $name] setDoNotTouch 0
    }
    foreach instance [$block getInsts] {
      if {[string match spare_* [$instance getName]]} {
        $instance setDoNotTouch 0
        odb::dbInst_destroy $instance
      }
    }
    foreach name $nets {
      odb::dbNet_destroy [$block findNet $name]
    }
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

write_db $::env(FLOW_OUTPUT)
