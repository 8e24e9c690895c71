module rate_miter
  import fme_pkg::*;
#(
  parameter bit CLOSED_LOOP = 1'b0
)(
  input logic clk,
  input logic reset,
  input logic scan_enable,
  input config_t configuration,

  // rate unit data
  input pu_record_t pu,
  input vector_t predictor_list [2],
  input offset_t half_winner,
  input logic ctu_slot,

  // rate unit strobes, free in the unit proofs
  input logic pu_start_strobe,
  input logic predictor_done_strobe,
  input logic half_winner_strobe,

  // sequencer, predictor and compare tree inputs, for the closed loop
  input logic pu_valid,
  input logic [63:0] pu_data,
  input logic ctu_switch_done,
  input logic [1:0] source_filled,
  input logic [1:0] window_filled,
  input logic [1:0] collocated_filled,
  input motion_word_t neighbor_read_data,
  input logic [63:0] collocated_read_data,
  input logic [SATD_BITS-1:0] integer_satd,
  input logic [SATD_BITS-1:0] lane_satd [8],
  input logic result_ready
);

  // The mutant's predictor index of half-stage candidate 8 can differ from
  // the original's from the first write of a half stage until pair 4 writes
  // it, and after a reset that cuts the stage short. So the unit proofs
  // compare it only while the original is ready and holds no pair in flight,
  // and the closed loop proves that the compare tree reads it only then. The
  // rest of the design sees the rate unit through the compare tree, the
  // sequencer's ready levels and the clock gate's enable.
  if (!CLOSED_LOOP) begin : g_units
    logic original_clk;
    logic original_busy;
    logic original_half_ready;
    logic [RATE_BITS-1:0] original_half_rate [9];
    logic original_half_index [9];
    logic original_quarter_ready;
    logic [RATE_BITS-1:0] original_quarter_rate [8];
    logic original_quarter_index [8];

    logic mutant_clk;
    logic mutant_busy;
    logic mutant_half_ready;
    logic [RATE_BITS-1:0] mutant_half_rate [9];
    logic mutant_half_index [9];
    logic mutant_quarter_ready;
    logic [RATE_BITS-1:0] mutant_quarter_rate [8];
    logic mutant_quarter_index [8];

    logic ungated_busy;
    logic ungated_half_ready;
    logic ungated_quarter_ready;

    logic predictor_start_strobe;
    logic predictor_clk;
    logic gated_neighbor_read_busy;
    logic gated_predictor_done_strobe;
    logic ungated_predictor_done_strobe;
    logic original_idle;

    // original and mutant, each behind its own clock gate as in the design
    fme_clock_gate u_original_clock_gate (
      .clk(clk),
      .enable(original_busy | reset),
      .test_enable(scan_enable),
      .gated_clk(original_clk)
    );

    fme_rate_original u_original (
      .clk(original_clk),
      .reset(reset),
      .configuration(configuration),
      .pu(pu),
      .pu_start_strobe(pu_start_strobe),
      .predictor_done_strobe(predictor_done_strobe),
      .predictor_list(predictor_list),
      .half_winner_strobe(half_winner_strobe),
      .half_winner(half_winner),
      .busy(original_busy),
      .rate_half_ready(original_half_ready),
      .half_rate(original_half_rate),
      .half_predictor_index(original_half_index),
      .rate_quarter_ready(original_quarter_ready),
      .quarter_rate(original_quarter_rate),
      .quarter_predictor_index(original_quarter_index)
    );

    fme_clock_gate u_mutant_clock_gate (
      .clk(clk),
      .enable(mutant_busy | reset),
      .test_enable(scan_enable),
      .gated_clk(mutant_clk)
    );

    fme_rate_mutant u_mutant (
      .clk(mutant_clk),
      .reset(reset),
      .configuration(configuration),
      .pu(pu),
      .pu_start_strobe(pu_start_strobe),
      .predictor_done_strobe(predictor_done_strobe),
      .predictor_list(predictor_list),
      .half_winner_strobe(half_winner_strobe),
      .half_winner(half_winner),
      .busy(mutant_busy),
      .rate_half_ready(mutant_half_ready),
      .half_rate(mutant_half_rate),
      .half_predictor_index(mutant_half_index),
      .rate_quarter_ready(mutant_quarter_ready),
      .quarter_rate(mutant_quarter_rate),
      .quarter_predictor_index(mutant_quarter_index)
    );

    // The closed loop runs the rate unit and the predictor on the core clock,
    // so both are checked here against their gated copies at every signal
    // that the loop reads.
    fme_rate_original u_ungated (
      .clk(clk),
      .reset(reset),
      .configuration(configuration),
      .pu(pu),
      .pu_start_strobe(pu_start_strobe),
      .predictor_done_strobe(predictor_done_strobe),
      .predictor_list(predictor_list),
      .half_winner_strobe(half_winner_strobe),
      .half_winner(half_winner),
      .busy(ungated_busy),
      .rate_half_ready(ungated_half_ready),
      .half_rate(),
      .half_predictor_index(),
      .rate_quarter_ready(ungated_quarter_ready),
      .quarter_rate(),
      .quarter_predictor_index()
    );

    assign predictor_start_strobe = pu_start_strobe;

    fme_clock_gate u_predictor_clock_gate (
      .clk(clk),
      .enable(predictor_start_strobe | gated_neighbor_read_busy | reset),
      .test_enable(scan_enable),
      .gated_clk(predictor_clk)
    );

    fme_predictor u_gated_predictor (
      .clk(predictor_clk),
      .reset(reset),
      .predictor_start_strobe(predictor_start_strobe),
      .pu(pu),
      .configuration(configuration),
      .ctu_slot(ctu_slot),
      .neighbor_read_strobe(),
      .neighbor_read_source(),
      .neighbor_read_list(),
      .neighbor_read_address(),
      .neighbor_read_busy(gated_neighbor_read_busy),
      .neighbor_read_data(neighbor_read_data),
      .collocated_read_strobe(),
      .collocated_read_address(),
      .collocated_read_data(collocated_read_data),
      .predictor_done_strobe(gated_predictor_done_strobe),
      .predictor_list()
    );

    fme_predictor u_ungated_predictor (
      .clk(clk),
      .reset(reset),
      .predictor_start_strobe(predictor_start_strobe),
      .pu(pu),
      .configuration(configuration),
      .ctu_slot(ctu_slot),
      .neighbor_read_strobe(),
      .neighbor_read_source(),
      .neighbor_read_list(),
      .neighbor_read_address(),
      .neighbor_read_busy(),
      .neighbor_read_data(neighbor_read_data),
      .collocated_read_strobe(),
      .collocated_read_address(),
      .collocated_read_data(collocated_read_data),
      .predictor_done_strobe(ungated_predictor_done_strobe),
      .predictor_list()
    );

    assign original_idle = ~u_original.issuing & ~|u_original.stage_valid;

    // mutant against original
    always_comb begin
      assert (mutant_busy == original_busy);
      assert (mutant_half_ready == original_half_ready);
      assert (mutant_quarter_ready == original_quarter_ready);
      for (int candidate = 0; candidate < 9; candidate++) begin
        assert (mutant_half_rate[candidate] == original_half_rate[candidate]);
      end
      for (int candidate = 0; candidate < 8; candidate++) begin
        assert (mutant_half_index[candidate] == original_half_index[candidate]);
        assert (mutant_quarter_rate[candidate] == original_quarter_rate[candidate]);
        assert (mutant_quarter_index[candidate] == original_quarter_index[candidate]);
      end
      if (original_half_ready & original_idle) begin
        assert (mutant_half_index[8] == original_half_index[8]);
      end
    end

    // gated copies against the core clock
    always_comb begin
      assert (ungated_busy == original_busy);
      assert (ungated_half_ready == original_half_ready);
      assert (ungated_quarter_ready == original_quarter_ready);
      assert (u_ungated.issuing == u_original.issuing);
      assert (u_ungated.stage_valid == u_original.stage_valid);
      assert (ungated_predictor_done_strobe == gated_predictor_done_strobe);
    end
  end else begin : g_loop
    pu_record_t sequencer_pu;
    logic sequencer_ctu_slot;
    logic predictor_start_strobe;
    logic loop_predictor_done_strobe;
    logic half_satd_strobe;
    logic quarter_satd_strobe;
    logic loop_half_winner_strobe;
    offset_t compare_half_winner;
    logic [COST_BITS-1:0] half_winner_cost;
    logic final_strobe;
    offset_t final_offset;
    logic [COST_BITS-1:0] final_cost;
    logic final_predictor_index;
    logic result_valid;
    logic result_done_strobe;
    logic busy;
    logic half_ready;
    logic [RATE_BITS-1:0] half_rate [9];
    logic half_index [9];
    logic quarter_ready;
    logic [RATE_BITS-1:0] quarter_rate [8];
    logic quarter_index [8];
    logic half_index_read;

    // Every strobe that starts, restarts or reads the rate unit comes from
    // the design's own sequencer, predictor, compare tree and result. Records,
    // fills, memory data, SATD sums and the rate unit's data inputs are free.
    fme_sequencer u_sequencer (
      .clk(clk),
      .reset(reset),
      .pu_valid(pu_valid),
      .pu_ready(),
      .pu_data(pu_data),
      .bank_in_use(),
      .active_bank(),
      .pu_in_flight(),
      .turnaround_strobe(),
      .turnaround_cycles(),
      .pu_cycles_strobe(),
      .pu_cycles(),
      .configuration(configuration),
      .pu(sequencer_pu),
      .ctu_slot(sequencer_ctu_slot),
      .ctu_switch_strobe(),
      .ctu_switch_ctu_x(),
      .ctu_switch_ctu_y(),
      .ctu_switch_buffer(),
      .ctu_switch_row_start(),
      .ctu_switch_done(ctu_switch_done),
      .source_filled(source_filled),
      .window_filled(window_filled),
      .collocated_filled(collocated_filled),
      .source_release_strobe(),
      .source_release_slot(),
      .collocated_release_strobe(),
      .collocated_release_slot(),
      .window_release_strobe(),
      .window_release_buffer(),
      .predictor_start_strobe(predictor_start_strobe),
      .rate_half_ready(half_ready),
      .rate_quarter_ready(quarter_ready),
      .half_satd_strobe(half_satd_strobe),
      .half_winner_strobe(loop_half_winner_strobe),
      .half_winner(compare_half_winner),
      .quarter_satd_strobe(quarter_satd_strobe),
      .result_valid(result_valid),
      .result_done_strobe(result_done_strobe),
      .window_read_strobe(),
      .window_read_buffer(),
      .window_read_tile_row(),
      .window_read_tile_col(),
      .source_read_strobe(),
      .source_read_slot(),
      .source_read_row(),
      .source_read_col16(),
      .source_select(),
      .current_shift(),
      .next_shift(),
      .op_history(),
      .op_second(),
      .op_state(),
      .op_block_row(),
      .op_first(),
      .op_integer(),
      .filter_offset_current(),
      .filter_offset_next(),
      .lane_window(),
      .lane_phase(),
      .lane_enable(),
      .integer_enable()
    );

    fme_predictor u_predictor (
      .clk(clk),
      .reset(reset),
      .predictor_start_strobe(predictor_start_strobe),
      .pu(sequencer_pu),
      .configuration(configuration),
      .ctu_slot(sequencer_ctu_slot),
      .neighbor_read_strobe(),
      .neighbor_read_source(),
      .neighbor_read_list(),
      .neighbor_read_address(),
      .neighbor_read_busy(),
      .neighbor_read_data(neighbor_read_data),
      .collocated_read_strobe(),
      .collocated_read_address(),
      .collocated_read_data(collocated_read_data),
      .predictor_done_strobe(loop_predictor_done_strobe),
      .predictor_list()
    );

    fme_rate_original u_rate (
      .clk(clk),
      .reset(reset),
      .configuration(configuration),
      .pu(pu),
      .pu_start_strobe(predictor_start_strobe),
      .predictor_done_strobe(loop_predictor_done_strobe),
      .predictor_list(predictor_list),
      .half_winner_strobe(loop_half_winner_strobe),
      .half_winner(half_winner),
      .busy(busy),
      .rate_half_ready(half_ready),
      .half_rate(half_rate),
      .half_predictor_index(half_index),
      .rate_quarter_ready(quarter_ready),
      .quarter_rate(quarter_rate),
      .quarter_predictor_index(quarter_index)
    );

    fme_compare u_compare (
      .clk(clk),
      .reset(reset),
      .half_satd_strobe(half_satd_strobe),
      .integer_satd(integer_satd),
      .lane_satd(lane_satd),
      .half_rate(half_rate),
      .half_predictor_index(half_index),
      .quarter_satd_strobe(quarter_satd_strobe),
      .quarter_rate(quarter_rate),
      .quarter_predictor_index(quarter_index),
      .half_winner_strobe(loop_half_winner_strobe),
      .half_winner(compare_half_winner),
      .half_winner_cost(half_winner_cost),
      .final_strobe(final_strobe),
      .final_offset(final_offset),
      .final_cost(final_cost),
      .final_predictor_index(final_predictor_index)
    );

    fme_result u_result (
      .clk(clk),
      .reset(reset),
      .final_strobe(final_strobe),
      .final_offset(final_offset),
      .final_cost(final_cost),
      .final_predictor_index(final_predictor_index),
      .predictor_list(predictor_list),
      .pu(sequencer_pu),
      .configuration(configuration),
      .result_valid(result_valid),
      .result_ready(result_ready),
      .result_data(),
      .result_done_strobe(result_done_strobe)
    );

    // The compare tree loads the half-stage indexes in every cycle, but only
    // a load in a cycle with either SATD strobe reaches a winner, and
    // candidate 8 comes from the half stage only while quarter_next is low.
    assign half_index_read = (half_satd_strobe | quarter_satd_strobe) & ~u_compare.quarter_next;

    always_comb begin
      if (half_index_read) begin
        assert (half_ready & ~u_rate.issuing & ~|u_rate.stage_valid);
      end
    end
  end

endmodule
