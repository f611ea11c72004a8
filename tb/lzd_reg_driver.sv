`timescale 1ns/1ps

module lzd_reg_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam int ACK_TIMEOUT = 64;

  int errors = 0;
  int transfers = 0;
  bit ack_seen = 0;
  realtime last_ack_time = 0;

  initial begin
    req = 0;
    we = 0;
    addr = 0;
    wdata = 0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t register port: %s", $realtime, message);
  endfunction

  bit          request = 0;
  bit          request_write = 0;
  logic [15:0] request_addr = 0;
  logic [31:0] request_data = 0;
  logic [31:0] response_data = 0;
  bit          response_done = 0;

  // one transfer; done is 0 when a cfg reset ended it
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit done);
    if (request) begin
      fail("two transfers started at once");
    end
    request_write = write;
    request_addr = address;
    request_data = data;
    request = 1;
    wait (!request);
    read_data = response_data;
    done = response_done;
  endtask

  // outputs change 10 ps after a clock edge, so the design samples them a full cycle later in every simulator
  initial begin
    int waited;
    forever begin
      wait (request);
      response_done = 0;
      response_data = 0;
      #0.01;
      req = 1;
      we = request_write;
      addr = request_addr;
      wdata = request_data;
      waited = 0;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          break;
        end
        if (ack) begin
          response_data = rdata;
          last_ack_time = $realtime;
          response_done = 1;
          transfers++;
          break;
        end
        waited++;
        if (waited > ACK_TIMEOUT) begin
          fail($sformatf("no reg_ack within %0d cycles for %s of 0x%h", ACK_TIMEOUT,
                         request_write ? "write" : "read", request_addr));
          break;
        end
      end
      #0.01;
      req = 0;
      we = $urandom_range(1, 0);
      addr = 16'($urandom);
      wdata = $urandom;
      request = 0;
    end
  end

  // protocol checks
  always @(posedge clk) begin
    if (ack && !req) begin
      fail("reg_ack without reg_req");
    end
    if (ack && ack_seen) begin
      fail("reg_ack in two consecutive cycles");
    end
    if (ack && !rst_n) begin
      fail("reg_ack while cfg_rst_n is asserted");
    end
    if (ack && we && rdata !== 32'd0) begin
      fail($sformatf("reg_rdata %h in the acknowledge of a write to 0x%h", rdata, addr));
    end
    ack_seen <= ack;
  end

endmodule
