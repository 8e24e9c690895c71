module fme_reference_buffer
  import fme_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // window fill port
  input  logic ref_valid,
  output logic ref_ready,
  input  logic [127:0] ref_data,

  output logic [1:0] window_filled,
  input  logic window_release_strobe,
  input  logic window_release_buffer,

  // two rows of 16 samples at any 4-aligned column
  input  logic window_read_strobe,
  input  logic window_read_buffer,
  input  logic [5:0] window_read_tile_row,
  input  logic [4:0] window_read_tile_col,
  output logic [255:0] window_read_data
);

  // fill side
  logic ref_valid_q;
  logic [127:0] ref_data_q;
  logic ready_q;
  logic offered_q;
  logic accepted;

  logic fill_buffer_q;
  logic header_q;
  logic [3:0] tile_last_q;
  logic [5:0] tile_row_last_q;
  logic [3:0] tile_q;
  logic [5:0] tile_row_q;
  logic [1:0] filled_q;

  logic write_window;
  logic last_beat;
  logic fill_buffer_next;
  logic header_next;
  logic [3:0] tile_next;
  logic [5:0] tile_row_next;
  logic [1:0] filled_next;
  logic one_left;

  logic [1:0][7:0][7:0] beat;
  logic [63:0] write_low;
  logic [63:0] write_high;
  logic [7:0] write_address;

  // read side
  logic [3:0][4:0] read_tile;
  logic [3:0][7:0] read_address;
  logic [1:0][3:0][63:0] bank_data;
  logic [MEMORY_LATENCY-1:0] buffer_pipe;
  logic [MEMORY_LATENCY-1:0][1:0] rotate_pipe;
  logic [3:0][63:0] selected;

  // pin registers; the ready looks one beat ahead, because a beat taken at
  // the edge that this ready covers is only seen a cycle later
  assign ref_ready = ready_q & ~reset;
  assign accepted = ref_valid_q & offered_q;

  always_ff @(posedge clk) begin
    ref_valid_q <= ref_valid;
    ref_data_q <= ref_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      ready_q <= ~filled_next[fill_buffer_next] & (~one_left | ~filled_next[~fill_buffer_next]);
      offered_q <= ready_q;
    end
  end

  // beat position in the window
  assign write_window = accepted & ~header_q;
  assign last_beat = (tile_q == tile_last_q) & (tile_row_q == tile_row_last_q);

  always_comb begin
    fill_buffer_next = fill_buffer_q;
    header_next = header_q;
    tile_next = tile_q;
    tile_row_next = tile_row_q;
    filled_next = filled_q;
    if (window_release_strobe) begin
      filled_next[window_release_buffer] = 1'b0;
    end
    if (accepted & header_q) begin
      header_next = 1'b0;
      tile_next = '0;
      tile_row_next = '0;
    end
    if (write_window) begin
      if (tile_q == tile_last_q) begin
        tile_next = '0;
        tile_row_next = tile_row_q + 6'd1;
      end else begin
        tile_next = tile_q + 4'd1;
      end
      if (last_beat) begin
        filled_next[fill_buffer_q] = 1'b1;
        fill_buffer_next = ~fill_buffer_q;
        header_next = 1'b1;
      end
    end
  end

  assign one_left = ~header_next & (tile_next == tile_last_q) & (tile_row_next == tile_row_last_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer_q <= 1'b0;
      header_q <= 1'b1;
      tile_q <= '0;
      tile_row_q <= '0;
      filled_q <= '0;
    end else begin
      fill_buffer_q <= fill_buffer_next;
      header_q <= header_next;
      tile_q <= tile_next;
      tile_row_q <= tile_row_next;
      filled_q <= filled_next;
    end
  end

  // window size from the header: (W + 8) / 8 tiles a row, (H + 8) / 2 rows
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_last_q <= '0;
      tile_row_last_q <= '0;
    end else if (accepted & header_q) begin
      tile_last_q <= {1'b0, ref_data_q[2:0]} + 4'd1;
      tile_row_last_q <= {1'b0, ref_data_q[5:3], 2'b11} + 6'd4;
    end
  end

  assign window_filled = filled_q;

  // A beat of 8 x 2 samples is two words of 4 x 2, in banks 0 and 1 for even
  // beats of a row and 2 and 3 for odd ones.
  assign beat = ref_data_q;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 4; column++) begin
        write_low[8 * (4 * row + column) +: 8] = beat[row][column];
        write_high[8 * (4 * row + column) +: 8] = beat[row][column + 4];
      end
    end
  end

  assign write_address = 8'(tile_row_q) * 8'd5 + 8'(tile_q[3:1]);

  // Read bank k holds tile column tc + ((k - tc) mod 4). Column 31 stands for
  // -1, the left neighbour of the first strip, and reads a word nobody uses.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_tile[bank] = window_read_tile_col + 5'((bank - int'(window_read_tile_col[1:0])) & 3);
      read_address[bank] = 8'(window_read_tile_row) * 8'd5 + 8'(read_tile[bank][4:2]);
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic write_bank;
      logic read_bank;

      assign write_bank = write_window & (fill_buffer_q == buffer) & (tile_q[0] == bank[1]);
      assign read_bank = window_read_strobe & (window_read_buffer == buffer);

      fme_sram_256x64 u_memory (
        .clk(clk),
        .enable(write_bank | read_bank),
        .write(write_bank),
        .address(write_bank ? write_address : read_address[bank]),
        .write_data(bank[0] ? write_high : write_low),
        .read_data(bank_data[buffer][bank])
      );

      assert property (@(posedge clk) disable iff (reset) ~(write_bank & read_bank));
    end
  end

  // read data, in the order of the columns read
  always_ff @(posedge clk) begin
    buffer_pipe[0] <= window_read_buffer;
    rotate_pipe[0] <= window_read_tile_col[1:0];
    for (int stage = 1; stage < MEMORY_LATENCY; stage++) begin
      buffer_pipe[stage] <= buffer_pipe[stage - 1];
      rotate_pipe[stage] <= rotate_pipe[stage - 1];
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      selected[group] = bank_data[buffer_pipe[MEMORY_LATENCY - 1]][2'(group + rotate_pipe[MEMORY_LATENCY - 1])];
    end
  end

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int group = 0; group < 4; group++) begin
        for (int column = 0; column < 4; column++) begin
          window_read_data[8 * (16 * row + 4 * group + column) +: 8] = selected[group][8 * (4 * row + column) +: 8];
        end
      end
    end
  end

endmodule
