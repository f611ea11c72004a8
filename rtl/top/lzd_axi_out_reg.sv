module lzd_axi_out_reg #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             up_valid,
  output logic             up_ready,
  input  logic [WIDTH-1:0] up_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  // A skid register stands behind the port register. The ready input
  // reaches only the two valid flops and the port bank's clock gate.
  logic             port_full;
  logic             skid_full;
  logic [WIDTH-1:0] skid_data;
  logic             port_load;

  assign port_load = !port_full || port_ready;
  assign up_ready = !skid_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (port_load) begin
        port_full <= skid_full || up_valid;
      end
      if (skid_full) begin
        if (port_load) begin
          skid_full <= 1'b0;
        end
      end else if (up_valid && !port_load) begin
        skid_full <= 1'b1;
      end
    end
  end

  lzd_data_reg #(.WIDTH(WIDTH)) u_port_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(port_load),
    .d(skid_full ? skid_data : up_data),
    .q(port_data)
  );

  lzd_data_reg #(.WIDTH(WIDTH)) u_skid_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(!skid_full),
    .d(up_data),
    .q(skid_data)
  );

  // handshake output off while in reset
  assign port_valid = port_full && port_rst_n;

endmodule
