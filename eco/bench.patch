--- a/tb/tekapo_fme_tb.sv
+++ b/tb/tekapo_fme_tb.sv
@@ -12,15 +12,37 @@
   localparam longint RUN_LIMIT_CYCLES = 4000000;
   localparam int RESET_CORE_CYCLES = 40;
   localparam int RESET_CONTROL_CYCLES = 10;
+  localparam int RESET_OVERLAP_CYCLES = 4;
   localparam int DRAIN_CYCLES = 64;
   localparam int CONTROL_RESET_DELAY = 3;
   localparam real CONTROL_HALF_PERIOD_NS = 2.0;
   localparam real CONTROL_START_NS = 1.3;
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_4501;
+  localparam logic [31:0] ID_VALUE = 32'h464D_4502;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
+  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
+  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h02;
   localparam logic [7:0] ADDRESS_TURNAROUND_MAX = 8'h03;
   localparam logic [7:0] ADDRESS_PU_CYCLES_MAX = 8'h04;
+  localparam logic [7:0] ADDRESS_BANK_SELECT = 8'h10;
+  localparam logic [7:0] ADDRESS_BANK_0 = 8'h40;
+  localparam logic [7:0] ADDRESS_BANK_1 = 8'h60;
+  localparam logic [7:0] ADDRESS_UNLISTED_LOW = 8'h20;
+  localparam logic [7:0] ADDRESS_UNLISTED_HIGH = 8'hFF;
+  localparam int BANK_REGISTERS = 10;
+
+  // control port test
+  localparam string CONTROL_PORT_TEST = "control_port";
+  localparam int RESET_NONE = 0;
+  localparam int RESET_CONTROL = 1;
+  localparam int RESET_CORE = 2;
+  localparam int ACCESS_BOUND_CONTROL_CYCLES = 32;
+  localparam int ACCESS_BOUND_CORE_CYCLES = 32;
+  localparam int SWEEP_MARGIN_CYCLES = 1;
+  localparam int CONTROL_RESET_SHORT = 1;
+  localparam int CONTROL_RESET_LONG = 4;
+  localparam int CORE_RESET_SHORT = 3;
+  localparam int CORE_RESET_LONG = 12;
 
   // sequence item kinds
   localparam logic [7:0] ITEM_RECORD = 8'h01;
@@ -137,8 +159,13 @@
   logic [32:0] stall_words [2];
 
   string test_name;
+  string test_names [$];
+  int test_seeds [$];
+  string list_items [$];
   string case_directory;
   int seed;
+  bit sequence_tests;
+  longint run_cycles;
   bit verbose;
   bit fill_stalls;
   bit result_stalls;
@@ -154,6 +181,10 @@
   real period_ns;
   real core_high_ns;
   real core_low_ns;
+  real control_period_ns;
+  real control_high_ns;
+  real control_low_ns;
+  real control_shift_ns;
 
   int unsigned random_state [RANDOMS];
 
@@ -191,6 +222,22 @@
   bit identity_request;
   bit reset_due;
   bit finished;
+  event control_reset_start;
+
+  // control port host, outcome of its last access and register model
+  real control_time_mark;
+  int core_reset_hold;
+  bit access_acknowledged;
+  bit access_acknowledged_early;
+  logic [31:0] access_read_data;
+  int access_cycles;
+  int clean_access_cycles;
+  logic [31:0] value_count;
+  logic [31:0] register_model [256];
+  int port_accesses;
+  int writes_taken;
+  int writes_dropped;
+  int reads_answered;
 
   // largest turnaround by PU size, width in bits 15:8 of the key and height in bits 7:0
   int turnaround_by_size [int];
@@ -389,29 +436,101 @@
     offer_gaps = word[2];
   endfunction
 
