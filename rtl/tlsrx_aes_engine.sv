module tlsrx_aes_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] key,
  input  logic         key_256,
  input  logic [127:0] block_in,
  output logic         busy,
  output logic         done,
  output logic [127:0] block_out
);

  assign busy = 1'b0;
  assign done = 1'b0;
  assign block_out = 128'd0;

endmodule
