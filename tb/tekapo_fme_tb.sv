module tekapo_fme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 36;

  localparam int STREAM_DEPTH = 65536;
  localparam int SEQUENCE_DEPTH = 8192;
  localparam int RESULT_DEPTH = 4096;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 4000000;
  localparam int RESET_CORE_CYCLES = 40;
  localparam int RESET_CONTROL_CYCLES = 10;
  localparam int DRAIN_CYCLES = 64;
  localparam int CONTROL_RESET_DELAY = 3;
  localparam real CONTROL_HALF_PERIOD_NS = 2.0;
  localparam real CONTROL_START_NS = 1.3;

  localparam logic [31:0] ID_VALUE = 32'h464D_4501;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_TURNAROUND_MAX = 8'h03;
  localparam logic [7:0] ADDRESS_PU_CYCLES_MAX = 8'h04;

  // sequence item kinds
  localparam logic [7:0] ITEM_RECORD = 8'h01;
  localparam logic [7:0] ITEM_WRITEBACK = 8'h02;
  localparam logic [7:0] ITEM_WAIT_RESULTS = 8'h03;
  localparam logic [7:0] ITEM_CONTROL_WRITE = 8'h04;
  localparam logic [7:0] ITEM_CONTROL_READ = 8'h05;
  localparam logic [7:0] ITEM_IDLE = 8'h06;
  localparam logic [7:0] ITEM_WRITEBACK_THEN_RECORD = 8'h07;
  localparam logic [7:0] ITEM_RECORD_THEN_WRITEBACK = 8'h08;
  localparam logic [7:0] ITEM_CONTROL_RESET = 8'h09;
  localparam logic [7:0] ITEM_CORE_RESET = 8'h0A;
  localparam logic [7:0] ITEM_END_OF_PHASE = 8'h0B;
  localparam logic [7:0] ITEM_FIGURES = 8'h0C;
  localparam logic [7:0] ITEM_TURNAROUND = 8'h0D;

  // figure item payload
  localparam int FIGURE_PU16 = 0;
  localparam int FIGURE_TURNAROUND = 1;

  // fill streams
  localparam int SOURCE = 0;
  localparam int REFERENCE = 1;
  localparam int COLLOCATED = 2;
  localparam int STREAMS = 3;
  localparam int COLLOCATED_BLOCK_BEATS = 16;

  // random generators
  localparam int RANDOM_RESULT_READY = 3;
  localparam int RANDOM_OFFERS = 4;
  localparam int RANDOM_NOISE = 5;
  localparam int RANDOMS = 6;

  logic clk_core;
  logic clk_ctl;
  logic rst_core_n;
  logic rst_ctl_n;

  logic pu_valid;
  logic pu_ready;
  logic [63:0] pu_data;

  logic src_valid;
  logic src_ready;
  logic [127:0] src_data;

  logic ref_valid;
  logic ref_ready;
  logic [127:0] ref_data;

  logic col_valid;
  logic col_ready;
  logic [127:0] col_data;

  logic result_valid;
  logic result_ready;
  logic [95:0] result_data;

  logic motion_valid;
  logic motion_ready;
  logic [63:0] motion_data;

  logic ctl_req;
  logic ctl_write;
  logic [7:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic ctl_ack;
  logic [31:0] ctl_rdata;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tekapo_fme dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .pu_valid(pu_valid),
    .pu_ready(pu_ready),
    .pu_data(pu_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_data(col_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .motion_valid(motion_valid),
    .motion_ready(motion_ready),
    .motion_data(motion_data),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test vectors, with a marker bit above each item that stays 1 where no line was read
  logic [128:0] source_beats [STREAM_DEPTH];
  logic [128:0] reference_beats [STREAM_DEPTH];
  logic [128:0] collocated_beats [STREAM_DEPTH];
  logic [80:0] sequence_items [SEQUENCE_DEPTH];
  logic [96:0] expected_results [RESULT_DEPTH];
  logic [32:0] stall_words [2];

  string test_name;
  string case_directory;
  int seed;
  bit verbose;
  bit fill_stalls;
  bit result_stalls;
  bit offer_gaps;

  int phase;
  int sequence_length;
  longint expected_length;
  int stream_length [STREAMS];
  int item_index;
  logic [7:0] item_kind;

  real period_ns;
  real core_high_ns;
  real core_low_ns;

  int unsigned random_state [RANDOMS];

  // stream drivers
  bit streams_running;
  logic stream_valid [STREAMS];
  logic [127:0] stream_data [STREAMS];
  int stream_transfers [STREAMS];
  int stream_offered [STREAMS];
  longint stream_start [STREAMS];

  // monitor state
  longint core_cycle;
  longint start_cycle;
  longint pu_transfers;
  longint motion_transfers;
  longint pu_transfer_cycle;
  longint motion_transfer_cycle;
  longint results_received;
  bit core_checks_on;
  bit control_checks_on;
  bit result_pending;
  logic [95:0] result_held;
  longint idle_cycles;
  longint sequence_progress;
  longint sequence_progress_seen;
  longint control_events;
  longint control_events_seen;
  logic control_running;
  logic ctl_ack_sampled;
  logic [31:0] ctl_rdata_sampled;
  bit control_busy;
  longint core_time_mark;
  bit first_after_reset;
  bit identity_request;
  bit reset_due;
  bit finished;

  // largest turnaround by PU size, width in bits 15:8 of the key and height in bits 7:0
  int turnaround_by_size [int];

  assign src_valid = stream_valid[SOURCE];
  assign src_data = stream_data[SOURCE];
  assign ref_valid = stream_valid[REFERENCE];
  assign ref_data = stream_data[REFERENCE];
  assign col_valid = stream_valid[COLLOCATED];
  assign col_data = stream_data[COLLOCATED];

  // ending

  function automatic void report_state();
    $display("state: phase %0d, item %0d (kind %02h) of %0d, results %0d of %0d, records %0d, write-backs %0d",
             phase, item_index, item_kind, sequence_length, results_received, expected_length, pu_transfers,
             motion_transfers);
    $display("state: source %0d of %0d, reference %0d of %0d, collocated %0d of %0d beats, core cycle %0d",
             stream_transfers[SOURCE], stream_length[SOURCE], stream_transfers[REFERENCE], stream_length[REFERENCE],
             stream_transfers[COLLOCATED], stream_length[COLLOCATED], core_cycle);
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    finished = 1'b1;
    $display("ERROR %s", message);
    report_state();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("note: cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic int unsigned random_below(input int which, input int unsigned limit);
    int unsigned value;
    value = random_state[which];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[which] = value;
    return value % limit;
  endfunction

  // data lines carry noise while their valid is 0, so a value taken outside a transfer shows
  function automatic logic [63:0] noise();
    return {random_below(RANDOM_NOISE, 32'hFFFF_FFFF), random_below(RANDOM_NOISE, 32'hFFFF_FFFF)};
  endfunction

  // vector files

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string phase_file(input string stem, input int file_phase);
    string suffix;
    suffix = "";
    if (file_phase != 0) suffix = "_1";
    return {case_directory, stem, suffix, ".hex"};
  endfunction

  function automatic bit require_file(input string path);
    if (file_exists(path)) return 1'b1;
    fail($sformatf("cannot read %s", path));
    return 1'b0;
  endfunction

  function automatic string stream_name(input int stream);
    case (stream)
      SOURCE: return "source";
      REFERENCE: return "reference";
      default: return "collocated";
    endcase
  endfunction

  function automatic logic [128:0] stream_beat(input int stream, input int index);
    case (stream)
      SOURCE: return source_beats[index];
      REFERENCE: return reference_beats[index];
      default: return collocated_beats[index];
    endcase
  endfunction

  // a file ends with a line of all ones, so the item count is one less than the lines read
  function automatic int stream_file_length(input int stream, input string path);
    logic [128:0] beat;
    int count;
    count = 0;
    beat = stream_beat(stream, 0);
    while (count < STREAM_DEPTH && beat[128] === 1'b0) begin
      count++;
      if (count < STREAM_DEPTH) beat = stream_beat(stream, count);
    end
    if (count == 0) begin
      fail($sformatf("%s has no lines", path));
      return 0;
    end
    beat = stream_beat(stream, count - 1);
    if (beat[127:0] !== '1) fail($sformatf("%s has no end marker", path));
    return count - 1;
  endfunction

  function automatic int sequence_file_length(input string path);
    int count;
    count = 0;
    while (count < SEQUENCE_DEPTH && sequence_items[count][80] === 1'b0) count++;
    if (count == 0) begin
      fail($sformatf("%s has no lines", path));
      return 0;
    end
    if (sequence_items[count - 1][79:0] !== '1) fail($sformatf("%s has no end marker", path));
    return count - 1;
  endfunction

  function automatic longint expect_file_length(input string path);
    int count;
    count = 0;
    while (count < RESULT_DEPTH && expected_results[count][96] === 1'b0) count++;
    if (count == 0) begin
      fail($sformatf("%s has no lines", path));
      return 0;
    end
    if (expected_results[count - 1][95:0] !== '1) fail($sformatf("%s has no end marker", path));
    return longint'(count) - 1;
  endfunction

  function automatic void load_phase(input int file_phase);
    string path;

    for (int index = 0; index < STREAM_DEPTH; index++) begin
      source_beats[index] = {1'b1, 128'b0};
      reference_beats[index] = {1'b1, 128'b0};
      collocated_beats[index] = {1'b1, 128'b0};
    end
    for (int index = 0; index < SEQUENCE_DEPTH; index++) sequence_items[index] = {1'b1, 80'b0};
    for (int index = 0; index < RESULT_DEPTH; index++) expected_results[index] = {1'b1, 96'b0};

    path = phase_file("sequence", file_phase);
    if (!require_file(path)) return;
    $readmemh(path, sequence_items);
    sequence_length = sequence_file_length(path);

    path = phase_file("expect", file_phase);
    if (!require_file(path)) return;
    $readmemh(path, expected_results);
    expected_length = expect_file_length(path);

    path = phase_file("source", file_phase);
    if (!require_file(path)) return;
    $readmemh(path, source_beats);
    stream_length[SOURCE] = stream_file_length(SOURCE, path);

    path = phase_file("reference", file_phase);
    if (!require_file(path)) return;
    $readmemh(path, reference_beats);
    stream_length[REFERENCE] = stream_file_length(REFERENCE, path);

    path = phase_file("collocated", file_phase);
    if (!require_file(path)) return;
    $readmemh(path, collocated_beats);
    stream_length[COLLOCATED] = stream_file_length(COLLOCATED, path);

    phase = file_phase;
    results_received = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_transfers[stream] = 0;
      stream_offered[stream] = 0;
      stream_start[stream] = 0;
      stream_valid[stream] = 1'b0;
      stream_data[stream] = '0;
    end
  endfunction

  function automatic void load_stalls();
    string path;
    logic [32:0] word;

    fill_stalls = 1'b0;
    result_stalls = 1'b0;
    offer_gaps = 1'b0;
    path = {case_directory, "stalls.hex"};
    if (!file_exists(path)) return;
    stall_words[0] = {1'b1, 32'b0};
    stall_words[1] = {1'b1, 32'b0};
    $readmemh(path, stall_words);
    word = stall_words[0];
    if (word[32] !== 1'b0) fail($sformatf("%s has no lines", path));
    fill_stalls = word[0];
    result_stalls = word[1];
    offer_gaps = word[2];
  endfunction

  // clocks

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;
    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // the seed moves the control clock against the core clock
  initial begin
    int clock_seed;
    clk_ctl = 1'b0;
    if (!$value$plusargs("seed=%d", clock_seed)) clock_seed = 1;
    #(CONTROL_START_NS + 0.137 * (clock_seed % 8));
    forever begin
      clk_ctl = 1'b1;
      #(CONTROL_HALF_PERIOD_NS) clk_ctl = 1'b0;
      #(CONTROL_HALF_PERIOD_NS);
    end
  end

  // fill streams, driven at the falling edge and taken at the rising edge

  function automatic void step_stream(input int stream, input bit allow_gap);
    if (stream_valid[stream] === 1'b1 && stream_transfers[stream] != stream_offered[stream]) begin
      stream_valid[stream] = 1'b0;
      stream_data[stream] = {noise(), noise()};
    end
    if (stream_valid[stream] !== 1'b1 && stream_transfers[stream] < stream_length[stream] &&
        core_cycle >= stream_start[stream]) begin
      if (!(allow_gap && fill_stalls && random_below(stream, 4) == 0)) begin
        logic [128:0] beat;
        beat = stream_beat(stream, stream_transfers[stream]);
        stream_offered[stream] = stream_transfers[stream];
        stream_data[stream] = beat[127:0];
        stream_valid[stream] = 1'b1;
      end
    end
  endfunction

  function automatic void start_streams();
    streams_running = 1'b1;
    for (int stream = 0; stream < STREAMS; stream++) step_stream(stream, 1'b0);
  endfunction

  always @(negedge clk_core) begin
    if (streams_running) begin
      for (int stream = 0; stream < STREAMS; stream++) step_stream(stream, 1'b1);
    end
  end

  always @(negedge clk_core) begin
    if (result_stalls) result_ready = random_below(RANDOM_RESULT_READY, 8) < 5;
    else result_ready = 1'b1;
  end

  // results

  function automatic longint field_value(input logic [95:0] data, input int low, input int width,
                                         input bit is_signed);
    logic [95:0] shifted;
    longint value;
    shifted = data >> low;
    value = longint'(shifted[31:0]) & ((64'd1 << width) - 1);
    if (is_signed && value[width - 1]) value = value - (64'd1 << width);
    return value;
  endfunction

  function automatic string field_difference(input string name, input logic [95:0] got, input logic [95:0] expected,
                                             input int low, input int width, input bit is_signed);
    longint got_value;
    longint expected_value;
    got_value = field_value(got, low, width, is_signed);
    expected_value = field_value(expected, low, width, is_signed);
    if (got_value == expected_value) return "";
    return $sformatf(" %s got %0d expected %0d;", name, got_value, expected_value);
  endfunction

  function automatic void check_result(input logic [95:0] data);
    logic [96:0] expected_item;
    logic [95:0] expected;
    string difference;

    if (results_received >= expected_length) begin
      fail($sformatf("result %0d of phase %0d was not expected (%h)", results_received, phase, data));
      return;
    end
    expected_item = expected_results[int'(results_received)];
    expected = expected_item[95:0];
    if (data !== expected) begin
      difference = {field_difference("mv_x", data, expected, 0, 14, 1'b1),
                    field_difference("mv_y", data, expected, 14, 14, 1'b1),
                    field_difference("mvp_x", data, expected, 28, 14, 1'b1),
                    field_difference("mvp_y", data, expected, 42, 14, 1'b1),
                    field_difference("mvp_idx", data, expected, 56, 1, 1'b0),
                    field_difference("cost", data, expected, 57, 24, 1'b0),
                    field_difference("qp", data, expected, 81, 6, 1'b0),
                    field_difference("tag", data, expected, 87, 8, 1'b0),
                    field_difference("list", data, expected, 95, 1, 1'b0)};
      if ($isunknown(data)) difference = {difference, " unknown bits;"};
      fail($sformatf("result %0d of phase %0d differs:%s got %h expected %h", results_received, phase,
                     difference, data, expected));
      return;
    end
    results_received++;
  endfunction

  // core monitor and checks

  always @(posedge clk_core) begin
    bit progress;

    core_cycle++;
    progress = 1'b0;

    if (rst_core_n !== 1'b1) begin
      if (pu_ready !== 1'b0 || src_ready !== 1'b0 || ref_ready !== 1'b0 || col_ready !== 1'b0 ||
          motion_ready !== 1'b0 || result_valid !== 1'b0) begin
        fail($sformatf("ready or result_valid not 0 in core reset: pu %b src %b ref %b col %b motion %b result %b",
                       pu_ready, src_ready, ref_ready, col_ready, motion_ready, result_valid));
      end
    end

    if (core_checks_on && $isunknown({pu_ready, src_ready, ref_ready, col_ready, motion_ready, result_valid,
                                      result_data, scan_out})) begin
      fail($sformatf("unknown core output: pu %b src %b ref %b col %b motion %b result %b %h scan_out %h",
                     pu_ready, src_ready, ref_ready, col_ready, motion_ready, result_valid, result_data, scan_out));
    end

    if (pu_valid === 1'b1 && pu_ready === 1'b1) begin
      pu_transfers++;
      pu_transfer_cycle = core_cycle;
      progress = 1'b1;
    end
    if (motion_valid === 1'b1 && motion_ready === 1'b1) begin
      motion_transfers++;
      motion_transfer_cycle = core_cycle;
      progress = 1'b1;
    end
    if (src_valid === 1'b1 && src_ready === 1'b1) begin
      stream_transfers[SOURCE]++;
      progress = 1'b1;
    end
    if (ref_valid === 1'b1 && ref_ready === 1'b1) begin
      stream_transfers[REFERENCE]++;
      progress = 1'b1;
    end
    if (col_valid === 1'b1 && col_ready === 1'b1) begin
      stream_transfers[COLLOCATED]++;
      progress = 1'b1;
    end

    // result held until taken
    if (result_pending && rst_core_n === 1'b1) begin
      if (result_valid !== 1'b1) fail("result_valid fell before the result was transferred");
      else if (result_data !== result_held) begin
        fail($sformatf("result_data changed before transfer, from %h to %h", result_held, result_data));
      end
    end
    result_pending = rst_core_n === 1'b1 && result_valid === 1'b1 && result_ready !== 1'b1;
    result_held = result_data;

    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      check_result(result_data);
      progress = 1'b1;
    end

    // watchdog
    if (sequence_progress != sequence_progress_seen || control_events != control_events_seen) progress = 1'b1;
    sequence_progress_seen = sequence_progress;
    control_events_seen = control_events;
    if (progress) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles >= WATCHDOG_CYCLES) fail($sformatf("watchdog: no progress for %0d core cycles", idle_cycles));
    if (core_cycle >= RUN_LIMIT_CYCLES) fail($sformatf("run limit of %0d core cycles reached", core_cycle));
  end

  // control monitor and checks

  always @(posedge clk_ctl) begin
    if (rst_ctl_n !== 1'b1) begin
      if (ctl_ack !== 1'b0) fail("ctl_ack is not 0 while rst_ctl_n is asserted");
    end
    else if (control_running === 1'b1) begin
      if (ctl_ack === 1'b1 && ctl_ack_sampled !== 1'b1 && ctl_req !== 1'b1) fail("ctl_ack rose without ctl_req");
      if (ctl_ack === 1'b0 && ctl_ack_sampled === 1'b1 && ctl_req === 1'b1) fail("ctl_ack fell while ctl_req was 1");
    end
    if (control_checks_on && $isunknown({ctl_ack, ctl_rdata})) begin
      fail($sformatf("unknown value on a control output (ctl_ack %b ctl_rdata %h)", ctl_ack, ctl_rdata));
    end
    if (ctl_ack !== ctl_ack_sampled) control_events++;
    control_running = rst_ctl_n;
    ctl_ack_sampled = ctl_ack;
    ctl_rdata_sampled = ctl_rdata;
  end

  // sequencer steps

  task automatic core_step();
    @(negedge clk_core);
    core_time_mark = $time;
  endtask

  task automatic core_align();
    if ($time != core_time_mark) core_step();
  endtask

  task automatic offer_gap();
    if (offer_gaps && !first_after_reset) begin
      int gap;
      gap = random_below(RANDOM_OFFERS, 8);
      if (gap > 3) gap = 0;
      repeat (gap) core_step();
    end
  endtask

  task automatic offer_record(input logic [63:0] record, input bit allow_gap);
    longint start;
    core_align();
    if (allow_gap) offer_gap();
    first_after_reset = 1'b0;
    start = pu_transfers;
    pu_data = record;
    pu_valid = 1'b1;
    do core_step(); while (pu_transfers == start);
    pu_valid = 1'b0;
    pu_data = noise();
  endtask

  task automatic offer_writeback(input logic [63:0] writeback, input bit allow_gap);
    longint start;
    core_align();
    if (allow_gap) offer_gap();
    first_after_reset = 1'b0;
    start = motion_transfers;
    motion_data = writeback;
    motion_valid = 1'b1;
    do core_step(); while (motion_transfers == start);
    motion_valid = 1'b0;
    motion_data = noise();
  endtask

  // readies come from registers, so both seen at a falling edge still hold at the next rising edge
  task automatic wait_for_both_readies();
    core_align();
    while (!(pu_ready === 1'b1 && motion_ready === 1'b1)) core_step();
  endtask

  task automatic writeback_then_record(input logic [63:0] writeback, input logic [63:0] record);
    longint start;
    wait_for_both_readies();
    start = motion_transfers;
    motion_data = writeback;
    motion_valid = 1'b1;
    core_step();
    if (motion_transfers == start) fail("write-back of an 07 pair not taken although motion_ready was 1");
    motion_valid = 1'b0;
    motion_data = noise();
    offer_record(record, 1'b0);
    if (pu_transfer_cycle != motion_transfer_cycle + 1) begin
      note($sformatf("07 pair: record taken %0d cycles after the write-back",
                     pu_transfer_cycle - motion_transfer_cycle));
    end
  endtask

  task automatic record_then_writeback(input logic [63:0] record, input logic [63:0] writeback);
    longint start;
    wait_for_both_readies();
    start = pu_transfers;
    pu_data = record;
    pu_valid = 1'b1;
    core_step();
    if (pu_transfers == start) fail("record of an 08 pair not taken although pu_ready was 1");
    pu_valid = 1'b0;
    pu_data = noise();
    offer_writeback(writeback, 1'b0);
    if (motion_transfer_cycle != pu_transfer_cycle + 1) begin
      note($sformatf("08 pair: write-back taken %0d cycles after the record",
                     motion_transfer_cycle - pu_transfer_cycle));
    end
  endtask

  task automatic wait_for_results(input longint count);
    core_align();
    while (results_received < count) core_step();
  endtask

  task automatic idle(input longint cycles);
    core_align();
    for (longint cycle = 0; cycle < cycles; cycle++) begin
      core_step();
      sequence_progress++;
    end
  endtask

  // control port master, driven at the falling edge of clk_ctl

  task automatic control_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                                input bit aligned, input bit owned, input int reset_cycles,
                                output logic [31:0] read_data);
    read_data = '0;
    if (!aligned) @(negedge clk_ctl);
    while ((control_busy && !owned) || ctl_ack_sampled !== 1'b0) @(negedge clk_ctl);
    control_busy = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = write_data;
    ctl_req = 1'b1;

    // control reset in mid-handshake, the access is abandoned
    if (reset_cycles > 0) begin
      for (int cycle = 0; cycle < CONTROL_RESET_DELAY && ctl_ack_sampled !== 1'b1; cycle++) @(negedge clk_ctl);
      if (ctl_ack_sampled === 1'b1) note("control access acknowledged before the control reset could be placed");
      rst_ctl_n = 1'b0;
      ctl_req = 1'b0;
      if (verbose) $display("control: reset for %0d cycles during access to %02h", reset_cycles, address);
      repeat (reset_cycles) @(negedge clk_ctl);
      rst_ctl_n = 1'b1;
      control_busy = 1'b0;
      return;
    end

    do @(negedge clk_ctl); while (ctl_ack_sampled !== 1'b1);
    read_data = ctl_rdata_sampled;
    ctl_req = 1'b0;
    ctl_write = 1'(noise());
    ctl_addr = 8'(noise());
    ctl_wdata = 32'(noise());
    if (verbose) $display("control: cycle %0d %s %02h data %08h", core_cycle, write ? "write" : "read", address,
                          write ? write_data : read_data);
    do @(negedge clk_ctl); while (ctl_ack_sampled !== 1'b0);
    control_busy = 1'b0;
  endtask

  task automatic control_read_check(input logic [7:0] address, input logic [31:0] expected, input bit aligned,
                                    input bit owned);
    logic [31:0] data;
    control_access(1'b0, address, 32'b0, aligned, owned, 0, data);
    if (data !== expected) begin
      fail($sformatf("control read of %02h returned %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic control_item(input logic [7:0] kind, input logic [63:0] payload, input bit aligned,
                              input int reset_cycles);
    logic [31:0] data;
    if (kind == ITEM_CONTROL_WRITE || reset_cycles > 0) begin
      control_access(kind == ITEM_CONTROL_WRITE, payload[39:32], payload[31:0], aligned, 1'b0, reset_cycles, data);
    end
    else begin
      control_read_check(payload[39:32], payload[31:0], aligned, 1'b0);
    end
  endtask

  task automatic figures(input logic [63:0] flags);
    logic [31:0] pu_cycles;
    int worst;
    if (flags[FIGURE_PU16]) begin
      control_access(1'b0, ADDRESS_PU_CYCLES_MAX, 32'b0, 1'b0, 1'b0, 0, pu_cycles);
      if ($isunknown(pu_cycles)) fail("unknown value in PU_CYCLES_MAX");
      $display("FIGURE pu16_cycles %0d", pu_cycles);
    end
    if (flags[FIGURE_TURNAROUND]) begin
      if (turnaround_by_size.num() == 0) fail("no turnaround was read");
      worst = 0;
      foreach (turnaround_by_size[size]) begin
        $display("FIGURE turnaround_%0dx%0d_cycles %0d", size >> 8, size & 8'hFF, turnaround_by_size[size]);
        if (turnaround_by_size[size] > worst) worst = turnaround_by_size[size];
      end
      $display("FIGURE turnaround_cycles %0d", worst);
    end
  endtask

  // the register is cleared by the read, so each read after one PU's result gives that PU's turnaround
  task automatic turnaround_item(input logic [63:0] payload);
    logic [31:0] turnaround;
    int size;
    wait_for_results(longint'(payload[15:0]));
    control_access(1'b0, ADDRESS_TURNAROUND_MAX, 32'b0, 1'b0, 1'b0, 0, turnaround);
    if ($isunknown(turnaround)) fail("unknown value in TURNAROUND_MAX");
    size = int'({payload[23:16], payload[31:24]});
    if (!turnaround_by_size.exists(size) || turnaround_by_size[size] < int'(turnaround)) begin
      turnaround_by_size[size] = int'(turnaround);
    end
    if (verbose) $display("turnaround: %0dx%0d PU, %0d cycles", payload[23:16], payload[31:24], turnaround);
  endtask

  // core reset with the stream partners, then phase 1 from its first cycle

  task automatic core_reset(input longint cycles, input longint collocated_delay);
    core_align();
    $display("core reset at cycle %0d, after %0d of %0d results of phase %0d", core_cycle, results_received,
             expected_length, phase);

    // An identity read is raised first and the reset follows two control cycles later, so that the request is
    // taken by the front end while the core is in reset. It must be answered after the reset ends.
    control_busy = 1'b1;
    identity_request = 1'b1;
    while (!reset_due) core_step();
    reset_due = 1'b0;
    rst_core_n = 1'b0;

    // a late collocated restart tests the buffer only where its last beat ended a block
    if (collocated_delay > 0 &&
        (stream_transfers[COLLOCATED] == 0 || stream_transfers[COLLOCATED] % COLLOCATED_BLOCK_BEATS != 0)) begin
      fail($sformatf("late collocated restart after a reset at %0d collocated beats, not at a block end",
                     stream_transfers[COLLOCATED]));
    end

    streams_running = 1'b0;
    pu_valid = 1'b0;
    motion_valid = 1'b0;
    load_phase(1);
    for (longint cycle = 0; cycle < cycles || cycle == 0; cycle++) begin
      core_step();
      sequence_progress++;
    end
    rst_core_n = 1'b1;

    // the collocated fill may start late, so that its first ready cycle passes with no beat
    stream_start[COLLOCATED] = core_cycle + collocated_delay;
    start_streams();
    first_after_reset = 1'b1;
  endtask

  // identity read raised just before a core reset and answered after it, beside the sequence
  initial begin
    forever begin
      @(posedge identity_request);
      control_read_check(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
      identity_request = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge identity_request);
      while (ctl_req !== 1'b1) @(negedge clk_ctl);
      @(posedge clk_ctl);
      @(posedge clk_ctl);
      reset_due = 1'b1;
    end
  end

  task automatic end_of_phase();
    core_align();
    while (results_received < expected_length) core_step();
  endtask

  task automatic finish_run();
    end_of_phase();
    repeat (DRAIN_CYCLES) core_step();
    while (control_busy) core_step();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_transfers[stream] != stream_length[stream]) begin
        fail($sformatf("%s fill took %0d of its %0d beats", stream_name(stream), stream_transfers[stream],
                       stream_length[stream]));
      end
    end
    if (finished) return;
    finished = 1'b1;
    report_state();
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [79:0] item_at(input int index);
    logic [80:0] item;
    item = sequence_items[index];
    if (index >= sequence_length) fail($sformatf("item %0d of phase %0d needs a following item", index - 1, phase));
    if (item[71:64] !== 8'h00) fail($sformatf("item %0d of phase %0d has bits 71:64 set", index, phase));
    return item[79:0];
  endfunction

  task automatic run_sequence();
    logic [79:0] item;
    logic [79:0] following;
    logic [63:0] payload;

    item_index = 0;
    while (item_index < sequence_length && !finished) begin
      item = item_at(item_index);
      item_kind = item[79:72];
      payload = item[63:0];
      if (verbose) $display("item: cycle %0d phase %0d item %0d kind %02h payload %h", core_cycle, phase, item_index,
                            item_kind, payload);
      case (item_kind)
        ITEM_RECORD: offer_record(payload, 1'b1);
        ITEM_WRITEBACK: offer_writeback(payload, 1'b1);
        ITEM_WAIT_RESULTS: wait_for_results(longint'(payload));
        ITEM_CONTROL_WRITE, ITEM_CONTROL_READ: control_item(item_kind, payload, 1'b0, 0);
        ITEM_IDLE: idle(longint'(payload));
        ITEM_WRITEBACK_THEN_RECORD: begin
          following = item_at(item_index + 1);
          if (following[79:72] != ITEM_RECORD) fail($sformatf("item %0d: 07 is not followed by a record", item_index));
          writeback_then_record(payload, following[63:0]);
          item_index++;
        end
        ITEM_RECORD_THEN_WRITEBACK: begin
          following = item_at(item_index + 1);
          if (following[79:72] != ITEM_WRITEBACK) fail($sformatf("item %0d: 08 is not followed by a write-back",
                                                                 item_index));
          record_then_writeback(payload, following[63:0]);
          item_index++;
        end
        ITEM_CONTROL_RESET: begin
          following = item_at(item_index + 1);
          if (following[79:72] != ITEM_CONTROL_WRITE && following[79:72] != ITEM_CONTROL_READ) begin
            fail($sformatf("item %0d: 09 is not followed by a control access", item_index));
          end
          control_item(following[79:72], following[63:0], 1'b0, (payload > 0) ? int'(payload) : 1);
          item_index++;

          // the following item starts at the release
          if (item_index + 1 < sequence_length) begin
            item = item_at(item_index + 1);
            if (item[79:72] == ITEM_CONTROL_WRITE || item[79:72] == ITEM_CONTROL_READ) begin
              item_index++;
              item_kind = item[79:72];
              control_item(item_kind, item[63:0], 1'b1, 0);
            end
          end
        end
        ITEM_CORE_RESET: begin
          core_reset(longint'(payload[15:0]), longint'(payload[31:16]));
          item_index = -1;
        end
        ITEM_END_OF_PHASE: end_of_phase();
        ITEM_FIGURES: figures(payload);
        ITEM_TURNAROUND: turnaround_item(payload);
        default: fail($sformatf("item %0d of phase %0d has unknown kind %02h", item_index, phase, item_kind));
      endcase
      if (item_kind != ITEM_CORE_RESET) first_after_reset = 1'b0;
      sequence_progress++;
      item_index++;
    end
  endtask

  // main

  initial begin
    #0.1;
    rst_ctl_n = 1'b0;
    repeat (RESET_CONTROL_CYCLES) @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    control_checks_on = 1'b1;
  end

  initial begin
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    pu_valid = 1'b0;
    pu_data = '0;
    motion_valid = 1'b0;
    motion_data = '0;
    result_ready = 1'b0;
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    streams_running = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_valid[stream] = 1'b0;
      stream_data[stream] = '0;
      stream_transfers[stream] = 0;
      stream_offered[stream] = 0;
      stream_start[stream] = 0;
      stream_length[stream] = 0;
    end
    core_cycle = 0;
    start_cycle = 0;
    pu_transfers = 0;
    motion_transfers = 0;
    pu_transfer_cycle = 0;
    motion_transfer_cycle = 0;
    results_received = 0;
    core_checks_on = 1'b0;
    control_checks_on = 1'b0;
    result_pending = 1'b0;
    result_held = '0;
    idle_cycles = 0;
    sequence_progress = 0;
    sequence_progress_seen = 0;
    control_events = 0;
    control_events_seen = 0;
    control_running = 1'b0;
    ctl_ack_sampled = 1'b0;
    ctl_rdata_sampled = '0;
    control_busy = 1'b0;
    core_time_mark = -1;
    first_after_reset = 1'b0;
    identity_request = 1'b0;
    finished = 1'b0;
    phase = 0;
    item_index = 0;
    item_kind = 8'h00;
    sequence_length = 0;
    expected_length = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    for (int which = 0; which < RANDOMS; which++) begin
      random_state[which] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (which + 1);
      if (random_state[which] == 0) random_state[which] = 1;
    end
    case_directory = {"tests/cases/", test_name, "/"};
    load_stalls();
    load_phase(0);

    // both resets from the start, the control one released by its own process
    #0.1;
    if (!finished) begin
      $display("test %s, seed %0d, core period %0.4f ns, %0d items, %0d results expected", test_name, seed,
               core_low_ns + core_high_ns, sequence_length, expected_length);
    end
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    repeat (RESET_CORE_CYCLES) core_step();
    rst_core_n = 1'b1;
    core_checks_on = 1'b1;
    start_cycle = core_cycle;
    start_streams();
    while (!control_checks_on) core_step();

    run_sequence();
    finish_run();
  end

endmodule
