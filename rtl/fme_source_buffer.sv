module fme_source_buffer
  import fme_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // source fill port
  input  logic src_valid,
  output logic src_ready,
  input  logic [127:0] src_data,

  output logic [1:0] source_filled,
  input  logic source_release_strobe,
  input  logic source_release_slot,

  // one word of 16 samples
  input  logic source_read_strobe,
  input  logic source_read_slot,
  input  logic [5:0] source_read_row,
  input  logic [1:0] source_read_col16,
  output logic [127:0] source_read_data
);

  logic src_valid_q;
  logic [127:0] src_data_q;
  logic ready_q;
  logic offered_q;
  logic accepted;

  logic fill_slot_q;
  logic [7:0] beat_q;
  logic [1:0] filled_q;

  logic fill_slot_next;
  logic [7:0] beat_next;
  logic [1:0] filled_next;
  logic one_left;

  logic [7:0] read_address;
  logic [1:0][127:0] slot_data;
  logic [MEMORY_LATENCY-1:0] slot_pipe;

  // pin registers; the ready looks one beat ahead, because a beat taken at
  // the edge that this ready covers is only seen a cycle later
  assign src_ready = ready_q & ~reset;
  assign accepted = src_valid_q & offered_q;

  always_ff @(posedge clk) begin
    src_valid_q <= src_valid;
    src_data_q <= src_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      ready_q <= ~filled_next[fill_slot_next] & (~one_left | ~filled_next[~fill_slot_next]);
      offered_q <= ready_q;
    end
  end

  // beat k is word k: row k / 4, columns 16 (k mod 4) to 16 (k mod 4) + 15
  always_comb begin
    fill_slot_next = fill_slot_q;
    beat_next = beat_q;
    filled_next = filled_q;
    if (source_release_strobe) begin
      filled_next[source_release_slot] = 1'b0;
    end
    if (accepted) begin
      beat_next = beat_q + 8'd1;
      if (beat_q == 8'd255) begin
        filled_next[fill_slot_q] = 1'b1;
        fill_slot_next = ~fill_slot_q;
      end
    end
  end

  assign one_left = beat_next == 8'd255;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot_q <= 1'b0;
      beat_q <= '0;
      filled_q <= '0;
    end else begin
      fill_slot_q <= fill_slot_next;
      beat_q <= beat_next;
      filled_q <= filled_next;
    end
  end

  assign source_filled = filled_q;

  assign read_address = {source_read_row, source_read_col16};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic write_slot;
    logic read_slot;

    assign write_slot = accepted & (fill_slot_q == slot);
    assign read_slot = source_read_strobe & (source_read_slot == slot);

    fme_sram_256x128 u_memory (
      .clk(clk),
      .enable(write_slot | read_slot),
      .write(write_slot),
      .address(write_slot ? beat_q : read_address),
      .write_data(src_data_q),
      .read_data(slot_data[slot])
    );

    assert property (@(posedge clk) disable iff (reset) ~(write_slot & read_slot));
  end

  always_ff @(posedge clk) begin
    slot_pipe[0] <= source_read_slot;
    for (int stage = 1; stage < MEMORY_LATENCY; stage++) begin
      slot_pipe[stage] <= slot_pipe[stage - 1];
    end
  end

  assign source_read_data = slot_data[slot_pipe[MEMORY_LATENCY - 1]];

endmodule
