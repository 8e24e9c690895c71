source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(FLOW_THREADS)

# The CTU bookkeeping repair of the eight-lane derivative, a metal-only functional ECO on its routed database
# (flow/lanes8.mk's layout) with the function of flow/eco2.tcl: a PU record with the picture-start bit counts a new
# CTU, and a write-back record that no current-CTU buffer still waits for is held in the cycle in which a PU record is
# taken, in that of a switch strobe, and while a switch waits if it is for the record's CTU or a buffer holds the
# record's position.
# The patched RTL's function is built from spare gates of the derivative's clusters, all unused before, and from
# cells and nets of its netlist; no cell is added, removed, moved or resized, and fill and taps stay. The make rule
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
set eco_name lanes8_eco1

# The incremental global route follows every connection made from here on.
global_route -start_incremental
source flow/spare_eco.tcl

set nand NAND2x1_ASAP7_75t_R
set nor NOR2x1_ASAP7_75t_R
set inverter INVx2_ASAP7_75t_R
set buffer BUFx2_ASAP7_75t_R
set mux AO22x1_ASAP7_75t_R
set flop DFFHQNx1_ASAP7_75t_R

# nets of the derivative's sequencer CTU count and of its motion store's write-back decision (each flop's QN is its
# register inverted)
set pic_pin [existing_net {pu_data[60]}]       ;# the record's picture-start bit, unread before
set same_ctu [existing_net _071530_]           ;# have_ctu_q & the record's CTU equals ctu_x_q, ctu_y_q: ~new_ctu
set not_taken [existing_net _025420_]          ;# ~offered_q | ~pu_valid_q: no record taken in this cycle
set not_strobe [existing_net _016050_]         ;# ~ctu_switch_strobe, QN of u_sequencer.ctu_switch_strobe
set wait_x [existing_net _020442_]             ;# writeback_taken & switch_state == SWITCH_RECYCLE & x8[7:3] matches
set wait_y [existing_net _024120_]             ;# the rest of switch_ctu_x and switch_ctu_y match the record's
set not_recycle [existing_net _020350_]        ;# switch_state != SWITCH_RECYCLE
set match_1 [existing_net _038183_]            ;# writeback_match[1]
set not_match_0 [existing_net net15553]        ;# ~writeback_match[0]
set not_complete_1 [existing_net _016043_]     ;# ~complete[1]
set not_complete_0 [existing_net _016044_]     ;# ~complete[0]
set not_held [existing_net _038185_]           ;# ~writeback_held, NOR of the two matches
set not_taken_wb [existing_net _016045_]       ;# ~writeback_taken, QN of u_motion_store.writeback_taken
set not_taken_held [existing_net _038188_]     ;# ~writeback_held | ~writeback_taken, an OR2 that reads ~held'
expect_loads $same_ctu {_160026_/B _170344_/B _187869_/B3}
expect_loads $not_held {_129897_/C _129899_/A _129901_/A _129945_/A remap15993/A remap15994/B remap16350/B}
expect_loads $pic_pin {}

# Picture start: pic_q takes bit 60 of pu_data at every edge, through two spare buffers from the west pin, and a
# record with it set is a new CTU: same_ctu becomes same_ctu & ~pic_q for all three of its loads.
set pic_near [new_net eco_pic_near]
set pic_far [new_net eco_pic_far]
set pic_n [new_net eco_pic_n]
set new_ctu [new_net eco_new_ctu]
set same_ctu_kept [new_net eco_same_ctu]
connect spare_9_0_buffer_0 $buffer A $pic_pin
connect spare_9_0_buffer_0 $buffer Y $pic_near
connect spare_9_7_buffer_0 $buffer A $pic_near
connect spare_9_7_buffer_0 $buffer Y $pic_far
connect spare_4_14_flop $flop D $pic_far
connect spare_4_14_flop $flop QN $pic_n
connect spare_4_14_nand $nand A $same_ctu
connect spare_4_14_nand $nand B $pic_n
connect spare_4_14_nand $nand Y $new_ctu
connect spare_4_14_inverter_0 $inverter A $new_ctu
connect spare_4_14_inverter_0 $inverter Y $same_ctu_kept
connect _160026_ OR2x2_ASAP7_75t_R B $same_ctu_kept
connect _170344_ NOR2xp33_ASAP7_75t_R B $same_ctu_kept
connect _187869_ AO332x1_ASAP7_75t_R B3 $same_ctu_kept

