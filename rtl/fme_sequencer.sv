module fme_sequencer
  import fme_pkg::*;
#(
  parameter int LANES = 8
)(
  input  logic clk,
  input  logic reset,

  // record port
  input  logic pu_valid,
  output logic pu_ready,
  input  logic [63:0] pu_data,

  // registers
  output logic [1:0] bank_in_use,
  output logic active_bank,
  output logic pu_in_flight,
  output logic turnaround_strobe,
  output logic [7:0] turnaround_cycles,
  output logic pu_cycles_strobe,
  output logic [9:0] pu_cycles,
  input  config_t configuration,

  // unit in flight
  output pu_record_t pu,
  output logic ctu_slot,

  // CTU switch
  output logic ctu_switch_strobe,
  output logic [5:0] ctu_switch_ctu_x,
  output logic [5:0] ctu_switch_ctu_y,
  output logic ctu_switch_buffer,
  output logic ctu_switch_row_start,
  input  logic ctu_switch_done,

  // presence and releases
  input  logic [1:0] source_filled,
  input  logic [1:0] window_filled,
  input  logic [1:0] collocated_filled,
  output logic source_release_strobe,
  output logic source_release_slot,
  output logic collocated_release_strobe,
  output logic collocated_release_slot,
  output logic window_release_strobe,
  output logic window_release_buffer,

  // predictor, rate, compare, result
  output logic predictor_start_strobe,
  input  logic rate_half_ready,
  input  logic rate_quarter_ready,
  output logic half_satd_strobe,
  input  logic half_winner_strobe,
  input  offset_t half_winner,
  output logic quarter_satd_strobe,
  input  logic result_valid,
  input  logic result_done_strobe,

  // reference window read
  output logic window_read_strobe,
  output logic window_read_buffer,
  output logic [5:0] window_read_tile_row,
  output logic [4:0] window_read_tile_col,

  // source read
  output logic source_read_strobe,
  output logic source_read_slot,
  output logic [5:0] source_read_row,
  output logic [1:0] source_read_col16,
  output logic [1:0] source_select,

  // row filters and lanes, timed to the read data at the lane group
  output logic current_shift,
  output logic next_shift,
  output logic [1:0] op_history,
  output logic op_second,
  output logic op_state,
  output logic [1:0] op_block_row,
  output logic op_first,
  output logic op_integer,
  output logic [2:0][2:0] filter_offset_current,
  output logic [2:0][2:0] filter_offset_next,
  output logic [LANES-1:0] lane_window,
  output logic [LANES-1:0][2:0] lane_phase,
  output logic lane_enable,
  output logic integer_enable
);

  localparam int ROUNDS = LANES < 8 ? 2 : 1;

  // One read at cycle t reaches the lane group at t + 4, the row histories
  // at t + 6 and is accumulated at t + 11; the sum is in the lanes' registers
  // at t + 12.
  localparam int FILTER_DELAY = MEMORY_LATENCY;
  localparam int LANE_DELAY = MEMORY_LATENCY + 2;
  localparam int SOURCE_DELAY = 4;
  localparam int ACCUMULATE_DELAY = 11;
  localparam int TURNAROUND_LIMIT = 8;

  // history operations, the same codes as in fme_row_filter
  localparam logic [1:0] HISTORY_HOLD = 2'd0;
  localparam logic [1:0] HISTORY_PUSH = 2'd1;
  localparam logic [1:0] HISTORY_PAIR = 2'd2;
  localparam logic [1:0] HISTORY_LOAD = 2'd3;

  // Row filter f serves the lanes whose first-round position has horizontal
  // offset 2 (f - 1) in the half stage. With two rounds a filter also serves
  // the second-round positions of those lanes, which share one offset.
  function automatic int filter_of(int position);
    if (HALF_OFFSETS[position].x[2]) begin
      return 0;
    end
    if (HALF_OFFSETS[position].x == 3'd0) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic int second_position(int filter);
    int found;
    found = -1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if ((filter_of(lane) == filter) && (lane + LANES < 8)) begin
        found = lane + LANES;
      end
    end
    return found;
  endfunction

  typedef enum logic [2:0] {
    UNIT_IDLE,
    UNIT_TAKEN,
    UNIT_SWITCH,
    UNIT_CHECK,
    UNIT_RUN
  } unit_state_t;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_WARM,
    STAGE_PRIME,
    STAGE_START,
    STAGE_STEP,
    STAGE_TURN,
    STAGE_BUBBLE,
    STAGE_DRAIN
  } stage_state_t;

  // lane-side fields of one issued operation
  typedef struct packed {
    logic current_shift;
    logic next_shift;
    logic [1:0] history;
    logic second;
    logic state;
    logic up;
    logic [1:0] block_row;
    logic first;
    logic integer_position;
    logic quarter;
    logic round;
    logic next_round;
  } lane_issue_t;

  typedef struct packed {
    logic valid;
    logic [5:0] row;
    logic [1:0] col16;
    logic [1:0] segment;
  } source_issue_t;

  // record intake
  logic ready_q;
  logic offered_q;
  logic pu_valid_q;
  pu_record_t pu_q;
  logic taken;
  logic in_flight_q;
  logic active_bank_q;

  unit_state_t unit_state;
  logic settle_q;

  // CTU and buffer counting
  logic have_ctu_q;
  logic [5:0] ctu_x_q;
  logic [5:0] ctu_y_q;
  logic slot_q;
  logic window_buffer_q;
  logic new_ctu;
  logic [5:0] record_ctu_x;
  logic [5:0] record_ctu_y;

  // presence
  logic [3:0] width8;
  logic [3:0] height8;
  logic [3:0] right_edge;
  logic [3:0] bottom_edge;
  logic [12:0] right_sample;
  logic next_collocated;
  logic present;

  // stage generator
  stage_state_t stage_state;
  logic quarter_q;
  logic round_q;
  logic [3:0] strip_q;
  logic up_q;
  logic [5:0] row_q;
  logic [1:0] warm_q;
  logic [3:0] strip_last_q;
  logic [5:0] row_last_q;
  logic short_q;
  offset_t winner_q;
  logic [4:0] since_last_q;
  logic stage_running;

  logic start_stage;
  logic start_quarter;
  stage_state_t virtual_state;
  logic virtual_quarter;
  logic virtual_round;
  logic [3:0] virtual_strip;
  logic virtual_up;
  logic [5:0] virtual_row;
  logic [1:0] virtual_warm;

  stage_state_t next_state;
  logic next_quarter;
  logic next_round;
  logic [3:0] next_strip;
  logic next_up;
  logic [5:0] next_row;
  logic [1:0] next_warm;

  logic issue_read;
  logic [5:0] issue_tile_row;
  logic issue_last;
  logic issue_state;
  logic [5:0] state_row;
  lane_issue_t issue;
  logic strip_end;
  logic round_end;
  logic rate_ready;
  logic last_strip_of_round;
  logic [4:0] base_column;
  logic [5:0] source_row;
  logic [5:0] source_column;
  source_issue_t source_issue;

  lane_issue_t [LANE_DELAY-1:0] lane_pipe;
  source_issue_t [SOURCE_DELAY-1:0] source_pipe;
  logic [MEMORY_LATENCY:0][1:0] segment_pipe;

  logic first_quarter_pending_q;
  logic turnaround_running_q;
  logic [7:0] turnaround_count_q;
  logic [9:0] unit_count_q;
  logic unit_counting_q;
  logic unit_square16_q;

  // record port: the ready pulses, because a transfer is only seen through the
  // registered valid in the next cycle, and no second record may be taken then
  assign pu_ready = ready_q & ~reset;
  assign taken = pu_valid_q & offered_q;

  always_ff @(posedge clk) begin
    pu_valid_q <= pu_valid;
    if (pu_ready) begin
      pu_q <= pu_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      ready_q <= (unit_state == UNIT_IDLE) & ~ready_q & ~taken;
      offered_q <= ready_q;
    end
  end

  assign pu = pu_q;

  // a bank is in use from the edge that takes its record
  assign pu_in_flight = in_flight_q | taken;
  assign bank_in_use[0] = pu_in_flight & ~pu_q.bank;
  assign bank_in_use[1] = pu_in_flight & pu_q.bank;
  assign active_bank = taken ? pu_q.bank : active_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_bank_q <= 1'b0;
    end else if (taken) begin
      active_bank_q <= pu_q.bank;
    end
  end

  // CTU counting
  assign record_ctu_x = pu_q.x8[8:3];
  assign record_ctu_y = pu_q.y8[8:3];
  assign new_ctu = ~have_ctu_q | (record_ctu_x != ctu_x_q) | (record_ctu_y != ctu_y_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      have_ctu_q <= 1'b0;
      ctu_x_q <= '0;
      ctu_y_q <= '0;
      slot_q <= 1'b1;
    end else if (taken & new_ctu) begin
      have_ctu_q <= 1'b1;
      ctu_x_q <= record_ctu_x;
      ctu_y_q <= record_ctu_y;
      slot_q <= ~slot_q;
    end
  end

  assign ctu_slot = slot_q;
  assign ctu_switch_ctu_x = ctu_x_q;
  assign ctu_switch_ctu_y = ctu_y_q;
  assign ctu_switch_buffer = slot_q;
  assign ctu_switch_row_start = ctu_x_q == 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_switch_strobe <= 1'b0;
      source_release_strobe <= 1'b0;
      collocated_release_strobe <= 1'b0;
      source_release_slot <= 1'b0;
      collocated_release_slot <= 1'b0;
    end else begin
      ctu_switch_strobe <= taken & new_ctu;
      source_release_strobe <= taken & new_ctu & have_ctu_q;
      collocated_release_strobe <= taken & new_ctu & have_ctu_q;
      source_release_slot <= slot_q;
      collocated_release_slot <= slot_q;
    end
  end

  // presence of the window, the source and the collocated motion; C0 may lie
  // in the next CTU of the row, whose collocated slot is then needed too
  assign width8 = {1'b0, pu_q.width8_minus1} + 4'd1;
  assign height8 = {1'b0, pu_q.height8_minus1} + 4'd1;
  assign right_edge = {1'b0, pu_q.x8[2:0]} + width8;
  assign bottom_edge = {1'b0, pu_q.y8[2:0]} + height8;
  assign right_sample = {{1'b0, pu_q.x8} + {6'd0, width8}, 3'd0};
  assign next_collocated = right_edge[3] & ~bottom_edge[3] & (right_sample < configuration.picture_width);
  assign present = window_filled[window_buffer_q] & source_filled[slot_q] & collocated_filled[slot_q] & (~next_collocated | collocated_filled[~slot_q]);

  // unit states
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_state <= UNIT_IDLE;
      in_flight_q <= 1'b0;
      settle_q <= 1'b0;
      window_buffer_q <= 1'b0;
    end else begin
      case (unit_state)
        UNIT_IDLE: begin
          if (taken) begin
            in_flight_q <= 1'b1;
            settle_q <= new_ctu;
            unit_state <= new_ctu ? UNIT_SWITCH : UNIT_TAKEN;
          end
        end
        UNIT_TAKEN: begin
          unit_state <= UNIT_CHECK;
        end
        UNIT_SWITCH: begin
          settle_q <= 1'b0;
          if (~settle_q & ctu_switch_done) begin
            unit_state <= UNIT_CHECK;
          end
        end
        UNIT_CHECK: begin
          if (present) begin
            unit_state <= UNIT_RUN;
          end
        end
        UNIT_RUN: begin
          if (result_done_strobe) begin
            in_flight_q <= 1'b0;
            window_buffer_q <= ~window_buffer_q;
            unit_state <= UNIT_IDLE;
          end
        end
        default: begin
          unit_state <= UNIT_IDLE;
        end
      endcase
    end
  end

  // The switch strobe is out in the cycle after the record is seen and the
  // motion store lowers its done level one cycle later, so the first cycle
  // in UNIT_SWITCH does not look at it.

  assign start_stage = (unit_state == UNIT_CHECK) & present;
  assign start_quarter = (stage_state == STAGE_DRAIN) & ~quarter_q & half_winner_strobe;

  // geometry of the unit
  always_ff @(posedge clk) begin
    if (start_stage) begin
      strip_last_q <= {pu_q.width8_minus1, 1'b1};
      row_last_q <= {pu_q.height8_minus1, 3'b111};
      short_q <= pu_q.height8_minus1 == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_quarter) begin
      winner_q <= half_winner;
    end
  end

  // Stage generator. A stage starts at once in the cycle it is decided, so the
  // decision cycle is read as the first warm-up step.
  always_comb begin
    virtual_state = stage_state;
    virtual_quarter = quarter_q;
    virtual_round = round_q;
    virtual_strip = strip_q;
    virtual_up = up_q;
    virtual_row = row_q;
    virtual_warm = warm_q;
    if (start_stage | start_quarter) begin
      virtual_state = STAGE_WARM;
      virtual_quarter = start_quarter;
      virtual_round = 1'b0;
      virtual_strip = 4'd0;
      virtual_up = 1'b0;
      virtual_row = 6'd0;
      virtual_warm = 2'd0;
    end
  end

  assign rate_ready = virtual_quarter ? rate_quarter_ready : rate_half_ready;
  assign last_strip_of_round = virtual_round ? (virtual_strip == 4'd0) : (virtual_strip == strip_last_q);
  assign round_end = last_strip_of_round & (virtual_round | (ROUNDS == 1));
  assign strip_end = virtual_up ? (virtual_row == 6'd0) : (virtual_row == row_last_q);

  always_comb begin
    next_state = virtual_state;
    next_quarter = virtual_quarter;
    next_round = virtual_round;
    next_strip = virtual_strip;
    next_up = virtual_up;
    next_row = virtual_row;
    next_warm = virtual_warm;
    issue_read = 1'b0;
    issue_tile_row = '0;
    issue_state = 1'b0;
    issue_last = 1'b0;
    state_row = virtual_row;
    issue = '0;
    issue.history = HISTORY_HOLD;
    issue.up = virtual_up;
    case (virtual_state)
      STAGE_WARM: begin
        issue_read = 1'b1;
        issue_tile_row = {4'd0, virtual_warm};
        issue.history = HISTORY_PAIR;
        next_warm = virtual_warm + 2'd1;
        if (virtual_warm == 2'd3) begin
          next_state = short_q ? STAGE_PRIME : STAGE_START;
        end
      end
      STAGE_PRIME: begin
        issue_read = 1'b1;
        issue_tile_row = 6'd3;
        issue.second = 1'b1;
        next_state = STAGE_START;
      end
      STAGE_START: begin
        issue_read = 1'b1;
        issue_tile_row = 6'd4;
        issue.history = HISTORY_PUSH;
        issue_state = 1'b1;
        state_row = 6'd0;
        next_state = STAGE_STEP;
        next_row = 6'd1;
      end
      STAGE_STEP: begin
        if (~(strip_end & round_end) | rate_ready) begin
          issue_read = 1'b1;
          issue.history = HISTORY_PUSH;
          issue.second = virtual_row[0];
          issue_state = 1'b1;
          if (virtual_up) begin
            issue_tile_row = {1'b0, virtual_row[5:1]};
            next_row = virtual_row - 6'd1;
          end else begin
            issue_tile_row = 6'(({1'b0, virtual_row} + 7'd8) >> 1);
            next_row = virtual_row + 6'd1;
          end
          if (strip_end & round_end) begin
            issue_last = 1'b1;
            next_state = STAGE_DRAIN;
          end else if (strip_end) begin
            next_up = ~virtual_up;
            next_state = STAGE_TURN;
            if (virtual_round) begin
              next_strip = virtual_strip - 4'd1;
            end else if (last_strip_of_round) begin
              next_round = 1'b1;
            end else begin
              next_strip = virtual_strip + 4'd1;
            end
          end
        end
      end
      // With eight rows a strip has too few steps to fill the nine rows of the
      // next-strip history, so the first strip and every turn take one more
      // step, which reads the row that the next strip needs first.
      STAGE_TURN: begin
        issue.history = HISTORY_LOAD;
        issue_state = 1'b1;
        state_row = virtual_up ? row_last_q : 6'd0;
        next_state = STAGE_STEP;
        next_row = virtual_up ? row_last_q - 6'd1 : 6'd1;
        if (short_q) begin
          issue_read = 1'b1;
          issue_tile_row = virtual_up ? 6'd4 : 6'd3;
          issue.second = ~virtual_up;
          next_state = STAGE_BUBBLE;
        end
      end
      STAGE_BUBBLE: begin
        issue_read = 1'b1;
        issue_tile_row = virtual_up ? 6'd3 : 6'd4;
        issue.second = virtual_up;
        next_state = STAGE_STEP;
      end
      default: begin
      end
    endcase

    // Strips of the first round run rightwards from read column strip, those
    // of the second leftwards from column strip - 1. In the last strip of the
    // first round the next-strip history gathers the second round's first
    // strip, which is the same strip, for the second round's positions.
    issue.current_shift = virtual_round;
    issue.next_shift = ~virtual_round & ~((ROUNDS > 1) & last_strip_of_round);
    issue.quarter = virtual_quarter;
    issue.round = virtual_round;
    issue.next_round = virtual_round | ((ROUNDS > 1) & last_strip_of_round);
    issue.state = issue_state;
    issue.block_row = virtual_up ? ~state_row[1:0] : state_row[1:0];
    issue.first = issue_state & ~virtual_up & (state_row < 6'd4) & (virtual_round ? (virtual_strip == strip_last_q) : (virtual_strip == 4'd0));
    issue.integer_position = ~virtual_quarter & ~virtual_round;
  end

  assign base_column = virtual_round ? {1'b0, virtual_strip} - 5'd1 : {1'b0, virtual_strip};

  // source segment of the issued state
  assign source_row = {pu_q.y8[2:0], 3'd0} + state_row;
  assign source_column = {pu_q.x8[2:0], 3'd0} + {virtual_strip, 2'd0};

  always_comb begin
    source_issue.valid = issue_state;
    source_issue.row = source_row;
    source_issue.col16 = source_column[5:4];
    source_issue.segment = source_column[3:2];
  end

  assign stage_running = (stage_state != STAGE_IDLE) & (stage_state != STAGE_DRAIN);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_state <= STAGE_IDLE;
      quarter_q <= 1'b0;
      round_q <= 1'b0;
      strip_q <= '0;
      up_q <= 1'b0;
      row_q <= '0;
      warm_q <= '0;
    end else if (start_stage | start_quarter | stage_running) begin
      stage_state <= next_state;
      quarter_q <= next_quarter;
      round_q <= next_round;
      strip_q <= next_strip;
      up_q <= next_up;
      row_q <= next_row;
      warm_q <= next_warm;
    end else if ((stage_state == STAGE_DRAIN) & quarter_q & (since_last_q == 5'(ACCUMULATE_DELAY + 1))) begin
      stage_state <= STAGE_IDLE;
      quarter_q <= 1'b0;
    end
  end

  // reference read
  always_ff @(posedge clk) begin
    if (reset) begin
      window_read_strobe <= 1'b0;
    end else begin
      window_read_strobe <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    window_read_buffer <= window_buffer_q;
    window_read_tile_row <= issue_tile_row;
    window_read_tile_col <= base_column;
  end

  // row filter and lane fields, delayed to meet the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_pipe <= '0;
    end else begin
      lane_pipe[0] <= issue;
      for (int stage = 1; stage < LANE_DELAY; stage++) begin
        lane_pipe[stage] <= lane_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_history <= HISTORY_HOLD;
      op_state <= 1'b0;
    end else begin
      op_history <= lane_pipe[FILTER_DELAY - 1].history;
      op_state <= lane_pipe[FILTER_DELAY - 1].state;
    end
  end

  always_ff @(posedge clk) begin
    current_shift <= lane_pipe[FILTER_DELAY - 1].current_shift;
    next_shift <= lane_pipe[FILTER_DELAY - 1].next_shift;
    op_second <= lane_pipe[FILTER_DELAY - 1].second;
    op_block_row <= lane_pipe[FILTER_DELAY - 1].block_row;
    op_first <= lane_pipe[FILTER_DELAY - 1].first;
    op_integer <= lane_pipe[FILTER_DELAY - 1].integer_position;
  end

  // horizontal offsets of the row filters: 2 (f - 1) in the half stage and
  // the winner's plus f - 1 in the quarter stage
  for (genvar filter = 0; filter < 3; filter++) begin : g_filter_offset
    localparam int SECOND = second_position(filter);
    localparam logic [2:0] HALF_FIRST = 3'(2 * (filter - 1));
    localparam logic [2:0] STEP_FIRST = 3'(filter - 1);
    localparam logic [2:0] HALF_SECOND = SECOND < 0 ? HALF_FIRST : HALF_OFFSETS[SECOND < 0 ? 0 : SECOND].x;
    localparam logic [2:0] STEP_SECOND = SECOND < 0 ? STEP_FIRST : QUARTER_STEPS[SECOND < 0 ? 0 : SECOND].x;

    logic [2:0] half_current;
    logic [2:0] half_next;
    logic [2:0] quarter_current;
    logic [2:0] quarter_next;

    assign half_current = lane_pipe[FILTER_DELAY - 1].round ? HALF_SECOND : HALF_FIRST;
    assign half_next = lane_pipe[FILTER_DELAY - 1].next_round ? HALF_SECOND : HALF_FIRST;
    assign quarter_current = winner_q.x + (lane_pipe[FILTER_DELAY - 1].round ? STEP_SECOND : STEP_FIRST);
    assign quarter_next = winner_q.x + (lane_pipe[FILTER_DELAY - 1].next_round ? STEP_SECOND : STEP_FIRST);

    always_ff @(posedge clk) begin
      filter_offset_current[filter] <= lane_pipe[FILTER_DELAY - 1].quarter ? quarter_current : half_current;
      filter_offset_next[filter] <= lane_pipe[FILTER_DELAY - 1].quarter ? quarter_next : half_next;
    end
  end

  // Vertical filter of each lane: lane k takes position k in the first round
  // and k + LANES in the second. The row history holds rows j to j + 8, top
  // first going down and bottom first going up; integer step 0 takes the
  // window at positions 1 to 8 going down, and going up the phase is mirrored,
  // phase 4 being phase 0 mirrored.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_offset
    localparam int FIRST = lane;
    localparam int SECOND = (lane + LANES) % 8;

    logic [2:0] half_offset;
    logic [2:0] quarter_offset;
    logic [2:0] offset;
    logic up;

    assign half_offset = lane_pipe[LANE_DELAY - 1].round ? HALF_OFFSETS[SECOND].y : HALF_OFFSETS[FIRST].y;
    assign quarter_offset = winner_q.y + (lane_pipe[LANE_DELAY - 1].round ? QUARTER_STEPS[SECOND].y : QUARTER_STEPS[FIRST].y);
    assign offset = lane_pipe[LANE_DELAY - 1].quarter ? quarter_offset : half_offset;
    assign up = lane_pipe[LANE_DELAY - 1].up;

    always_ff @(posedge clk) begin
      lane_window[lane] <= ~offset[2] ^ up;
      if (~up) begin
        lane_phase[lane] <= {1'b0, offset[1:0]};
      end else if (offset[1:0] == 2'd0) begin
        lane_phase[lane] <= 3'd4;
      end else begin
        lane_phase[lane] <= 3'd4 - {1'b0, offset[1:0]};
      end
    end
  end

  // source read, one segment for every state
  always_ff @(posedge clk) begin
    if (reset) begin
      source_pipe <= '0;
    end else begin
      source_pipe[0] <= source_issue;
      for (int stage = 1; stage < SOURCE_DELAY; stage++) begin
        source_pipe[stage] <= source_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      source_read_strobe <= 1'b0;
    end else begin
      source_read_strobe <= source_pipe[SOURCE_DELAY - 1].valid;
    end
  end

  always_ff @(posedge clk) begin
    source_read_slot <= slot_q;
    source_read_row <= source_pipe[SOURCE_DELAY - 1].row;
    source_read_col16 <= source_pipe[SOURCE_DELAY - 1].col16;
    segment_pipe[0] <= source_pipe[SOURCE_DELAY - 1].segment;
    for (int stage = 1; stage <= MEMORY_LATENCY; stage++) begin
      segment_pipe[stage] <= segment_pipe[stage - 1];
    end
  end

  assign source_select = segment_pipe[MEMORY_LATENCY];

  // end of a stage
  always_ff @(posedge clk) begin
    if (reset) begin
      since_last_q <= '1;
    end else if (issue_last) begin
      since_last_q <= '0;
    end else if (since_last_q != '1) begin
      since_last_q <= since_last_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_satd_strobe <= 1'b0;
      quarter_satd_strobe <= 1'b0;
      window_release_strobe <= 1'b0;
    end else begin
      half_satd_strobe <= (stage_state == STAGE_DRAIN) & ~quarter_q & (since_last_q == 5'(ACCUMULATE_DELAY));
      quarter_satd_strobe <= (stage_state == STAGE_DRAIN) & quarter_q & (since_last_q == 5'(ACCUMULATE_DELAY));
      window_release_strobe <= (stage_state == STAGE_DRAIN) & quarter_q & (since_last_q == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    window_release_buffer <= window_buffer_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      predictor_start_strobe <= 1'b0;
      lane_enable <= 1'b0;
      integer_enable <= 1'b0;
    end else begin
      predictor_start_strobe <= start_stage;
      if (start_stage) begin
        lane_enable <= 1'b1;
        integer_enable <= 1'b1;
      end
      if ((stage_state == STAGE_DRAIN) & (since_last_q == 5'(ACCUMULATE_DELAY + 1))) begin
        integer_enable <= 1'b0;
        if (quarter_q) begin
          lane_enable <= 1'b0;
        end
      end
    end
  end

  // turnaround, from the last half-stage accumulation to the first
  // quarter-stage read
  always_ff @(posedge clk) begin
    if (reset) begin
      turnaround_running_q <= 1'b0;
      turnaround_count_q <= '0;
      first_quarter_pending_q <= 1'b0;
      turnaround_strobe <= 1'b0;
      turnaround_cycles <= '0;
    end else begin
      turnaround_strobe <= 1'b0;
      if ((stage_state == STAGE_DRAIN) & ~quarter_q & (since_last_q == 5'(ACCUMULATE_DELAY - 1))) begin
        turnaround_running_q <= 1'b1;
        turnaround_count_q <= '0;
      end else if (turnaround_running_q & (turnaround_count_q != '1)) begin
        turnaround_count_q <= turnaround_count_q + 8'd1;
      end
      first_quarter_pending_q <= start_quarter;
      if (first_quarter_pending_q) begin
        turnaround_running_q <= 1'b0;
        turnaround_strobe <= 1'b1;
        turnaround_cycles <= turnaround_count_q;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) turnaround_strobe |-> turnaround_cycles <= 8'(TURNAROUND_LIMIT));

  // start-to-result cycles of 16 x 16 units
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_counting_q <= 1'b0;
      unit_count_q <= '0;
      unit_square16_q <= 1'b0;
      pu_cycles_strobe <= 1'b0;
      pu_cycles <= '0;
    end else begin
      pu_cycles_strobe <= 1'b0;
      if (start_stage) begin
        unit_counting_q <= 1'b1;
        unit_count_q <= 10'd1;
        unit_square16_q <= (pu_q.width8_minus1 == 3'd1) & (pu_q.height8_minus1 == 3'd1);
      end else if (unit_counting_q & result_valid) begin
        unit_counting_q <= 1'b0;
        pu_cycles_strobe <= unit_square16_q;
        pu_cycles <= unit_count_q;
      end else if (unit_counting_q & (unit_count_q != '1)) begin
        unit_count_q <= unit_count_q + 10'd1;
      end
    end
  end

endmodule
