module fme_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;

  // asserted at once, released on the second edge after the pin rises
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      reset_out <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset_out <= first_stage;
    end
  end

endmodule