# Write-back hold, with the function of flow/eco2.tcl. With open = |(writeback_match & ~complete), front =
# record_taken | ctu_switch_strobe, recycle = (switch_state == SWITCH_RECYCLE), calm = ~(front | recycle) and switch =
# writeback_taken & recycle & the switch's CTU equals the record's:
#   a held record waits where wait_held = ~open & ~calm, so held becomes held & ~wait_held; case by case on the two
#   matches, ~held' = ~(match_0 & (calm | ~complete_0)) & ~(match_1 & (calm | ~complete_1)), so that the matches,
#   which arrive late, pass two gates only; ~held' takes the place of ~held at its loads
#   any record waits where y = held ? wait_held : (front | switch), one AO22 with wait_held = held & ~held'
#   waits = writeback_taken & y, the derivative's AND3 of the waiting record rewired to it
#   the netlist enables the fresh bits of buffer 1 from the matches and ~writeback_taken alone; the two OR5 of that
#   enable take ~(writeback_taken & held') in place of ~writeback_taken, from the OR2 that now reads ~held'
set front [new_net eco_front]
set front_n [new_net eco_front_n]
set calm [new_net eco_calm]
set pending_0 [new_net eco_pending_0]
set kept_0 [new_net eco_kept_0]
set kept_1 [new_net eco_kept_1]
set not_held_kept [new_net eco_not_held]
set held [new_net eco_held]
set switch_n [new_net eco_switch_n]
set front_or_switch [new_net eco_front_or_switch]
set taken_wb [new_net eco_writeback_taken]
set waits_on [new_net eco_waits_on]
connect spare_5_14_nand $nand A $not_taken
connect spare_5_14_nand $nand B $not_strobe
connect spare_5_14_nand $nand Y $front
connect spare_5_14_inverter_0 $inverter A $front
connect spare_5_14_inverter_0 $inverter Y $front_n
connect spare_5_14_mux $mux A1 $front_n
connect spare_5_14_mux $mux A2 $not_recycle
connect spare_5_14_mux $mux Y $calm
connect spare_5_14_nor $nor A $calm
connect spare_5_14_nor $nor B $not_complete_0
connect spare_5_14_nor $nor Y $pending_0
connect spare_5_15_nor $nor A $not_match_0
connect spare_5_15_nor $nor B $pending_0
connect spare_5_15_nor $nor Y $kept_0
connect spare_5_15_mux $mux A1 $match_1
connect spare_5_15_mux $mux A2 $calm
connect spare_5_15_mux $mux B1 $match_1
connect spare_5_15_mux $mux B2 $not_complete_1
connect spare_5_15_mux $mux Y $kept_1
connect spare_4_15_nor $nor A $kept_0
connect spare_4_15_nor $nor B $kept_1
connect spare_4_15_nor $nor Y $not_held_kept
connect spare_5_15_inverter_0 $inverter A $not_held
connect spare_5_15_inverter_0 $inverter Y $held
connect spare_4_15_nand $nand A $wait_x
connect spare_4_15_nand $nand B $wait_y
connect spare_4_15_nand $nand Y $switch_n
connect spare_5_15_nand $nand A $front_n
connect spare_5_15_nand $nand B $switch_n
connect spare_5_15_nand $nand Y $front_or_switch
connect spare_4_15_mux $mux A1 $held
connect spare_4_15_mux $mux A2 $not_held_kept
connect spare_4_15_mux $mux B1 $not_held
connect spare_4_15_mux $mux B2 $front_or_switch
connect spare_4_15_mux $mux Y $waits_on
connect spare_4_15_inverter_0 $inverter A $not_taken_wb
connect spare_4_15_inverter_0 $inverter Y $taken_wb
connect _129899_ OR2x2_ASAP7_75t_R A $not_held_kept
connect _129901_ OR3x1_ASAP7_75t_SL A $not_held_kept
connect _129945_ AND3x1_ASAP7_75t_R A $not_held_kept
connect remap15993 OR2x2_ASAP7_75t_R A $not_held_kept
connect remap15994 OR5x1_ASAP7_75t_SL B $not_held_kept
connect remap16350 OR4x1_ASAP7_75t_SL B $not_held_kept
connect _129897_ AND3x1_ASAP7_75t_R A $taken_wb
connect _129897_ AND3x1_ASAP7_75t_R B $waits_on
connect _129897_ AND3x1_ASAP7_75t_R C $waits_on
connect remap16204 OR5x1_ASAP7_75t_L D $not_taken_held
connect remap16205 OR5x1_ASAP7_75t_SL D $not_taken_held

eco_route $reports $output [list {u_motion_store.writeback_taken$_SDFF_PP0_/D} \
  {u_motion_store.writeback_dropped_strobe$_SDFF_PP0_/D} {u_motion_store.motion_ready_register$_SDFF_PP0_/D} \
  {u_sequencer.ctu_switch_strobe$_SDFF_PP0_/D} {u_sequencer.have_ctu_q$_SDFFE_PP0P_/D} spare_4_14_flop/D]
