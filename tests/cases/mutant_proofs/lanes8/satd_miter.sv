module satd_miter #(
  parameter int PREDICTION_OFFSET = 0
)(
  input logic clk,
  input logic reset,
  input logic valid,
  input logic [1:0] block_row,
  input logic first,
  input logic [3:0][8:0] prediction,
  input logic [3:0][7:0] source
);

  logic [22:0] original_satd;
  logic [22:0] mutant_satd;
  logic original_restart;
  logic mutant_restart;

  fme_satd_original #(
    .PREDICTION_OFFSET(PREDICTION_OFFSET)
  ) u_original (
    .clk(clk),
    .reset(reset),
    .valid(valid),
    .block_row(block_row),
    .first(first),
    .prediction(prediction),
    .source(source),
    .satd(original_satd),
    .restart(original_restart)
  );

  fme_satd_mutant #(
    .PREDICTION_OFFSET(PREDICTION_OFFSET)
  ) u_mutant (
    .clk(clk),
    .reset(reset),
    .valid(valid),
    .block_row(block_row),
    .first(first),
    .prediction(prediction),
    .source(source),
    .satd(mutant_satd),
    .restart(mutant_restart)
  );

  always_comb begin
    assert (mutant_satd == original_satd && mutant_restart == original_restart);
  end

endmodule
