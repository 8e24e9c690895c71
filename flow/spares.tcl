source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# The kit has no two-input multiplexer cell, so AO22 stands in: with the select on one AND and its inverse on the
# other, from the cluster's own inverter, it is a MUX2.
set cluster {
  tie         TIELOx1_ASAP7_75t_R
  nand        NAND2x1_ASAP7_75t_R
  nor         NOR2x1_ASAP7_75t_R
  inverter_0  INVx2_ASAP7_75t_R
  inverter_1  INVx2_ASAP7_75t_R
  buffer_0    BUFx2_ASAP7_75t_R
  buffer_1    BUFx2_ASAP7_75t_R
  mux         AO22x1_ASAP7_75t_R
  flop        DFFHQNx1_ASAP7_75t_R
}

# clusters for about 1% of the placed cell area, taps and macros aside
set share 0.01
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cluster_width 0
set cluster_area 0.0
dict for {kind name} $cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  dict set masters $kind $master
  incr cluster_width [$master getWidth]
  set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set wanted [expr {max(1, int(round($share * $cell_area / $cluster_area)))}]

# row pieces that can hold a cluster; they already leave out the macros, their halos and the keep-out
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $cluster_width} {
    lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$box dy] [$row getSpacing] [$row getOrient]]
  }
}

# The core is cut into tiles, and every tile that holds rows gets one cluster, on the row place nearest its
# centre, so that the channels between macros get clusters too.
proc grid_sites {columns lines} {
  global pieces cluster_width
  set core [[ord::get_db_block] getCoreArea]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $lines}]
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    set bottom [expr {[$core yMin] + $line * $tile_height}]
    set top [expr {$bottom + $tile_height}]
    set band {}
    foreach piece $pieces {
      if {[lindex $piece 2] >= $bottom && [lindex $piece 2] < $top} {
        lappend band $piece
      }
    }
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {[$core xMin] + $column * $tile_width}]
      set center_x [expr {$left + $tile_width / 2}]
      set center_y [expr {$bottom + $tile_height / 2}]
      set best ""
      foreach piece $band {
        lassign $piece piece_left piece_right y height step orient
        set x [expr {$center_x - $cluster_width / 2}]
        set x [expr {$piece_left + $step * round(($x - $piece_left) / $step)}]
        set x [expr {min(max($x, $piece_left), $piece_right - $cluster_width)}]
        set middle [expr {$x + $cluster_width / 2}]
        if {$middle < $left || $middle >= $left + $tile_width} continue
        set distance [expr {hypot($middle - $center_x, $y + $height / 2 - $center_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $orient]
        }
      }
      if {$best ne ""} {
        lappend sites [list $line $column {*}[lrange $best 1 end]]
      }
    }
  }
  return $sites
}

# Square tiles, from the size that the wanted count gives over the whole core, made finer until enough tiles
# hold rows.
set core [$block getCoreArea]
set pitch [expr {sqrt([microns [$core dx]] * [microns [$core dy]] / $wanted)}]
while 1 {
  set columns [expr {max(1, int(round([microns [$core dx]] / $pitch)))}]
  set lines [expr {max(1, int(round([microns [$core dy]] / $pitch)))}]
  set sites [grid_sites $columns $lines]
  if {[llength $sites] >= $wanted} break
  set pitch [expr {$pitch * 0.98}]
}

# Every input is tied low, and the flop is clocked by the core clock so that an ECO need not reach the tree.
# The gates are dont_touch, to keep them through repair; the flop is not, because the tree builder stops on a
# dont_touch sink.
set clock [$block findNet clk_core]
if {$clock eq "NULL"} {
  error "spares: no net clk_core"
}
foreach site $sites {
  lassign $site line column x y orient
  set prefix spare_${line}_${column}
  dict for {kind master} $masters {
    set instance [odb::dbInst_create $block $master ${prefix}_$kind]
    $instance setOrient $orient
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    incr x [$master getWidth]
  }
  set tie [odb::dbNet_create $block ${prefix}_low]
  [[$block findInst ${prefix}_tie] findITerm L] connect $tie
  foreach kind [dict keys $masters] {
    set instance [$block findInst ${prefix}_$kind]
    foreach iterm [$instance getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect $tie
      }
    }
    if {$kind ne "flop"} {
      $instance setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
}
connect_supplies

set placed [llength $sites]
puts [format "spares: %d clusters of %.2f um2 on a %d x %d grid, pitch %.1f x %.1f um" $placed $cluster_area \
  $columns $lines [expr {[microns [$core dx]] / $columns}] [expr {[microns [$core dy]] / $lines}]]
puts [format "spares: %.1f um2, %.2f%% of %.1f um2 of cells (target %.1f%%)" [expr {$placed * $cluster_area}] \
  [expr {100 * $placed * $cluster_area / $cell_area}] $cell_area [expr {100 * $share}]]

write_db $::env(FLOW_OUTPUT)
