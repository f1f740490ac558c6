module tlsrx_candidate_tracker
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // beat and merged flow state at S2
  input  logic                   s2_valid,
  input  logic [127:0]           s2_data,
  input  logic [4:0]             s2_bytes,
  input  logic                   s2_first,
  input  logic                   s2_loss,
  input  logic [7:0]             s2_flow,
  input  logic [31:0]            s2_seq,
  input  logic                   s2_last,
  input  context_t               s2_context,
  input  slot_t [SLOTS-1:0]      s2_slots,

  // header search results at S3
  input  logic [19:0]            s3_match,
  input  logic [19:0]            s3_complete,
  input  logic [19:0][15:0]      s3_length,
  input  logic [19:0][7:0]       s3_type,
  input  logic [11:0]            s3_straddle,

  // live flow registers
  output logic                   live_valid,
  output logic [7:0]             live_flow,
  output context_t               live_context,
  output slot_t [SLOTS-1:0]      live_slots,

  // requests applied to the live flow
  input  logic                   req_issue,
  input  logic [2:0]             req_op,
  input  logic [3:0]             req_slot,
  input  logic [63:0]            req_seq,
  input  logic [127:0]           req_word,
  output logic                   req_done,
  output logic                   req_error,
  output logic                   check_alive,
  input  logic                   rewrite_valid,
  input  logic [7:0]             rewrite_flow,

  // tag checker
  output logic                   chk_start,
  output logic [7:0]             chk_flow,
  output logic [3:0]             chk_slot,
  output logic [31:0]            chk_hdr_pos,
  output logic [7:0]             chk_type,
  output logic [15:0]            chk_length,
  output logic                   chk_tls13,
  output logic [63:0]            chk_base_seq,
  output logic [31:0]            chk_lost_bytes,
  output logic [14:0]            chk_last_len,
  output logic [7:0]             chk_count,
  output logic [1:0]             chk_retry,
  output logic [31:0]            chk_anchor,
  input  logic                   chk_ready,
  input  logic                   chk_busy,
  input  logic [7:0]             chk_owner,
  output logic                   chk_cancel,
  output logic                   chk_refused,

  // beat and record state at S3, to the resume marker
  output logic                   mark_valid,
  output logic [127:0]           mark_data,
  output logic [4:0]             mark_bytes,
  output logic [7:0]             mark_flow,
  output logic [31:0]            mark_seq,
  output logic                   mark_last,
  output logic                   mark_track,
  output logic                   mark_skip,
  output logic                   mark_split,
  output logic [15:0]            mark_distance,
  output logic [14:0]            mark_rec_len,
  output logic [63:0]            mark_rec_seq
);

endmodule
