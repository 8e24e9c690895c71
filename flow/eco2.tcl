source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

# The CTU bookkeeping repair of release 1.1, a metal-only functional ECO on the 1.1 routed database (flow/eco1.tcl's
# result): a PU record with the picture-start bit counts a new CTU, and a write-back record that no current-CTU buffer
# still waits for is held in the cycle in which a PU record is taken, in that of a switch strobe, and while a switch
# waits if it is for the record's CTU or a buffer holds the record's position.
# The patched RTL's function is built from spare gates of the 1.0 clusters, untouched by release 1.1, and from cells
# and nets of the 1.1 netlist; no cell is added, removed, moved or resized, and fill and taps stay. The make rule
# checks the start DEF's md5 sum first, so the names below are the ones read here.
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
set eco_name eco2

# The incremental global route follows every connection made from here on.
global_route -start_incremental
source flow/spare_eco.tcl

set nand NAND2x1_ASAP7_75t_R
set nor NOR2x1_ASAP7_75t_R
set inverter INVx2_ASAP7_75t_R
set buffer BUFx2_ASAP7_75t_R
set mux AO22x1_ASAP7_75t_R
set flop DFFHQNx1_ASAP7_75t_R

# 1.1 nets of the sequencer's CTU count and of the motion store's write-back decision (each flop's QN is its register
# inverted)
set pic_pin [existing_net {pu_data[60]}]       ;# the record's picture-start bit, unread in 1.1
set same_ctu [existing_net _048259_]           ;# have_ctu_q & the record's CTU equals ctu_x_q, ctu_y_q: ~new_ctu
set not_taken [existing_net _023388_]          ;# ~offered_q | ~pu_valid_q: no record taken in this cycle
set not_strobe [existing_net _013860_]         ;# ~ctu_switch_strobe, QN of u_sequencer.ctu_switch_strobe
set wait_x [existing_net _040994_]             ;# writeback_taken & switch_state == SWITCH_RECYCLE & x8[8:5] matches
set wait_y [existing_net _041004_]             ;# the rest of switch_ctu_x and switch_ctu_y match the record's
set match_1 [existing_net net13273]            ;# writeback_match[1]
set match_0 [existing_net net11424]            ;# writeback_match[0]
set not_complete_1 [existing_net _013853_]     ;# ~complete[1]
set not_complete_0 [existing_net _013854_]     ;# ~complete[0]
set not_held [existing_net _051939_]           ;# ~writeback_held, NOR of the two matches
set taken_wb [existing_net _027960_]           ;# writeback_taken
set recycle [existing_net _021877_]            ;# switch_state == SWITCH_RECYCLE
expect_loads $same_ctu {_114722_/A _114723_/C _114725_/A2 _137405_/B2}
expect_loads $not_held {_118150_/B rebuffer10419/A}
expect_loads [existing_net net10383] {_118121_/C _118123_/B remap12432/A}
expect_loads $pic_pin {}

# Picture start: pic_q takes bit 60 of pu_data at every edge, through two spare buffers from the west pin, and a
# record with it set is a new CTU: same_ctu becomes same_ctu & ~pic_q for all four of its loads.
set pic_near [new_net eco2_pic_near]
set pic_far [new_net eco2_pic_far]
set pic_n [new_net eco2_pic_n]
set new_ctu [new_net eco2_new_ctu]
set same_ctu_kept [new_net eco2_same_ctu]
connect spare_8_0_buffer_0 $buffer A $pic_pin
connect spare_8_0_buffer_0 $buffer Y $pic_near
connect spare_8_5_buffer_0 $buffer A $pic_near
connect spare_8_5_buffer_0 $buffer Y $pic_far
connect spare_5_10_flop $flop D $pic_far
connect spare_5_10_flop $flop QN $pic_n
connect spare_5_10_nand $nand A $same_ctu
connect spare_5_10_nand $nand B $pic_n
connect spare_5_10_nand $nand Y $new_ctu
connect spare_5_10_inverter_0 $inverter A $new_ctu
connect spare_5_10_inverter_0 $inverter Y $same_ctu_kept
connect _114722_ INVxp33_ASAP7_75t_R A $same_ctu_kept
connect _114723_ OR3x1_ASAP7_75t_L C $same_ctu_kept
connect _114725_ OA21x2_ASAP7_75t_R A2 $same_ctu_kept
connect _137405_ OA331x1_ASAP7_75t_R B2 $same_ctu_kept

