module tlsrx_front_end_buffer_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] buffer_count,
  input logic [3:0] first_beats,
  input logic       in_ready,
  input logic       applying
);

  logic       reset_seen = 1'b0;
  logic [3:0] first_count;
  logic [3:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign first_count = 4'(first_beats[0]) + 4'(first_beats[1]) + 4'(first_beats[2]) + 4'(first_beats[3]);
  assign held = 4'(buffer_count) + first_count;

  // the registers start from any value, so nothing is claimed before the first reset
  always_comb begin
    if (reset_seen) begin
      never_three: assert (buffer_count != 2'd3);
      held_at_most_three: assert (held <= 4'd3);
      ready_leaves_room: assert (!in_ready || held <= 4'd2);
      apply_after_empty: assert (!applying || buffer_count <= 2'd1);
    end
  end

endmodule

bind tlsrx_front_end tlsrx_front_end_buffer_check u_buffer_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .buffer_count (buffer_count),
  .first_beats  ({s3_valid && s3_first, s2_valid_q && s2_first_q, s1_valid && s1_first, s0_valid && s0_first}),
  .in_ready     (in_ready_q),
  .applying     (request_state == REQUEST_APPLY)
);