+  // run settings
+
+  function automatic void split_list(input string text);
+    int start;
+    list_items.delete();
+    start = 0;
+    for (int index = 0; index <= text.len(); index++) begin
+      if (index == text.len() || text.getc(index) == ",") begin
+        if (index > start) list_items.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+  endfunction
+
+  function automatic int first_seed();
+    string text;
+    if (!$value$plusargs("seed=%s", text)) return 1;
+    split_list(text);
+    if (list_items.size() == 0) return 1;
+    return list_items[0].atoi();
+  endfunction
+
+  // a run of the control port test sets its own core period, ahead of the design's
+  function automatic real core_period_setting();
+    real value;
+    if ($value$plusargs("core_period_ns=%f", value)) return value;
+    if ($value$plusargs("period_ns=%f", value)) return value;
+    return 0.8417;
+  endfunction
+
+  function automatic real high_time(input real period);
+    return $rtoi(period * 500.0 + 0.5) / 1000.0;
+  endfunction
+
+  function automatic real low_time(input real period);
+    return $rtoi(period * 1000.0 + 0.5) / 1000.0 - high_time(period);
+  endfunction
+
+  // cycles of a clock that span at least a time
+  function automatic int cycles_over(input real span_ns, input real period);
+    return $rtoi(span_ns / period) + 1;
+  endfunction
+
+  // Both resets are held together for four cycles of the slower clock, and a core reset for four control cycles, so
+  // that the front end sees it.
+  function automatic real reset_overlap_ns();
+    return RESET_OVERLAP_CYCLES * ((period_ns > control_period_ns) ? period_ns : control_period_ns);
+  endfunction
+
+  function automatic int core_reset_cycles();
+    int cycles;
+    cycles = cycles_over(reset_overlap_ns(), period_ns);
+    return (cycles > RESET_CORE_CYCLES) ? cycles : RESET_CORE_CYCLES;
+  endfunction
+
+  function automatic int control_reset_cycles();
+    int cycles;
+    cycles = cycles_over(reset_overlap_ns(), control_period_ns);
+    return (cycles > RESET_CONTROL_CYCLES) ? cycles : RESET_CONTROL_CYCLES;
+  endfunction
+
   // clocks
 
   initial begin
     clk_core = 1'b0;
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;
-    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
-    core_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
+    period_ns = core_period_setting();
+    core_high_ns = high_time(period_ns);
+    core_low_ns = low_time(period_ns);
     forever begin
       #(core_low_ns) clk_core = 1'b1;
       #(core_high_ns) clk_core = 1'b0;
     end
   end
 
-  // the seed moves the control clock against the core clock
+  // The seed moves the control clock against the core clock, unless the run gives the phase as the delay of the first
+  // rising edge of clk_ctl after that of clk_core. Each later test of a run moves the clock again by its own seed.
   initial begin
-    int clock_seed;
+    real phase_ns;
+    real start_ns;
     clk_ctl = 1'b0;
-    if (!$value$plusargs("seed=%d", clock_seed)) clock_seed = 1;
-    #(CONTROL_START_NS + 0.137 * (clock_seed % 8));
+    control_shift_ns = 0.0;
+    if (!$value$plusargs("control_period_ns=%f", control_period_ns)) control_period_ns = 2.0 * CONTROL_HALF_PERIOD_NS;
+    control_high_ns = high_time(control_period_ns);
+    control_low_ns = low_time(control_period_ns);
+    if ($value$plusargs("control_phase_ns=%f", phase_ns)) start_ns = low_time(core_period_setting()) + phase_ns;
+    else start_ns = CONTROL_START_NS + 0.137 * (first_seed() % 8);
+    #(start_ns);
     forever begin
       clk_ctl = 1'b1;
-      #(CONTROL_HALF_PERIOD_NS) clk_ctl = 1'b0;
-      #(CONTROL_HALF_PERIOD_NS);
+      #(control_high_ns) clk_ctl = 1'b0;
+      #(control_low_ns);
+      if (control_shift_ns > 0.0) begin
+        #(control_shift_ns);
+        control_shift_ns = 0.0;
+      end
     end
   end
 
