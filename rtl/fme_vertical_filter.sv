module fme_vertical_filter (
  input  logic clk,
  input  logic [7:0][14:0] history,
  input  logic [2:0] phase,
  output logic [7:0] prediction
);

  // The history holds h + 6144, and the coefficients of every phase sum to 64,
  // so 64 * 6144 is taken off here. The two rounding shifts of the standard
  // (>> 6, then + 32 and >> 6) are one add of 2048 and a shift by 12.
  localparam int BASE = 2048 - 64 * 6144;

  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic [23:0] partial_low_q;
  logic [23:0] partial_high_q;
  logic [23:0] total;
  logic [11:0] scaled;

  fme_filter_taps #(
    .TAP_WIDTH(15),
    .WIDTH(24),
    .BASE(BASE)
  ) u_taps (
    .taps(history),
    .phase(phase),
    .partial_low(partial_low),
    .partial_high(partial_high)
  );

  always_ff @(posedge clk) begin
    partial_low_q <= partial_low;
    partial_high_q <= partial_high;
  end

  assign total = partial_low_q + partial_high_q;
  assign scaled = total[23:12];

  // clip to 0 to 255
  always_ff @(posedge clk) begin
    if (scaled[11]) begin
      prediction <= 8'd0;
    end else if (scaled[10:8] != 3'd0) begin
      prediction <= 8'd255;
    end else begin
      prediction <= scaled[7:0];
    end
  end

endmodule
