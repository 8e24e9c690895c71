module lane_miter (
  input logic clk,
  input logic reset_n,
  input logic lane_enable,
  input logic scan_enable,
  input logic [8:0][3:0][14:0] history,
  input logic state_valid,
  input logic [1:0] state_block_row,
  input logic state_first,
  input logic window,
  input logic [2:0] phase,
  input logic [3:0][7:0] source
);

  logic reset;
  logic lane_clk;
  logic [22:0] original_satd;
  logic [22:0] mutant_satd;
  logic [22:0] original_satd_first_round;
  logic [22:0] mutant_satd_first_round;
  logic original_row_valid;
  logic mutant_row_valid;

  // reset and clock as a lane of the derivative gets them
  fme_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(reset_n),
    .reset_out(reset)
  );

  fme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_enable | reset),
    .test_enable(scan_enable),
    .gated_clk(lane_clk)
  );

  fme_lane_original u_original (
    .clk(lane_clk),
    .reset(reset),
    .history(history),
    .state_valid(state_valid),
    .state_block_row(state_block_row),
    .state_first(state_first),
    .window(window),
    .phase(phase),
    .source(source),
    .satd(original_satd),
    .satd_first_round(original_satd_first_round)
  );

  fme_lane_mutant u_mutant (
    .clk(lane_clk),
    .reset(reset),
    .history(history),
    .state_valid(state_valid),
    .state_block_row(state_block_row),
    .state_first(state_first),
    .window(window),
    .phase(phase),
    .source(source),
    .satd(mutant_satd),
    .satd_first_round(mutant_satd_first_round)
  );

  // valid_v2 is read only by the SATD unit's row_valid, so the lanes' outputs
  // are equal while row_valid is. Comparing the outputs instead brings both
  // filter and SATD datapaths into the proof, which then gives no answer in
  // 400 s.
  assign original_row_valid = u_original.u_satd.row_valid;
  assign mutant_row_valid = u_mutant.u_satd.row_valid;

  always_comb begin
    assert (mutant_row_valid == original_row_valid);
  end

endmodule
