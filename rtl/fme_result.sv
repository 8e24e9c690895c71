module fme_result
  import fme_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 final_strobe,
  input  offset_t              final_offset,
  input  logic [COST_BITS-1:0] final_cost,
  input  logic                 final_predictor_index,
  input  vector_t              predictor_list [2],
  input  pu_record_t           pu,
  input  config_t              configuration,
  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [95:0]          result_data,
  output logic                 result_done_strobe
);

  logic           valid;
  result_record_t record;

  // refined vector, the chosen predictor and the record's fields
  always_comb begin
    record.mv_x = {pu.mv_x, 2'b00} + MV_BITS'(final_offset.x);
    record.mv_y = {pu.mv_y, 2'b00} + MV_BITS'(final_offset.y);
    record.predictor_x = predictor_list[final_predictor_index].x;
    record.predictor_y = predictor_list[final_predictor_index].y;
    record.predictor_index = final_predictor_index;
    record.cost = final_cost;
    record.qp = configuration.qp;
    record.tag = pu.tag;
    record.list = pu.list;
  end

  // result_ready acts on the next state directly, so a result is never sent twice
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      result_done_strobe <= 1'b0;
    end else begin
      valid <= final_strobe | (valid & ~result_ready);
      result_done_strobe <= valid & result_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_data <= '0;
    end else if (final_strobe) begin
      result_data <= record;
    end
  end

  assign result_valid = valid & ~reset;

endmodule
