package fme_pkg;

  // sizes
  localparam int MV_BITS = 14;
  localparam int INT_MV_BITS = 12;
  localparam int SATD_BITS = 23;
  localparam int RATE_BITS = 20;
  localparam int COST_BITS = 24;
  localparam int MEMORY_LATENCY = 3;

  // pu record on pu_data
  typedef struct packed {
    logic [3:0] reserved;
    logic [7:0] tag;
    logic signed [INT_MV_BITS-1:0] mv_y;
    logic signed [INT_MV_BITS-1:0] mv_x;
    logic bank;
    logic [1:0] ref_idx;
    logic list;
    logic [2:0] height8_minus1;
    logic [2:0] width8_minus1;
    logic [8:0] y8;
    logic [8:0] x8;
  } pu_record_t;

  // motion word in the current-CTU buffers, the line and the collocated file
  typedef struct packed {
    logic [32:0] reserved;
    logic inter;
    logic [1:0] ref_idx;
    logic signed [MV_BITS-1:0] mv_y;
    logic signed [MV_BITS-1:0] mv_x;
  } motion_word_t;

  // write-back record on motion_data
  typedef struct packed {
    logic [6:0] reserved;
    logic ctu_last;
    logic signed [MV_BITS-1:0] mv_y;
    logic signed [MV_BITS-1:0] mv_x;
    logic inter;
    logic [1:0] ref_idx;
    logic list;
    logic [2:0] height8_minus1;
    logic [2:0] width8_minus1;
    logic [8:0] y8;
    logic [8:0] x8;
  } writeback_record_t;

  // result record on result_data
  typedef struct packed {
    logic list;
    logic [7:0] tag;
    logic [5:0] qp;
    logic [COST_BITS-1:0] cost;
    logic predictor_index;
    logic signed [MV_BITS-1:0] predictor_y;
    logic signed [MV_BITS-1:0] predictor_x;
    logic signed [MV_BITS-1:0] mv_y;
    logic signed [MV_BITS-1:0] mv_x;
  } result_record_t;

  // configuration of one bank
  typedef struct packed {
    logic [15:0] lambda;
    logic [5:0] qp;
    logic [12:0] picture_width;
    logic [5:0] slice_ctu_x;
    logic [5:0] slice_ctu_y;
    logic [7:0][7:0] current_distance;
    logic [7:0][7:0] collocated_distance;
    logic [7:0] greater0_cost0;
    logic [7:0] greater0_cost1;
    logic [7:0] greater1_cost0;
    logic [7:0] greater1_cost1;
    logic [7:0] predictor_flag_cost0;
    logic [7:0] predictor_flag_cost1;
  } config_t;

  typedef struct packed {
    logic signed [MV_BITS-1:0] y;
    logic signed [MV_BITS-1:0] x;
  } vector_t;

  // sub-sample offsets in quarter samples, lane order
  typedef struct packed {
    logic signed [2:0] y;
    logic signed [2:0] x;
  } offset_t;

  localparam offset_t [7:0] HALF_OFFSETS = '{
    '{y: 3'sd2, x: 3'sd2},
    '{y: 3'sd2, x: 3'sd0},
    '{y: 3'sd2, x: -3'sd2},
    '{y: 3'sd0, x: 3'sd2},
    '{y: 3'sd0, x: -3'sd2},
    '{y: -3'sd2, x: 3'sd2},
    '{y: -3'sd2, x: 3'sd0},
    '{y: -3'sd2, x: -3'sd2}
  };

  localparam offset_t [7:0] QUARTER_STEPS = '{
    '{y: 3'sd1, x: 3'sd1},
    '{y: 3'sd1, x: 3'sd0},
    '{y: 3'sd1, x: -3'sd1},
    '{y: 3'sd0, x: 3'sd1},
    '{y: 3'sd0, x: -3'sd1},
    '{y: -3'sd1, x: 3'sd1},
    '{y: -3'sd1, x: 3'sd0},
    '{y: -3'sd1, x: -3'sd1}
  };

endpackage
