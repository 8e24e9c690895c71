module fme_collocated_buffer (
  input  logic clk,
  input  logic reset,

  input  logic col_valid,
  output logic col_ready,
  input  logic [127:0] col_data,

  output logic [1:0] collocated_filled,
  input  logic collocated_release_strobe,
  input  logic collocated_release_slot,

  input  logic collocated_read_strobe,
  input  logic [5:0] collocated_read_address,
  output logic [63:0] collocated_read_data
);

  logic ready;
  logic transfer;
  logic [127:0] beat;
  logic fill_slot;
  logic [3:0] fill_beat;
  logic write_slot;
  logic [3:0] write_beat;
  logic write_low;
  logic write_high;
  logic [5:0] write_address;
  logic [63:0] write_data;

  assign col_ready = ready & ~reset;
  assign transfer = col_valid & col_ready;

  // beat register at the pin
  always_ff @(posedge clk) begin
    if (transfer) begin
      beat <= col_data;
      write_slot <= fill_slot;
      write_beat <= fill_beat;
    end
  end

  // position of the next beat
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 1'b0;
      fill_beat <= 4'd0;
    end else if (transfer) begin
      fill_beat <= fill_beat + 4'd1;
      if (fill_beat == 4'd15)
        fill_slot <= ~fill_slot;
    end
  end

  // each beat takes two write cycles, so ready falls after every transfer
  always_ff @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else if (transfer)
      ready <= 1'b0;
    else
      ready <= ~collocated_filled[fill_slot];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= transfer;
      write_high <= write_low;
    end
  end

  // slot presence
  always_ff @(posedge clk) begin
    if (reset) begin
      collocated_filled <= 2'b00;
    end else begin
      if (collocated_release_strobe)
        collocated_filled[collocated_release_slot] <= 1'b0;
      if (write_high && write_beat == 4'd15)
        collocated_filled[write_slot] <= 1'b1;
    end
  end

  assign write_address = {write_slot, write_beat, write_high};
  assign write_data = write_high ? beat[127:64] : beat[63:0];

  fme_regfile_64x64 u_memory (
    .clk(clk),
    .read_enable(collocated_read_strobe),
    .read_address(collocated_read_address),
    .read_data(collocated_read_data),
    .write_enable(write_low | write_high),
    .write_address(write_address),
    .write_data(write_data)
  );

endmodule
