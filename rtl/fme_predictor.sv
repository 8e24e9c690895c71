module fme_predictor
  import fme_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic predictor_start_strobe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pu_record_t pu,
  input  config_t configuration,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ctu_slot,

  output logic neighbor_read_strobe,
  output logic [1:0] neighbor_read_source,
  output logic neighbor_read_list,
  output logic [8:0] neighbor_read_address,
  output logic neighbor_read_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  motion_word_t neighbor_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic collocated_read_strobe,
  output logic [5:0] collocated_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] collocated_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic predictor_done_strobe,
  output vector_t predictor_list [2]
);

  // schedule, in cycles after predictor_start_strobe
  localparam logic [4:0] LAST_NEIGHBOR_ISSUE = 5'd9;
  localparam logic [4:0] LAST_COLLOCATED_ISSUE = 5'd3;
  localparam logic [4:0] FIRST_RETURN = 5'd4;
  localparam logic [4:0] LAST_LEFT_RETURN = 5'd7;
  localparam logic [4:0] LAST_NEIGHBOR_RETURN = 5'd13;
  localparam logic [4:0] FIRST_FACTOR_WRITE = 5'd2;
  localparam logic [4:0] LAST_FACTOR_WRITE = 5'd10;
  localparam logic [4:0] LEFT_PUSH = 5'd10;
  localparam logic [4:0] TEMPORAL_PUSH = 5'd12;
  localparam logic [4:0] ABOVE_PUSH = 5'd14;
  localparam logic [4:0] SCALER_LATENCY = 5'd3;
  localparam logic [4:0] COMPOSE = ABOVE_PUSH + SCALER_LATENCY + 5'd1;

  localparam logic [1:0] SOURCE_CURRENT = 2'd0;
  localparam logic [1:0] SOURCE_OTHER = 2'd1;
  localparam logic [1:0] SOURCE_LINE = 2'd2;

  typedef struct packed {
    logic ok;
    logic [1:0] source;
    logic [8:0] address;
  } block_t;

  // a neighbor 8x8 block, at signed block coordinates
  function automatic block_t locate(
    input logic signed [10:0] column,
    input logic signed [10:0] row,
    input logic [6:0] ctu_x,
    input logic [6:0] ctu_y,
    input logic [9:0] picture_width8,
    input logic [6:0] slice_x,
    input logic [6:0] slice_y
  );
    block_t block;
    logic [6:0] block_ctu_x;
    logic [6:0] block_ctu_y;
    logic in_picture;
    logic in_slice;
    logic coded;
    block_ctu_x = column[9:3];
    block_ctu_y = row[9:3];
    in_picture = ~column[10] & ~row[10] & (column[9:0] < picture_width8);
    in_slice = (block_ctu_y > slice_y) | ((block_ctu_y == slice_y) & (block_ctu_x >= slice_x));
    coded = (block_ctu_y < ctu_y) | ((block_ctu_y == ctu_y) & (block_ctu_x <= ctu_x));
    block.ok = in_picture & in_slice & coded;
    if (block_ctu_y != ctu_y)
      block.source = SOURCE_LINE;
    else if (block_ctu_x == ctu_x)
      block.source = SOURCE_CURRENT;
    else
      block.source = SOURCE_OTHER;
    block.address = (block.source == SOURCE_LINE) ? column[8:0] : {3'd0, row[2:0], column[2:0]};
    return block;
  endfunction

  logic [4:0] step;
  logic running;

  logic [3:0] width8;
  logic [3:0] height8;
  logic [6:0] ctu_x;
  logic [6:0] ctu_y;
  logic [9:0] picture_width8;
  logic [6:0] slice_x;
  logic [6:0] slice_y;
  logic signed [10:0] left_column;
  logic signed [10:0] right_column;
  logic signed [10:0] inner_right_column;
  logic signed [10:0] top_row;
  logic signed [10:0] bottom_row;
  logic signed [10:0] inner_bottom_row;
  block_t [7:0] blocks;
  block_t next_block;
  logic signed [7:0] target_distance;

  logic [1:0] c1_column;
  logic [1:0] c1_row;
  logic c0_ok;
  logic c0_slot;
  logic [5:0] c0_address;
  logic [5:0] c1_address;

  logic [2:0] neighbor_return;
  logic [2:0] collocated_return;

  /* verilator lint_off UNUSEDSIGNAL */
  motion_word_t collocated_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic entry_list;
  logic [2:0] entry_index;
  logic entry_available;
  logic entry_same;
  vector_t entry_vector;
  logic collocated_available;

  logic left_found;
  logic left_scaled_found;
  logic above_found;
  logic above_scaled_found;
  logic temporal_found;
  vector_t left_vector;
  vector_t above_vector;
  vector_t above_scaled_vector;
  vector_t temporal_vector;
  logic [2:0] left_scaled_index;
  logic [2:0] above_scaled_index;
  logic [2:0] temporal_index;

  logic signed [7:0] factor_distance;
  logic [12:0] factor_magnitude;
  logic factor_negative;
  logic [8:0][12:0] scale_magnitude;
  logic [8:0] scale_negative;
  logic [3:0] factor_index;

  logic [4:0] push_step;
  logic signed [13:0] scaler_component;
  logic [3:0] scaler_index;
  logic signed [13:0] scaled_component;
  vector_t left_scaled_result;
  vector_t temporal_result;
  logic signed [13:0] above_scaled_x;
  vector_t above_scaled_result;

  logic a_available;
  vector_t a_vector;
  logic b_available;
  vector_t b_vector;
  logic b_kept;
  vector_t temporal_or_zero;

  // step counter, 0 while idle and in the start cycle
  always_ff @(posedge clk) begin
    if (reset)
      step <= 5'd0;
    else if (predictor_start_strobe)
      step <= 5'd1;
    else if (step == COMPOSE)
      step <= 5'd0;
    else if (running)
      step <= step + 5'd1;
  end

  assign running = step != 5'd0;

  // geometry of the pu
  assign width8 = {1'b0, pu.width8_minus1} + 4'd1;
  assign height8 = {1'b0, pu.height8_minus1} + 4'd1;
  assign ctu_x = {1'b0, pu.x8[8:3]};
  assign ctu_y = {1'b0, pu.y8[8:3]};
  assign picture_width8 = configuration.picture_width[12:3];
  assign slice_x = {1'b0, configuration.slice_ctu_x};
  assign slice_y = {1'b0, configuration.slice_ctu_y};
  assign left_column = $signed({2'b00, pu.x8}) - 11'sd1;
  assign right_column = $signed({2'b00, pu.x8}) + $signed({7'd0, width8});
  assign inner_right_column = $signed({2'b00, pu.x8}) + $signed({8'd0, pu.width8_minus1});
  assign top_row = $signed({2'b00, pu.y8}) - 11'sd1;
  assign bottom_row = $signed({2'b00, pu.y8}) + $signed({7'd0, height8});
  assign inner_bottom_row = $signed({2'b00, pu.y8}) + $signed({8'd0, pu.height8_minus1});

  // a0, a1, b0, b1, b2
  assign blocks[0] = locate(left_column, bottom_row, ctu_x, ctu_y, picture_width8, slice_x, slice_y);
  assign blocks[1] = locate(left_column, inner_bottom_row, ctu_x, ctu_y, picture_width8, slice_x, slice_y);
  assign blocks[2] = locate(right_column, top_row, ctu_x, ctu_y, picture_width8, slice_x, slice_y);
  assign blocks[3] = locate(inner_right_column, top_row, ctu_x, ctu_y, picture_width8, slice_x, slice_y);
  assign blocks[4] = locate(left_column, top_row, ctu_x, ctu_y, picture_width8, slice_x, slice_y);
  assign blocks[7:5] = '0;

  // tb is first used a cycle after the start
  always_ff @(posedge clk) begin
    target_distance <= configuration.current_distance[{pu.list, pu.ref_idx}];
  end

  // neighbor reads, two lists of each block, list x first; busy also holds the predictor's clock gate open to the done strobe
  assign next_block = blocks[step[3:1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      neighbor_read_strobe <= 1'b0;
      neighbor_read_busy <= 1'b0;
    end else begin
      neighbor_read_strobe <= (predictor_start_strobe | (running & (step <= LAST_NEIGHBOR_ISSUE))) & next_block.ok;
      neighbor_read_busy <= predictor_start_strobe | running;
    end
  end

  always_ff @(posedge clk) begin
    neighbor_read_source <= next_block.source;
    neighbor_read_list <= pu.list ^ step[0];
    neighbor_read_address <= next_block.address;
  end

  // collocated 16x16 blocks at c0 and c1
  assign c1_column = 2'(({pu.x8[2:0], 1'b0} + width8) >> 2);
  assign c1_row = 2'(({pu.y8[2:0], 1'b0} + height8) >> 2);
  assign c0_ok = (bottom_row[9:3] == ctu_y) & (right_column[9:0] < picture_width8);
  assign c0_slot = (right_column[9:3] == ctu_x) ? ctu_slot : ~ctu_slot;
  assign c0_address = {c0_slot, pu.list ^ step[0], bottom_row[2:1], right_column[2:1]};
  assign c1_address = {ctu_slot, pu.list ^ step[0], c1_row, c1_column};

  always_ff @(posedge clk) begin
    if (reset)
      collocated_read_strobe <= 1'b0;
    else
      collocated_read_strobe <= (predictor_start_strobe | (running & (step <= LAST_COLLOCATED_ISSUE))) & (step[1] | c0_ok);
  end

  always_ff @(posedge clk) begin
    collocated_read_address <= step[1] ? c1_address : c0_address;
  end

  // returns three cycles after each read
  always_ff @(posedge clk) begin
    if (reset) begin
      neighbor_return <= 3'd0;
      collocated_return <= 3'd0;
    end else begin
      neighbor_return <= {neighbor_return[1:0], neighbor_read_strobe};
      collocated_return <= {collocated_return[1:0], collocated_read_strobe};
    end
  end

  // spatial search, one entry a cycle
  assign entry_list = pu.list ^ step[0];
  assign entry_index = {entry_list, neighbor_read_data.ref_idx};
  assign entry_available = neighbor_return[2] & neighbor_read_data.inter;
  assign entry_same = configuration.current_distance[entry_index] == target_distance;
  assign entry_vector = '{y: neighbor_read_data.mv_y, x: neighbor_read_data.mv_x};

  always_ff @(posedge clk) begin
    if (predictor_start_strobe) begin
      left_found <= 1'b0;
      left_scaled_found <= 1'b0;
      above_found <= 1'b0;
      above_scaled_found <= 1'b0;
    end else if (running && step >= FIRST_RETURN && step <= LAST_LEFT_RETURN) begin
      if (entry_available && !left_scaled_found)
        left_scaled_found <= 1'b1;
      if (entry_available && entry_same && !left_found)
        left_found <= 1'b1;
      // the first available entry, until one at distance tb replaces it
      if (entry_available && (entry_same ? !left_found : !left_scaled_found)) begin
        left_vector <= entry_vector;
        left_scaled_index <= entry_index;
      end
    end else if (running && step > LAST_LEFT_RETURN && step <= LAST_NEIGHBOR_RETURN) begin
      if (entry_available && entry_same && !above_found) begin
        above_found <= 1'b1;
        above_vector <= entry_vector;
      end
      if (entry_available && !above_scaled_found) begin
        above_scaled_found <= 1'b1;
        above_scaled_vector <= entry_vector;
        above_scaled_index <= entry_index;
      end
    end
  end

  // temporal search: c0 in list x, then list y, then c1
  assign collocated_word = collocated_read_data;
  assign collocated_available = collocated_return[2] & collocated_word.inter;

  always_ff @(posedge clk) begin
    if (predictor_start_strobe) begin
      temporal_found <= 1'b0;
    end else if (running && step >= FIRST_RETURN && step <= LAST_LEFT_RETURN) begin
      if (collocated_available && !temporal_found) begin
        temporal_found <= 1'b1;
        temporal_vector <= '{y: collocated_word.mv_y, x: collocated_word.mv_x};
        temporal_index <= {entry_list, collocated_word.ref_idx};
      end
    end
  end

  // scale factors of the eight current distances, then of the collocated one
  assign factor_distance = step[3] ? configuration.collocated_distance[temporal_index] : configuration.current_distance[step[2:0]];

  fme_scale_factor u_scale_factor (
    .clk(clk),
    .target_distance(target_distance),
    .candidate_distance(factor_distance),
    .scale_magnitude(factor_magnitude),
    .scale_negative(factor_negative)
  );

  assign factor_index = 4'(step - FIRST_FACTOR_WRITE);

  always_ff @(posedge clk) begin
    if (running && step >= FIRST_FACTOR_WRITE && step <= LAST_FACTOR_WRITE) begin
      scale_magnitude[factor_index] <= factor_magnitude;
      scale_negative[factor_index] <= factor_negative;
    end
  end

  // vector scaling, x then y: left, temporal, above
  always_comb begin
    case (step)
      LEFT_PUSH, LEFT_PUSH + 5'd1: begin
        scaler_component = step[0] ? left_vector.y : left_vector.x;
        scaler_index = {1'b0, left_scaled_index};
      end
      TEMPORAL_PUSH, TEMPORAL_PUSH + 5'd1: begin
        scaler_component = step[0] ? temporal_vector.y : temporal_vector.x;
        scaler_index = 4'd8;
      end
      default: begin
        scaler_component = step[0] ? above_scaled_vector.y : above_scaled_vector.x;
        scaler_index = {1'b0, above_scaled_index};
      end
    endcase
  end

  fme_mv_scaler u_mv_scaler (
    .clk(clk),
    .component(scaler_component),
    .scale_magnitude(scale_magnitude[scaler_index]),
    .scale_negative(scale_negative[scaler_index]),
    .scaled_component(scaled_component)
  );

  assign push_step = step - SCALER_LATENCY;

  always_ff @(posedge clk) begin
    case (push_step)
      LEFT_PUSH:
        left_scaled_result.x <= scaled_component;
      LEFT_PUSH + 5'd1:
        left_scaled_result.y <= scaled_component;
      TEMPORAL_PUSH:
        temporal_result.x <= scaled_component;
      TEMPORAL_PUSH + 5'd1:
        temporal_result.y <= scaled_component;
      ABOVE_PUSH:
        above_scaled_x <= scaled_component;
      default: begin
      end
    endcase
  end

  assign above_scaled_result = '{y: scaled_component, x: above_scaled_x};

  // left and above candidates; isScaled is 1 exactly when a left entry was available
  always_comb begin
    a_available = 1'b1;
    if (left_found)
      a_vector = left_vector;
    else if (left_scaled_found)
      a_vector = left_scaled_result;
    else begin
      a_vector = above_vector;
      a_available = above_found;
    end
  end

  assign b_available = left_scaled_found ? above_found : above_scaled_found;
  assign b_vector = left_scaled_found ? above_vector : above_scaled_result;
  assign b_kept = b_available & ~(a_available & (a_vector == b_vector));
  assign temporal_or_zero = temporal_found ? temporal_result : '0;

  // list: a, b, temporal, zero
  always_ff @(posedge clk) begin
    if (step == COMPOSE) begin
      if (a_available)
        predictor_list[0] <= a_vector;
      else if (b_kept)
        predictor_list[0] <= b_vector;
      else
        predictor_list[0] <= temporal_or_zero;
      if (a_available & b_kept)
        predictor_list[1] <= b_vector;
      else if (a_available | b_kept)
        predictor_list[1] <= temporal_or_zero;
      else
        predictor_list[1] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      predictor_done_strobe <= 1'b0;
    else
      predictor_done_strobe <= step == COMPOSE;
  end

endmodule
