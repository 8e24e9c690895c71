source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set database [ord::get_db]
set mutation $::env(MUTATION)

proc logic_cells {} {
  set cells {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $instance
  }
  return $cells
}

switch $mutation {
  slvt {
    # RVT logic cells become their SLVT twins until 40% of the cells are SLVT
    set cells [logic_cells]
    set slvt [llength [lsearch -all -regexp [lmap cell $cells { [$cell getMaster] getName }] {_SL$}]]
    set wanted [expr {int(0.40 * [llength $cells])}]
    foreach instance $cells {
      if {$slvt >= $wanted} break
      set name [[$instance getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
      set master [$database findMaster $twin]
      if {$master eq "NULL"} continue
      $instance swapMaster $master
      incr slvt
    }
    puts "mutate: $slvt of [llength $cells] cells are SLVT"
  }
  hold_area {
    # full adders are renamed as if the hold repair had put them in, until they take 12% of the area
    set cells [logic_cells]
    set area 0.0
    foreach instance $cells {
      set master [$instance getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set renamed 0.0
    set count 0
    foreach instance $cells {
      if {$renamed > 0.12 * $area} break
      set master [$instance getMaster]
      if {![string match FA* [$master getName]]} continue
      $instance rename hold_fault_[incr count]
      set renamed [expr {$renamed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "mutate: %d full adders renamed, %.1f of %.1f um2" $count $renamed $area]
  }
  clock_skew {
    # one leaf buffer of the core clock tree becomes a slow hold buffer
    set leaf ""
    foreach instance [$block getInsts] {
      if {[string match clkbuf_leaf_*_clk_core [$instance getName]]} {
        set leaf $instance
        break
      }
    }
    if {$leaf eq ""} {
      error "mutate: no leaf buffer of clk_core"
    }
    $leaf swapMaster [$database findMaster HB4xp67_ASAP7_75t_R]
    puts "mutate: [$leaf getName] is now HB4xp67_ASAP7_75t_R"
  }
  default {
    error "mutate: no mutation $mutation"
  }
}

write_db $::env(FLOW_OUTPUT)
