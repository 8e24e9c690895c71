module fme_lane_group #(
  parameter int ROUNDS = 1
)(
  input  logic clk,
  input  logic reset,
  input  logic [255:0] window_read_data,
  input  logic [2:0] feed_load,
  input  logic current_shift,
  input  logic next_shift,
  input  logic [2:0] op_kind,
  input  logic op_up,
  input  logic [1:0] op_block_row,
  input  logic op_first,
  input  logic op_integer,
  input  logic [127:0] source_read_data,
  input  logic [1:0] source_select,
  output logic [1:0][11:0][7:0] feed_current,
  output logic [1:0][11:0][7:0] feed_next,
  output logic [2:0] lane_op_kind,
  output logic lane_op_up,
  output logic [1:0] lane_op_block_row,
  output logic lane_op_first,
  output logic lane_op_integer,
  output logic [3:0][7:0] source
);

  // feed loads, the same codes as in fme_sequencer
  localparam logic [2:0] LOAD_HOLD = 3'd0;
  localparam logic [2:0] LOAD_PAIR_DOWN = 3'd1;
  localparam logic [2:0] LOAD_PAIR_UP = 3'd2;
  localparam logic [2:0] LOAD_SLIDE_FIRST = 3'd3;
  localparam logic [2:0] LOAD_SLIDE_SECOND = 3'd4;

  logic [1:0][15:0][7:0] read_rows;
  logic [15:0][7:0] older;
  logic [15:0][7:0] newer;
  logic current_shift_q;
  logic next_shift_q;
  logic [3:0][3:0][7:0] source_segments;

  assign read_rows = window_read_data;

  // Older and newer are the two rows a lane can take in one step: a read pair
  // during warm-up, then a window sliding one row a step.
  always_ff @(posedge clk) begin
    case (feed_load)
      LOAD_PAIR_DOWN: begin
        older <= read_rows[0];
        newer <= read_rows[1];
      end
      LOAD_PAIR_UP: begin
        older <= read_rows[1];
        newer <= read_rows[0];
      end
      LOAD_SLIDE_FIRST: begin
        older <= newer;
        newer <= read_rows[0];
      end
      LOAD_SLIDE_SECOND: begin
        older <= newer;
        newer <= read_rows[1];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_op_kind <= 3'd0;
    end else begin
      lane_op_kind <= op_kind;
    end
  end

  always_ff @(posedge clk) begin
    lane_op_up <= op_up;
    lane_op_block_row <= op_block_row;
    lane_op_first <= op_first;
    lane_op_integer <= op_integer;
  end

  // The current strip starts at column 0 of the read and the next at column 4,
  // except with two rounds, where a round can run leftwards.
  if (ROUNDS > 1) begin : g_shift
    always_ff @(posedge clk) begin
      current_shift_q <= current_shift;
      next_shift_q <= next_shift;
    end

    always_comb begin
      for (int column = 0; column < 12; column++) begin
        feed_current[0][column] = current_shift_q ? older[column + 4] : older[column];
        feed_current[1][column] = current_shift_q ? newer[column + 4] : newer[column];
        feed_next[0][column] = next_shift_q ? older[column + 4] : older[column];
        feed_next[1][column] = next_shift_q ? newer[column + 4] : newer[column];
      end
    end
  end else begin : g_fixed
    assign current_shift_q = 1'b0;
    assign next_shift_q = 1'b0;

    always_comb begin
      for (int column = 0; column < 12; column++) begin
        feed_current[0][column] = older[column];
        feed_current[1][column] = newer[column];
        feed_next[0][column] = older[column + 4];
        feed_next[1][column] = newer[column + 4];
      end
    end
  end

  // source segment of four samples
  assign source_segments = source_read_data;

  always_ff @(posedge clk) begin
    source <= source_segments[source_select];
  end

endmodule
