module fme_registers
  import fme_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        access_strobe,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  input  logic [1:0]  bank_in_use,
  input  logic        active_bank,
  output config_t     configuration,
  input  logic        result_strobe,
  input  logic        turnaround_strobe,
  input  logic [7:0]  turnaround_cycles,
  input  logic        pu_cycles_strobe,
  input  logic [9:0]  pu_cycles,
  input  logic        writeback_dropped_strobe,
  input  logic        pu_in_flight
);

  localparam logic [31:0] IDENTIFIER = 32'h464D4501;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_TURNAROUND_MAX = 8'h03;
  localparam logic [7:0] ADDRESS_PU_CYCLES_MAX = 8'h04;
  localparam logic [7:0] ADDRESS_LANES = 8'h05;
  localparam logic [7:0] ADDRESS_BANK_SELECT = 8'h10;

  localparam logic [4:0] OFFSET_LAMBDA = 5'h00;
  localparam logic [4:0] OFFSET_QP = 5'h01;
  localparam logic [4:0] OFFSET_PICTURE_WIDTH = 5'h02;
  localparam logic [4:0] OFFSET_SLICE_START = 5'h03;
  localparam logic [4:0] OFFSET_DISTANCE_L0 = 5'h04;
  localparam logic [4:0] OFFSET_DISTANCE_L1 = 5'h05;
  localparam logic [4:0] OFFSET_COL_DISTANCE_L0 = 5'h06;
  localparam logic [4:0] OFFSET_COL_DISTANCE_L1 = 5'h07;
  localparam logic [4:0] OFFSET_RATE_MVD = 5'h08;
  localparam logic [4:0] OFFSET_RATE_MVP = 5'h09;

  // bank register as read
  function automatic logic [31:0] bank_read(input config_t values, input logic [4:0] offset);
    case (offset)
      OFFSET_LAMBDA: bank_read = {16'd0, values.lambda};
      OFFSET_QP: bank_read = {26'd0, values.qp};
      OFFSET_PICTURE_WIDTH: bank_read = {19'd0, values.picture_width};
      OFFSET_SLICE_START: bank_read = {18'd0, values.slice_ctu_y, 2'b00, values.slice_ctu_x};
      OFFSET_DISTANCE_L0: bank_read = values.current_distance[3:0];
      OFFSET_DISTANCE_L1: bank_read = values.current_distance[7:4];
      OFFSET_COL_DISTANCE_L0: bank_read = values.collocated_distance[3:0];
      OFFSET_COL_DISTANCE_L1: bank_read = values.collocated_distance[7:4];
      OFFSET_RATE_MVD: bank_read = {values.greater1_cost1, values.greater1_cost0, values.greater0_cost1, values.greater0_cost0};
      OFFSET_RATE_MVP: bank_read = {16'd0, values.predictor_flag_cost1, values.predictor_flag_cost0};
      default: bank_read = 32'd0;
    endcase
  endfunction

  config_t     bank [2];
  logic        bank_access;
  logic        bank_register;
  logic        bank_number;
  logic [4:0]  bank_offset;
  logic        bank_write;
  logic        bank_write_dropped;
  logic        read_strobe;
  logic        status_write;
  logic [2:0]  sticky;
  logic [31:0] result_count;
  logic [7:0]  turnaround_max;
  logic [9:0]  pu_cycles_max;
  logic [31:0] read_value;

  // access decode
  assign bank_access = access_address[7:6] == 2'b01;
  assign bank_number = access_address[5];
  assign bank_offset = access_address[4:0];
  assign bank_register = bank_access & (bank_offset <= OFFSET_RATE_MVP);
  assign bank_write = access_strobe & access_write & bank_register & ~bank_in_use[bank_number];
  assign bank_write_dropped = access_strobe & access_write & bank_register & bank_in_use[bank_number];
  assign read_strobe = access_strobe & ~access_write;
  assign status_write = access_strobe & access_write & (access_address == ADDRESS_STATUS);

  // configuration banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        bank[b] <= '0;
      end else if (bank_write & (bank_number == 1'(b))) begin
        case (bank_offset)
          OFFSET_LAMBDA: bank[b].lambda <= access_write_data[15:0];
          OFFSET_QP: bank[b].qp <= access_write_data[5:0];
          OFFSET_PICTURE_WIDTH: bank[b].picture_width <= access_write_data[12:0];
          OFFSET_SLICE_START: begin
            bank[b].slice_ctu_x <= access_write_data[5:0];
            bank[b].slice_ctu_y <= access_write_data[13:8];
          end
          OFFSET_DISTANCE_L0: bank[b].current_distance[3:0] <= access_write_data;
          OFFSET_DISTANCE_L1: bank[b].current_distance[7:4] <= access_write_data;
          OFFSET_COL_DISTANCE_L0: bank[b].collocated_distance[3:0] <= access_write_data;
          OFFSET_COL_DISTANCE_L1: bank[b].collocated_distance[7:4] <= access_write_data;
          OFFSET_RATE_MVD: begin
            bank[b].greater0_cost0 <= access_write_data[7:0];
            bank[b].greater0_cost1 <= access_write_data[15:8];
            bank[b].greater1_cost0 <= access_write_data[23:16];
            bank[b].greater1_cost1 <= access_write_data[31:24];
          end
          default: begin
            bank[b].predictor_flag_cost0 <= access_write_data[7:0];
            bank[b].predictor_flag_cost1 <= access_write_data[15:8];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    configuration <= bank[active_bank];
  end

  // sticky status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= '0;
    end else begin
      sticky[0] <= (sticky[0] & ~(status_write & access_write_data[0])) | (bank_write_dropped & ~bank_number);
      sticky[1] <= (sticky[1] & ~(status_write & access_write_data[1])) | (bank_write_dropped & bank_number);
      sticky[2] <= (sticky[2] & ~(status_write & access_write_data[2])) | writeback_dropped_strobe;
    end
  end

  // performance registers, a sample in the cycle of a clearing read counts after it
  always_ff @(posedge clk) begin
    if (reset) begin
      result_count <= '0;
      turnaround_max <= '0;
      pu_cycles_max <= '0;
    end else begin
      if (result_strobe) begin
        result_count <= result_count + 32'd1;
      end
      if (read_strobe & (access_address == ADDRESS_TURNAROUND_MAX)) begin
        turnaround_max <= turnaround_strobe ? turnaround_cycles : 8'd0;
      end else if (turnaround_strobe & (turnaround_cycles > turnaround_max)) begin
        turnaround_max <= turnaround_cycles;
      end
      if (read_strobe & (access_address == ADDRESS_PU_CYCLES_MAX)) begin
        pu_cycles_max <= pu_cycles_strobe ? pu_cycles : 10'd0;
      end else if (pu_cycles_strobe & (pu_cycles > pu_cycles_max)) begin
        pu_cycles_max <= pu_cycles;
      end
    end
  end

  // read data, held until the next access
  always_comb begin
    if (bank_access) begin
      read_value = bank_read(bank[bank_number], bank_offset);
    end else begin
      case (access_address)
        ADDRESS_ID: read_value = IDENTIFIER;
        ADDRESS_STATUS: read_value = {23'd0, pu_in_flight, 2'b00, bank_in_use, 1'b0, sticky};
        ADDRESS_RESULT_COUNT: read_value = result_count;
        ADDRESS_TURNAROUND_MAX: read_value = {24'd0, turnaround_max};
        ADDRESS_PU_CYCLES_MAX: read_value = {22'd0, pu_cycles_max};
        ADDRESS_LANES: read_value = 32'(LANES);
        ADDRESS_BANK_SELECT: read_value = {31'd0, active_bank};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_strobe) begin
      access_read_data <= read_value;
    end
  end

endmodule
