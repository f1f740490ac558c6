module tlsrx_front_end
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ingress port
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,
  input  logic [4:0]             in_bytes,
  input  logic [7:0]             in_flow,
  input  logic [31:0]            in_seq,
  input  logic                   in_loss,
  input  logic                   in_last,
  output logic                   core_ready,

  // beat at S2, to the header search
  output logic                   s2_valid,
  output logic [127:0]           s2_data,
  output logic [4:0]             s2_bytes,
  output logic                   s2_first,
  output logic                   s2_loss,
  output logic                   s2_tls13,
  output logic [11:0]            s2_straddle_in,

  // beat and merged flow state at S2, to the tracker
  output logic [7:0]             s2_flow,
  output logic [31:0]            s2_seq,
  output logic                   s2_last,
  output context_t               s2_context,
  output slot_t [SLOTS-1:0]      s2_slots,

  // live flow registers in the tracker
  input  logic                   live_valid,
  input  logic [7:0]             live_flow,
  input  context_t               live_context,
  input  slot_t [SLOTS-1:0]      live_slots,

  // requests applied to the live flow
  output logic                   req_issue,
  output logic [2:0]             req_op,
  output logic [3:0]             req_slot,
  output logic [63:0]            req_seq,
  output logic [127:0]           req_word,
  input  logic                   req_done,
  input  logic                   req_error,
  input  logic                   check_alive,
  output logic                   rewrite_valid,
  output logic [7:0]             rewrite_flow,

  // egress credit
  input  logic                   egress_take,

  // tag checker results
  input  logic                   chk_busy,
  input  logic [7:0]             chk_owner,
  input  logic                   res_valid,
  input  logic                   res_match,
  input  logic [7:0]             res_flow,
  input  logic [3:0]             res_slot,
  input  logic [63:0]            res_seq,
  input  logic [7:0]             res_count,
  input  logic [1:0]             res_retry,
  output logic                   res_take,

  // firmware requests
  input  logic                   fw_valid,
  output logic                   fw_ready,
  input  logic [1:0]             fw_op,
  input  logic [7:0]             fw_flow,
  input  logic [127:0]           fw_wdata,
  output logic                   fw_done,
  output logic                   fw_error,
  output logic [127:0]           fw_rdata
);

endmodule
