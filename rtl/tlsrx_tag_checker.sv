module tlsrx_tag_checker
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // check request from the tracker
  input  logic         chk_start,
  input  logic [7:0]   chk_flow,
  input  logic [3:0]   chk_slot,
  input  logic [31:0]  chk_hdr_pos,
  input  logic [7:0]   chk_type,
  input  logic [15:0]  chk_length,
  input  logic         chk_tls13,
  input  logic [63:0]  chk_base_seq,
  input  logic [31:0]  chk_lost_bytes,
  input  logic [14:0]  chk_last_len,
  input  logic [7:0]   chk_count,
  input  logic [1:0]   chk_retry,
  input  logic [31:0]  chk_anchor,
  output logic         chk_ready,
  output logic         chk_busy,
  output logic [7:0]   chk_owner,
  input  logic         chk_cancel,
  input  logic         chk_refused,

  // beats at S4
  input  logic         tap_valid,
  input  logic [7:0]   tap_flow,
  input  logic [31:0]  tap_seq,
  input  logic [4:0]   tap_bytes,
  input  logic [127:0] tap_data,

  // result
  output logic         res_valid,
  output logic         res_match,
  output logic [7:0]   res_flow,
  output logic [3:0]   res_slot,
  output logic [63:0]  res_seq,
  output logic [7:0]   res_count,
  output logic [1:0]   res_retry,
  input  logic         res_take,

  // key store
  output logic         key_req,
  output logic [7:0]   key_flow,
  input  logic         key_valid,
  input  logic [255:0] key_data,
  input  logic [127:0] iv_data,
  input  logic [127:0] hash_data,

  // aes engine
  output logic         aes_start,
  output logic [255:0] aes_key,
  output logic         aes_key_256,
  output logic [127:0] aes_block,
  input  logic         aes_busy,
  input  logic         aes_done,
  input  logic [127:0] aes_result,

  // event queue
  input  logic         evt_room,
  output logic         evt_reserve,
  output logic         evt_release,
  output logic         evt_post,
  output logic [127:0] evt_word
);

  assign chk_ready = 1'b0;
  assign chk_busy = 1'b0;
  assign chk_owner = 8'd0;
  assign res_valid = 1'b0;
  assign res_match = 1'b0;
  assign res_flow = 8'd0;
  assign res_slot = 4'd0;
  assign res_seq = 64'd0;
  assign res_count = 8'd0;
  assign res_retry = 2'd0;
  assign key_req = 1'b0;
  assign key_flow = 8'd0;
  assign aes_start = 1'b0;
  assign aes_key = 256'd0;
  assign aes_key_256 = 1'b0;
  assign aes_block = 128'd0;
  assign evt_reserve = 1'b0;
  assign evt_release = 1'b0;
  assign evt_post = 1'b0;
  assign evt_word = 128'd0;

endmodule
