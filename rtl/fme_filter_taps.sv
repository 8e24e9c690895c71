module fme_filter_taps #(
  parameter int TAP_WIDTH = 15,
  parameter int WIDTH = 24,
  parameter int BASE = 0
)(
  input  logic [7:0][TAP_WIDTH-1:0] taps,
  input  logic [2:0] phase,
  output logic [WIDTH-1:0] partial_low,
  output logic [WIDTH-1:0] partial_high
);

  // Phases 1 to 3 are the standard's filters over taps -3 to 4 (index 0 to 7).
  // Phase 0 passes tap 3 times 64 and phase 4 passes tap 4 times 64, which is
  // phase 0 read in the reverse direction.
  //
  // Every product is split into shifted terms, at most fourteen in any phase.
  // A negative term -(x << k) is built as (~x) << k, and the 2^k - 2^(w + k)
  // that this leaves over is folded into the phase's constant.

  localparam int TERMS = 14;
  localparam int TERM_WIDTH = TAP_WIDTH + 6;

  typedef struct packed {
    logic used;
    logic negative;
    logic [2:0] tap;
    logic [2:0] shift;
  } term_t;

  function automatic term_t term_of(int term, int filter_phase);
    term_t result;
    result = '0;
    case (term)
      0: if (filter_phase == 1 || filter_phase == 2) result = '{1'b1, 1'b1, 3'd0, 3'd0};
      1: begin
        if (filter_phase == 1 || filter_phase == 2) result = '{1'b1, 1'b0, 3'd1, 3'd2};
        if (filter_phase == 3) result = '{1'b1, 1'b0, 3'd1, 3'd0};
      end
      2: begin
        if (filter_phase == 1 || filter_phase == 2) result = '{1'b1, 1'b1, 3'd2, 3'd3};
        if (filter_phase == 3) result = '{1'b1, 1'b1, 3'd2, 3'd2};
      end
      3: begin
        if (filter_phase == 1 || filter_phase == 2) result = '{1'b1, 1'b1, 3'd2, 3'd1};
        if (filter_phase == 3) result = '{1'b1, 1'b1, 3'd2, 3'd0};
      end
      4: begin
        if (filter_phase == 0 || filter_phase == 1) result = '{1'b1, 1'b0, 3'd3, 3'd6};
        if (filter_phase == 2) result = '{1'b1, 1'b0, 3'd3, 3'd5};
        if (filter_phase == 3) result = '{1'b1, 1'b0, 3'd3, 3'd4};
      end
      5: begin
        if (filter_phase == 1) result = '{1'b1, 1'b1, 3'd3, 3'd3};
        if (filter_phase == 2) result = '{1'b1, 1'b0, 3'd3, 3'd3};
        if (filter_phase == 3) result = '{1'b1, 1'b0, 3'd3, 3'd0};
      end
      6: begin
        if (filter_phase == 1) result = '{1'b1, 1'b0, 3'd3, 3'd1};
        if (filter_phase == 2) result = '{1'b1, 1'b1, 3'd2, 3'd0};
        if (filter_phase == 3) result = '{1'b1, 1'b0, 3'd4, 3'd1};
      end
      7: begin
        if (filter_phase == 1) result = '{1'b1, 1'b0, 3'd4, 3'd4};
        if (filter_phase == 2) result = '{1'b1, 1'b0, 3'd4, 3'd5};
        if (filter_phase == 3 || filter_phase == 4) result = '{1'b1, 1'b0, 3'd4, 3'd6};
      end
      8: begin
        if (filter_phase == 1) result = '{1'b1, 1'b0, 3'd4, 3'd0};
        if (filter_phase == 2) result = '{1'b1, 1'b0, 3'd4, 3'd3};
        if (filter_phase == 3) result = '{1'b1, 1'b1, 3'd4, 3'd3};
      end
      9: begin
        if (filter_phase == 1) result = '{1'b1, 1'b1, 3'd5, 3'd2};
        if (filter_phase == 2 || filter_phase == 3) result = '{1'b1, 1'b1, 3'd5, 3'd3};
      end
      10: begin
        if (filter_phase == 1) result = '{1'b1, 1'b1, 3'd5, 3'd0};
        if (filter_phase == 2 || filter_phase == 3) result = '{1'b1, 1'b1, 3'd5, 3'd1};
      end
      11: if (filter_phase == 2) result = '{1'b1, 1'b1, 3'd5, 3'd0};
      12: begin
        if (filter_phase == 1) result = '{1'b1, 1'b0, 3'd6, 3'd0};
        if (filter_phase == 2 || filter_phase == 3) result = '{1'b1, 1'b0, 3'd6, 3'd2};
      end
      13: if (filter_phase == 2 || filter_phase == 3) result = '{1'b1, 1'b1, 3'd7, 3'd0};
      default: begin
      end
    endcase
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] constant_of(int filter_phase);
    longint total;
    term_t entry;
    total = longint'(BASE);
    for (int term = 0; term < TERMS; term++) begin
      entry = term_of(term, filter_phase);
      if (entry.used && entry.negative) begin
        total = total + (longint'(1) << int'(entry.shift)) - (longint'(1) << (TAP_WIDTH + int'(entry.shift)));
      end
    end
    return WIDTH'(total);
  endfunction

  localparam logic [4:0][WIDTH-1:0] CONSTANTS = {constant_of(4), constant_of(3), constant_of(2), constant_of(1), constant_of(0)};

  logic [7:0][TAP_WIDTH-1:0] inverted;
  logic [TERMS-1:0][TERM_WIDTH-1:0] term_value;
  logic [WIDTH-1:0] constant;

  assign inverted = ~taps;

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      term_value[term] = '0;
      for (int filter_phase = 0; filter_phase < 5; filter_phase++) begin
        if ((phase == 3'(filter_phase)) && term_of(term, filter_phase).used) begin
          if (term_of(term, filter_phase).negative) begin
            term_value[term] = TERM_WIDTH'(inverted[term_of(term, filter_phase).tap]) << term_of(term, filter_phase).shift;
          end else begin
            term_value[term] = TERM_WIDTH'(taps[term_of(term, filter_phase).tap]) << term_of(term, filter_phase).shift;
          end
        end
      end
    end
  end

  assign constant = phase > 3'd4 ? '0 : CONSTANTS[phase];

  assign partial_low = constant + WIDTH'(term_value[0]) + WIDTH'(term_value[1]) + WIDTH'(term_value[2]) + WIDTH'(term_value[3]) + WIDTH'(term_value[4]) + WIDTH'(term_value[5]) + WIDTH'(term_value[6]);
  assign partial_high = WIDTH'(term_value[7]) + WIDTH'(term_value[8]) + WIDTH'(term_value[9]) + WIDTH'(term_value[10]) + WIDTH'(term_value[11]) + WIDTH'(term_value[12]) + WIDTH'(term_value[13]);

endmodule
