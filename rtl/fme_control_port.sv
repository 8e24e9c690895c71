module fme_control_port (
  input  logic        clk_ctl,
  input  logic        reset_ctl,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  input  logic        clk_core,
  input  logic        reset_core,
  output logic        access_strobe,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_pin;
  logic        write_pin;
  logic [7:0]  address_pin;
  logic [31:0] write_data_pin;
  logic        request;
  logic        acknowledge;
  logic        forward;
  logic        complete;
  logic        core_acknowledge;
  logic        core_acknowledge_synced;
  logic        request_synced;

  // port registers
  always_ff @(posedge clk_ctl) begin
    request_pin <= ctl_req;
    write_pin <= ctl_write;
    address_pin <= ctl_addr;
    write_data_pin <= ctl_wdata;
  end

  // The acknowledge synchronizer is kept out of the control reset, so that after a control reset
  // the front end still waits for the core to finish an access that the reset cut short.
  fme_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (clk_ctl),
    .reset   (1'b0),
    .data_in (core_acknowledge),
    .data_out(core_acknowledge_synced)
  );

  // front end handshake
  assign forward = request_pin & ~request & ~acknowledge & ~core_acknowledge_synced;
  assign complete = request & core_acknowledge_synced;

  always_ff @(posedge clk_ctl) begin
    if (reset_ctl) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= forward | (request & ~complete);
      acknowledge <= complete | (acknowledge & request_pin);
    end
  end

  // access held for the core
  always_ff @(posedge clk_ctl) begin
    if (forward) begin
      access_write <= write_pin;
      access_address <= address_pin;
      access_write_data <= write_data_pin;
    end
  end

  // read data, cleared by the control reset so that no output is unknown
  always_ff @(posedge clk_ctl) begin
    if (reset_ctl) begin
      ctl_rdata <= '0;
    end else if (complete) begin
      ctl_rdata <= access_read_data;
    end
  end

  assign ctl_ack = acknowledge & ~reset_ctl;

  // core side
  fme_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk_core),
    .reset   (reset_core),
    .data_in (request),
    .data_out(request_synced)
  );

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      access_strobe <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      access_strobe <= request_synced & ~core_acknowledge & ~access_strobe;
      core_acknowledge <= access_strobe | (core_acknowledge & request_synced);
    end
  end

endmodule