# Write-back hold. With open = |(writeback_match & ~complete), front = record_taken | ctu_switch_strobe, recycle =
# (switch_state == SWITCH_RECYCLE) and switch = writeback_taken & recycle & the switch's CTU equals the record's:
#   a held record (a buffer holds its position) waits where wait_held = ~open & (front | recycle), so held becomes
#   held & ~wait_held: ~held' = NAND(held, open | ~(front | recycle)), in place of ~held at its loads; the intake's
#   OR2 takes it without the buffer that served ~held there, since its path is long
#   any record waits where y = held ? wait_held : (front | switch), one AO22
#   waits = writeback_taken & y, the 1.1 AND3 of the waiting record rewired to it
# The switch's compare arrives late, so it only reaches the wait, not the intake.
set front [new_net eco2_front]
set front_n [new_net eco2_front_n]
set calm [new_net eco2_calm]
set open [new_net eco2_open]
set wait_held_n [new_net eco2_wait_held_n]
set wait_held [new_net eco2_wait_held]
set held [new_net eco2_held]
set not_held_kept [new_net eco2_not_held]
set switch_n [new_net eco2_switch_n]
set front_or_switch [new_net eco2_front_or_switch]
set waits_on [new_net eco2_waits_on]
connect spare_4_10_nand $nand A $not_taken
connect spare_4_10_nand $nand B $not_strobe
connect spare_4_10_nand $nand Y $front
connect spare_4_10_nor $nor A $front
connect spare_4_10_nor $nor B $recycle
connect spare_4_10_nor $nor Y $calm
connect spare_4_10_inverter_0 $inverter A $front
connect spare_4_10_inverter_0 $inverter Y $front_n
connect spare_5_11_mux $mux A1 $match_1
connect spare_5_11_mux $mux A2 $not_complete_1
connect spare_5_11_mux $mux B1 $match_0
connect spare_5_11_mux $mux B2 $not_complete_0
connect spare_5_11_mux $mux Y $open
connect spare_5_11_nor $nor A $open
connect spare_5_11_nor $nor B $calm
connect spare_5_11_nor $nor Y $wait_held
connect spare_5_11_inverter_0 $inverter A $wait_held
connect spare_5_11_inverter_0 $inverter Y $wait_held_n
connect spare_4_11_inverter_0 $inverter A $not_held
connect spare_4_11_inverter_0 $inverter Y $held
connect spare_4_11_nand $nand A $held
connect spare_4_11_nand $nand B $wait_held_n
connect spare_4_11_nand $nand Y $not_held_kept
connect spare_5_11_nand $nand A $wait_x
connect spare_5_11_nand $nand B $wait_y
connect spare_5_11_nand $nand Y $switch_n
connect spare_6_11_nand $nand A $front_n
connect spare_6_11_nand $nand B $switch_n
connect spare_6_11_nand $nand Y $front_or_switch
connect spare_4_11_mux $mux A1 $held
connect spare_4_11_mux $mux A2 $wait_held
connect spare_4_11_mux $mux B1 $not_held
connect spare_4_11_mux $mux B2 $front_or_switch
connect spare_4_11_mux $mux Y $waits_on
connect _118150_ NOR2x1p5_ASAP7_75t_SL B $not_held_kept
connect rebuffer10419 HB1xp67_ASAP7_75t_R A $not_held_kept
connect remap12432 OR2x2_ASAP7_75t_L A $not_held_kept
connect _118121_ AND3x1_ASAP7_75t_R A $taken_wb
connect _118121_ AND3x1_ASAP7_75t_R B $waits_on
connect _118121_ AND3x1_ASAP7_75t_R C $waits_on

eco_route $reports $output [list {u_motion_store.writeback_taken$_SDFF_PP0_/D} \
  {u_motion_store.writeback_dropped_strobe$_SDFF_PP0_/D} {u_motion_store.motion_ready_register$_SDFF_PP0_/D} \
  {u_sequencer.ctu_switch_strobe$_SDFF_PP0_/D} {u_sequencer.have_ctu_q$_SDFFE_PP0P_/D} spare_5_10_flop/D]
