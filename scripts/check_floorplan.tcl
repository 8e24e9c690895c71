source flow/design.tcl

set target_utilization 0.53
set utilization_tolerance 0.01
set keepout_size 24.0
set keepout_center {0.40 0.55}
set tap_reach 30.0
set chain_limit 500
set pin_layers {M4 M5}
set top_signal_layer 7
set sides {
  west  {pu_ src_}
  north {ref_ col_}
  east  {result_ motion_}
  south {ctl_ clk_ rst_ scan_}
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}

# The floorplan stage is checked after the power grid, with utilization held to its target; the placed stage
# adds the scan chains. The eco stage checks a final database after a metal-only ECO as the placed stage does, with
# the spare gates that the ECO used (SPARES_USED) counted as used: they may leave their ties, and the flops among them
# may move to another clock.
set stage $::env(CHECK_STAGE)
set spares_used [expr {$stage eq "eco" ? $::env(SPARES_USED) : {}}]
set placed_checks [expr {$stage in {placed eco}}]
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# utilization: cells with scan flops and macros over the core, without taps
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set text [format "utilization at the $stage %.1f%% (target %.0f%% at the floorplan)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_tolerance} { fail $text } else { pass $text }
set width [microns [$core dx]]
set height [microns [$core dy]]
set text [format "outline %.1f x %.1f um, aspect %.2f" $width $height [expr {$width / $height}]]
if {abs($width / $height - 1.3) > 0.02} { fail $text } else { pass $text }

# keep-out: no cells, no macros, no M1 to M4 shapes, a hard blockage and M1 to M4 obstructions over it
set half [expr {$keepout_size / 2}]
set keepout [list [dbu [expr {[lindex $keepout_center 0] * $die_width - $half}]] \
                  [dbu [expr {[lindex $keepout_center 1] * $die_height - $half}]] \
                  [dbu [expr {[lindex $keepout_center 0] * $die_width + $half}]] \
                  [dbu [expr {[lindex $keepout_center 1] * $die_height + $half}]]]
proc inside_keepout {xmin ymin xmax ymax} {
  lassign $::keepout left bottom right top
  expr {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom}
}
proc covers_keepout {xmin ymin xmax ymax} {
  lassign $::keepout left bottom right top
  expr {$xmin <= $left && $ymin <= $bottom && $xmax >= $right && $ymax >= $top}
}
set intruders {}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [$instance getName]
  }
}
set text "keep-out holds [llength $intruders] cells or macros"
if {[llength $intruders]} { fail "$text, such as [lrange $intruders 0 2]" } else { pass $text }

set low_layers {}
foreach name {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend low_layers [$tech findLayer $name]
}
set shapes 0
set crossing_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set low 0
      foreach layer $layers {
        if {$layer in {M1 M2 M3 M4}} { set low 1 }
      }
      if {$low && [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [inside_keepout [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]} {
      if {$stage eq "eco"} {
        incr crossing_nets
      } else {
        fail "keep-out: net [$net getName] has routing over it (checked by its wire's bounds)"
      }
    }
  }
}
set text "keep-out crossed by $shapes supply shapes on M1 to M4"
if {$shapes} { fail $text } else { pass $text }
# A routed database has signal wires above M4 over the keep-out, which the bounds alone can't tell from low ones; at
# the eco stage the M1 to M4 obstructions over it, checked below, are what keeps the router off the low layers.
if {$stage eq "eco"} {
  pass "keep-out: $crossing_nets signal nets have wires over it, not checked by layer at the routed stage (the M1 to M4 obstructions are)"
}

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set blocked 1
  }
}
set text "keep-out has a hard placement blockage"
if {!$blocked} { fail $text } else { pass $text }
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach name {M1 M2 M3 M4} {
  set text "keep-out has a routing obstruction on $name"
  if {$name ni $obstructed} { fail $text } else { pass $text }
}

