module fme_motion_store
  import fme_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic motion_valid,
  output logic motion_ready,
  input  logic [63:0] motion_data,

  input  logic pu_in_flight,
  input  logic ctu_slot,
  output logic writeback_dropped_strobe,

  input  logic ctu_switch_strobe,
  input  logic [5:0] ctu_switch_ctu_x,
  input  logic [5:0] ctu_switch_ctu_y,
  input  logic ctu_switch_buffer,
  input  logic ctu_switch_row_start,
  output logic ctu_switch_done,

  input  logic neighbor_read_strobe,
  input  logic [1:0] neighbor_read_source,
  input  logic neighbor_read_list,
  input  logic [8:0] neighbor_read_address,
  input  logic neighbor_read_busy,
  output motion_word_t neighbor_read_data
);

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_RECYCLE,
    SWITCH_ROW,
    SWITCH_DRAIN
  } switch_state_t;

  // blocks of a write-back inside its ctu
  function automatic logic [63:0] rectangle(
    input logic [2:0] column,
    input logic [2:0] row,
    input logic [2:0] width_minus1,
    input logic [2:0] height_minus1
  );
    logic [7:0] columns;
    logic [7:0] rows;
    logic [63:0] blocks;
    for (int i = 0; i < 8; i++) begin
      columns[i] = (4'(i) >= {1'b0, column}) & (4'(i) <= {1'b0, column} + {1'b0, width_minus1});
      rows[i] = (4'(i) >= {1'b0, row}) & (4'(i) <= {1'b0, row} + {1'b0, height_minus1});
    end
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 8; i++)
        blocks[8 * j + i] = rows[j] & columns[i];
    return blocks;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  writeback_record_t writeback;
  /* verilator lint_on UNUSEDSIGNAL */
  logic motion_ready_register;
  logic motion_transfer;
  logic writeback_taken;
  logic [63:0] writeback_blocks;
  logic [1:0] writeback_match;
  logic writeback_held;
  logic writeback_buffer;
  logic writeback_waits;
  logic writeback_decided;
  logic intake_active;
  logic intake_buffer;
  logic intake_fresh;
  logic [2:0] intake_column;
  logic [2:0] intake_row;
  logic intake_grant;
  logic intake_last;
  logic [7:0] intake_address;
  logic [63:0] intake_word;

  logic [1:0] holds;
  logic [1:0] complete;
  logic [1:0] copied;
  logic [1:0][5:0] held_ctu_x;
  logic [1:0][5:0] held_ctu_y;
  logic newest;
  logic [1:0][1:0][63:0] valid;
  logic [1:0][1:0][63:0] fresh;

  switch_state_t switch_state;
  logic switch_buffer;
  logic [5:0] switch_ctu_x;
  logic [5:0] switch_ctu_y;
  logic switch_row_start;
  logic recycle;
  logic row_ready;
  logic recycle_copy;
  logic row_copy;

  logic copy_active;
  logic copy_buffer;
  logic copy_mark;
  logic [5:0] copy_column;
  logic [15:0] copy_valid;
  logic [4:0] copy_count;
  logic copy_issue;
  logic [2:0] copy_pending;
  logic [2:0][3:0] copy_index;
  logic [2:0] copy_bit;
  logic [7:0] copy_read_address;
  logic [63:0] copy_word;

  logic read_line;
  logic read_buffer;
  logic [5:0] read_block;
  logic read_visible;
  logic read_bypass;
  logic [2:0][2:0] read_macro;
  logic [2:0] read_visible_delayed;
  logic [2:0] read_bypass_delayed;
  motion_word_t bypass_word;
  motion_word_t read_word;

  logic [1:0] predictor_buffer_read;
  logic [3:0] predictor_line_read;
  logic [1:0] copy_read;
  logic [1:0] intake_write;
  logic [3:0] copy_write;

  logic [1:0] buffer_enable;
  logic [1:0] buffer_write;
  logic [1:0][7:0] buffer_address;
  logic [1:0][63:0] buffer_read_data;
  logic [3:0] line_enable;
  logic [3:0] line_write;
  logic [3:0][7:0] line_address;
  logic [3:0][63:0] line_read_data;

  // write-back register at the pin
  assign motion_ready = motion_ready_register & ~reset;
  assign motion_transfer = motion_valid & motion_ready;

  always_ff @(posedge clk) begin
    if (motion_transfer)
      writeback <= motion_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      writeback_taken <= 1'b0;
    else
      writeback_taken <= motion_transfer | writeback_waits;
  end

  // buffer of the record's ctu; in a one-ctu picture both hold it, and the older one takes it until its ctu_last
  assign writeback_blocks = rectangle(writeback.x8[2:0], writeback.y8[2:0], writeback.width8_minus1, writeback.height8_minus1);

  always_comb begin
    for (int b = 0; b < 2; b++)
      writeback_match[b] = holds[b] & (held_ctu_x[b] == writeback.x8[8:3]) & (held_ctu_y[b] == writeback.y8[8:3]);
  end

  assign writeback_held = |writeback_match;
  assign writeback_buffer = (&writeback_match) ? (complete[~newest] ? newest : ~newest) : writeback_match[1];

  // a record for the ctu whose switch still waits is held until its buffer is recycled
  assign writeback_waits = writeback_taken & ~writeback_held & (switch_state == SWITCH_RECYCLE) & (switch_ctu_x == writeback.x8[8:3]) & (switch_ctu_y == writeback.y8[8:3]);
  assign writeback_decided = writeback_taken & ~writeback_waits;

  always_ff @(posedge clk) begin
    if (reset)
      writeback_dropped_strobe <= 1'b0;
    else
      writeback_dropped_strobe <= writeback_decided & ~writeback_held;
  end

  // block writes, one a cycle, after predictor reads and copies
  assign intake_last = (intake_column == writeback.width8_minus1) & (intake_row == writeback.height8_minus1);
  assign intake_grant = intake_active & ~predictor_buffer_read[intake_buffer] & ~(copy_active & (copy_buffer == intake_buffer));
  assign intake_address = {1'b0, writeback.list, writeback.y8[2:0] + intake_row, writeback.x8[2:0] + intake_column};
  assign intake_word = {33'd0, writeback.inter, writeback.ref_idx, writeback.mv_y, writeback.mv_x};

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_active <= 1'b0;
    end else if (writeback_decided && writeback_held) begin
      intake_active <= 1'b1;
      intake_buffer <= writeback_buffer;
      intake_fresh <= pu_in_flight;
      intake_column <= 3'd0;
      intake_row <= 3'd0;
    end else begin
      if (!pu_in_flight)
        intake_fresh <= 1'b0;
      if (intake_grant && intake_last)
        intake_active <= 1'b0;
      if (intake_grant && intake_column == writeback.width8_minus1) begin
        intake_column <= 3'd0;
        intake_row <= intake_row + 3'd1;
      end else if (intake_grant) begin
        intake_column <= intake_column + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      motion_ready_register <= 1'b0;
    else
      motion_ready_register <= ~motion_transfer & ~writeback_waits & ~(writeback_decided & writeback_held) & ~(intake_active & ~(intake_grant & intake_last));
  end

  // valid bits; a write-back taken while a pu is in flight stays hidden from that pu's reads
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      fresh <= '0;
    end else begin
      if (!pu_in_flight)
        fresh <= '0;
      if (writeback_decided && writeback_held) begin
        valid[writeback_buffer][writeback.list] <= valid[writeback_buffer][writeback.list] | writeback_blocks;
        if (pu_in_flight)
          fresh[writeback_buffer][writeback.list] <= fresh[writeback_buffer][writeback.list] | writeback_blocks;
      end
      if (recycle) begin
        valid[switch_buffer] <= '0;
        fresh[switch_buffer] <= '0;
      end
    end
  end

  // ctu switch
  assign recycle = (switch_state == SWITCH_RECYCLE) & complete[switch_buffer] & ~copy_active;
  assign row_ready = (switch_state == SWITCH_ROW) & complete[~switch_buffer] & ~copy_active;
  assign recycle_copy = recycle & holds[switch_buffer] & ~copied[switch_buffer];
  assign row_copy = row_ready & holds[~switch_buffer] & ~copied[~switch_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_state <= SWITCH_IDLE;
      ctu_switch_done <= 1'b1;
    end else begin
      case (switch_state)
        SWITCH_IDLE: begin
          if (ctu_switch_strobe) begin
            switch_state <= SWITCH_RECYCLE;
            ctu_switch_done <= 1'b0;
          end
        end
        SWITCH_RECYCLE: begin
          if (recycle && switch_row_start) begin
            switch_state <= SWITCH_ROW;
          end else if (recycle) begin
            switch_state <= SWITCH_IDLE;
            ctu_switch_done <= 1'b1;
          end
        end
        SWITCH_ROW: begin
          if (row_copy) begin
            switch_state <= SWITCH_DRAIN;
          end else if (row_ready) begin
            switch_state <= SWITCH_IDLE;
            ctu_switch_done <= 1'b1;
          end
        end
        default: begin
          if (!copy_active) begin
            switch_state <= SWITCH_IDLE;
            ctu_switch_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_switch_strobe && switch_state == SWITCH_IDLE) begin
      switch_buffer <= ctu_switch_buffer;
      switch_ctu_x <= ctu_switch_ctu_x;
      switch_ctu_y <= ctu_switch_ctu_y;
      switch_row_start <= ctu_switch_row_start;
    end
  end

  // ctu held by each buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      holds <= 2'b00;
      complete <= 2'b11;
      copied <= 2'b11;
      newest <= 1'b0;
    end else begin
      if (intake_grant && intake_last && writeback.ctu_last)
        complete[intake_buffer] <= 1'b1;
      if (copy_active && copy_count[4] && copy_pending == 3'd0 && copy_mark)
        copied[copy_buffer] <= 1'b1;
      if (recycle) begin
        holds[switch_buffer] <= 1'b1;
        complete[switch_buffer] <= 1'b0;
        copied[switch_buffer] <= 1'b0;
        newest <= switch_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recycle) begin
      held_ctu_x[switch_buffer] <= switch_ctu_x;
      held_ctu_y[switch_buffer] <= switch_ctu_y;
    end
  end

  // line copy of a buffer's bottom row, only outside the predictor's read window
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_active <= 1'b0;
    end else if (recycle_copy || row_copy) begin
      copy_active <= 1'b1;
      copy_buffer <= recycle_copy ? switch_buffer : ~switch_buffer;
      copy_mark <= row_copy;
      copy_column <= recycle_copy ? held_ctu_x[switch_buffer] : held_ctu_x[~switch_buffer];
      copy_valid <= recycle_copy ? {valid[switch_buffer][1][63:56], valid[switch_buffer][0][63:56]} : {valid[~switch_buffer][1][63:56], valid[~switch_buffer][0][63:56]};
      copy_count <= 5'd0;
    end else if (copy_active && copy_count[4] && copy_pending == 3'd0) begin
      copy_active <= 1'b0;
    end else if (copy_issue) begin
      copy_count <= copy_count + 5'd1;
    end
  end

  assign copy_issue = copy_active & ~copy_count[4] & ~neighbor_read_busy;
  assign copy_read_address = {1'b0, copy_count[3], 3'd7, copy_count[2:0]};

  always_ff @(posedge clk) begin
    if (reset)
      copy_pending <= 3'd0;
    else
      copy_pending <= {copy_pending[1:0], copy_issue};
  end

  always_ff @(posedge clk) begin
    copy_index <= {copy_index[1:0], copy_count[3:0]};
    copy_bit <= {copy_bit[1:0], copy_valid[copy_count[3:0]]};
  end

  always_comb begin
    copy_word = buffer_read_data[copy_buffer];
    copy_word[30] = buffer_read_data[copy_buffer][30] & copy_bit[2];
  end

  // predictor reads
  assign read_line = neighbor_read_source[1];
  assign read_buffer = ctu_slot ^ neighbor_read_source[0];
  assign read_block = neighbor_read_address[5:0];
  assign read_visible = neighbor_read_strobe & valid[read_buffer][neighbor_read_list][read_block] & ~fresh[read_buffer][neighbor_read_list][read_block];
  assign read_bypass = neighbor_read_strobe & intake_active & ~intake_fresh & ~read_line & (read_buffer == intake_buffer) & (neighbor_read_list == writeback.list) & writeback_blocks[read_block];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      predictor_buffer_read[b] = neighbor_read_strobe & ~read_line & (read_buffer == 1'(b));
      copy_read[b] = copy_issue & (copy_buffer == 1'(b));
      intake_write[b] = intake_grant & (intake_buffer == 1'(b));
    end
    for (int m = 0; m < 4; m++) begin
      predictor_line_read[m] = neighbor_read_strobe & read_line & ({neighbor_read_list, neighbor_read_address[0]} == 2'(m));
      copy_write[m] = copy_pending[2] & ({copy_index[2][3], copy_index[2][0]} == 2'(m));
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {read_macro[1:0], read_line, read_line ? {neighbor_read_list, neighbor_read_address[0]} : {1'b0, read_buffer}};
    read_visible_delayed <= {read_visible_delayed[1:0], read_visible};
    read_bypass_delayed <= {read_bypass_delayed[1:0], read_bypass};
    if (read_bypass_delayed[0])
      bypass_word <= intake_word;
  end

  // the record still being written answers for its own blocks
  always_comb begin
    if (read_macro[2][2])
      read_word = line_read_data[read_macro[2][1:0]];
    else
      read_word = buffer_read_data[read_macro[2][0]];
    if (read_bypass_delayed[2]) begin
      neighbor_read_data = bypass_word;
    end else begin
      neighbor_read_data = read_word;
      if (!read_macro[2][2])
        neighbor_read_data.inter = read_word.inter & read_visible_delayed[2];
    end
  end

  // memories
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_enable[b] = predictor_buffer_read[b] | copy_read[b] | intake_write[b];
      buffer_write[b] = intake_write[b];
      if (predictor_buffer_read[b])
        buffer_address[b] = {1'b0, neighbor_read_list, read_block};
      else if (copy_read[b])
        buffer_address[b] = copy_read_address;
      else
        buffer_address[b] = intake_address;
    end
    for (int m = 0; m < 4; m++) begin
      line_enable[m] = predictor_line_read[m] | copy_write[m];
      line_write[m] = copy_write[m] & ~predictor_line_read[m];
      line_address[m] = predictor_line_read[m] ? neighbor_read_address[8:1] : {copy_column, copy_index[2][2:1]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : buffers
    fme_sram_256x64 u_buffer (
      .clk(clk),
      .enable(buffer_enable[b]),
      .write(buffer_write[b]),
      .address(buffer_address[b]),
      .write_data(intake_word),
      .read_data(buffer_read_data[b])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : lines
    fme_sram_256x64 u_line (
      .clk(clk),
      .enable(line_enable[m]),
      .write(line_write[m]),
      .address(line_address[m]),
      .write_data(copy_word),
      .read_data(line_read_data[m])
    );
  end

endmodule
