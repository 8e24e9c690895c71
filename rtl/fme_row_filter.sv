module fme_row_filter
  import fme_pkg::*;
#(
  parameter bit INTEGER_TAP = 1'b0
)(
  input  logic clk,
  input  logic reset,
  input  logic [1:0][11:0][7:0] feed_current,
  input  logic [1:0][11:0][7:0] feed_next,
  input  logic [1:0] op_history,
  input  logic op_second,
  input  logic op_state,
  input  logic [1:0] op_block_row,
  input  logic op_first,
  input  logic op_integer,
  input  logic [2:0] offset_current,
  input  logic [2:0] offset_next,
  output logic [8:0][3:0][14:0] history,
  output logic state_valid,
  output logic [1:0] state_block_row,
  output logic state_first,
  output logic [3:0][8:0] integer_prediction,
  output logic integer_valid,
  output logic [1:0] integer_block_row,
  output logic integer_first
);

  // history operations, the same codes as in fme_sequencer
  localparam logic [1:0] HISTORY_HOLD = 2'd0;
  localparam logic [1:0] HISTORY_PUSH = 2'd1;
  localparam logic [1:0] HISTORY_PAIR = 2'd2;
  localparam logic [1:0] HISTORY_LOAD = 2'd3;

  localparam int FIRST = 0;
  localparam int SECOND = 1;

  logic [2:0] current_q;
  logic [2:0] next_q;
  logic pair;
  logic current_shift;
  logic next_shift;
  logic [1:0] next_phase;
  logic [11:0][7:0] current_row;
  logic [11:0][7:0] next_row;
  logic [10:0][7:0] current_samples;
  logic [10:0][7:0] next_samples;
  logic [3:0][14:0] current_filtered;
  logic [3:0][14:0] next_filtered;

  logic [1:0] history_q;
  logic state_q;
  logic [1:0] block_row_q;
  logic first_q;

  logic [8:0][3:0][14:0] history_next;

  logic [1:0] op_history_q;
  logic op_second_q;
  logic op_state_q;
  logic [1:0] op_block_row_q;
  logic op_first_q;

  // operation and horizontal offsets, registered with the feed
  always_ff @(posedge clk) begin
    if (reset) begin
      op_history_q <= HISTORY_HOLD;
      op_state_q <= 1'b0;
    end else begin
      op_history_q <= op_history;
      op_state_q <= op_state;
    end
  end

  always_ff @(posedge clk) begin
    op_second_q <= op_second;
    op_block_row_q <= op_block_row;
    op_first_q <= op_first;
    current_q <= offset_current;
    next_q <= offset_next;
  end

  // A pair step filters the read's two rows into the current history; every
  // other step filters one row for the current strip and for the next one.
  assign pair = op_history_q == HISTORY_PAIR;

  always_comb begin
    current_row = feed_current[FIRST];
    if (~pair & op_second_q) begin
      current_row = feed_current[SECOND];
    end
    if (pair) begin
      next_row = feed_current[SECOND];
    end else if (op_second_q) begin
      next_row = feed_next[SECOND];
    end else begin
      next_row = feed_next[FIRST];
    end
  end

  // integer step -1 moves the eight taps one column left
  assign current_shift = ~current_q[2];
  assign next_shift = pair ? ~current_q[2] : ~next_q[2];
  assign next_phase = pair ? current_q[1:0] : next_q[1:0];

  always_comb begin
    for (int index = 0; index < 11; index++) begin
      current_samples[index] = current_shift ? current_row[index + 1] : current_row[index];
      next_samples[index] = next_shift ? next_row[index + 1] : next_row[index];
    end
  end

  fme_horizontal_filter u_current_filter (
    .clk(clk),
    .samples(current_samples),
    .phase(current_q[1:0]),
    .filtered(current_filtered)
  );

  fme_horizontal_filter u_next_filter (
    .clk(clk),
    .samples(next_samples),
    .phase(next_phase),
    .filtered(next_filtered)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      history_q <= HISTORY_HOLD;
      state_q <= 1'b0;
    end else begin
      history_q <= op_history_q;
      state_q <= op_state_q;
    end
  end

  always_ff @(posedge clk) begin
    block_row_q <= op_block_row_q;
    first_q <= op_first_q;
  end

  // Nine rows: the lanes of one horizontal offset need rows j to j + 8
  // between them. The current history takes new rows at position 8, the next
  // one at position 0, so that it is in the order of the next strip, which
  // runs the other way; a strip turn copies it over as it is.
  always_ff @(posedge clk) begin
    case (history_q)
      HISTORY_PUSH: begin
        for (int position = 0; position < 8; position++) begin
          history[position] <= history[position + 1];
        end
        history[8] <= current_filtered;
      end
      HISTORY_PAIR: begin
        for (int position = 0; position < 7; position++) begin
          history[position] <= history[position + 2];
        end
        history[7] <= current_filtered;
        history[8] <= next_filtered;
      end
      HISTORY_LOAD: begin
        history <= history_next;
      end
      default: begin
      end
    endcase
  end

  // The next-strip history shifts in every cycle: the sequencer makes the
  // last nine steps before each turn carry rows of the next strip.
  always_ff @(posedge clk) begin
    for (int position = 1; position < 9; position++) begin
      history_next[position] <= history_next[position - 1];
    end
    history_next[0] <= next_filtered;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= state_q;
    end
  end

  always_ff @(posedge clk) begin
    state_block_row <= block_row_q;
    state_first <= first_q;
  end

  // Integer samples for the integer scorer, from the filter of horizontal
  // offset 0 in the half stage: its values are 64 (sample + 96), and row
  // j + 4 sits at position 4 in both directions.
  if (INTEGER_TAP) begin : g_integer
    logic integer_op_q;
    logic integer_q;
    logic [3:0][8:0] integer_sample_q;
    logic integer_state;
    logic integer_valid_q;
    logic [1:0] integer_block_row_q;
    logic integer_first_q;

    always_ff @(posedge clk) begin
      integer_op_q <= op_integer;
      integer_q <= integer_op_q;
      integer_state <= integer_q;
      for (int column = 0; column < 4; column++) begin
        integer_sample_q[column] <= history[4][column][14:6];
      end
      integer_prediction <= integer_sample_q;
      integer_block_row_q <= state_block_row;
      integer_block_row <= integer_block_row_q;
      integer_first_q <= state_first;
      integer_first <= integer_first_q;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        integer_valid_q <= 1'b0;
        integer_valid <= 1'b0;
      end else begin
        integer_valid_q <= state_valid & integer_state;
        integer_valid <= integer_valid_q;
      end
    end
  end else begin : g_no_integer
    assign integer_prediction = '0;
    assign integer_valid = 1'b0;
    assign integer_block_row = 2'd0;
    assign integer_first = 1'b0;
  end

endmodule
