module tekapo_fme
  import fme_pkg::*;
#(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 36
) (
  input  logic                   clk_core,
  input  logic                   clk_ctl,
  input  logic                   rst_core_n,
  input  logic                   rst_ctl_n,

  input  logic                   pu_valid,
  output logic                   pu_ready,
  input  logic [63:0]            pu_data,
  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [127:0]           src_data,

  input  logic                   ref_valid,
  output logic                   ref_ready,
  input  logic [127:0]           ref_data,
  input  logic                   col_valid,
  output logic                   col_ready,
  input  logic [127:0]           col_data,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [95:0]            result_data,
  input  logic                   motion_valid,
  output logic                   motion_ready,
  input  logic [63:0]            motion_data,

  input  logic                   ctl_req,
  input  logic                   ctl_write,
  input  logic [7:0]             ctl_addr,
  input  logic [31:0]            ctl_wdata,
  output logic                   ctl_ack,
  output logic [31:0]            ctl_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic reset_core;
  logic reset_ctl;

  logic access_strobe;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  config_t configuration;
  logic [1:0] bank_in_use;
  logic active_bank;
  logic pu_in_flight;
  logic turnaround_strobe;
  logic [7:0] turnaround_cycles;
  logic pu_cycles_strobe;
  logic [9:0] pu_cycles;
  logic writeback_dropped_strobe;

  pu_record_t pu;
  logic ctu_slot;
  logic ctu_switch_strobe;
  logic [5:0] ctu_switch_ctu_x;
  logic [5:0] ctu_switch_ctu_y;
  logic ctu_switch_buffer;
  logic ctu_switch_row_start;
  logic ctu_switch_done;

  logic [1:0] collocated_filled;
  logic collocated_release_strobe;
  logic collocated_release_slot;
  logic collocated_read_strobe;
  logic [5:0] collocated_read_address;
  logic [63:0] collocated_read_data;

  logic neighbor_read_strobe;
  logic [1:0] neighbor_read_source;
  logic neighbor_read_list;
  logic [8:0] neighbor_read_address;
  logic neighbor_read_busy;
  motion_word_t neighbor_read_data;

  logic predictor_start_strobe;
  logic predictor_done_strobe;
  vector_t predictor_list [2];
  logic predictor_clk;

  logic rate_busy;
  logic rate_clk;
  logic rate_half_ready;
  logic [RATE_BITS-1:0] half_rate [9];
  logic half_predictor_index [9];
  logic rate_quarter_ready;
  logic [RATE_BITS-1:0] quarter_rate [8];
  logic quarter_predictor_index [8];

  logic half_satd_strobe;
  logic quarter_satd_strobe;
  logic half_winner_strobe;
  offset_t half_winner;
  logic [COST_BITS-1:0] half_winner_cost;
  logic final_strobe;
  offset_t final_offset;
  logic [COST_BITS-1:0] final_cost;
  logic final_predictor_index;
  logic result_done_strobe;

  // chains are stitched by the layout flow
  assign scan_out = '0;

  // resets
  fme_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .reset_out(reset_core)
  );

  fme_reset_sync u_ctl_reset_sync (
    .clk(clk_ctl),
    .reset_n_in(rst_ctl_n),
    .reset_out(reset_ctl)
  );

  // control port and registers
  fme_control_port u_control_port (
    .clk_ctl(clk_ctl),
    .reset_ctl(reset_ctl),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .clk_core(clk_core),
    .reset_core(reset_core),
    .access_strobe(access_strobe),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  fme_registers #(
    .LANES(LANES)
  ) u_registers (
    .clk(clk_core),
    .reset(reset_core),
    .access_strobe(access_strobe),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .bank_in_use(bank_in_use),
    .active_bank(active_bank),
    .configuration(configuration),
    .result_strobe(result_done_strobe),
    .turnaround_strobe(turnaround_strobe),
    .turnaround_cycles(turnaround_cycles),
    .pu_cycles_strobe(pu_cycles_strobe),
    .pu_cycles(pu_cycles),
    .writeback_dropped_strobe(writeback_dropped_strobe),
    .pu_in_flight(pu_in_flight)
  );

  // engine: sequencer, window and source buffers, the second read register,
  // three row filters, the lanes and the integer scorer

  localparam int ENGINE_ROUNDS = LANES < 8 ? 2 : 1;

  logic window_read_strobe;
  logic window_read_buffer;
  logic [5:0] window_read_tile_row;
  logic [4:0] window_read_tile_col;
  logic [255:0] window_read_data;
  logic source_read_strobe;
  logic source_read_slot;
  logic [5:0] source_read_row;
  logic [1:0] source_read_col16;
  logic [127:0] source_read_data;
  logic [1:0] source_select;
  logic [1:0] source_filled;
  logic [1:0] window_filled;
  logic source_release_strobe;
  logic source_release_slot;
  logic window_release_strobe;
  logic window_release_buffer;
  logic current_shift;
  logic next_shift;
  logic [1:0] op_history;
  logic op_second;
  logic op_state;
  logic [1:0] op_block_row;
  logic op_first;
  logic op_integer;
  logic [2:0][2:0] filter_offset_current;
  logic [2:0][2:0] filter_offset_next;
  logic [LANES-1:0] lane_window;
  logic [LANES-1:0][2:0] lane_phase;
  logic lane_enable;
  logic integer_enable;

  logic [1:0][11:0][7:0] feed_current;
  logic [1:0][11:0][7:0] feed_next;
  logic [3:0][7:0] engine_source;

  logic [2:0][8:0][3:0][14:0] filter_history;
  logic [2:0] filter_state_valid;
  logic [2:0][1:0] filter_state_block_row;
  logic [2:0] filter_state_first;
  logic [2:0][3:0][8:0] filter_integer_prediction;
  logic [2:0] filter_integer_valid;
  logic [2:0][1:0] filter_integer_block_row;
  logic [2:0] filter_integer_first;

  logic [LANES-1:0][22:0] lane_round_satd;
  logic [LANES-1:0][22:0] lane_first_round_satd;
  logic integer_clk;
  logic [22:0] integer_satd;
  logic [22:0] lane_satd [8];

  fme_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk_core),
    .reset(reset_core),
    .pu_valid(pu_valid),
    .pu_ready(pu_ready),
    .pu_data(pu_data),
    .bank_in_use(bank_in_use),
    .active_bank(active_bank),
    .pu_in_flight(pu_in_flight),
    .turnaround_strobe(turnaround_strobe),
    .turnaround_cycles(turnaround_cycles),
    .pu_cycles_strobe(pu_cycles_strobe),
    .pu_cycles(pu_cycles),
    .configuration(configuration),
    .pu(pu),
    .ctu_slot(ctu_slot),
    .ctu_switch_strobe(ctu_switch_strobe),
    .ctu_switch_ctu_x(ctu_switch_ctu_x),
    .ctu_switch_ctu_y(ctu_switch_ctu_y),
    .ctu_switch_buffer(ctu_switch_buffer),
    .ctu_switch_row_start(ctu_switch_row_start),
    .ctu_switch_done(ctu_switch_done),
    .source_filled(source_filled),
    .window_filled(window_filled),
    .collocated_filled(collocated_filled),
    .source_release_strobe(source_release_strobe),
    .source_release_slot(source_release_slot),
    .collocated_release_strobe(collocated_release_strobe),
    .collocated_release_slot(collocated_release_slot),
    .window_release_strobe(window_release_strobe),
    .window_release_buffer(window_release_buffer),
    .predictor_start_strobe(predictor_start_strobe),
    .rate_half_ready(rate_half_ready),
    .rate_quarter_ready(rate_quarter_ready),
    .half_satd_strobe(half_satd_strobe),
    .half_winner_strobe(half_winner_strobe),
    .half_winner(half_winner),
    .quarter_satd_strobe(quarter_satd_strobe),
    .result_valid(result_valid),
    .result_done_strobe(result_done_strobe),
    .window_read_strobe(window_read_strobe),
    .window_read_buffer(window_read_buffer),
    .window_read_tile_row(window_read_tile_row),
    .window_read_tile_col(window_read_tile_col),
    .source_read_strobe(source_read_strobe),
    .source_read_slot(source_read_slot),
    .source_read_row(source_read_row),
    .source_read_col16(source_read_col16),
    .source_select(source_select),
    .current_shift(current_shift),
    .next_shift(next_shift),
    .op_history(op_history),
    .op_second(op_second),
    .op_state(op_state),
    .op_block_row(op_block_row),
    .op_first(op_first),
    .op_integer(op_integer),
    .filter_offset_current(filter_offset_current),
    .filter_offset_next(filter_offset_next),
    .lane_window(lane_window),
    .lane_phase(lane_phase),
    .lane_enable(lane_enable),
    .integer_enable(integer_enable)
  );

  fme_reference_buffer u_reference_buffer (
    .clk(clk_core),
    .reset(reset_core),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .window_filled(window_filled),
    .window_release_strobe(window_release_strobe),
    .window_release_buffer(window_release_buffer),
    .window_read_strobe(window_read_strobe),
    .window_read_buffer(window_read_buffer),
    .window_read_tile_row(window_read_tile_row),
    .window_read_tile_col(window_read_tile_col),
    .window_read_data(window_read_data)
  );

  fme_source_buffer u_source_buffer (
    .clk(clk_core),
    .reset(reset_core),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .source_filled(source_filled),
    .source_release_strobe(source_release_strobe),
    .source_release_slot(source_release_slot),
    .source_read_strobe(source_read_strobe),
    .source_read_slot(source_read_slot),
    .source_read_row(source_read_row),
    .source_read_col16(source_read_col16),
    .source_read_data(source_read_data)
  );

  fme_lane_group #(
    .ROUNDS(ENGINE_ROUNDS)
  ) u_lane_group (
    .clk(clk_core),
    .window_read_data(window_read_data),
    .current_shift(current_shift),
    .next_shift(next_shift),
    .source_read_data(source_read_data),
    .source_select(source_select),
    .feed_current(feed_current),
    .feed_next(feed_next),
    .source(engine_source)
  );

  // row filters of horizontal offsets -2, 0 and 2 in the half stage; the
  // filter of offset 0 also feeds the integer scorer
  for (genvar filter = 0; filter < 3; filter++) begin : g_row_filter
    logic filter_clk;

    fme_clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(lane_enable | reset_core),
      .test_enable(scan_en),
      .gated_clk(filter_clk)
    );

    fme_row_filter #(
      .INTEGER_TAP(filter == 1)
    ) u_row_filter (
      .clk(filter_clk),
      .reset(reset_core),
      .feed_current(feed_current),
      .feed_next(feed_next),
      .op_history(op_history),
      .op_second(op_second),
      .op_state(op_state),
      .op_block_row(op_block_row),
      .op_first(op_first),
      .op_integer(op_integer),
      .offset_current(filter_offset_current[filter]),
      .offset_next(filter_offset_next[filter]),
      .history(filter_history[filter]),
      .state_valid(filter_state_valid[filter]),
      .state_block_row(filter_state_block_row[filter]),
      .state_first(filter_state_first[filter]),
      .integer_prediction(filter_integer_prediction[filter]),
      .integer_valid(filter_integer_valid[filter]),
      .integer_block_row(filter_integer_block_row[filter]),
      .integer_first(filter_integer_first[filter])
    );
  end

  // lane k reads the row filter of its first-round horizontal offset
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FILTER = HALF_OFFSETS[lane].x[2] ? 0 : (HALF_OFFSETS[lane].x == 3'd0 ? 1 : 2);

    logic lane_clk;

    fme_clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(lane_enable | reset_core),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    fme_lane #(
      .ROUNDS(ENGINE_ROUNDS)
    ) u_lane (
      .clk(lane_clk),
      .reset(reset_core),
      .history(filter_history[FILTER]),
      .state_valid(filter_state_valid[FILTER]),
      .state_block_row(filter_state_block_row[FILTER]),
      .state_first(filter_state_first[FILTER]),
      .window(lane_window[lane]),
      .phase(lane_phase[lane]),
      .source(engine_source),
      .satd(lane_round_satd[lane]),
      .satd_first_round(lane_first_round_satd[lane])
    );
  end

  // integer scorer
  fme_clock_gate u_integer_clock_gate (
    .clk(clk_core),
    .enable(integer_enable | reset_core),
    .test_enable(scan_en),
    .gated_clk(integer_clk)
  );

  fme_satd #(
    .PREDICTION_OFFSET(96)
  ) u_integer_scorer (
    .clk(integer_clk),
    .reset(reset_core),
    .valid(filter_integer_valid[1]),
    .block_row(filter_integer_block_row[1]),
    .first(filter_integer_first[1]),
    .prediction(filter_integer_prediction[1]),
    .source(engine_source),
    .satd(integer_satd),
    .restart()
  );

  // SATD of position k: lane k, or with two rounds the first-round copy of
  // lane k, and lane k - LANES for the second round
  for (genvar position = 0; position < 8; position++) begin : g_lane_satd
    if (position >= LANES) begin : g_second_round
      assign lane_satd[position] = lane_round_satd[position - LANES];
    end else if (ENGINE_ROUNDS > 1) begin : g_first_round
      assign lane_satd[position] = lane_first_round_satd[position];
    end else begin : g_only_round
      assign lane_satd[position] = lane_round_satd[position];
    end
  end

  // motion store, collocated buffer and predictor builder
  fme_motion_store u_motion_store (
    .clk(clk_core),
    .reset(reset_core),
    .motion_valid(motion_valid),
    .motion_ready(motion_ready),
    .motion_data(motion_data),
    .pu_in_flight(pu_in_flight),
    .ctu_slot(ctu_slot),
    .writeback_dropped_strobe(writeback_dropped_strobe),
    .ctu_switch_strobe(ctu_switch_strobe),
    .ctu_switch_ctu_x(ctu_switch_ctu_x),
    .ctu_switch_ctu_y(ctu_switch_ctu_y),
    .ctu_switch_buffer(ctu_switch_buffer),
    .ctu_switch_row_start(ctu_switch_row_start),
    .ctu_switch_done(ctu_switch_done),
    .neighbor_read_strobe(neighbor_read_strobe),
    .neighbor_read_source(neighbor_read_source),
    .neighbor_read_list(neighbor_read_list),
    .neighbor_read_address(neighbor_read_address),
    .neighbor_read_busy(neighbor_read_busy),
    .neighbor_read_data(neighbor_read_data)
  );

  fme_collocated_buffer u_collocated_buffer (
    .clk(clk_core),
    .reset(reset_core),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_data(col_data),
    .collocated_filled(collocated_filled),
    .collocated_release_strobe(collocated_release_strobe),
    .collocated_release_slot(collocated_release_slot),
    .collocated_read_strobe(collocated_read_strobe),
    .collocated_read_address(collocated_read_address),
    .collocated_read_data(collocated_read_data)
  );

  fme_clock_gate u_predictor_clock_gate (
    .clk(clk_core),
    .enable(predictor_start_strobe | neighbor_read_busy | reset_core),
    .test_enable(scan_en),
    .gated_clk(predictor_clk)
  );

  fme_predictor u_predictor (
    .clk(predictor_clk),
    .reset(reset_core),
    .predictor_start_strobe(predictor_start_strobe),
    .pu(pu),
    .configuration(configuration),
    .ctu_slot(ctu_slot),
    .neighbor_read_strobe(neighbor_read_strobe),
    .neighbor_read_source(neighbor_read_source),
    .neighbor_read_list(neighbor_read_list),
    .neighbor_read_address(neighbor_read_address),
    .neighbor_read_busy(neighbor_read_busy),
    .neighbor_read_data(neighbor_read_data),
    .collocated_read_strobe(collocated_read_strobe),
    .collocated_read_address(collocated_read_address),
    .collocated_read_data(collocated_read_data),
    .predictor_done_strobe(predictor_done_strobe),
    .predictor_list(predictor_list)
  );

  // rate unit, compare tree and result
  fme_clock_gate u_rate_clock_gate (
    .clk(clk_core),
    .enable(rate_busy | reset_core),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  fme_rate u_rate (
    .clk(rate_clk),
    .reset(reset_core),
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

  fme_compare u_compare (
    .clk(clk_core),
    .reset(reset_core),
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

  fme_result u_result (
    .clk(clk_core),
    .reset(reset_core),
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

endmodule
