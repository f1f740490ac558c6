module tlsrx_resume_marker
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // beat and record state at S3
  input  logic                   mark_valid,
  input  logic [127:0]           mark_data,
  input  logic [4:0]             mark_bytes,
  input  logic [7:0]             mark_flow,
  input  logic [31:0]            mark_seq,
  input  logic                   mark_last,
  input  logic                   mark_track,
  input  logic                   mark_skip,
  input  logic                   mark_split,
  input  logic [15:0]            mark_distance,
  input  logic [14:0]            mark_rec_len,
  input  logic [63:0]            mark_rec_seq,

  // tap to the tag checker at S4
  output logic                   tap_valid,
  output logic [7:0]             tap_flow,
  output logic [31:0]            tap_seq,
  output logic [4:0]             tap_bytes,
  output logic [127:0]           tap_data,

  // resume event
  output logic                   resume_valid,
  output logic [7:0]             resume_flow,

  // egress port
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,
  output logic [4:0]             out_bytes,
  output logic [7:0]             out_flow,
  output logic                   out_last,
  output logic [14:0]            out_rec_offset,
  output logic                   out_decrypt,
  output logic                   out_split,
  output logic [3:0]             out_split_lane,
  output logic                   out_split_decrypt,
  output logic [63:0]            out_rec_seq,
  output logic                   out_resume,
  output logic                   egress_take
);

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic [7:0]   flow;
    logic         last;
    logic [14:0]  rec_offset;
    logic         decrypt;
    logic         split;
    logic [3:0]   split_lane;
    logic         split_decrypt;
    logic [63:0]  rec_seq;
    logic         resume;
  } egress_t;

  // S4
  logic               s4_valid;
  logic [127:0]       s4_data;
  logic [4:0]         s4_bytes;
  logic [7:0]         s4_flow;
  logic [31:0]        s4_seq;
  logic               s4_last;
  logic               s4_track;
  logic               s4_skip;
  logic               s4_split;
  logic [15:0]        s4_distance;
  logic [14:0]        s4_rec_len;
  logic [63:0]        s4_rec_seq;
  logic               s4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= mark_valid;
    end
  end

  tlsrx_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (mark_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_data <= mark_data;
    s4_bytes <= mark_bytes;
    s4_flow <= mark_flow;
    s4_seq <= mark_seq;
    s4_last <= mark_last;
    s4_track <= mark_track;
    s4_skip <= mark_skip;
    s4_split <= mark_split;
    s4_distance <= mark_distance;
    s4_rec_len <= mark_rec_len;
    s4_rec_seq <= mark_rec_seq;
  end

  assign tap_valid = s4_valid;
  assign tap_flow = s4_flow;
  assign tap_seq = s4_seq;
  assign tap_bytes = s4_bytes;
  assign tap_data = s4_data;

  // record fields of lane 0 and of a header in the beat
  logic               lane0_in_next;
  logic               at_boundary;
  logic [14:0]        lane0_offset;
  logic [63:0]        lane0_seq;
  egress_t            marked;

  // A distance of 0 or less means that lane 0 belongs to the record whose
  // header starts at the boundary, at most 4 bytes back.
  assign lane0_in_next = s4_distance[15] || s4_distance == 16'd0;
  assign at_boundary = s4_distance == 16'd0;
  assign lane0_offset = lane0_in_next ? 15'(-s4_distance) : s4_rec_len - s4_distance[14:0];
  assign lane0_seq = lane0_in_next ? s4_rec_seq : s4_rec_seq - 64'd1;

  always_comb begin
    marked.data = s4_data;
    marked.bytes = s4_bytes;
    marked.flow = s4_flow;
    marked.last = s4_last;
    marked.decrypt = s4_track && (at_boundary || !s4_skip);
    marked.split = s4_track && s4_split;
    marked.split_lane = marked.split ? s4_distance[3:0] : 4'd0;
    marked.split_decrypt = marked.split;
    marked.resume = marked.split && s4_skip;
    marked.rec_offset = marked.decrypt ? lane0_offset : 15'd0;
    if (marked.split) begin
      marked.rec_seq = s4_rec_seq;
    end else if (marked.decrypt) begin
      marked.rec_seq = lane0_seq;
    end else begin
      marked.rec_seq = 64'd0;
    end
  end

  // S5
  logic               s5_valid;
  egress_t            s5_beat;
  logic               s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  tlsrx_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_beat <= marked;
  end

  assign resume_valid = s5_valid && s5_beat.resume;
  assign resume_flow = s5_beat.flow;

  // S6 and the egress buffer
  egress_t            head;
  logic               head_valid;

  tlsrx_egress_buffer #(
    .WIDTH ($bits(egress_t)),
    .DEPTH (EGRESS_DEPTH)
  ) u_egress_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (s5_valid),
    .push_data  (s5_beat),
    .head_valid (head_valid),
    .head_data  (head),
    .head_ready (out_ready && rst_n)
  );

  // closed from the cycle after the edge that samples rst_core_n low
  assign out_valid = head_valid && rst_n;
  assign out_data = head.data;
  assign out_bytes = head.bytes;
  assign out_flow = head.flow;
  assign out_last = head.last;
  assign out_rec_offset = head.rec_offset;
  assign out_decrypt = head.decrypt;
  assign out_split = head.split;
  assign out_split_lane = head.split_lane;
  assign out_split_decrypt = head.split_decrypt;
  assign out_rec_seq = head.rec_seq;
  assign out_resume = head.resume;
  assign egress_take = out_valid && out_ready;

endmodule
