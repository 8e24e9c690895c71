module fme_satd #(
  parameter int PREDICTION_OFFSET = 0
)(
  input  logic clk,
  input  logic reset,
  input  logic valid,
  input  logic [1:0] block_row,
  input  logic first,
  input  logic [3:0][8:0] prediction,
  input  logic [3:0][7:0] source,
  output logic [22:0] satd,
  output logic restart
);

  // Rows of a block arrive in order 0 to 3. Every coefficient of a block has the
  // parity of the block's sum, so the sum of magnitudes is even and the
  // rounding (sum + 1) >> 1 of each block is exact when done once on the total.

  logic [3:0][11:0] source_value;
  logic [3:0][11:0] prediction_value;
  logic [3:0][11:0] row_transform;
  logic [3:0][11:0] row_previous;
  logic [3:0][11:0] row_plus;
  logic [3:0][11:0] row_minus;
  logic [3:0][11:0] upper_plus;
  logic [3:0][11:0] upper_minus;
  logic [3:0][11:0] lower_plus;
  logic [3:0][11:0] lower_minus;
  logic block_valid;
  logic block_first;
  logic [3:0][3:0][12:0] coefficient;
  logic [3:0][3:0][11:0] magnitude;
  logic [7:0][12:0] pair_sum;
  logic [7:0][12:0] pair_sum_q;
  logic pair_valid;
  logic pair_first;
  logic [23:0] accumulator;
  logic [23:0] block_sum;

  // residual and horizontal transform
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      source_value[column] = 12'(source[column]);
      prediction_value[column] = 12'(prediction[column]) - 12'(PREDICTION_OFFSET);
    end
  end

  assign row_transform[0] = source_value[0] + source_value[1] + source_value[2] + source_value[3] - prediction_value[0] - prediction_value[1] - prediction_value[2] - prediction_value[3];
  assign row_transform[1] = source_value[0] + source_value[1] - source_value[2] - source_value[3] - prediction_value[0] - prediction_value[1] + prediction_value[2] + prediction_value[3];
  assign row_transform[2] = source_value[0] - source_value[1] - source_value[2] + source_value[3] - prediction_value[0] + prediction_value[1] + prediction_value[2] - prediction_value[3];
  assign row_transform[3] = source_value[0] - source_value[1] + source_value[2] - source_value[3] - prediction_value[0] + prediction_value[1] - prediction_value[2] + prediction_value[3];

  // vertical transform, first level
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      row_plus[column] = row_previous[column] + row_transform[column];
      row_minus[column] = row_previous[column] - row_transform[column];
    end
  end

  always_ff @(posedge clk) begin
    if (valid & ~block_row[0]) begin
      row_previous <= row_transform;
    end
    if (valid & (block_row == 2'd1)) begin
      upper_plus <= row_plus;
      upper_minus <= row_minus;
    end
    if (valid & (block_row == 2'd3)) begin
      lower_plus <= row_plus;
      lower_minus <= row_minus;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= valid & (block_row == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    block_first <= first;
  end

  // vertical transform, second level, and magnitudes
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      coefficient[0][column] = 13'($signed(upper_plus[column])) + 13'($signed(lower_plus[column]));
      coefficient[1][column] = 13'($signed(upper_plus[column])) - 13'($signed(lower_plus[column]));
      coefficient[2][column] = 13'($signed(upper_minus[column])) - 13'($signed(lower_minus[column]));
      coefficient[3][column] = 13'($signed(upper_minus[column])) + 13'($signed(lower_minus[column]));
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (coefficient[row][column][12]) begin
          magnitude[row][column] = 12'(-coefficient[row][column]);
        end else begin
          magnitude[row][column] = coefficient[row][column][11:0];
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      pair_sum[2 * row] = 13'(magnitude[row][0]) + 13'(magnitude[row][1]);
      pair_sum[2 * row + 1] = 13'(magnitude[row][2]) + 13'(magnitude[row][3]);
    end
  end

  always_ff @(posedge clk) begin
    pair_sum_q <= pair_sum;
    pair_first <= block_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= block_valid;
    end
  end

  // accumulation over the unit
  assign block_sum = 24'(pair_sum_q[0]) + 24'(pair_sum_q[1]) + 24'(pair_sum_q[2]) + 24'(pair_sum_q[3]) + 24'(pair_sum_q[4]) + 24'(pair_sum_q[5]) + 24'(pair_sum_q[6]) + 24'(pair_sum_q[7]);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (pair_valid & pair_first) begin
      accumulator <= block_sum;
    end else if (pair_valid) begin
      accumulator <= accumulator + block_sum;
    end
  end

  assign restart = pair_valid & pair_first;
  assign satd = accumulator[23:1];

endmodule
