module tlsrx_tag_checker_fold_check (
  input logic clk,
  input logic rst_n,
  input logic streaming,
  input logic folding,
  input logic beat_valid,
  input logic stage_valid,
  input logic fold_launch
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the registers start from any value, so nothing is claimed before the first reset
  always_comb begin
    if (reset_seen) begin
      beat_only_streaming: assert (!beat_valid || streaming);
      fold_stage_idle: assert (!folding || !stage_valid);
      fold_launched: assert (!folding || fold_launch);
    end
  end

endmodule

bind tlsrx_tag_checker tlsrx_tag_checker_fold_check u_fold_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .streaming   (phase == PHASE_STREAM),
  .folding     (phase == PHASE_FOLD),
  .beat_valid  (beat_valid),
  .stage_valid (stage_valid),
  .fold_launch (launch && !ghash_emit)
);
