source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

# Release 1.1, a metal-only functional ECO on the 1.0 routed database: the control port's handshake no longer depends
# on the ratio of the two clocks, and ID reads 0x464D4502. The patched RTL's function is built from spare gates of the
# 1.0 clusters and nets of the 1.0 netlist; no cell is added, removed, moved or resized, and fill and taps stay. The
# make rule checks the start DEF's md5 sum first, so the 1.0 net and instance names below are the ones read here.
read_db $::env(FLOW_INPUT)
define_corners slow fast
read_timing_views slow 1
read_timing_views fast 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file normalize $::env(FLOW_REPORTS)]

set touched {}
set used {}
set ties {}

# The incremental global route follows every connection made from here on.
global_route -start_incremental

proc instance {name master} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    error "eco1: no instance $name in the start database"
  }
  if {[[$instance getMaster] getName] ne $master} {
    error "eco1: $name is [[$instance getMaster] getName], not $master"
  }
  return $instance
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name in the start database"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# $(connect INSTANCE MASTER PIN NET): the pin leaves its net and joins NET; both nets are rerouted
proc connect {name master pin net} {
  set instance [instance $name $master]
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  # The spares and their ties are dont_touch, to keep them through repair: lifted for the edit, and set again on
  # the ties once every edit is made.
  $instance setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::ties [$old getName]
    }
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  if {[string match spare_* $name] && $name ni $::used} {
    lappend ::used $name
  }
  set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  puts "eco1: $name/$pin from $from to [$net getName]"
}

set nand NAND2x1_ASAP7_75t_R
set nor NOR2x1_ASAP7_75t_R
set inverter INVx2_ASAP7_75t_R
set mux AO22x1_ASAP7_75t_R
set flop DFFHQNx1_ASAP7_75t_R

# 1.0 nets of the control port's front end (each flop's QN is its register inverted)
set forward [existing_net _038626_]            ;# request_pin & ~request & ~acknowledge & ~core_acknowledge_synced
set reset_ctl_n [existing_net _013759_]        ;# ~reset_ctl, QN of u_ctl_reset_sync.reset_out
set complete [existing_net _022925_]           ;# request & core_acknowledge_synced
set reset_core [existing_net net3446]          ;# reset_core, a buffer of the core reset tree beside the port
set ctl_leaf_near [existing_net clknet_leaf_0_clk_ctl]
set ctl_leaf_east [existing_net clknet_leaf_8_clk_ctl]
set ctl_leaf_south [existing_net clknet_leaf_1_clk_ctl]
instance _105992_ OA211x2_ASAP7_75t_R          ;# request's next state: (request | A2) & ~reset_ctl & ~core_acknowledge_synced
instance _105792_ AO32x1_ASAP7_75t_R           ;# acknowledge's next state: ~reset_ctl & acknowledge & request_pin | ~reset_ctl & B2

# u_core_reset_seen: two flops on clk_ctl that synchronize the core reset. The first stage takes reset_core; an
# inverter between the stages keeps each register at the RTL's polarity, as synthesis does.
set first_stage_n [new_net eco1_core_reset_first_n]
set first_stage [new_net eco1_core_reset_first]
set core_in_reset_n [new_net eco1_core_in_reset_n]
connect spare_1_13_flop $flop D $reset_core
connect spare_1_13_flop $flop CLK $ctl_leaf_east
connect spare_1_13_flop $flop QN $first_stage_n
connect spare_1_13_inverter_0 $inverter A $first_stage_n
connect spare_1_13_inverter_0 $inverter Y $first_stage
connect spare_1_12_flop $flop D $first_stage
connect spare_1_12_flop $flop CLK $ctl_leaf_near
connect spare_1_12_flop $flop QN $core_in_reset_n

# start = forward & ~reset_ctl; request's next state is (request | start) & ~core_in_reset & ~core_acknowledge_synced
set start_n [new_net eco1_start_n]
set start [new_net eco1_start]
connect spare_1_12_nand $nand A $forward
connect spare_1_12_nand $nand B $reset_ctl_n
connect spare_1_12_nand $nand Y $start_n
connect spare_1_12_inverter_0 $inverter A $start_n
connect spare_1_12_inverter_0 $inverter Y $start
connect _105992_ OA211x2_ASAP7_75t_R A2 $start
connect _105992_ OA211x2_ASAP7_75t_R B $core_in_reset_n

