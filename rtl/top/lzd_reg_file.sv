module lzd_reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // core state seen through synchronizers
  input  logic         core_alive,
  input  logic [3:0]   slice_busy,
  input  logic         draining,
  output logic         irq_enable,

  // command queue, write side
  output logic         command_push,
  output logic [129:0] command_data,
  input  logic         command_full,
  input  logic [3:0]   command_level,

  // completion queue, read side
  output logic         completion_pop,
  input  logic         completion_empty,
  input  logic [38:0]  completion_head,
  input  logic [3:0]   completion_level
);

  import lzd_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_SRC_LO = 16'h0010;
  localparam logic [15:0] ADDR_SRC_HI = 16'h0014;
  localparam logic [15:0] ADDR_SRC_LEN = 16'h0018;
  localparam logic [15:0] ADDR_DST_LO = 16'h001C;
  localparam logic [15:0] ADDR_DST_HI = 16'h0020;
  localparam logic [15:0] ADDR_DST_LEN = 16'h0024;
  localparam logic [15:0] ADDR_TAG = 16'h0028;
  localparam logic [15:0] ADDR_PUSH = 16'h002C;
  localparam logic [15:0] ADDR_COMP_HEAD = 16'h0030;
  localparam logic [15:0] ADDR_COMP_BYTES = 16'h0034;
  localparam logic [15:0] ADDR_COMP_POP = 16'h0038;

  localparam logic [31:0] ID_VALUE = 32'h4C5A_4431;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'd8, 4'd8, 4'(SLICES), 4'(LIT_STATES)};

  logic        ack;
  logic        transfer;
  logic        write;
  logic [31:0] read_value;

  logic [31:0] source_low;
  logic [7:0]  source_high;
  logic [16:0] source_length;
  logic [31:0] destination_low;
  logic [7:0]  destination_high;
  logic [16:0] destination_length;
  logic [15:0] tag;

  logic        core_reset_flag;
  logic        push_dropped_flag;
  logic        core_alive_before;
  logic        push_request;
  logic [31:0] status_value;

  // ack one cycle after the request, never twice in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= reg_req && !ack;
    end
  end

  assign reg_ack = ack && rst_n;
  assign transfer = reg_req && ack;
  assign write = transfer && reg_we;

  // staged descriptor
  lzd_data_reg #(.WIDTH(32), .RESET(1'b1)) u_source_low (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write && reg_addr == ADDR_SRC_LO),
    .d(reg_wdata),
    .q(source_low)
  );

  lzd_data_reg #(.WIDTH(32), .RESET(1'b1)) u_destination_low (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write && reg_addr == ADDR_DST_LO),
    .d(reg_wdata),
    .q(destination_low)
  );

  lzd_data_reg #(.WIDTH(17), .RESET(1'b1)) u_source_length (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write && reg_addr == ADDR_SRC_LEN),
    .d(reg_wdata[16:0]),
    .q(source_length)
  );

  lzd_data_reg #(.WIDTH(17), .RESET(1'b1)) u_destination_length (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write && reg_addr == ADDR_DST_LEN),
    .d(reg_wdata[16:0]),
    .q(destination_length)
  );

  lzd_data_reg #(.WIDTH(16), .RESET(1'b1)) u_tag (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write && reg_addr == ADDR_TAG),
    .d(reg_wdata[15:0]),
    .q(tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_high <= 8'd0;
      destination_high <= 8'd0;
      irq_enable <= 1'b0;
    end else begin
      if (write && reg_addr == ADDR_SRC_HI) begin
        source_high <= reg_wdata[7:0];
      end
      if (write && reg_addr == ADDR_DST_HI) begin
        destination_high <= reg_wdata[7:0];
      end
      if (write && reg_addr == ADDR_CTRL) begin
        irq_enable <= reg_wdata[0];
      end
    end
  end

  // command push
  assign push_request = write && reg_addr == ADDR_PUSH;
  assign command_push = push_request && core_alive && !command_full;
  assign command_data = {tag, destination_length, destination_high, destination_low,
                         source_length, source_high, source_low};

  // completion pop
  assign completion_pop = write && reg_addr == ADDR_COMP_POP && !completion_empty;

  // sticky status bits, a set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive_before <= 1'b0;
      core_reset_flag <= 1'b0;
      push_dropped_flag <= 1'b0;
    end else begin
      core_alive_before <= core_alive;
      core_reset_flag <= (core_reset_flag && !(write && reg_addr == ADDR_STATUS && reg_wdata[8]))
                         || (core_alive_before && !core_alive);
      push_dropped_flag <= (push_dropped_flag && !(write && reg_addr == ADDR_STATUS && reg_wdata[9]))
                           || (push_request && !command_push);
    end
  end

  assign status_value = {16'd0, slice_busy, core_alive, draining, push_dropped_flag, core_reset_flag,
                         completion_level, 4'd8 - command_level};

  // read data, sampled in the cycle before the ack
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CTRL: read_value = {31'd0, irq_enable};
      ADDR_STATUS: read_value = status_value;
      ADDR_SRC_LO: read_value = source_low;
      ADDR_SRC_HI: read_value = {24'd0, source_high};
      ADDR_SRC_LEN: read_value = {15'd0, source_length};
      ADDR_DST_LO: read_value = destination_low;
      ADDR_DST_HI: read_value = {24'd0, destination_high};
      ADDR_DST_LEN: read_value = {15'd0, destination_length};
      ADDR_TAG: read_value = {16'd0, tag};
      ADDR_COMP_HEAD: read_value = completion_empty ? 32'd0 :
                                   {1'b1, 3'd0, completion_head[38:35], 2'd0, completion_head[34:33],
                                    4'd0, completion_head[32:17]};
      ADDR_COMP_BYTES: read_value = completion_empty ? 32'd0 : {15'd0, completion_head[16:0]};
      default: read_value = 32'd0;
    endcase
  end

  lzd_data_reg #(.WIDTH(32)) u_read_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(reg_req && !ack),
    .d(reg_we ? 32'd0 : read_value),
    .q(reg_rdata)
  );

endmodule
