module tlsrx_clock_divider (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic clk_cfg,
  output logic cfg_phase
);

  logic enable;

  // held open during a joint reset so that clk_cfg registers see their reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n && !rst_cfg_n) begin
      enable <= 1'b1;
    end else begin
      enable <= !enable;
    end
  end

  // the first clk_cfg edge after rst_cfg_n rises is left unmarked, because the clk_cfg
  // registers leave their reset only at that edge
  logic cfg_released;

  always_ff @(posedge clk_core) begin
    cfg_released <= rst_cfg_n;
    cfg_phase <= rst_cfg_n && cfg_released && !enable;
  end

  tlsrx_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

endmodule
