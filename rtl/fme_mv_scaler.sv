module fme_mv_scaler (
  input  logic clk,
  input  logic signed [13:0] component,
  input  logic [12:0] scale_magnitude,
  input  logic scale_negative,
  output logic signed [13:0] scaled_component
);

  logic [12:0] scale;
  logic [13:0] magnitude;
  logic negative;
  logic [17:0] product_low;
  logic [17:0] product_middle;
  logic [16:0] product_high;
  logic product_negative;
  logic signed [27:0] rounded;
  logic signed [19:0] quotient;

  // operand register
  always_ff @(posedge clk) begin
    scale <= scale_magnitude;
    magnitude <= component[13] ? 14'(-component) : 14'(component);
    negative <= component[13] ^ scale_negative;
  end

  // s |v| in three parts of |v|, each short enough for one cycle
  always_ff @(posedge clk) begin
    product_low <= scale * magnitude[4:0];
    product_middle <= scale * magnitude[9:5];
    product_high <= scale * magnitude[13:10];
    product_negative <= negative;
  end

  // a positive product gives (p + 127) >> 8 and a negative one (128 - p) >>> 8, so the sign is folded into the sum
  always_comb begin
    if (product_negative)
      rounded = ~28'(product_low) + ~{5'd0, product_middle, 5'd0} + ~{1'b0, product_high, 10'd0} + 28'sd131;
    else
      rounded = 28'(product_low) + {5'd0, product_middle, 5'd0} + {1'b0, product_high, 10'd0} + 28'sd127;
  end

  assign quotient = 20'(rounded >>> 8);

  // limit to -8192 .. 8191
  always_ff @(posedge clk) begin
    if (quotient > 20'sd8191)
      scaled_component <= 14'sd8191;
    else if (quotient < -20'sd8192)
      scaled_component <= -14'sd8192;
    else
      scaled_component <= quotient[13:0];
  end

endmodule