# pins: side by prefix, M4 or M5 only, clock entry in the middle of the south edge east of the keep-out
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side prefixes} $sides {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} { set expected $side }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} { lappend wrong_layer "$name on $layer" }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      if {$side ne $expected} { lappend misplaced "$name on the $side edge" }
      if {$name eq "clk_core"} {
        set clock_x [microns $x]
        set clock_side $side
      }
    }
  }
}
set text "[llength $misplaced] pins off their side"
if {[llength $misplaced]} { fail "$text, such as [lrange $misplaced 0 2]" } else { pass $text }
set text "[llength $wrong_layer] pins off M4 and M5"
if {[llength $wrong_layer]} { fail "$text, such as [lrange $wrong_layer 0 2]" } else { pass $text }
if {![info exists clock_x]} {
  fail "clk_core has no pin"
} else {
  set text [format "clk_core enters at %.1f um of %.1f um" $clock_x $die_width]
  if {$clock_side ne "south" || abs($clock_x - $die_width / 2) > 0.05 * $die_width || [dbu $clock_x] <= [lindex $keepout 2]} {
    fail "$text, not the middle of the south edge east of the keep-out"
  } else {
    pass $text
  }
}

# macros: orientation N or FN
set macros 0
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  incr macros
  if {[$instance getOrient] ni {R0 MY}} {
    fail "macro [$instance getName] has orientation [$instance getOrient]"
  }
}
set text "$macros macros, expected [tcl::mathop::+ {*}[dict values $macro_counts]]"
if {$macros != [tcl::mathop::+ {*}[dict values $macro_counts]]} { fail $text } else { pass $text }

# taps: one in every row piece, every cell within reach of a tap in its row
set taps {}
set cells {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || ![$instance isPlaced]} continue
  lassign [$instance getLocation] x y
  set center [expr {$x + [$master getWidth] / 2}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps $y $center
  } else {
    dict lappend cells $y [list [$instance getName] $center]
  }
}
set empty_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      if {$tap >= [$box xMin] && $tap <= [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} { incr empty_rows }
}
set text "$empty_rows row pieces without a tap"
if {$empty_rows} { fail $text } else { pass $text }
set reach [dbu $tap_reach]
set far {}
dict for {y members} $cells {
  set row_taps [expr {[dict exists $taps $y] ? [lsort -integer [dict get $taps $y]] : {}}]
  foreach member $members {
    lassign $member name center
    set nearest -1
    foreach tap $row_taps {
      set distance [expr {abs($tap - $center)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest < 0 || $nearest > $reach} { lappend far $name }
  }
}
set text "[llength $far] cells farther than $tap_reach um from a tap in their row"
if {[llength $far]} { fail "$text, such as [lrange $far 0 2]" } else { pass $text }

# scan chains, traced from each scan input: length, one clock each, no synchronizer
proc clock_root {iterm} {
  set seen 0
  while {[incr seen] < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set instance [$driver getInst]
    set iterm ""
    foreach name {A CLK} {
      set input [$instance findITerm $name]
      if {$input ne "NULL"} { set iterm $input; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}
# The next scan flop after a net, and the scan output port that the net reaches: on the net itself, or behind buffers
# that repair put on the chain. At a routed stage repair also puts inverters there or hangs the chain on an inverter of
# the logic, and so does setup repair at placement (PLACE_SETUP_REPAIR), so those search through inverters too (the
# scan shift simulation checks the polarity).
proc chain_step {start} {
  set inverters [expr {$::stage eq "eco" || $::env(PLACE_SETUP_REPAIR)}]
  set through [expr {$inverters ? {^(BUF|HB|INV)} : {^(BUF|HB)}}]
  set frontier [list $start]
  set port ""
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach out [$net getBTerms] {
        if {$port eq "" && [string match scan_out* [$out getName]]} { set port [$out getName] }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] $port] }
      }
      foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp $through [[$instance getMaster] getName]]} {
          set output [[$instance findITerm Y] getNet]
          if {$output ne "NULL"} { lappend following $output }
        }
      }
    }
    set frontier $following
  }
  return [list "" $port]
}
set chains 0
set scanned 0
foreach bterm [expr {$placed_checks ? [$block getBTerms] : {}}] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  while {$net ne "NULL" && $length <= 2 * $chain_limit} {
    lassign [chain_step $net] next port
    if {$ended eq ""} { set ended $port }
    if {$next eq ""} break
    incr length
    set last [$next getName]
    if {[is_unscanned $last]} { fail "scan chain $index holds the synchronizer flop $last" }
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
  }
  set scanned [expr {$scanned + $length}]
  set text "scan chain $index: $length flops on [join [dict keys $clocks] {, }], ends at [expr {$ended eq {} ? {no port} : $ended}]"
  if {$length == 0 || $length > $chain_limit || [dict size $clocks] != 1 || $ended ne "scan_out\[$index\]"} { fail $text } else { pass $text }
}
set scan_flops 0
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} { incr scan_flops }
}
set text "$scanned of $scan_flops scan flops on $chains chains"
if {$placed_checks && ($chains == 0 || $scanned != $scan_flops)} { fail $text } else { pass $text }

