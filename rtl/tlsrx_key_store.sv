module tlsrx_key_store
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // checker reads
  input  logic         key_req,
  input  logic [7:0]   key_flow,
  output logic         key_valid,
  output logic [255:0] key_data,
  output logic [127:0] iv_data,
  output logic [127:0] hash_data,

  // firmware commands, targets 1 to 4
  input  logic         store_valid,
  output logic         store_ready,
  input  logic         store_write,
  input  logic [2:0]   store_target,
  input  logic [7:0]   store_flow,
  input  logic [127:0] store_wdata,
  output logic         store_done,
  output logic [127:0] store_rdata
);

  assign key_valid = 1'b0;
  assign key_data = 256'd0;
  assign iv_data = 128'd0;
  assign hash_data = 128'd0;
  assign store_ready = 1'b0;
  assign store_done = 1'b0;
  assign store_rdata = 128'd0;

endmodule