@@ -744,7 +863,8 @@
       control_access(kind == ITEM_CONTROL_WRITE, payload[39:32], payload[31:0], aligned, 1'b0, reset_cycles, data);
     end
     else begin
-      control_read_check(payload[39:32], payload[31:0], aligned, 1'b0);
+      // ID is checked against this release's value, which the vectors do not carry
+      control_read_check(payload[39:32], (payload[39:32] == ADDRESS_ID) ? ID_VALUE : payload[31:0], aligned, 1'b0);
     end
   endtask
 
@@ -843,7 +963,7 @@
     while (results_received < expected_length) core_step();
   endtask
 
-  task automatic finish_run();
+  task automatic finish_test();
     end_of_phase();
     repeat (DRAIN_CYCLES) core_step();
     while (control_busy) core_step();
@@ -853,10 +973,13 @@
                        stream_length[stream]));
       end
     end
+    if (!finished) report_state();
+  endtask
+
+  task automatic finish_run();
     if (finished) return;
     finished = 1'b1;
-    report_state();
-    $display("FIGURE cycles %0d", core_cycle - start_cycle);
+    if (sequence_tests) $display("FIGURE cycles %0d", run_cycles);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -933,17 +1056,492 @@
     end
   endtask
 
+  // control port host
+
+  task automatic control_step();
+    @(negedge clk_ctl);
+    control_time_mark = $realtime;
+  endtask
+
+  task automatic control_align();
+    if ($realtime != control_time_mark) control_step();
+  endtask
+
+  always @(negedge clk_core) begin
+    if (core_reset_hold > 0) begin
+      core_reset_hold--;
+      if (core_reset_hold == 0) rst_core_n = 1'b1;
+    end
+  end
+
+  // A core reset asserted in the same step as a rising edge of clk_core would race the core monitor, so it is moved
+  // 1 ps later there.
+  task automatic assert_core_reset(input int width);
+    real now_ns;
+    longint now_ps;
+    longint low_ps;
+    longint period_ps;
+    now_ns = $realtime;
+    now_ps = longint'(now_ns * 1000.0);
+    low_ps = longint'(core_low_ns * 1000.0);
+    period_ps = low_ps + longint'(core_high_ns * 1000.0);
+    if (now_ps >= low_ps && (now_ps - low_ps) % period_ps == 0) #0.001;
+    rst_core_n = 1'b0;
+    core_reset_hold = width;
+    model_core_reset();
+    if (verbose) $display("control: %0.3f ns core reset for %0d core cycles", $realtime, width);
+  endtask
+
+  function automatic real access_bound_ns();
+    return ACCESS_BOUND_CONTROL_CYCLES * control_period_ns + ACCESS_BOUND_CORE_CYCLES * period_ns;
+  endfunction
+
+  function automatic string access_name(input bit write, input logic [7:0] address, input logic [31:0] data);
+    if (write) return $sformatf("write of %08h to %02h", data, address);
+    return $sformatf("read of %02h", address);
+  endfunction
+
+  function automatic void drop_request();
+    ctl_req = 1'b0;
+    ctl_write = 1'(noise());
+    ctl_addr = 8'(noise());
+    ctl_wdata = 32'(noise());
+  endfunction
+
+  // One access, driven at the falling edge of clk_ctl. A reset of either domain may be placed in it, asserted at a
+  // control cycle counted from the rise of ctl_req. The host is in the control reset too, so it lowers ctl_req there
+  // and the task returns at the release, where the next access can be raised at once. After a core reset it returns
+  // at the first falling edge after the release at which its own handshake has ended.
+  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
+                             input int reset_kind, input int position, input int width);
+    real raised;
+    real acknowledged_at;
+    real limit;
+    int cycle;
+    bit done;
+    bit raised_in_core_reset;
+
+    control_align();
+    raised = $realtime;
+    while (ctl_ack_sampled !== 1'b0) begin
+      control_step();
+      if ($realtime - raised > access_bound_ns()) fail("ctl_ack stayed 1 with no request");
+    end
+
+    access_acknowledged = 1'b0;
+    access_acknowledged_early = 1'b0;
+    access_read_data = '0;
+    access_cycles = 0;
+    raised = $realtime;
+    raised_in_core_reset = rst_core_n !== 1'b1;
+    limit = access_bound_ns() + core_reset_hold * period_ns;
+    if (reset_kind == RESET_CORE) limit += position * control_period_ns + width * period_ns;
+    ctl_write = write;
+    ctl_addr = address;
+    ctl_wdata = write_data;
+    ctl_req = 1'b1;
+    port_accesses++;
+    sequence_progress++;
+    cycle = 0;
+    done = 1'b0;
+
+    forever begin
+      control_step();
+      cycle++;
+
+      // handshake
+      if (ctl_req === 1'b1 && ctl_ack_sampled === 1'b1) begin
+        access_acknowledged = 1'b1;
+        access_read_data = ctl_rdata_sampled;
+        acknowledged_at = $realtime;
+        if (raised_in_core_reset && rst_core_n !== 1'b1) begin
+          fail($sformatf("%s, raised in the core reset, acknowledged before rst_core_n was released",
+                         access_name(write, address, write_data)));
+        end
+        drop_request();
+      end
+      else if (access_acknowledged && !done && ctl_req === 1'b0 && ctl_ack_sampled === 1'b0) begin
+        done = 1'b1;
+        access_cycles = cycle;
+      end
+
+      // placed reset
+      if (cycle == position && reset_kind == RESET_CONTROL) begin
+        access_acknowledged_early = access_acknowledged;
+        rst_ctl_n = 1'b0;
+        drop_request();
+        if (verbose) $display("control: %0.3f ns control reset for %0d cycles", $realtime, width);
+        repeat (width) control_step();
+        rst_ctl_n = 1'b1;
+        return;
+      end
+      if (cycle == position && reset_kind == RESET_CORE) begin
+        access_acknowledged_early = access_acknowledged;
+        assert_core_reset(width);
+      end
+
+      if (done && (reset_kind == RESET_NONE || cycle >= position) && rst_core_n === 1'b1) break;
+      if (!access_acknowledged && $realtime - raised > limit) begin
+        fail($sformatf("%s not acknowledged within %0.1f ns", access_name(write, address, write_data), limit));
+      end
+      if (access_acknowledged && !done && $realtime - acknowledged_at > access_bound_ns()) begin
+        fail($sformatf("ctl_ack of the %s did not fall within %0.1f ns of being seen",
+                       access_name(write, address, write_data), access_bound_ns()));
+      end
+    end
+
+    if (verbose) begin
+      $display("control: %0.3f ns %s %s in %0d cycles%s", $realtime, access_name(write, address, write_data),
+               access_acknowledged ? "acknowledged" : "abandoned", cycle,
+               write ? "" : $sformatf(", data %08h", access_read_data));
+    end
+  endtask
+
+  // control port register model
+
+  function automatic bit is_bank_register(input logic [7:0] address);
+    return (address >= ADDRESS_BANK_0 && address < ADDRESS_BANK_0 + BANK_REGISTERS) ||
+           (address >= ADDRESS_BANK_1 && address < ADDRESS_BANK_1 + BANK_REGISTERS);
+  endfunction
+
+  function automatic logic [7:0] bank_register(input int index);
+    if (index < BANK_REGISTERS) return ADDRESS_BANK_0 + 8'(index);
+    return ADDRESS_BANK_1 + 8'(index - BANK_REGISTERS);
+  endfunction
+
+  // bits beyond each field read 0
+  function automatic logic [31:0] bank_mask(input logic [7:0] address);
+    case (address[3:0])
+      4'd0, 4'd9: return 32'h0000_FFFF;
+      4'd1: return 32'h0000_003F;
+      4'd2: return 32'h0000_1FFF;
+      4'd3: return 32'h0000_3F3F;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // distance and rate registers of both banks, which keep all 32 bits of every value written
+  function automatic logic [7:0] swept_register(input int index);
+    logic [7:0] base;
+    base = ((index / 5) % 2 == 0) ? ADDRESS_BANK_0 : ADDRESS_BANK_1;
+    return base + 8'(4 + index % 5);
+  endfunction
+
+  function automatic bit is_swept_register(input logic [7:0] address);
+    return is_bank_register(address) && address[3:0] >= 4'd4 && address[3:0] <= 4'd8;
+  endfunction
+
+  // With no PU sent, STATUS, the counters and BANK_SELECT stay at their reset value of 0, and unlisted addresses read
+  // 0. LANES is not read.
+  function automatic logic [31:0] model_read(input logic [7:0] address);
+    if (address == ADDRESS_ID) return ID_VALUE;
+    if (is_bank_register(address)) return register_model[address];
+    return 32'h0;
+  endfunction
+
+  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
+    if (is_bank_register(address)) register_model[address] = data & bank_mask(address);
+  endfunction
+
+  function automatic void model_core_reset();
+    for (int index = 0; index < 2 * BANK_REGISTERS; index++) register_model[bank_register(index)] = 32'h0;
+  endfunction
+
+  // an odd multiplier gives each count its own value
+  function automatic logic [31:0] fresh_value();
+    value_count++;
+    return value_count * 32'h9E37_79B1;
+  endfunction
+
+  function automatic void check_read(input string what, input logic [7:0] address, input logic [31:0] expected,
+                                     input logic [31:0] other);
+    if (!access_acknowledged) begin
+      fail($sformatf("%s: read of %02h not acknowledged", what, address));
+    end
+    else if (access_read_data !== expected && access_read_data !== other) begin
+      if (expected == other) begin
+        fail($sformatf("%s: read of %02h returned %08h, expected %08h", what, address, access_read_data, expected));
+      end
+      else begin
+        fail($sformatf("%s: read of %02h returned %08h, expected %08h or %08h", what, address, access_read_data,
+                       expected, other));
+      end
+    end
+  endfunction
+
+  task automatic port_read_check(input logic [7:0] address);
+    port_access(1'b0, address, 32'(noise()), RESET_NONE, 0, 0);
+    check_read("register check", address, model_read(address), model_read(address));
+    if (access_cycles > clean_access_cycles) clean_access_cycles = access_cycles;
+  endtask
+
+  task automatic port_write(input logic [7:0] address, input logic [31:0] data);
+    port_access(1'b1, address, data, RESET_NONE, 0, 0);
+    model_write(address, data);
+    if (access_cycles > clean_access_cycles) clean_access_cycles = access_cycles;
+  endtask
+
+  task automatic check_bank_registers();
+    for (int index = 0; index < 2 * BANK_REGISTERS; index++) port_read_check(bank_register(index));
+  endtask
+
+  // control port cases
+
+  // The first access after the reset reads ID, whose value no stale read data can match. The interrupted write is then
+  // read back. It may have been carried out once or not at all, and it was carried out if it was acknowledged.
+  task automatic control_reset_write_case(input int position, input int width, input logic [7:0] address);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    bit acknowledged;
+    string what;
+
+    old_value = model_read(address);
+    new_value = fresh_value();
+    what = $sformatf("control reset of %0d cycles at cycle %0d of a write of %08h to %02h over %08h", width, position,
+                     new_value, address, old_value);
+    port_access(1'b1, address, new_value, RESET_CONTROL, position, width);
+    acknowledged = access_acknowledged;
+    port_access(1'b0, ADDRESS_ID, 32'(noise()), RESET_NONE, 0, 0);
+    check_read(what, ADDRESS_ID, ID_VALUE, ID_VALUE);
+    port_access(1'b0, address, 32'(noise()), RESET_NONE, 0, 0);
+    if (acknowledged) check_read(what, address, new_value, new_value);
+    else check_read(what, address, old_value, new_value);
+    register_model[address] = access_read_data;
+    if (access_read_data === new_value) writes_taken++;
+    else writes_dropped++;
+  endtask
+
+  // The first access after the reset writes the register of the interrupted read, or reads ID, whose value no
+  // stale read data can match.
+  task automatic control_reset_read_case(input int position, input int width, input logic [7:0] address,
+                                         input bit write_after);
+    logic [31:0] value;
+    string what;
+
+    value = model_read(address);
+    what = $sformatf("control reset of %0d cycles at cycle %0d of a read of %02h", width, position, address);
+    port_access(1'b0, address, 32'(noise()), RESET_CONTROL, position, width);
+    if (access_acknowledged) begin
+      check_read(what, address, value, value);
+      reads_answered++;
+    end
+    if (write_after) begin
+      port_write(address, fresh_value());
+      port_read_check(address);
+    end
+    else begin
+      port_access(1'b0, ADDRESS_ID, 32'(noise()), RESET_NONE, 0, 0);
+      check_read(what, ADDRESS_ID, ID_VALUE, ID_VALUE);
+    end
+  endtask
+
+  // An access that the core reset overlaps may be carried out before it, and then erased, or after it. One that was
+  // acknowledged before the reset was carried out before it.
+  task automatic core_reset_case(input bit write, input int position, input int width, input logic [7:0] address,
+                                 input bit write_after);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    string what;
+
+    old_value = model_read(address);
+    new_value = fresh_value();
+    what = $sformatf("core reset of %0d core cycles at cycle %0d of a %s", width, position,
+                     access_name(write, address, write ? new_value : 32'h0));
+    port_access(write, address, write ? new_value : 32'(noise()), RESET_CORE, position, width);
+
+    if (write) begin
+      bit early;
+      early = access_acknowledged_early;
+      port_access(1'b0, address, 32'(noise()), RESET_NONE, 0, 0);
+      if (early) check_read(what, address, 32'h0, 32'h0);
+      else check_read(what, address, 32'h0, new_value);
+      register_model[address] = access_read_data;
+      if (access_read_data === new_value) writes_taken++;
+      else writes_dropped++;
+    end
+    else begin
+      if (access_acknowledged_early) check_read(what, address, old_value, old_value);
+      else check_read(what, address, old_value, 32'h0);
+      if (write_after) begin
+        port_write(address, fresh_value());
+        port_read_check(address);
+      end
+      else begin
+        port_access(1'b0, ADDRESS_ID, 32'(noise()), RESET_NONE, 0, 0);
+        check_read(what, ADDRESS_ID, ID_VALUE, ID_VALUE);
+      end
+    end
+  endtask
+
+  // a request raised while the core is in reset is carried out after the reset
+  task automatic core_reset_request_case(input bit write, input int width, input logic [7:0] address);
+    logic [31:0] new_value;
+
+    new_value = fresh_value();
+    control_align();
+    assert_core_reset(width);
+    control_step();
+    if (rst_core_n === 1'b1) fail("the core reset ended before a request could be raised in it");
+    port_access(write, address, new_value, RESET_NONE, 0, 0);
+    if (write) begin
+      model_write(address, new_value);
+      port_read_check(address);
+    end
+    else begin
+      check_read("read raised in a core reset", address, 32'h0, 32'h0);
+    end
+  endtask
+
+  task automatic control_port_test();
+    int positions;
+    int index;
+    int control_widths [2];
+    int core_widths [2];
+    bit every_core_case;
+
+    // register map: STATUS's write-one-to-clear bits, the unlisted addresses and the masks of the bank registers
+    port_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    port_write(ADDRESS_UNLISTED_LOW, fresh_value());
+    port_write(ADDRESS_UNLISTED_HIGH, fresh_value());
+    for (int register = 0; register < 2 * BANK_REGISTERS; register++) begin
+      if (!is_swept_register(bank_register(register))) port_write(bank_register(register), fresh_value());
+    end
+    port_read_check(ADDRESS_ID);
+    port_read_check(ADDRESS_STATUS);
+    port_read_check(ADDRESS_RESULT_COUNT);
+    port_read_check(ADDRESS_TURNAROUND_MAX);
+    port_read_check(ADDRESS_PU_CYCLES_MAX);
+    port_read_check(ADDRESS_BANK_SELECT);
+    port_read_check(ADDRESS_UNLISTED_LOW);
+    port_read_check(ADDRESS_UNLISTED_HIGH);
+
+    // resets placed at every cycle from the rise of ctl_req to one cycle after ctl_ack has fallen
+    positions = clean_access_cycles + SWEEP_MARGIN_CYCLES;
+    control_widths[0] = CONTROL_RESET_SHORT;
+    control_widths[1] = CONTROL_RESET_LONG;
+    core_widths[0] = cycles_over(RESET_OVERLAP_CYCLES * control_period_ns, period_ns);
+    if (core_widths[0] < CORE_RESET_SHORT) core_widths[0] = CORE_RESET_SHORT;
+    core_widths[1] = core_widths[0] + CORE_RESET_LONG + cycles_over(3.0 * control_period_ns, period_ns);
+    $display("control port: core period %0.4f ns, control period %0.4f ns, resets at cycles 1 to %0d of an access",
+             core_low_ns + core_high_ns, control_low_ns + control_high_ns, positions);
+    $display("control port: control resets of %0d and %0d cycles, core resets of %0d and %0d core cycles",
+             control_widths[0], control_widths[1], core_widths[0], core_widths[1]);
+
+    index = 0;
+    foreach (control_widths[width]) begin
+      for (int position = 1; position <= positions; position++) begin
+        control_reset_write_case(position, control_widths[width], swept_register(index));
+        control_reset_read_case(position, control_widths[width], swept_register(index), index % 2 == 0);
+        index++;
+      end
+    end
+
+    // the configuration is kept through control resets
+    for (int register = 0; register < 2 * BANK_REGISTERS; register++) begin
+      if (!is_swept_register(bank_register(register))) port_read_check(bank_register(register));
+    end
+    $display("control port: control resets, %0d interrupted writes carried out, %0d dropped, %0d reads answered",
+             writes_taken, writes_dropped, reads_answered);
+
+    // Where a control cycle spans ten core cycles or more, the four kinds of core reset (write or read, short or long)
+    // take turns over the positions, which keeps the run short.
+    every_core_case = control_period_ns < 10.0 * period_ns;
+    writes_taken = 0;
+    writes_dropped = 0;
+    for (int position = 1; position <= positions; position++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        if (every_core_case || kind == (position - 1) % 4) begin
+          core_reset_case(kind < 2, position, core_widths[kind % 2], swept_register(index), index % 2 == 0);
+          index++;
+        end
+      end
+    end
+    core_reset_request_case(1'b1, core_widths[1], swept_register(index));
+    core_reset_request_case(1'b0, core_widths[1], swept_register(index + 1));
+
+    // every bank register cleared by the core resets, but for the last values written
+    port_read_check(ADDRESS_ID);
+    port_read_check(ADDRESS_STATUS);
+    check_bank_registers();
+    $display("control port: core resets, %0d overlapped writes carried out after the reset, %0d erased or dropped",
+             writes_taken, writes_dropped);
+    $display("control port: %0d accesses", port_accesses);
+  endtask
+
+  // tests of a run, each from both resets
+
+  task automatic start_test(input string name, input int test_seed, input bit first);
+    test_name = name;
+    seed = test_seed;
+    for (int which = 0; which < RANDOMS; which++) begin
+      random_state[which] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (which + 1);
+      if (random_state[which] == 0) random_state[which] = 1;
+    end
+    turnaround_by_size.delete();
+    first_after_reset = 1'b0;
+    result_pending = 1'b0;
+
+    if (!first) begin
+      streams_running = 1'b0;
+      pu_valid = 1'b0;
+      motion_valid = 1'b0;
+      control_checks_on = 1'b0;
+      control_shift_ns = 0.137 * (seed % 8);
+      -> control_reset_start;
+    end
+
+    case_directory = {"tests/cases/", test_name, "/"};
+    if (test_name == CONTROL_PORT_TEST) begin
+      fill_stalls = 1'b0;
+      result_stalls = 1'b0;
+      offer_gaps = 1'b0;
+      phase = 0;
+      sequence_length = 0;
+      expected_length = 0;
+      results_received = 0;
+      for (int stream = 0; stream < STREAMS; stream++) begin
+        stream_length[stream] = 0;
+        stream_transfers[stream] = 0;
+        stream_offered[stream] = 0;
+        stream_valid[stream] = 1'b0;
+      end
+    end
+    else begin
+      load_stalls();
+      load_phase(0);
+    end
+
+    // both resets, the control one released by its own process
+    #0.1;
+    if (!finished) begin
+      $display("test %s, seed %0d, core period %0.4f ns, %0d items, %0d results expected", test_name, seed,
+               core_low_ns + core_high_ns, sequence_length, expected_length);
+    end
+    rst_core_n = 1'b0;
+    rst_ctl_n = 1'b0;
+    repeat (core_reset_cycles()) core_step();
+    rst_core_n = 1'b1;
+    core_checks_on = 1'b1;
+    start_cycle = core_cycle;
+    start_streams();
+    while (!control_checks_on) core_step();
+  endtask
+
   // main
 
   initial begin
     #0.1;
-    rst_ctl_n = 1'b0;
-    repeat (RESET_CONTROL_CYCLES) @(negedge clk_ctl);
-    rst_ctl_n = 1'b1;
-    control_checks_on = 1'b1;
+    forever begin
+      rst_ctl_n = 1'b0;
+      repeat (control_reset_cycles()) @(negedge clk_ctl);
+      rst_ctl_n = 1'b1;
+      control_checks_on = 1'b1;
+      @(control_reset_start);
+    end
   end
 
   initial begin
+    string text;
     rst_core_n = 1'b1;
     rst_ctl_n = 1'b1;
     pu_valid = 1'b0;
@@ -995,34 +1593,42 @@
     item_kind = 8'h00;
     sequence_length = 0;
     expected_length = 0;
-
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    control_time_mark = -1.0;
+    core_reset_hold = 0;
+    clean_access_cycles = 0;
+    value_count = 0;
+    port_accesses = 0;
+    writes_taken = 0;
+    writes_dropped = 0;
+    reads_answered = 0;
+    sequence_tests = 1'b0;
+    run_cycles = 0;
+    for (int address = 0; address < 256; address++) register_model[address] = 32'h0;
+
+    // a run may list several tests, and several seeds for each (+test=A,B +seed=1,2)
+    if (!$value$plusargs("test=%s", text)) text = "workload";
+    split_list(text);
+    test_names = list_items;
+    if (!$value$plusargs("seed=%s", text)) text = "1";
+    split_list(text);
+    foreach (list_items[index]) test_seeds.push_back(list_items[index].atoi());
+    if (test_seeds.size() == 0) test_seeds.push_back(1);
     verbose = $test$plusargs("verbose");
-    for (int which = 0; which < RANDOMS; which++) begin
-      random_state[which] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (which + 1);
-      if (random_state[which] == 0) random_state[which] = 1;
-    end
-    case_directory = {"tests/cases/", test_name, "/"};
-    load_stalls();
-    load_phase(0);
 
-    // both resets from the start, the control one released by its own process
-    #0.1;
-    if (!finished) begin
-      $display("test %s, seed %0d, core period %0.4f ns, %0d items, %0d results expected", test_name, seed,
-               core_low_ns + core_high_ns, sequence_length, expected_length);
+    foreach (test_names[test_index]) begin
+      foreach (test_seeds[seed_index]) begin
+        start_test(test_names[test_index], test_seeds[seed_index], test_index == 0 && seed_index == 0);
+        if (test_name == CONTROL_PORT_TEST) begin
+          control_port_test();
+        end
+        else begin
+          sequence_tests = 1'b1;
+          run_sequence();
+          finish_test();
+          run_cycles += core_cycle - start_cycle;
+        end
+      end
     end
-    rst_core_n = 1'b0;
-    rst_ctl_n = 1'b0;
-    repeat (RESET_CORE_CYCLES) core_step();
-    rst_core_n = 1'b1;
-    core_checks_on = 1'b1;
-    start_cycle = core_cycle;
-    start_streams();
-    while (!control_checks_on) core_step();
-
-    run_sequence();
     finish_run();
   end
 
