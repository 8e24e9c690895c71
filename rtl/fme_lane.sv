module fme_lane
  import fme_pkg::*;
#(
  parameter int ROUNDS = 1,
  parameter bit INTEGER_TAP = 1'b0
)(
  input  logic clk,
  input  logic reset,
  input  logic [1:0][11:0][7:0] feed_current,
  input  logic [1:0][11:0][7:0] feed_next,
  input  logic [2:0] op_kind,
  input  logic op_up,
  input  logic [1:0] op_block_row,
  input  logic op_first,
  input  logic op_integer,
  input  offset_t offset_current,
  input  offset_t offset_next,
  input  logic [3:0][7:0] source,
  output logic [22:0] satd,
  output logic [22:0] satd_first_round,
  output logic [3:0][8:0] integer_prediction,
  output logic integer_valid,
  output logic [1:0] integer_block_row,
  output logic integer_first
);

  // feed operations, the same codes as in fme_sequencer
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_WARM = 3'd1;
  localparam logic [2:0] OP_START = 3'd2;
  localparam logic [2:0] OP_STEP = 3'd3;
  localparam logic [2:0] OP_TURN = 3'd4;
  localparam logic [2:0] OP_TURN_PUSH = 3'd5;

  localparam int OLDER = 0;
  localparam int NEWER = 1;

  offset_t current_q;
  offset_t next_q;
  logic current_step_zero;
  logic next_step_zero;
  logic current_row_zero;
  logic next_row_zero;
  logic current_lead;
  logic next_lead;
  logic warm;
  logic [11:0][7:0] current_row;
  logic [11:0][7:0] next_row;
  logic [10:0][7:0] current_samples;
  logic [10:0][7:0] next_samples;
  logic next_shift;
  logic [1:0] next_phase;
  logic [2:0] vertical_phase;
  logic [3:0][14:0] current_filtered;
  logic [3:0][14:0] next_filtered;

  logic push_one_q;
  logic push_two_q;
  logic load_q;
  logic push_next_q;
  logic state_q;
  logic up_q;
  logic [1:0] block_row_q;
  logic first_q;
  logic integer_q;
  logic [2:0] vertical_phase_q;
  logic [2:0] vertical_phase_v1;

  logic [7:0][3:0][14:0] history_current;
  logic [7:0][3:0][14:0] history_next;

  logic state_v1;
  logic up_v1;
  logic [1:0] block_row_v1;
  logic first_v1;
  logic integer_v1;
  logic state_v2;
  logic [1:0] block_row_v2;
  logic first_v2;
  logic integer_v2;
  logic state_v3;
  logic [1:0] block_row_v3;
  logic first_v3;
  logic integer_v3;

  logic [3:0][7:0] prediction;
  logic [3:0][8:0] prediction_wide;
  logic restart;

  // positions, registered with the feed
  always_ff @(posedge clk) begin
    current_q <= offset_current;
    next_q <= offset_next;
  end

  // Integer step -1 in x moves the eight taps one column left. Integer step -1
  // in y makes the lane take the row above the one its neighbours take, so the
  // lead lanes are those with step 0 going down and step -1 going up.
  assign current_step_zero = ~current_q.x[2];
  assign next_step_zero = ~next_q.x[2];
  assign current_row_zero = ~current_q.y[2];
  assign next_row_zero = ~next_q.y[2];
  assign current_lead = current_row_zero ^ op_up;
  assign next_lead = next_row_zero ^ op_up;
  assign warm = op_kind == OP_WARM;

  // filter inputs
  always_comb begin
    if (~warm & current_lead) begin
      current_row = feed_current[NEWER];
    end else begin
      current_row = feed_current[OLDER];
    end
    if (warm) begin
      next_row = feed_current[NEWER];
    end else if (next_lead) begin
      next_row = feed_next[NEWER];
    end else begin
      next_row = feed_next[OLDER];
    end
  end

  assign next_shift = warm ? current_step_zero : next_step_zero;
  assign next_phase = warm ? current_q.x[1:0] : next_q.x[1:0];

  always_comb begin
    for (int index = 0; index < 11; index++) begin
      current_samples[index] = current_step_zero ? current_row[index + 1] : current_row[index];
      next_samples[index] = next_shift ? next_row[index + 1] : next_row[index];
    end
  end

  fme_horizontal_filter u_current_filter (
    .clk(clk),
    .samples(current_samples),
    .phase(current_q.x[1:0]),
    .filtered(current_filtered)
  );

  fme_horizontal_filter u_next_filter (
    .clk(clk),
    .samples(next_samples),
    .phase(next_phase),
    .filtered(next_filtered)
  );

  // Going up the history holds the rows in reverse order, so the vertical
  // filter takes the mirrored phase; phase 4 is phase 0 mirrored.
  always_comb begin
    vertical_phase = {1'b0, current_q.y[1:0]};
    if (op_up & (current_q.y[1:0] == 2'd0)) begin
      vertical_phase = 3'd4;
    end else if (op_up) begin
      vertical_phase = 3'd4 - {1'b0, current_q.y[1:0]};
    end
  end

  // operation decode
  always_ff @(posedge clk) begin
    if (reset) begin
      push_one_q <= 1'b0;
      push_two_q <= 1'b0;
      load_q <= 1'b0;
      push_next_q <= 1'b0;
      state_q <= 1'b0;
    end else begin
      push_one_q <= (op_kind == OP_STEP) | ((op_kind == OP_START) & current_lead);
      push_two_q <= op_kind == OP_WARM;
      load_q <= (op_kind == OP_TURN) | (op_kind == OP_TURN_PUSH);
      push_next_q <= (op_kind == OP_STEP) | (op_kind == OP_START) | (op_kind == OP_TURN_PUSH);
      state_q <= (op_kind == OP_START) | (op_kind == OP_STEP) | (op_kind == OP_TURN) | (op_kind == OP_TURN_PUSH);
    end
  end

  always_ff @(posedge clk) begin
    up_q <= op_up;
    block_row_q <= op_block_row;
    first_q <= op_first;
    integer_q <= op_integer;
    vertical_phase_q <= vertical_phase;
  end

  // Row histories. The current one takes new rows at position 7, the next one
  // at position 0, so that it is in the order of the next strip, which runs the
  // other way; a strip turn copies it over as it is.
  always_ff @(posedge clk) begin
    if (load_q) begin
      history_current <= history_next;
    end else if (push_two_q) begin
      for (int position = 0; position < 6; position++) begin
        history_current[position] <= history_current[position + 2];
      end
      history_current[6] <= current_filtered;
      history_current[7] <= next_filtered;
    end else if (push_one_q) begin
      for (int position = 0; position < 7; position++) begin
        history_current[position] <= history_current[position + 1];
      end
      history_current[7] <= current_filtered;
    end
  end

  always_ff @(posedge clk) begin
    if (push_next_q) begin
      for (int position = 1; position < 8; position++) begin
        history_next[position] <= history_next[position - 1];
      end
      history_next[0] <= next_filtered;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_v1 <= 1'b0;
      state_v2 <= 1'b0;
      state_v3 <= 1'b0;
    end else begin
      state_v1 <= state_q;
      state_v2 <= state_v1;
      state_v3 <= state_v2;
    end
  end

  always_ff @(posedge clk) begin
    up_v1 <= up_q;
    vertical_phase_v1 <= vertical_phase_q;
    block_row_v1 <= block_row_q;
    first_v1 <= first_q;
    integer_v1 <= integer_q;
    block_row_v2 <= block_row_v1;
    first_v2 <= first_v1;
    integer_v2 <= integer_v1;
    block_row_v3 <= block_row_v2;
    first_v3 <= first_v2;
    integer_v3 <= integer_v2;
  end

  // vertical filters
  for (genvar column = 0; column < 4; column++) begin : g_vertical
    logic [7:0][14:0] column_history;

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        column_history[position] = history_current[position][column];
      end
    end

    fme_vertical_filter u_filter (
      .clk(clk),
      .history(column_history),
      .phase(vertical_phase_v1),
      .prediction(prediction[column])
    );

    assign prediction_wide[column] = {1'b0, prediction[column]};
  end

  fme_satd u_satd (
    .clk(clk),
    .reset(reset),
    .valid(state_v3),
    .block_row(block_row_v3),
    .first(first_v3),
    .prediction(prediction_wide),
    .source(source),
    .satd(satd),
    .restart(restart)
  );

  if (ROUNDS > 1) begin : g_rounds
    always_ff @(posedge clk) begin
      if (reset) begin
        satd_first_round <= '0;
      end else if (restart) begin
        satd_first_round <= satd;
      end
    end
  end else begin : g_one_round
    assign satd_first_round = '0;
  end

  // Integer samples for the integer scorer. Only the lane of half-stage
  // position (0, -2) has them: its horizontal phase is 0 and its history holds
  // rows j to j + 7, so row j + 4 sits at position 4 going down and 3 going up.
  if (INTEGER_TAP) begin : g_integer
    logic [3:0][8:0] integer_sample;
    logic [3:0][8:0] integer_sample_q;

    always_comb begin
      for (int column = 0; column < 4; column++) begin
        if (up_v1) begin
          integer_sample[column] = history_current[3][column][14:6];
        end else begin
          integer_sample[column] = history_current[4][column][14:6];
        end
      end
    end

    always_ff @(posedge clk) begin
      integer_sample_q <= integer_sample;
      integer_prediction <= integer_sample_q;
    end

    assign integer_valid = state_v3 & integer_v3;
    assign integer_block_row = block_row_v3;
    assign integer_first = first_v3;
  end else begin : g_no_integer
    assign integer_prediction = '0;
    assign integer_valid = 1'b0;
    assign integer_block_row = 2'd0;
    assign integer_first = 1'b0;
  end

endmodule
