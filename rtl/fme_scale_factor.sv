module fme_scale_factor (
  input  logic clk,
  input  logic signed [7:0] target_distance,
  input  logic signed [7:0] candidate_distance,
  output logic [12:0] scale_magnitude,
  output logic scale_negative
);

  typedef logic [255:0][14:0] reciprocal_table_t;

  // entry td holds (16384 + |td| / 2) / |td|, indexed by the distance's two's complement code
  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t entries;
    entries[0] = 15'd0;
    for (int code = 1; code < 256; code++) begin
      int magnitude;
      magnitude = (code < 128) ? code : 256 - code;
      entries[code] = 15'((16384 + magnitude / 2) / magnitude);
    end
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  logic [14:0] reciprocal;
  logic signed [7:0] candidate;
  logic [7:0] target_magnitude;
  logic [21:0] product;
  logic product_negative;
  logic product_unity;
  logic [15:0] rounded;
  logic [12:0] limit;
  logic [12:0] limited;

  always_ff @(posedge clk) begin
    reciprocal <= RECIPROCAL[$unsigned(candidate_distance)];
    candidate <= candidate_distance;
  end

  // tb tx as a magnitude and a sign
  assign target_magnitude = target_distance[7] ? 8'(-target_distance) : 8'(target_distance);

  always_ff @(posedge clk) begin
    product <= target_magnitude * reciprocal;
    product_negative <= candidate[7] ^ target_distance[7];
    product_unity <= (candidate == 8'sd0) | (candidate == target_distance) | (target_distance == 8'sd0);
  end

  // (tb tx + 32) >> 6 rounds toward minus infinity, which for a negative product is -((|p| + 31) >> 6)
  assign rounded = product_negative ? 16'((product + 22'd31) >> 6) : 16'((product + 22'd32) >> 6);
  assign limit = product_negative ? 13'd4096 : 13'd4095;
  assign limited = (rounded > 16'(limit)) ? limit : rounded[12:0];

  assign scale_magnitude = product_unity ? 13'd256 : limited;
  assign scale_negative = product_negative & ~product_unity;

endmodule
