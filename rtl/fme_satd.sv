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

  // The last vertical butterfly is not built: |u + v| + |u - v| is
  // 2 max(|u|, |v|), so half the sum of magnitudes of a block, which is its
  // SATD ((sum + 1) >> 1 of an even sum), is the sum of eight maxima.

  logic [3:0][9:0] residual;
  logic [3:0][10:0] stage;
  logic [3:0][10:0] row_transform;
  logic [3:0][10:0] row_transform_q;
  logic row_valid;
  logic [1:0] row_index;
  logic row_first;
  logic [3:0][10:0] row_previous;
  logic [1:0][3:0][11:0] butterfly;
  logic [1:0][3:0][10:0] magnitude;
  logic [1:0][3:0][10:0] upper_magnitude;
  logic [1:0][3:0][10:0] lower_magnitude;
  logic block_valid;
  logic block_first;
  logic [1:0][3:0][10:0] maximum;
  logic [3:0][11:0] column_sum;
  logic [3:0][11:0] column_sum_q;
  logic sum_valid;
  logic sum_first;
  logic [22:0] block_satd;
  logic [22:0] accumulator;

  // residual and horizontal transform
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      residual[column] = 10'(source[column]) - 10'(prediction[column]) + 10'(PREDICTION_OFFSET);
    end
  end

  assign stage[0] = 11'($signed(residual[0])) + 11'($signed(residual[1]));
  assign stage[1] = 11'($signed(residual[0])) - 11'($signed(residual[1]));
  assign stage[2] = 11'($signed(residual[2])) + 11'($signed(residual[3]));
  assign stage[3] = 11'($signed(residual[2])) - 11'($signed(residual[3]));
  assign row_transform[0] = stage[0] + stage[2];
  assign row_transform[1] = stage[0] - stage[2];
  assign row_transform[2] = stage[1] - stage[3];
  assign row_transform[3] = stage[1] + stage[3];

  always_ff @(posedge clk) begin
    row_transform_q <= row_transform;
    row_index <= block_row;
    row_first <= first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= valid;
    end
  end

  // first vertical butterfly on rows 0 and 1, then on rows 2 and 3
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      butterfly[0][column] = 12'($signed(row_previous[column])) + 12'($signed(row_transform_q[column]));
      butterfly[1][column] = 12'($signed(row_previous[column])) - 12'($signed(row_transform_q[column]));
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int column = 0; column < 4; column++) begin
        if (butterfly[half][column][11]) begin
          magnitude[half][column] = 11'(-butterfly[half][column]);
        end else begin
          magnitude[half][column] = butterfly[half][column][10:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid & ~row_index[0]) begin
      row_previous <= row_transform_q;
    end
    if (row_valid & (row_index == 2'd1)) begin
      upper_magnitude <= magnitude;
    end
    if (row_valid & (row_index == 2'd3)) begin
      lower_magnitude <= magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= row_valid & (row_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    block_first <= row_first;
  end

  // second vertical level as maxima
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int column = 0; column < 4; column++) begin
        if (upper_magnitude[half][column] > lower_magnitude[half][column]) begin
          maximum[half][column] = upper_magnitude[half][column];
        end else begin
          maximum[half][column] = lower_magnitude[half][column];
        end
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_sum[column] = 12'(maximum[0][column]) + 12'(maximum[1][column]);
    end
  end

  always_ff @(posedge clk) begin
    column_sum_q <= column_sum;
    sum_first <= block_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= block_valid;
    end
  end

  // accumulation over the unit
  assign block_satd = 23'(column_sum_q[0]) + 23'(column_sum_q[1]) + 23'(column_sum_q[2]) + 23'(column_sum_q[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (sum_valid & sum_first) begin
      accumulator <= block_satd;
    end else if (sum_valid) begin
      accumulator <= accumulator + block_satd;
    end
  end

  assign restart = sum_valid & sum_first;
  assign satd = accumulator;

endmodule