# spare clusters: complete, tied low, kept, about 1% of the cell area, and near every row
set spare_kinds {tie nand nor inverter_0 inverter_1 buffer_0 buffer_1 mux flop}
set spare_share 0.009
set spare_reach 15.0
set clusters {}
set spare_area 0.0
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_(\d+)_(.+)$} [$instance getName] -> line column kind]} {
    dict set clusters ${line}_$column $kind $instance
    set spare_area [expr {$spare_area + $area}]
  }
}
set broken {}
set centers {}
set used_area 0.0
set used_found {}
dict for {cluster members} $clusters {
  foreach kind $spare_kinds {
    if {![dict exists $members $kind]} { lappend broken "spare_${cluster} lacks its $kind" }
  }
  set xs {}
  set ys {}
  set free 0
  dict for {kind instance} $members {
    set name [$instance getName]
    if {$name in $spares_used} {
      lappend used_found $name
      set master [$instance getMaster]
      set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      # a used gate must carry logic: no input left on its cluster's tie, and an output net
      set tied 0
      set driven 0
      foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] eq "spare_${cluster}_low"} { incr tied }
        if {[$iterm isOutputSignal]} { incr driven }
      }
      if {!$driven} { lappend broken "$name is listed as used but drives no net" }
      if {$kind ne "mux" && $tied} { lappend broken "$name is listed as used but has $tied inputs tied low" }
      continue
    }
    if {$kind ne "tie"} { incr free }
    lassign [$instance getLocation] x y
    lappend xs $x
    lappend ys $y
    if {($kind eq "flop") == [$instance isDoNotTouch]} { lappend broken "$name has the wrong dont_touch" }
    foreach iterm [$instance getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        lappend broken "$name/$pin is open"
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        if {[clock_root $iterm] ne "clk_core"} { lappend broken "$name is not clocked by clk_core" }
      } elseif {[$net getName] ne "spare_${cluster}_low"} {
        lappend broken "$name/$pin is not tied low"
      }
    }
  }
  # a cluster with a free gate still serves a later change
  if {$free} {
    lappend centers [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
}
foreach name $spares_used {
  if {$name ni $used_found} { lappend broken "$name is listed as used but is no spare of a complete cluster" }
}
if {$placed_checks} {
  set free_area [expr {$spare_area - $used_area}]
  if {$stage eq "eco"} {
    pass [format "%d spare gates used by the ECO, %.2f um2: %s" [llength $spares_used] $used_area [lsort $spares_used]]
  }
  set text [format "%d spare clusters, %.1f um2 free, %.2f%% of %.0f um2 of cells (at least %.1f%%)" [dict size $clusters] \
    $free_area [expr {100 * $free_area / $cell_area}] $cell_area [expr {100 * $spare_share}]]
  if {$free_area < $spare_share * $cell_area} { fail $text } else { pass $text }
  set text "[llength $broken] faults in the spare clusters"
  if {[llength $broken]} { fail "$text, such as [lrange $broken 0 2]" } else { pass $text }

  # distance from the middle of every 5 um of row to the nearest cluster with a free gate
  set farthest 0.0
  set step [dbu 5.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set nearest -1
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($cx - $x, $cy - [$box yMin])}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest < 0} { set nearest inf }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  set text [format "every row within %.1f um of a spare cluster with a free gate (at most %.0f um)" [microns $farthest] $spare_reach]
  if {[microns $farthest] > $spare_reach} { fail $text } else { pass $text }
}

# routing layers: nothing of a signal net above M7
set high 0
if {$stage eq "eco"} {
  # A routed database's wires are read from its DEF (FLOW_DEF): any shape or via of the signal nets above M7.
  set in [open $::env(FLOW_DEF)]
  set in_nets 0
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {$in_nets && [regexp {(ROUTED|NEW) (M8|M9)\M|\mVIA(78|89)} $line]} { incr high }
  }
  close $in
  if {!$in_nets} { fail "signal routing: no NETS section in $::env(FLOW_DEF)" }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} { incr high }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
set text "signal shapes above M7: $high, routing layer limit [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : {unset}}]"
if {$high || $max_layer <= 0 || $max_layer > $top_signal_layer} { fail $text } else { pass $text }

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: all passed"
