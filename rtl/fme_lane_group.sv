module fme_lane_group #(
  parameter int ROUNDS = 1
)(
  input  logic clk,
  input  logic [255:0] window_read_data,
  input  logic current_shift,
  input  logic next_shift,
  input  logic [127:0] source_read_data,
  input  logic [1:0] source_select,
  output logic [1:0][11:0][7:0] feed_current,
  output logic [1:0][11:0][7:0] feed_next,
  output logic [3:0][7:0] source
);

  logic [1:0][15:0][7:0] rows;
  logic [3:0][3:0][7:0] source_segments;

  // second register of the read data, beside the row filters
  always_ff @(posedge clk) begin
    rows <= window_read_data;
  end

  // The current strip starts at column 0 of the read and the next at column 4,
  // except with two rounds, where the second round runs leftwards.
  if (ROUNDS > 1) begin : g_shift
    logic current_shift_q;
    logic next_shift_q;

    always_ff @(posedge clk) begin
      current_shift_q <= current_shift;
      next_shift_q <= next_shift;
    end

    always_comb begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 12; column++) begin
          feed_current[row][column] = current_shift_q ? rows[row][column + 4] : rows[row][column];
          feed_next[row][column] = next_shift_q ? rows[row][column + 4] : rows[row][column];
        end
      end
    end
  end else begin : g_fixed
    always_comb begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 12; column++) begin
          feed_current[row][column] = rows[row][column];
          feed_next[row][column] = rows[row][column + 4];
        end
      end
    end
  end

  // source segment of four samples
  assign source_segments = source_read_data;

  always_ff @(posedge clk) begin
    source <= source_segments[source_select];
  end

endmodule
