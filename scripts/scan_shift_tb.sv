`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 36
);

  localparam int MAX_LENGTH = 500;
  localparam int EXTRA = 96;
  localparam int EDGES = MAX_LENGTH + EXTRA;
  localparam real PERIOD_NS = 5.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [31:0] chain_word [CHAINS];
  logic pattern [CHAINS][EDGES + 2];
  int length [CHAINS];
  logic inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int edges;
  string chain_file;

  // shift mode: both clocks at 200 MHz, scan_en high, resets released
  tekapo_fme dut (
    .clk_core(clock),
    .clk_ctl(clock),
    .rst_core_n(1'b1),
    .rst_ctl_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pu_valid(1'b0),
    .pu_data(64'd0),
    .pu_ready(),
    .src_valid(1'b0),
    .src_data(128'd0),
    .src_ready(),
    .ref_valid(1'b0),
    .ref_data(128'd0),
    .ref_ready(),
    .col_valid(1'b0),
    .col_data(128'd0),
    .col_ready(),
    .result_valid(),
    .result_ready(1'b0),
    .result_data(),
    .motion_valid(1'b0),
    .motion_data(64'd0),
    .motion_ready(),
    .ctl_req(1'b0),
    .ctl_write(1'b0),
    .ctl_addr(8'd0),
    .ctl_wdata(32'd0),
    .ctl_ack(),
    .ctl_rdata()
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains= file");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(chain_file, chain_word);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][15:0] == 0 || chain_word[chain][15:0] > MAX_LENGTH) begin
        $fatal(1, "scan shift: no usable length for chain %0d in %s", chain, chain_file);
      end
      length[chain] = chain_word[chain][15:0];
      inverted[chain] = chain_word[chain][16];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int edge_number = 1; edge_number <= EDGES + 1; edge_number++) begin
        pattern[chain][edge_number] = 1'($urandom);
      end
    end

    // scan_in changes at the falling edge and is taken at the next rising one
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    repeat (longest + EXTRA) begin
      @(posedge clock);
      edges++;
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - length[chain] + 1] ^ inverted[chain])) begin
            if (errors[chain] == 0) begin
              $display("scan shift: chain %0d, edge %0d: scan_out is %b, expected %b", chain, edges,
                       scan_out[chain], pattern[chain][edges - length[chain] + 1] ^ inverted[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        $error("scan shift: chain %0d failed", chain);
      end
    end
    $display("scan shift: %0d chains, %0d edges at %0.1f ns", CHAINS, edges, PERIOD_NS);
    if (errors.sum() == 0) begin
      $display("scan shift: every chain shifts");
    end
    $finish;
  end

endmodule
