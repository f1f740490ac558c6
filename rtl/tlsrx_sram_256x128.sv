module tlsrx_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // the macro draws clock power on every edge, with or without ce_in
  tlsrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
