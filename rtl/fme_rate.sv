module fme_rate
  import fme_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  config_t                       configuration,
  input  pu_record_t                    pu,
  input  logic                          pu_start_strobe,
  input  logic                          predictor_done_strobe,
  input  vector_t                       predictor_list [2],
  input  logic                          half_winner_strobe,
  input  offset_t                       half_winner,
  output logic                          busy,
  output logic                          rate_half_ready,
  output logic [RATE_BITS-1:0]          half_rate [9],
  output logic                          half_predictor_index [9],
  output logic                          rate_quarter_ready,
  output logic [RATE_BITS-1:0]          quarter_rate [8],
  output logic                          quarter_predictor_index [8]
);

  localparam int STAGES = 5;

  // leading one of a magnitude of at least 2
  function automatic logic [3:0] leading_one(input logic [13:0] magnitude);
    leading_one = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (magnitude[i]) begin
        leading_one = 4'(i);
      end
    end
  endfunction

  // bits of one vector difference component, in 1/16 bit
  function automatic logic [9:0] component_bits(
    input logic signed [14:0] difference,
    input logic [7:0]         cost_zero,
    input logic [9:0]         cost_one,
    input logic [9:0]         cost_many
  );
    logic [13:0] magnitude;
    magnitude = difference[14] ? 14'(-difference) : difference[13:0];
    if (magnitude == 14'd0) begin
      component_bits = {2'b00, cost_zero};
    end else if (magnitude == 14'd1) begin
      component_bits = cost_one;
    end else begin
      component_bits = cost_many + {1'b0, leading_one(magnitude), 5'b00000};
    end
  endfunction

  // lambda times one radix-4 digit
  function automatic logic [17:0] lambda_multiple(
    input logic [15:0] single,
    input logic [17:0] triple,
    input logic [1:0]  digit
  );
    case (digit)
      2'd0: lambda_multiple = 18'd0;
      2'd1: lambda_multiple = {2'b00, single};
      2'd2: lambda_multiple = {1'b0, single, 1'b0};
      default: lambda_multiple = triple;
    endcase
  endfunction

  logic       issuing;
  logic [2:0] next_pair;
  logic       issue_valid;
  logic       issue_quarter;
  logic [2:0] issue_pair;
  logic       issue_last;

  offset_t [1:0] issue_offset;

  // Arrays of registers are packed, so that their flops keep one name in every tool that reads them.
  logic [1:0][1:0][14:0] difference_x;
  logic [1:0][1:0][14:0] difference_y;
  logic [9:0]            cost_one;
  logic [9:0]            cost_many;
  logic [1:0][1:0][9:0]  bits_x;
  logic [1:0][1:0][9:0]  bits_y;
  logic [1:0][1:0][11:0] bits;
  logic [15:0]           lambda;
  logic [17:0]           lambda_triple;
  logic [1:0][1:0][2:0][19:0] product;
  logic [1:0][1:0][RATE_BITS-1:0] rate;
  logic [8:0][RATE_BITS-1:0] half_rate_q;
  logic [8:0]            half_index_q;
  logic [7:0][RATE_BITS-1:0] quarter_rate_q;
  logic [7:0]            quarter_index_q;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_quarter;
  logic [STAGES:1][2:0] stage_pair;

  logic       write_quarter;
  logic [2:0] write_pair;
  logic       write_odd;
  logic       write_last;

  // pair issue, two candidates a cycle against both predictors
  assign issue_valid = predictor_done_strobe | half_winner_strobe | issuing;
  assign issue_pair = issuing ? next_pair : 3'd0;
  assign issue_last = issue_quarter ? (issue_pair == 3'd3) : (issue_pair == 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else begin
      issuing <= issue_valid & ~issue_last;
    end
    next_pair <= issue_pair + 3'd1;
  end

  // the quarter stage follows the half stage's last pair
  always_ff @(posedge clk) begin
    if (reset | pu_start_strobe) begin
      issue_quarter <= 1'b0;
    end else if (issue_valid & issue_last) begin
      issue_quarter <= 1'b1;
    end
  end

  // candidate offsets of the pair
  always_comb begin
    if (issue_quarter) begin
      for (int e = 0; e < 2; e++) begin
        issue_offset[e].x = half_winner.x + QUARTER_STEPS[{issue_pair[1:0], e[0]}].x;
        issue_offset[e].y = half_winner.y + QUARTER_STEPS[{issue_pair[1:0], e[0]}].y;
      end
    end else begin
      if (issue_pair == 3'd0) begin
        issue_offset[0] = '0;
      end else begin
        issue_offset[0] = HALF_OFFSETS[{issue_pair[1:0] - 2'd1, 1'b1}];
      end
      issue_offset[1] = HALF_OFFSETS[{issue_pair[1:0], 1'b0}];
    end
  end

  // difference to each predictor
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 2; k++) begin
        difference_x[e][k] <= {pu.mv_x[INT_MV_BITS-1], pu.mv_x, 2'b00} + 15'(issue_offset[e].x) - 15'(predictor_list[k].x);
        difference_y[e][k] <= {pu.mv_y[INT_MV_BITS-1], pu.mv_y, 2'b00} + 15'(issue_offset[e].y) - 15'(predictor_list[k].y);
      end
    end
    cost_one <= {2'b00, configuration.greater0_cost1} + {2'b00, configuration.greater1_cost0} + 10'd16;
    cost_many <= {2'b00, configuration.greater0_cost1} + {2'b00, configuration.greater1_cost1} + 10'd16;
  end

  // component bits
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 2; k++) begin
        bits_x[e][k] <= component_bits(difference_x[e][k], configuration.greater0_cost0, cost_one, cost_many);
        bits_y[e][k] <= component_bits(difference_y[e][k], configuration.greater0_cost0, cost_one, cost_many);
      end
    end
  end

  // candidate bits with the predictor flag
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      bits[e][0] <= {2'b00, bits_x[e][0]} + {2'b00, bits_y[e][0]} + {4'b0000, configuration.predictor_flag_cost0};
      bits[e][1] <= {2'b00, bits_x[e][1]} + {2'b00, bits_y[e][1]} + {4'b0000, configuration.predictor_flag_cost1};
    end
    lambda <= configuration.lambda;
    lambda_triple <= {2'b00, configuration.lambda} + {1'b0, configuration.lambda, 1'b0};
  end

  // lambda weighting, three partial products of two radix-4 digits each
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 2; k++) begin
        for (int g = 0; g < 3; g++) begin
          product[e][k][g] <= {lambda_multiple(lambda, lambda_triple, bits[e][k][4*g+2 +: 2]), 2'b00} + {2'b00, lambda_multiple(lambda, lambda_triple, bits[e][k][4*g +: 2])};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 2; k++) begin
        rate[e][k] <= 20'(({8'd0, product[e][k][0]} + {4'd0, product[e][k][1], 4'd0} + {product[e][k][2], 8'd0} + 28'd128) >> 8);
      end
    end
  end

  // stage control
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
    stage_quarter <= {stage_quarter[STAGES-1:1], issue_quarter};
    stage_pair[1] <= issue_pair;
    for (int s = 2; s <= STAGES; s++) begin
      stage_pair[s] <= stage_pair[s-1];
    end
  end

  assign write_quarter = stage_quarter[STAGES];
  assign write_pair = stage_pair[STAGES];
  assign write_odd = write_pair != 3'd4;
  assign write_last = write_quarter ? (write_pair == 3'd3) : (write_pair == 3'd4);

  // predictor choice, index 0 on equal rates
  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] & ~write_quarter) begin
      half_rate_q[{write_pair, 1'b0}] <= (rate[0][1] < rate[0][0]) ? rate[0][1] : rate[0][0];
      half_index_q[{write_pair, 1'b0}] <= rate[0][1] < rate[0][0];
      if (write_odd) begin
        half_rate_q[{1'b0, write_pair[1:0], 1'b1}] <= (rate[1][1] < rate[1][0]) ? rate[1][1] : rate[1][0];
        half_index_q[{1'b0, write_pair[1:0], 1'b1}] <= rate[1][1] < rate[1][0];
      end
    end
    if (stage_valid[STAGES] & write_quarter) begin
      quarter_rate_q[{write_pair[1:0], 1'b0}] <= (rate[0][1] < rate[0][0]) ? rate[0][1] : rate[0][0];
      quarter_index_q[{write_pair[1:0], 1'b0}] <= rate[0][1] < rate[0][0];
      quarter_rate_q[{write_pair[1:0], 1'b1}] <= (rate[1][1] < rate[1][0]) ? rate[1][1] : rate[1][0];
      quarter_index_q[{write_pair[1:0], 1'b1}] <= rate[1][1] < rate[1][0];
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < 9; candidate++) begin
      half_rate[candidate] = half_rate_q[candidate];
      half_predictor_index[candidate] = half_index_q[candidate];
    end
    for (int candidate = 0; candidate < 8; candidate++) begin
      quarter_rate[candidate] = quarter_rate_q[candidate];
      quarter_predictor_index[candidate] = quarter_index_q[candidate];
    end
  end

  // ready levels
  always_ff @(posedge clk) begin
    if (reset | pu_start_strobe) begin
      rate_half_ready <= 1'b0;
      rate_quarter_ready <= 1'b0;
    end else if (stage_valid[STAGES] & write_last) begin
      rate_half_ready <= rate_half_ready | ~write_quarter;
      rate_quarter_ready <= rate_quarter_ready | write_quarter;
    end
  end

  // clock enable for the unit's gate
  assign busy = pu_start_strobe | issue_valid | (|stage_valid);

endmodule
