module fme_lane
  import fme_pkg::*;
#(
  parameter int ROUNDS = 1
)(
  input  logic clk,
  input  logic reset,
  input  logic [8:0][3:0][14:0] history,
  input  logic state_valid,
  input  logic [1:0] state_block_row,
  input  logic state_first,
  input  logic window,
  input  logic [2:0] phase,
  input  logic [3:0][7:0] source,
  output logic [22:0] satd,
  output logic [22:0] satd_first_round
);

  logic window_q;
  logic [2:0] phase_q;
  logic [3:0][7:0] prediction;
  logic [3:0][8:0] prediction_wide;
  logic valid_v1;
  logic valid_v2;
  logic [1:0] block_row_v1;
  logic [1:0] block_row_v2;
  logic first_v1;
  logic first_v2;
  logic restart;

  // Window and phase of the vertical filter, registered here with the history
  // state. The history holds rows j to j + 8, so window 1 takes positions 1
  // to 8; going up the rows are in reverse order and the phase is mirrored.
  always_ff @(posedge clk) begin
    window_q <= window;
    phase_q <= phase;
  end

  for (genvar column = 0; column < 4; column++) begin : g_vertical
    logic [7:0][14:0] taps;

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        taps[position] = window_q ? history[position + 1][column] : history[position][column];
      end
    end

    fme_vertical_filter u_filter (
      .clk(clk),
      .history(taps),
      .phase(phase_q),
      .prediction(prediction[column])
    );

    assign prediction_wide[column] = {1'b0, prediction[column]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_v1 <= 1'b0;
      valid_v2 <= 1'b0;
    end else begin
      valid_v1 <= state_valid;
      valid_v2 <= valid_v1;
    end
  end

  always_ff @(posedge clk) begin
    block_row_v1 <= state_block_row;
    block_row_v2 <= block_row_v1;
    first_v1 <= state_first;
    first_v2 <= first_v1;
  end

  fme_satd u_satd (
    .clk(clk),
    .reset(reset),
    .valid(valid_v2),
    .block_row(block_row_v2),
    .first(first_v2),
    .prediction(prediction_wide),
    .source(source),
    .satd(satd),
    .restart(restart)
  );

  // with two rounds the first round's sum is kept while the second runs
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

endmodule
