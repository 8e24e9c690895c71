source flow/libraries.tcl
source flow/design.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set mutation $::env(MUTATION)

proc first_macro {group} {
  set pattern [lindex [dict get $::macro_groups $group] 1]
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock] && [string match $pattern [$instance getName]]} {
      dict set found [$instance getName] $instance
    }
  }
  if {![dict size $found]} {
    error "mutate: no macro of group $group"
  }
  dict get $found [lindex [lsort -dictionary [dict keys $found]] 0]
}

switch $mutation {
  late_clock {
    # the buffer that drives a line macro's clock pin becomes a slow delay cell, placed and routed again
    set macro [first_macro line]
    set driver ""
    foreach term [[[$macro findITerm clk] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "mutate: the clock of [$macro getName] has no driver"
    }
    read_timing_views slow
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    remove_fillers
    global_route -start_incremental
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    detailed_placement
    foreach term [$driver getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $::env(ROUTE_END_ITERATIONS)
    puts "mutate: [$driver getName], which clocks [$macro getName], is now HB4xp67_ASAP7_75t_R"
  }
  no_clock {
    # the clock pin of a reference macro loses its net
    set macro [first_macro reference]
    [$macro findITerm clk] disconnect
    puts "mutate: [$macro getName]/clk is unconnected"
  }
  default {
    error "mutate: no mutation $mutation"
  }
}

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
