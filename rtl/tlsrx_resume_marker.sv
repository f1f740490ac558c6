module tlsrx_resume_marker
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

endmodule
