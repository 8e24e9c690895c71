`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CORE_PERIOD_NS = 0.8417;
  localparam real CONTROL_PERIOD_NS = 4.0;
  localparam int CONTROLS = 7;

  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic checking = 1'b0;

  logic pu_ready;
  logic src_ready;
  logic ref_ready;
  logic col_ready;
  logic result_valid;
  logic motion_ready;
  logic ctl_ack;
  logic [95:0] result_data;
  logic [31:0] ctl_rdata;
  logic [35:0] scan_out;

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"pu_ready", "src_ready", "ref_ready", "col_ready", "result_valid", "motion_ready", "ctl_ack"};
  realtime first_unknown [CONTROLS];
  int unknown_samples [CONTROLS];
  int samples;

  // every register starts unknown, and so does every data input
  tekapo_fme dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out),
    .pu_valid(1'b0),
    .pu_data('x),
    .pu_ready(pu_ready),
    .src_valid(1'b0),
    .src_data('x),
    .src_ready(src_ready),
    .ref_valid(1'b0),
    .ref_data('x),
    .ref_ready(ref_ready),
    .col_valid(1'b0),
    .col_data('x),
    .col_ready(col_ready),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .motion_valid(1'b0),
    .motion_data('x),
    .motion_ready(motion_ready),
    .ctl_req(1'b0),
    .ctl_write('x),
    .ctl_addr('x),
    .ctl_wdata('x),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(CONTROL_PERIOD_NS / 2.0) clk_ctl = ~clk_ctl;
  end

  assign controls = {ctl_ack, motion_ready, result_valid, col_ready, ref_ready, src_ready, pu_ready};

  // sampled just before every edge of either clock
  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge clk_ctl) begin
    if (checking) begin
      sample();
    end
  end

  initial begin
    // both resets asserted from the start, released apart from each other and off the clock edges
    repeat (4) @(posedge clk_ctl);
    checking = 1'b1;
    repeat (2) @(posedge clk_ctl);
    #0.37 rst_core_n = 1'b1;
    #1.91 rst_ctl_n = 1'b1;
    repeat (240) @(posedge clk_core);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $error("reset sim: %s is unknown in %0d of %0d samples, first at %0.3f ns", names[index],
               unknown_samples[index], samples, first_unknown[index]);
      end else begin
        $display("reset sim: %s known in all %0d samples", names[index], samples);
      end
    end
    $display("reset sim: %0d samples from %0.3f ns", samples, $realtime);
    $finish;
  end

  initial begin
    #2000;
    $fatal(1, "reset sim: watchdog");
  end

endmodule
