module fme_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_read_data;

  // input registers beside the macro
  always_ff @(posedge clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // both ports run on the core clock
  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable_q),
    .raddr_in (read_address_q),
    .rdata_out(macro_read_data),
    .wclk     (clk),
    .wen_in   (write_enable_q),
    .waddr_in (write_address_q),
    .wdata_in (write_data_q),
    .wmask_in ({64{1'b1}})
  );

  // read data register
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
