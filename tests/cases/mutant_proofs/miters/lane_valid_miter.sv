module lane_valid_miter
  import fme_pkg::*;
#(
  parameter int LANE = 2,
  parameter bit DATAPATH = 1'b0
)(
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic pu_valid,
  input logic [63:0] pu_data,
  input config_t configuration,
  input logic [1:0] source_filled,
  input logic [1:0] window_filled,
  input logic [1:0] collocated_filled,
  input logic ctu_switch_done,
  input logic result_ready,
  input motion_word_t neighbor_read_data,
  input logic [63:0] collocated_read_data,
  input logic [1:0][11:0][7:0] feed_current,
  input logic [1:0][11:0][7:0] feed_next,
  input logic [22:0] integer_satd,
  input logic [7:0][22:0] compared_satd,
  input logic free_valid,
  input logic [1:0] free_block_row,
  input logic free_first,
  input logic [8:0][3:0][14:0] history,
  input logic window,
  input logic [2:0] phase,
  input logic [3:0][7:0] source
);

  localparam int ROUNDS = 2;
  localparam int FILTER = HALF_OFFSETS[LANE].x[2] ? 0 : (HALF_OFFSETS[LANE].x == 3'd0 ? 1 : 2);

  logic reset;
  logic lane_clk;
  logic state_valid;
  logic [1:0] state_block_row;
  logic state_first;
  logic read;
  logic previous_differs = 1'b0;
  logic upper_differs = 1'b0;
  logic lower_differs = 1'b0;
  logic column_sum_differs = 1'b0;
  logic accumulator_differs = 1'b0;
  logic first_round_differs = 1'b0;

  logic [22:0] original_satd;
  logic [22:0] mutant_satd;
  logic [22:0] original_satd_first_round;
  logic [22:0] mutant_satd_first_round;

  // free lane inputs on one clock, or the block's reset, clocks and engine
  if (DATAPATH) begin : g_free
    assign reset = ~reset_n;
    assign lane_clk = clk;
    assign state_valid = free_valid;
    assign state_block_row = free_block_row;
    assign state_first = free_first;
    assign read = 1'b0;
  end else begin : g_block
    logic filter_clk;
    logic predictor_clk;
    logic rate_clk;

    pu_record_t pu;
    logic ctu_slot;
    logic predictor_start_strobe;
    logic neighbor_read_busy;
    logic predictor_done_strobe;
    vector_t predictor_list [2];
    logic rate_busy;
    logic rate_half_ready;
    logic rate_quarter_ready;
    logic [RATE_BITS-1:0] half_rate [9];
    logic half_predictor_index [9];
    logic [RATE_BITS-1:0] quarter_rate [8];
    logic quarter_predictor_index [8];
    logic [SATD_BITS-1:0] lane_satd [8];
    logic half_satd_strobe;
    logic quarter_satd_strobe;
    logic half_winner_strobe;
    offset_t half_winner;
    logic [COST_BITS-1:0] half_winner_cost;
    logic final_strobe;
    offset_t final_offset;
    logic [COST_BITS-1:0] final_cost;
    logic final_predictor_index;
    logic result_valid;
    logic [95:0] result_data;
    logic result_done_strobe;

    logic [1:0] op_history;
    logic op_second;
    logic op_state;
    logic [1:0] op_block_row;
    logic op_first;
    logic op_integer;
    logic [2:0][2:0] filter_offset_current;
    logic [2:0][2:0] filter_offset_next;
    logic lane_enable;

    logic [2:0] unit_state;
    logic start_stage;
    logic start_quarter;
    logic [4:0] since_last_q;
    logic [2:0] stage_state;
    logic quarter_q;
    logic round_q;
    logic [3:0] strip_q;
    logic up_q;
    logic [5:0] row_q;
    logic [1:0] warm_q;
    logic [3:0] strip_last_q;
    logic [5:0] row_last_q;
    logic short_q;
    logic [13:0] issue;
    logic [69:0] lane_pipe;

    fme_reset_sync u_reset_sync (
      .clk(clk),
      .reset_n_in(reset_n),
      .reset_out(reset)
    );

    fme_clock_gate u_lane_clock_gate (
      .clk(clk),
      .enable(lane_enable | reset),
      .test_enable(scan_enable),
      .gated_clk(lane_clk)
    );

    fme_clock_gate u_filter_clock_gate (
      .clk(clk),
      .enable(lane_enable | reset),
      .test_enable(scan_enable),
      .gated_clk(filter_clk)
    );

    fme_clock_gate u_predictor_clock_gate (
      .clk(clk),
      .enable(predictor_start_strobe | neighbor_read_busy | reset),
      .test_enable(scan_enable),
      .gated_clk(predictor_clk)
    );

    fme_clock_gate u_rate_clock_gate (
      .clk(clk),
      .enable(rate_busy | reset),
      .test_enable(scan_enable),
      .gated_clk(rate_clk)
    );

    // The sequencer is elaborated on its own with four lanes and without its
    // assertion, which the frontend does not read. The script adds the ports
    // that bring out its unit and stage state.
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
      .pu(pu),
      .ctu_slot(ctu_slot),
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
      .rate_half_ready(rate_half_ready),
      .rate_quarter_ready(rate_quarter_ready),
      .half_satd_strobe(half_satd_strobe),
      .half_winner_strobe(half_winner_strobe),
      .half_winner(half_winner),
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
      .op_history(op_history),
      .op_second(op_second),
      .op_state(op_state),
      .op_block_row(op_block_row),
      .op_first(op_first),
      .op_integer(op_integer),
      .filter_offset_current(filter_offset_current),
      .filter_offset_next(filter_offset_next),
      .lane_window(),
      .lane_phase(),
      .lane_enable(lane_enable),
      .integer_enable(),
      .unit_state(unit_state),
      .start_stage(start_stage),
      .since_last_q(since_last_q),
      .start_quarter(start_quarter),
      .stage_state(stage_state),
      .quarter_q(quarter_q),
      .round_q(round_q),
      .strip_q(strip_q),
      .up_q(up_q),
      .row_q(row_q),
      .warm_q(warm_q),
      .strip_last_q(strip_last_q),
      .row_last_q(row_last_q),
      .short_q(short_q),
      .issue(issue),
      .lane_pipe(lane_pipe)
    );

    fme_predictor u_predictor (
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
      .neighbor_read_busy(neighbor_read_busy),
      .neighbor_read_data(neighbor_read_data),
      .collocated_read_strobe(),
      .collocated_read_address(),
      .collocated_read_data(collocated_read_data),
      .predictor_done_strobe(predictor_done_strobe),
      .predictor_list(predictor_list)
    );

    fme_rate u_rate (
      .clk(rate_clk),
      .reset(reset),
      .configuration(configuration),
      .pu(pu),
      .pu_start_strobe(predictor_start_strobe),
      .predictor_done_strobe(predictor_done_strobe),
      .predictor_list(predictor_list),
      .half_winner_strobe(half_winner_strobe),
      .half_winner(half_winner),
      .busy(rate_busy),
      .rate_half_ready(rate_half_ready),
      .half_rate(half_rate),
      .half_predictor_index(half_predictor_index),
      .rate_quarter_ready(rate_quarter_ready),
      .quarter_rate(quarter_rate),
      .quarter_predictor_index(quarter_predictor_index)
    );

    // Lane k's first-round sum is position k and its second-round sum k + 4.
    // Each compare tree takes its own lane's sums there and free sums at the
    // other positions.
    logic [SATD_BITS-1:0] mutant_lane_satd [8];
    logic mutant_half_winner_strobe;
    offset_t mutant_half_winner;
    logic [COST_BITS-1:0] mutant_half_winner_cost;
    logic mutant_final_strobe;
    offset_t mutant_final_offset;
    logic [COST_BITS-1:0] mutant_final_cost;
    logic mutant_final_predictor_index;

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        lane_satd[position] = compared_satd[position];
        mutant_lane_satd[position] = compared_satd[position];
      end
      lane_satd[LANE] = original_satd_first_round;
      lane_satd[LANE + 4] = original_satd;
      mutant_lane_satd[LANE] = mutant_satd_first_round;
      mutant_lane_satd[LANE + 4] = mutant_satd;
    end

    fme_compare u_compare (
      .clk(clk),
      .reset(reset),
      .half_satd_strobe(half_satd_strobe),
      .integer_satd(integer_satd),
      .lane_satd(lane_satd),
      .half_rate(half_rate),
      .half_predictor_index(half_predictor_index),
      .quarter_satd_strobe(quarter_satd_strobe),
      .quarter_rate(quarter_rate),
      .quarter_predictor_index(quarter_predictor_index),
      .half_winner_strobe(half_winner_strobe),
      .half_winner(half_winner),
      .half_winner_cost(half_winner_cost),
      .final_strobe(final_strobe),
      .final_offset(final_offset),
      .final_cost(final_cost),
      .final_predictor_index(final_predictor_index)
    );

    // The rest of the block reads the original tree only, because the asserts
    // below keep every output of the mutant's tree equal to it.
    fme_compare u_mutant_compare (
      .clk(clk),
      .reset(reset),
      .half_satd_strobe(half_satd_strobe),
      .integer_satd(integer_satd),
      .lane_satd(mutant_lane_satd),
      .half_rate(half_rate),
      .half_predictor_index(half_predictor_index),
      .quarter_satd_strobe(quarter_satd_strobe),
      .quarter_rate(quarter_rate),
      .quarter_predictor_index(quarter_predictor_index),
      .half_winner_strobe(mutant_half_winner_strobe),
      .half_winner(mutant_half_winner),
      .half_winner_cost(mutant_half_winner_cost),
      .final_strobe(mutant_final_strobe),
      .final_offset(mutant_final_offset),
      .final_cost(mutant_final_cost),
      .final_predictor_index(mutant_final_predictor_index)
    );

    fme_result u_result (
      .clk(clk),
      .reset(reset),
      .final_strobe(final_strobe),
      .final_offset(final_offset),
      .final_cost(final_cost),
      .final_predictor_index(final_predictor_index),
      .predictor_list(predictor_list),
      .pu(pu),
      .configuration(configuration),
      .result_valid(result_valid),
      .result_ready(result_ready),
      .result_data(result_data),
      .result_done_strobe(result_done_strobe)
    );

    // row filter control, its history unused
    fme_row_filter #(
      .INTEGER_TAP(FILTER == 1)
    ) u_row_filter (
      .clk(filter_clk),
      .reset(reset),
      .feed_current(feed_current),
      .feed_next(feed_next),
      .op_history(op_history),
      .op_second(op_second),
      .op_state(op_state),
      .op_block_row(op_block_row),
      .op_first(op_first),
      .op_integer(op_integer),
      .offset_current(filter_offset_current[FILTER]),
      .offset_next(filter_offset_next[FILTER]),
      .history(),
      .state_valid(state_valid),
      .state_block_row(state_block_row),
      .state_first(state_first),
      .integer_prediction(),
      .integer_valid(),
      .integer_block_row(),
      .integer_first()
    );

    // Invariants that make the property inductive, each proved with it. A
    // stage issues one step a cycle and waits only at its last step, for the
    // rate unit, whose latency from the start is fixed. So the cycles since
    // the start give the step's place, the state of the pacing units and the
    // rows on their way to the SATD unit.
    // state codes of the sequencer
    localparam logic [2:0] UNIT_IDLE = 3'd0;
    localparam logic [2:0] UNIT_RUN = 3'd4;
    localparam logic [2:0] STAGE_IDLE = 3'd0;
    localparam logic [2:0] STAGE_WARM = 3'd1;
    localparam logic [2:0] STAGE_PRIME = 3'd2;
    localparam logic [2:0] STAGE_START = 3'd3;
    localparam logic [2:0] STAGE_STEP = 3'd4;
    localparam logic [2:0] STAGE_TURN = 3'd5;
    localparam logic [2:0] STAGE_BUBBLE = 3'd6;
    localparam logic [2:0] STAGE_DRAIN = 3'd7;

    logic [11:0] elapsed = '1;
    logic active;
    logic running;
    logic draining;
    logic half;
    logic [6:0] rows;
    logic [4:0] strip_number;
    logic [11:0] strip_start;
    logic [5:0] progress;
    logic [11:0] place;
    logic [11:0] first_row;
    logic [11:0] turn_row;
    logic [11:0] last_row;
    logic [5:1] half_pairs;
    logic [5:1] quarter_pairs;

    always_ff @(posedge clk) begin
      if (reset) begin
        elapsed <= '1;
      end else if (start_stage | start_quarter) begin
        elapsed <= 12'd1;
      end else if (elapsed != '1) begin
        elapsed <= elapsed + 12'd1;
      end
    end

    // place of the step
    assign active = stage_state != STAGE_IDLE;
    assign running = active & (stage_state != STAGE_DRAIN);
    assign draining = stage_state == STAGE_DRAIN;
    assign half = active & ~quarter_q;
    assign rows = {1'b0, row_last_q} + 7'd1;
    assign strip_number = round_q ? ({strip_last_q, 1'b1} - {1'b0, strip_q}) : {1'b0, strip_q};
    assign strip_start = 12'd4 + 12'(short_q) + 12'(strip_number) * 12'(rows)
      + ((strip_number != 5'd0) ? 12'(strip_number - 5'd1) * 12'(short_q) : 12'd0);
    assign progress = up_q ? (row_last_q - row_q) : row_q;
    assign first_row = 12'd4 + 12'(short_q);
    assign turn_row = first_row + 12'(rows) + 12'(strip_last_q) * (12'(rows) + 12'(short_q));
    assign last_row = first_row + (12'(strip_last_q) + 12'd1) * 12'(rows) * 12'd2 - 12'd1
      + (12'(strip_last_q) * 12'd2 + 12'd1) * 12'(short_q);

    always_comb begin
      case (stage_state)
        STAGE_WARM: place = 12'(warm_q);
        STAGE_PRIME: place = 12'd4;
        STAGE_START: place = first_row;
        STAGE_STEP: place = strip_start + ((strip_number != 5'd0) ? 12'(short_q) : 12'd0) + 12'(progress);
        STAGE_TURN: place = strip_start;
        STAGE_BUBBLE: place = strip_start + 12'd1;
        default: place = '0;
      endcase
    end

    // pairs in the rate unit's five stages
    always_comb begin
      for (int stage = 1; stage <= 5; stage++) begin
        half_pairs[stage] = (elapsed >= 12'(20 + stage)) & (elapsed <= 12'(24 + stage));
        quarter_pairs[stage] = (elapsed >= 12'(stage)) & (elapsed <= 12'(3 + stage));
      end
    end

    // sequencer and pacing units
    always_comb begin
      assert (~active | (unit_state == UNIT_RUN));
      assert (~running | (elapsed == place));
      assert (~draining | (elapsed >= 12'd40));
      assert (~draining | (elapsed == last_row + 12'd1 + 12'(since_last_q)));
      assert (~draining | ~quarter_q | (since_last_q <= 5'd12));
      assert (~draining | quarter_q | (since_last_q <= 5'd15));
      assert (active | ~quarter_q);
      assert (active | (unit_state != UNIT_RUN) | (since_last_q >= 5'd13));
      assert (active | ((row_q == 6'd0) & ~up_q) | ((row_q == 6'd63) & up_q));
      assert (~draining | ((row_q == 6'd63) & up_q));
      assert (~active | (row_last_q[2:0] == 3'b111));
      assert (~active | strip_last_q[0]);
      assert (~active | (short_q == (row_last_q[5:3] == 3'd0)));
      assert (~running | (strip_q <= strip_last_q));
      assert (~((stage_state == STAGE_WARM) | (stage_state == STAGE_PRIME) | (stage_state == STAGE_START)) | (~round_q & (strip_q == 4'd0) & ~up_q & (row_q == 6'd0)));
      assert (~((stage_state == STAGE_PRIME) | (stage_state == STAGE_BUBBLE)) | short_q);
      assert (~((stage_state == STAGE_STEP) | (stage_state == STAGE_TURN) | (stage_state == STAGE_BUBBLE)) | (up_q == strip_number[0]));
      assert ((stage_state != STAGE_STEP) | ((progress >= 6'd1) & (progress <= row_last_q)));
      assert ((stage_state != STAGE_BUBBLE) | (row_q == (up_q ? row_last_q - 6'd1 : 6'd1)));
      assert (~((stage_state == STAGE_TURN) | (stage_state == STAGE_BUBBLE)) | (strip_number != 5'd0));
      assert ((stage_state != STAGE_WARM) | (warm_q != 2'd0));
      assert (half_satd_strobe == (draining & ~quarter_q & (since_last_q == 5'd12)));
      assert (quarter_satd_strobe == (draining & quarter_q & (since_last_q == 5'd12)));
      assert (u_compare.cost_valid == ((since_last_q == 5'd13) & ((draining & ~quarter_q) | (~active & (unit_state == UNIT_RUN)))));
      assert (~u_compare.cost_valid | (u_compare.cost_quarter == ~active));
      assert (u_compare.group_valid == ((since_last_q == 5'd14) & ((draining & ~quarter_q) | (~active & (unit_state == UNIT_RUN)))));
      assert (~u_compare.group_valid | (u_compare.group_quarter == ~active));
      assert (half_winner_strobe == ((since_last_q == 5'd15) & draining & ~quarter_q));
      assert (final_strobe == ((since_last_q == 5'd15) & ~active & (unit_state == UNIT_RUN)));
      assert (~(u_result.valid | result_done_strobe) | (~active & (unit_state == UNIT_RUN) & (since_last_q >= 5'd16)));
      assert (~(u_result.valid & result_done_strobe));
      assert (predictor_start_strobe == (half & (elapsed == 12'd1)));
      assert (~half | (elapsed < 12'd2) | (elapsed > 12'd19) | (u_predictor.step == 5'(elapsed - 12'd1)));
      assert ((half & (elapsed >= 12'd2) & (elapsed <= 12'd19)) | (u_predictor.step == 5'd0));
      assert (u_predictor.neighbor_read_busy == (half & (elapsed >= 12'd2) & (elapsed <= 12'd20)));
      assert (predictor_done_strobe == (half & (elapsed == 12'd20)));
      assert (~half | (u_rate.issuing == ((elapsed >= 12'd21) & (elapsed <= 12'd24))));
      assert (~half | (elapsed < 12'd21) | (elapsed > 12'd24) | (u_rate.next_pair == 3'(elapsed - 12'd20)));
      assert (~half | (elapsed < 12'd2) | (elapsed > 12'd24) | ~u_rate.issue_quarter);
      assert (~half | (elapsed < 12'd25) | u_rate.issue_quarter);
      assert (~half | (u_rate.stage_valid == half_pairs));
      assert (~half | (elapsed < 12'd30) | rate_half_ready);
      assert (~quarter_q | ~active | (u_rate.issuing == (elapsed <= 12'd3)));
      assert (~quarter_q | ~active | (elapsed > 12'd3) | (u_rate.issue_quarter & (u_rate.next_pair == 3'(elapsed))));
      assert (~quarter_q | ~active | (u_rate.stage_valid == quarter_pairs));
      assert (~quarter_q | ~active | (elapsed < 12'd9) | rate_quarter_ready);
      assert (active | (~u_rate.issuing & (u_rate.stage_valid == '0)));
      for (int stage = 1; stage <= 5; stage++) begin
        assert (~half | ~half_pairs[stage] | ((u_rate.stage_pair[stage] == 3'(elapsed - 12'(20 + stage))) & ~u_rate.stage_quarter[stage]));
        assert (~quarter_q | ~active | ~quarter_pairs[stage] | ((u_rate.stage_pair[stage] == 3'(elapsed - 12'(stage))) & u_rate.stage_quarter[stage]));
      end
    end

    // Rows from the sequencer's issued step to the SATD unit's sum, as valid,
    // block row and first flag, by delay. Delays 0 to 4 are on the core clock
    // and the rest on the lane clock, which runs in every cycle of a stage from
    // its second.
    logic [12:0] line_valid;
    logic [12:0][1:0] line_row;
    logic [12:0] line_first;
    logic [12:0] line_settled;

    assign line_valid[0] = issue[8];
    assign line_row[0] = issue[6:5];
    assign line_first[0] = issue[4];

    for (genvar delay = 1; delay <= 3; delay++) begin : g_lane_pipe
      assign line_valid[delay] = lane_pipe[14 * (delay - 1) + 8];
      assign line_row[delay] = lane_pipe[14 * (delay - 1) + 5 +: 2];
      assign line_first[delay] = lane_pipe[14 * (delay - 1) + 4];
    end

    assign line_valid[4] = op_state;
    assign line_row[4] = op_block_row;
    assign line_first[4] = op_first;
    assign line_valid[5] = u_row_filter.op_state_q;
    assign line_row[5] = u_row_filter.op_block_row_q;
    assign line_first[5] = u_row_filter.op_first_q;
    assign line_valid[6] = u_row_filter.state_q;
    assign line_row[6] = u_row_filter.block_row_q;
    assign line_first[6] = u_row_filter.first_q;
    assign line_valid[7] = state_valid;
    assign line_row[7] = state_block_row;
    assign line_first[7] = state_first;
    assign line_valid[8] = u_original.valid_v1;
    assign line_row[8] = u_original.block_row_v1;
    assign line_first[8] = u_original.first_v1;
    assign line_valid[9] = u_original.valid_v2;
    assign line_row[9] = u_original.block_row_v2;
    assign line_first[9] = u_original.first_v2;
    assign line_valid[10] = u_original.u_satd.row_valid;
    assign line_row[10] = u_original.u_satd.row_index;
    assign line_first[10] = u_original.u_satd.row_first;
    assign line_valid[11] = u_original.u_satd.block_valid;
    assign line_row[11] = 2'd3;
    assign line_first[11] = u_original.u_satd.block_first;
    assign line_valid[12] = u_original.u_satd.sum_valid;
    assign line_row[12] = 2'd3;
    assign line_first[12] = u_original.u_satd.sum_first;

    // delay holds a row of the current stage
    always_comb begin
      for (int delay = 0; delay <= 12; delay++) begin
        line_settled[delay] = active & (quarter_q | (elapsed >= 12'((delay > 4) ? delay - 3 : 1)));
      end
    end

    // The first block of each round restarts the sums, so its rows are
    // checked at their times. Elsewhere rows follow the order of a strip.
    logic signed [13:0] row_time;
    logic [3:0] first_block_row;
    logic [3:0] turn_block_row;

    always_comb begin
      for (int delay = 0; delay <= 12; delay++) begin
        row_time = $signed({2'b00, elapsed}) - 14'(delay);
        if ((row_time >= $signed({2'b00, first_row})) & (row_time <= $signed({2'b00, first_row + 12'd3}))) begin
          first_block_row = {1'b1, 2'(row_time - $signed({2'b00, first_row})), 1'b1};
        end else begin
          first_block_row = 4'b0000;
        end
        if (row_time == $signed({2'b00, turn_row})) begin
          turn_block_row = 4'b1001;
        end else if (short_q & (row_time == $signed({2'b00, turn_row + 12'd1}))) begin
          turn_block_row = 4'b0010;
        end else begin
          turn_block_row = {1'b1, 2'(row_time - $signed({2'b00, turn_row + 12'(short_q)})), 1'b1};
        end
        if (half & line_settled[delay] & (row_time <= $signed({2'b00, first_row + 12'd3}))) begin
          if (delay <= 10) begin
            assert ({line_valid[delay], line_row[delay], line_first[delay]} == first_block_row);
          end else begin
            assert ({line_valid[delay], line_first[delay]} == {first_block_row[3] & (first_block_row[2:1] == 2'd3), first_block_row[0]});
          end
        end
        if (half & (row_time >= $signed({2'b00, turn_row})) & (row_time <= $signed({2'b00, turn_row + 12'(short_q) + 12'd3}))) begin
          if (delay <= 10) begin
            assert ({line_valid[delay], line_row[delay], line_first[delay]} == turn_block_row);
          end else begin
            assert ({line_valid[delay], line_first[delay]} == {turn_block_row[3] & (turn_block_row[2:1] == 2'd3), turn_block_row[0]});
          end
        end
      end
      for (int delay = 0; delay < 10; delay++) begin
        if (line_settled[delay + 1]) begin
          assert (~line_valid[delay] | (line_row[delay] < 2'd2) | (line_valid[delay + 1] & (line_row[delay + 1] == line_row[delay] - 2'd1)));
          assert (~line_valid[delay] | (line_row[delay] != 2'd1) | (line_row[delay + 1] == {1'b0, ~line_valid[delay + 1]}));
          assert (line_valid[delay + 1] | (line_row[delay + 1] != 2'd1) | (line_valid[delay] & (line_row[delay] == 2'd1)));
          assert (line_valid[delay + 1] | (line_row[delay + 1] != 2'd0) | (line_row[delay] == 2'd0));
          assert (line_valid[delay] | (line_row[delay] != 2'd1) | (line_valid[delay + 1] & (line_row[delay + 1] == 2'd0)));
        end
      end
      for (int delay = 0; delay <= 10; delay++) begin
        if (line_settled[delay]) begin
          assert (line_valid[delay] | ~line_row[delay][1]);
        end
      end
      for (int delay = 1; delay <= 12; delay++) begin
        if (~line_settled[delay]) begin
          assert (~line_valid[delay]);
        end
      end
      for (int delay = 1; delay <= 12; delay++) begin
        if (draining & (5'(delay) <= since_last_q)) begin
          assert ({line_valid[delay], line_first[delay]} == 2'b00);
          assert ((delay > 10) | (line_row[delay] == 2'd0));
        end
      end
      for (int delay = 1; delay <= 3; delay++) begin
        if (~active) begin
          assert ({line_row[delay], line_first[delay]} == 3'b000);
        end
      end
      if (~active & (unit_state != UNIT_IDLE)) begin
        assert ({line_row[4], line_first[4]} == 3'b000);
      end
    end

    // copies, clock gates and flags against the rows
    always_comb begin
      assert ({u_mutant.valid_v1, u_mutant.valid_v2} == {u_original.valid_v1, u_original.valid_v2});
      assert ({u_mutant.block_row_v1, u_mutant.block_row_v2} == {u_original.block_row_v1, u_original.block_row_v2});
      assert ({u_mutant.first_v1, u_mutant.first_v2} == {u_original.first_v1, u_original.first_v2});
      assert ({u_mutant.u_satd.row_index, u_mutant.u_satd.row_first} == {u_original.u_satd.row_index, u_original.u_satd.row_first});
      assert ({u_mutant.u_satd.block_first, u_mutant.u_satd.sum_first} == {u_original.u_satd.block_first, u_original.u_satd.sum_first});
      assert (~active | lane_enable);
      assert (~(active & (quarter_q | (elapsed >= 12'd2))) | (u_lane_clock_gate.u_gate.enable_latch & u_filter_clock_gate.u_gate.enable_latch));
      assert (~(active & (quarter_q | (elapsed >= 12'd2))) | u_mutant.u_satd.row_valid);
      assert (~line_settled[11] | (u_mutant.u_satd.block_valid == u_original.u_satd.block_valid));
      assert (~line_settled[12] | (u_mutant.u_satd.sum_valid == u_original.u_satd.sum_valid));
      assert (~line_settled[10] | ~previous_differs | (line_row[10] == 2'd0));
      assert (~active | (half & (elapsed <= first_row + 12'd11)) | ~upper_differs | (line_valid[10] & (line_row[10] == 2'd1)));
      assert (~u_original.u_satd.block_valid | ~(lower_differs | upper_differs));
      assert (~u_original.u_satd.sum_valid | ~column_sum_differs);
      assert (~accumulator_differs | ~active | (half & (elapsed <= first_row + 12'd15)));
      assert (~first_round_differs | ~active | (half & (elapsed <= turn_row + 12'(short_q) + 12'd15)));
    end

    // The lane costs may differ between the trees except in the cycle after a
    // strobe, and the group winners except in the cycle after that.
    always_comb begin
      assert (u_mutant_compare.quarter_next == u_compare.quarter_next);
      assert ({u_mutant_compare.cost_valid, u_mutant_compare.cost_quarter} == {u_compare.cost_valid, u_compare.cost_quarter});
      assert ({u_mutant_compare.group_valid, u_mutant_compare.group_quarter} == {u_compare.group_valid, u_compare.group_quarter});
      for (int entry = 0; entry < 9; entry++) begin
        assert (u_mutant_compare.cost_predictor_index[entry] == u_compare.cost_predictor_index[entry]);
        if ((entry == LANE + 1) | (entry == LANE + 5)) begin
          assert (~u_compare.cost_valid | (u_mutant_compare.cost[entry] == u_compare.cost[entry]));
        end else begin
          assert (u_mutant_compare.cost[entry] == u_compare.cost[entry]);
        end
      end
      for (int group = 0; group < 3; group++) begin
        assert (~u_compare.group_valid | (u_mutant_compare.group_winner[group] == u_compare.group_winner[group]));
      end
      assert (u_mutant_compare.half_winner_predictor_index == u_compare.half_winner_predictor_index);
    end

    // outputs of the two trees
    always_comb begin
      assert (mutant_half_winner_strobe == half_winner_strobe);
      assert (mutant_half_winner == half_winner);
      assert (mutant_half_winner_cost == half_winner_cost);
      assert (mutant_final_strobe == final_strobe);
      assert (mutant_final_offset == final_offset);
      assert (mutant_final_cost == final_cost);
      assert (mutant_final_predictor_index == final_predictor_index);
    end

    assign read = (half_satd_strobe | quarter_satd_strobe) & ~reset;
  end

  // data inputs common to both lanes
  fme_lane_original #(
    .ROUNDS(ROUNDS)
  ) u_original (
    .clk(lane_clk),
    .reset(reset),
    .history(history),
    .state_valid(state_valid),
    .state_block_row(state_block_row),
    .state_first(state_first),
    .window(window),
    .phase(phase),
    .source(source),
    .satd(original_satd),
    .satd_first_round(original_satd_first_round)
  );

  fme_lane_mutant #(
    .ROUNDS(ROUNDS),
    .VALID_STUCK(1'b1)
  ) u_mutant (
    .clk(lane_clk),
    .reset(reset),
    .history(history),
    .state_valid(state_valid),
    .state_block_row(state_block_row),
    .state_first(state_first),
    .window(window),
    .phase(phase),
    .source(source),
    .satd(mutant_satd),
    .satd_first_round(mutant_satd_first_round)
  );

  // Registers that may differ between the lanes, each with a flag that is low
  // only while both copies hold the same value. A load in one copy alone sets
  // the flag, and a load in both clears it unless its source may differ.
  logic original_previous_load;
  logic mutant_previous_load;
  logic original_upper_load;
  logic mutant_upper_load;
  logic original_lower_load;
  logic mutant_lower_load;
  logic original_restart;
  logic mutant_restart;

  assign original_previous_load = u_original.u_satd.row_valid & ~u_original.u_satd.row_index[0];
  assign mutant_previous_load = u_mutant.u_satd.row_valid & ~u_mutant.u_satd.row_index[0];
  assign original_upper_load = u_original.u_satd.row_valid & (u_original.u_satd.row_index == 2'd1);
  assign mutant_upper_load = u_mutant.u_satd.row_valid & (u_mutant.u_satd.row_index == 2'd1);
  assign original_lower_load = u_original.u_satd.row_valid & (u_original.u_satd.row_index == 2'd3);
  assign mutant_lower_load = u_mutant.u_satd.row_valid & (u_mutant.u_satd.row_index == 2'd3);
  assign original_restart = u_original.u_satd.sum_valid & u_original.u_satd.sum_first;
  assign mutant_restart = u_mutant.u_satd.sum_valid & u_mutant.u_satd.sum_first;

  always_ff @(posedge lane_clk) begin
    if (original_previous_load & mutant_previous_load) begin
      previous_differs <= 1'b0;
    end else if (original_previous_load | mutant_previous_load) begin
      previous_differs <= 1'b1;
    end

    if (original_upper_load & mutant_upper_load) begin
      upper_differs <= previous_differs;
    end else if (original_upper_load | mutant_upper_load) begin
      upper_differs <= 1'b1;
    end

    if (original_lower_load & mutant_lower_load) begin
      lower_differs <= previous_differs;
    end else if (original_lower_load | mutant_lower_load) begin
      lower_differs <= 1'b1;
    end

    column_sum_differs <= upper_differs | lower_differs;

    if (reset) begin
      accumulator_differs <= 1'b0;
    end else if (u_original.u_satd.sum_valid != u_mutant.u_satd.sum_valid) begin
      accumulator_differs <= 1'b1;
    end else if (original_restart) begin
      accumulator_differs <= column_sum_differs;
    end else if (u_original.u_satd.sum_valid) begin
      accumulator_differs <= accumulator_differs | column_sum_differs;
    end

    if (reset) begin
      first_round_differs <= 1'b0;
    end else if (original_restart != mutant_restart) begin
      first_round_differs <= 1'b1;
    end else if (original_restart) begin
      first_round_differs <= accumulator_differs;
    end
  end

  // Registers ahead of the SATD unit's valid load in every lane clock cycle
  // from shared inputs, so they are equal in both lanes. A register whose flag
  // is low is equal too, and the block tasks prove both output flags low
  // whenever the compare tree reads the lanes.
  always_comb begin
    assert ({u_mutant.window_q, u_mutant.phase_q, u_mutant.prediction} == {u_original.window_q, u_original.phase_q, u_original.prediction});
    assert (u_mutant.u_satd.row_transform_q == u_original.u_satd.row_transform_q);
    assert (previous_differs | (u_mutant.u_satd.row_previous == u_original.u_satd.row_previous));
    assert (upper_differs | (u_mutant.u_satd.upper_magnitude == u_original.u_satd.upper_magnitude));
    assert (lower_differs | (u_mutant.u_satd.lower_magnitude == u_original.u_satd.lower_magnitude));
    assert (column_sum_differs | (u_mutant.u_satd.column_sum_q == u_original.u_satd.column_sum_q));
    assert (accumulator_differs | (mutant_satd == original_satd));
    assert (first_round_differs | (mutant_satd_first_round == original_satd_first_round));
    if (!DATAPATH) begin
      assert (~read | ~(accumulator_differs | first_round_differs));
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_filter_equal
    always_comb begin
      assert (u_mutant.g_vertical[column].u_filter.partial_low_q == u_original.g_vertical[column].u_filter.partial_low_q);
      assert (u_mutant.g_vertical[column].u_filter.partial_high_q == u_original.g_vertical[column].u_filter.partial_high_q);
    end
  end

endmodule