# abandoned: set by reset_ctl, cleared by forward; its flop holds it, QN gives ~abandoned.
# next = reset_ctl | (abandoned & ~forward) = ~(~reset_ctl & (~abandoned | forward))
set abandoned_n [new_net eco1_abandoned_n]
set kept_n [new_net eco1_abandoned_kept_n]
set abandoned_next [new_net eco1_abandoned_next]
connect spare_1_12_mux $mux A1 $abandoned_n
connect spare_1_12_mux $mux A2 $abandoned_n
connect spare_1_12_mux $mux B1 $forward
connect spare_1_12_mux $mux B2 $forward
connect spare_1_12_mux $mux Y $kept_n
connect spare_1_13_nand $nand A $reset_ctl_n
connect spare_1_13_nand $nand B $kept_n
connect spare_1_13_nand $nand Y $abandoned_next
connect spare_0_12_flop $flop D $abandoned_next
connect spare_0_12_flop $flop CLK $ctl_leaf_south
connect spare_0_12_flop $flop QN $abandoned_n

# acknowledge rises on complete & ~abandoned; the AO22's second pair stays on its cluster's tie
set complete_kept [new_net eco1_complete_kept]
connect spare_1_13_mux $mux A1 $complete
connect spare_1_13_mux $mux A2 $abandoned_n
connect spare_1_13_mux $mux Y $complete_kept
connect _105792_ AO32x1_ASAP7_75t_R B2 $complete_kept

# ID: the read data register's bits 0 and 1 take the new identifier where a strobe reads address 0x00. The 1.0
# next states give 1 and 0 there, so bit 0 is cleared and bit 1 set: select = access_strobe & (access_address == 0).
set strobe_n [existing_net _013762_]           ;# ~access_strobe, QN of u_control_port.access_strobe
set not_id [existing_net _022978_]             ;# access_address != 0x00
set bit0_next_n [existing_net _051240_]        ;# ~(1.0 next state of access_read_data[0])
set bit1_next_n [existing_net _038243_]        ;# ~(1.0 next state of access_read_data[1])
set select [new_net eco1_id_select]
set select_n [new_net eco1_id_select_n]
set bit0_next [new_net eco1_id_bit0_next]
set bit1_next [new_net eco1_id_bit1_next]
connect spare_3_13_nor $nor A $strobe_n
connect spare_3_13_nor $nor B $not_id
connect spare_3_13_nor $nor Y $select
connect spare_3_13_inverter_0 $inverter A $select
connect spare_3_13_inverter_0 $inverter Y $select_n
connect spare_3_13_nand $nand A $bit1_next_n
connect spare_3_13_nand $nand B $select_n
connect spare_3_13_nand $nand Y $bit1_next
connect spare_3_12_nor $nor A $bit0_next_n
connect spare_3_12_nor $nor B $select
connect spare_3_12_nor $nor Y $bit0_next
connect {u_registers.access_read_data[0]$_DFFE_PP_} SDFHx1_ASAP7_75t_R D $bit0_next
connect {u_registers.access_read_data[1]$_DFFE_PP_} SDFHx1_ASAP7_75t_R D $bit1_next

# Spare gates keep no dont_touch once they carry logic, so that later rounds may size them; the ties keep theirs.
foreach name [lsort -unique $ties] {
  [$block findNet $name] setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "eco1: spares used ([llength $used]): [lsort $used]"
puts "eco1: nets touched ([llength $touched]): $touched"

# Reroute the touched nets only: their old wires go, and the incremental global route and the detailed router
# route them again around the wires that stay.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::env(ROUTE_END_ITERATIONS) -verbose 1
check_placement -verbose

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $output.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set in [open $reports/eco1_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts [format "eco1: extracted setup %.1f ps, hold %.1f ps, %d router markers" [worst_slack -max] [worst_slack -min] $markers]
foreach name [concat [lsort $used] {u_registers.access_read_data[0]$_DFFE_PP_} {u_registers.access_read_data[1]$_DFFE_PP_} \
  {u_control_port.request$_DFF_P_} {u_control_port.acknowledge$_DFF_P_}] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {$pin eq ""} continue
  puts [format "eco1: %s/D slack setup %s hold %s" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
