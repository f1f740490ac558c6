module tlsrx_cfg_regs
  import tlsrx_pkg::*;
(
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         clk_core,
  input  logic         rst_core_n,

  // axi4-lite slave on clk_cfg
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // status from the clk_core domain
  input  logic         core_ready,
  input  logic [2:0]   evt_level,

  // flow pipeline requests, targets 0 and 5
  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [1:0]   fw_op,
  output logic [7:0]   fw_flow,
  output logic [127:0] fw_wdata,
  input  logic         fw_done,
  input  logic         fw_error,
  input  logic [127:0] fw_rdata,

  // key store requests, targets 1 to 4
  output logic         store_valid,
  input  logic         store_ready,
  output logic         store_write,
  output logic [2:0]   store_target,
  output logic [7:0]   store_flow,
  output logic [127:0] store_wdata,
  input  logic         store_done,
  input  logic [127:0] store_rdata
);

  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_bresp = 2'd0;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = 32'd0;
  assign axi_rresp = 2'd0;
  assign fw_valid = 1'b0;
  assign fw_op = 2'd0;
  assign fw_flow = 8'd0;
  assign fw_wdata = 128'd0;
  assign store_valid = 1'b0;
  assign store_write = 1'b0;
  assign store_target = 3'd0;
  assign store_flow = 8'd0;
  assign store_wdata = 128'd0;

endmodule
