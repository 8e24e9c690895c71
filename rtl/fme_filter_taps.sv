module fme_filter_taps #(
  parameter int WIDTH = 15,
  parameter int BASE = 0
)(
  input  logic [7:0][14:0] taps,
  input  logic [2:0] phase,
  output logic [WIDTH-1:0] partial_low,
  output logic [WIDTH-1:0] partial_high
);

  // Phases 1 to 3 are the standard's filters over taps -3 to 4 (index 0 to 7).
  // Phase 0 passes tap index 3 times 64 and phase 4 passes tap index 4 times 64,
  // which is phase 0 read in the reverse direction.
  // Every product is split into shifted terms; a negative term is the complement
  // of its operand, and the missing ones are counted into the constant.

  logic phase_0;
  logic phase_1;
  logic phase_2;
  logic phase_3;
  logic phase_4;
  logic [7:0][WIDTH-1:0] operand;
  logic [13:0][WIDTH-1:0] term;
  logic [WIDTH-1:0] constant;

  assign phase_0 = phase == 3'd0;
  assign phase_1 = phase == 3'd1;
  assign phase_2 = phase == 3'd2;
  assign phase_3 = phase == 3'd3;
  assign phase_4 = phase == 3'd4;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      operand[index] = WIDTH'(taps[index]);
    end
  end

  // terms of taps 0 and 1
  always_comb begin
    term[0] = '0;
    if (phase_1 | phase_2) begin
      term[0] = ~operand[0];
    end
    term[1] = '0;
    if (phase_1 | phase_2) begin
      term[1] = operand[1] << 2;
    end
    if (phase_3) begin
      term[1] = operand[1];
    end
  end

  // terms of tap 2: -10, -11, -5
  always_comb begin
    term[2] = '0;
    term[3] = '0;
    if (phase_1 | phase_2) begin
      term[2] = ~(operand[2] << 3);
      term[3] = ~(operand[2] << 1);
    end
    if (phase_3) begin
      term[2] = ~(operand[2] << 2);
      term[3] = ~operand[2];
    end
  end

  // terms of tap 3: 58, 40, 17, and 64 in phase 0
  always_comb begin
    term[4] = '0;
    term[5] = '0;
    if (phase_0 | phase_1) begin
      term[4] = operand[3] << 6;
    end
    if (phase_2) begin
      term[4] = operand[3] << 5;
    end
    if (phase_3) begin
      term[4] = operand[3] << 4;
    end
    if (phase_1) begin
      term[5] = ~(operand[3] << 3);
    end
    if (phase_2) begin
      term[5] = operand[3] << 3;
    end
    if (phase_3) begin
      term[5] = operand[3];
    end
  end

  // shared term: 2 x3 in phase 1, -x2 in phase 2, 2 x4 in phase 3
  always_comb begin
    term[6] = '0;
    if (phase_1) begin
      term[6] = operand[3] << 1;
    end
    if (phase_2) begin
      term[6] = ~operand[2];
    end
    if (phase_3) begin
      term[6] = operand[4] << 1;
    end
  end

  // terms of tap 4: 17, 40, 58, and 64 in phase 4
  always_comb begin
    term[7] = '0;
    term[8] = '0;
    if (phase_1) begin
      term[7] = operand[4] << 4;
      term[8] = operand[4];
    end
    if (phase_2) begin
      term[7] = operand[4] << 5;
      term[8] = operand[4] << 3;
    end
    if (phase_3 | phase_4) begin
      term[7] = operand[4] << 6;
    end
    if (phase_3) begin
      term[8] = ~(operand[4] << 3);
    end
  end

  // terms of tap 5: -5, -11, -10
  always_comb begin
    term[9] = '0;
    term[10] = '0;
    term[11] = '0;
    if (phase_1) begin
      term[9] = ~(operand[5] << 2);
      term[10] = ~operand[5];
    end
    if (phase_2 | phase_3) begin
      term[9] = ~(operand[5] << 3);
      term[10] = ~(operand[5] << 1);
    end
    if (phase_2) begin
      term[11] = ~operand[5];
    end
  end

  // terms of taps 6 and 7
  always_comb begin
    term[12] = '0;
    if (phase_1) begin
      term[12] = operand[6];
    end
    if (phase_2 | phase_3) begin
      term[12] = operand[6] << 2;
    end
    term[13] = '0;
    if (phase_2 | phase_3) begin
      term[13] = ~operand[7];
    end
  end

  // base plus one for every complemented term
  always_comb begin
    constant = WIDTH'(BASE);
    if (phase_1 | phase_3) begin
      constant = WIDTH'(BASE + 6);
    end
    if (phase_2) begin
      constant = WIDTH'(BASE + 8);
    end
  end

  assign partial_low = constant + term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6];
  assign partial_high = term[7] + term[8] + term[9] + term[10] + term[11] + term[12] + term[13];

endmodule
