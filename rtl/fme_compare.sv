module fme_compare
  import fme_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          half_satd_strobe,
  input  logic [SATD_BITS-1:0]          integer_satd,
  input  logic [SATD_BITS-1:0]          lane_satd [8],
  input  logic [RATE_BITS-1:0]          half_rate [9],
  input  logic                          half_predictor_index [9],
  input  logic                          quarter_satd_strobe,
  input  logic [RATE_BITS-1:0]          quarter_rate [8],
  input  logic                          quarter_predictor_index [8],
  output logic                          half_winner_strobe,
  output offset_t                       half_winner,
  output logic [COST_BITS-1:0]          half_winner_cost,
  output logic                          final_strobe,
  output offset_t                       final_offset,
  output logic [COST_BITS-1:0]          final_cost,
  output logic                          final_predictor_index
);

  typedef struct packed {
    logic [COST_BITS-1:0] cost;
    logic                 predictor_index;
    offset_t              offset;
  } entry_t;

  // least of three, ties to the earlier entry
  function automatic entry_t least_of_three(input entry_t first, input entry_t second, input entry_t third);
    logic first_le_second;
    logic first_le_third;
    logic second_le_third;
    first_le_second = first.cost <= second.cost;
    first_le_third = first.cost <= third.cost;
    second_le_third = second.cost <= third.cost;
    if (first_le_second & first_le_third) begin
      least_of_three = first;
    end else if (second_le_third) begin
      least_of_three = second;
    end else begin
      least_of_three = third;
    end
  endfunction

  logic                 half_winner_predictor_index;
  logic                 quarter_next;
  logic [RATE_BITS-1:0] lane_rate [8];
  logic                 lane_predictor_index [8];

  logic                 cost_valid;
  logic                 cost_quarter;
  logic [COST_BITS-1:0] cost [9];
  logic                 cost_predictor_index [9];
  offset_t [8:0]        entry_offset;
  entry_t               entries [9];

  logic   group_valid;
  logic   group_quarter;
  entry_t group_winner [3];
  entry_t winner;

  // candidate costs, which fit 24 bits, so they never saturate
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_rate[i] = quarter_next ? quarter_rate[i] : half_rate[i + 1];
      lane_predictor_index[i] = quarter_next ? quarter_predictor_index[i] : half_predictor_index[i + 1];
    end
  end

  // the stage after a half winner is the quarter stage
  always_ff @(posedge clk) begin
    if (reset | quarter_satd_strobe) begin
      quarter_next <= 1'b0;
    end else if (group_valid & ~group_quarter) begin
      quarter_next <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= half_satd_strobe | quarter_satd_strobe;
    end
    cost_quarter <= quarter_satd_strobe;
    if (quarter_next) begin
      cost[0] <= half_winner_cost;
      cost_predictor_index[0] <= half_winner_predictor_index;
    end else begin
      cost[0] <= {1'b0, integer_satd} + {4'd0, half_rate[0]};
      cost_predictor_index[0] <= half_predictor_index[0];
    end
    for (int i = 0; i < 8; i++) begin
      cost[i + 1] <= {1'b0, lane_satd[i]} + {4'd0, lane_rate[i]};
      cost_predictor_index[i + 1] <= lane_predictor_index[i];
    end
  end

  // positions, the integer or half winner first
  always_comb begin
    if (cost_quarter) begin
      entry_offset[0] = half_winner;
      for (int i = 0; i < 8; i++) begin
        entry_offset[i + 1].x = half_winner.x + QUARTER_STEPS[i].x;
        entry_offset[i + 1].y = half_winner.y + QUARTER_STEPS[i].y;
      end
    end else begin
      entry_offset[0] = '0;
      for (int i = 0; i < 8; i++) begin
        entry_offset[i + 1] = HALF_OFFSETS[i];
      end
    end
    for (int i = 0; i < 9; i++) begin
      entries[i].cost = cost[i];
      entries[i].predictor_index = cost_predictor_index[i];
      entries[i].offset = entry_offset[i];
    end
  end

  // groups of three
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= cost_valid;
    end
    group_quarter <= cost_quarter;
    for (int g = 0; g < 3; g++) begin
      group_winner[g] <= least_of_three(entries[3 * g], entries[3 * g + 1], entries[3 * g + 2]);
    end
  end

  assign winner = least_of_three(group_winner[0], group_winner[1], group_winner[2]);

  // half-stage winner
  always_ff @(posedge clk) begin
    if (reset) begin
      half_winner_strobe <= 1'b0;
    end else begin
      half_winner_strobe <= group_valid & ~group_quarter;
    end
    if (group_valid & ~group_quarter) begin
      half_winner <= winner.offset;
      half_winner_cost <= winner.cost;
      half_winner_predictor_index <= winner.predictor_index;
    end
  end

  // final winner
  always_ff @(posedge clk) begin
    if (reset) begin
      final_strobe <= 1'b0;
    end else begin
      final_strobe <= group_valid & group_quarter;
    end
    if (group_valid & group_quarter) begin
      final_offset <= winner.offset;
      final_cost <= winner.cost;
      final_predictor_index <= winner.predictor_index;
    end
  end

endmodule
