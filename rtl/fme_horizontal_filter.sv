module fme_horizontal_filter (
  input  logic clk,
  input  logic [10:0][7:0] samples,
  input  logic [1:0] phase,
  output logic [3:0][14:0] filtered
);

  // Outputs are h + 6144, unsigned, so that every phase fits 15 bits and an
  // integer sample is the value shifted right by 6, less 96.
  localparam int OFFSET = 6144;

  logic [3:0][14:0] partial_low;
  logic [3:0][14:0] partial_high;
  logic [3:0][14:0] partial_low_q;
  logic [3:0][14:0] partial_high_q;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0][7:0] taps;

    always_comb begin
      for (int index = 0; index < 8; index++) begin
        taps[index] = samples[column + index];
      end
    end

    fme_filter_taps #(
      .TAP_WIDTH(8),
      .WIDTH(15),
      .BASE(OFFSET)
    ) u_taps (
      .taps(taps),
      .phase({1'b0, phase}),
      .partial_low(partial_low[column]),
      .partial_high(partial_high[column])
    );

    assign filtered[column] = partial_low_q[column] + partial_high_q[column];
  end

  always_ff @(posedge clk) begin
    partial_low_q <= partial_low;
    partial_high_q <= partial_high;
  end

endmodule
