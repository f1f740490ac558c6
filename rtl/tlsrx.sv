// Each product has its own top name, so that both can sit in one library. The names stand
// written out, because sign-off finds the top's file by its text.
`ifdef TLSRX_S8
module tlsrx_s8
`else
module tlsrx
`endif
  import tlsrx_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // ingress from the tcp offload
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic [7:0]   in_flow,
  input  logic [31:0]  in_seq,
  input  logic         in_loss,
  input  logic         in_last,

  // egress to the aes-gcm pipeline
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic [7:0]   out_flow,
  output logic         out_last,
  output logic [14:0]  out_rec_offset,
  output logic         out_decrypt,
  output logic         out_split,
  output logic [3:0]   out_split_lane,
  output logic         out_split_decrypt,
  output logic [63:0]  out_rec_seq,
  output logic         out_resume,

  // events to firmware
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // configuration
  output logic         cfg_phase,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk_cfg;

  // reset input register of the clk_core units; the divider and the
  // configuration registers take the ports, so that their first cycle after a
  // reset lines up with the clk_cfg edges that the chip's master sees
  logic core_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // header search
  logic              s2_valid;
  logic [127:0]      s2_data;
  logic [4:0]        s2_bytes;
  logic              s2_first;
  logic              s2_loss;
  logic              s2_tls13;
  logic [11:0]       s2_straddle_in;
  logic [19:0]       s3_match;
  logic [19:0]       s3_complete;
  logic [19:0][15:0] s3_length;
  logic [19:0][7:0]  s3_type;
  logic [11:0]       s3_straddle;

  // front end to tracker
  logic [7:0]        s2_flow;
  logic [31:0]       s2_seq;
  logic              s2_last;
  context_t          s2_context;
  slot_t [SLOTS-1:0] s2_slots;
  logic [7:0]        s1_flow;
  logic              s2_live;
  logic              live_valid;
  logic [7:0]        live_flow;
  context_t          live_context;
  slot_t [SLOTS-1:0] live_slots;
  logic              req_issue;
  logic [2:0]        req_op;
  logic [3:0]        req_slot;
  logic [63:0]       req_seq;
  logic [127:0]      req_word;
  logic              req_done;
  logic              req_error;
  logic              check_alive;
  logic              rewrite_valid;
  logic [7:0]        rewrite_flow;
  logic              egress_take;
  logic              core_ready;

  // tracker to resume marker
  logic              mark_valid;
  logic [127:0]      mark_data;
  logic [4:0]        mark_bytes;
  logic [7:0]        mark_flow;
  logic [31:0]       mark_seq;
  logic              mark_last;
  logic              mark_track;
  logic              mark_skip;
  logic              mark_split;
  logic [15:0]       mark_distance;
  logic [14:0]       mark_rec_len;
  logic [63:0]       mark_rec_seq;

  // tag checker
  logic              chk_start;
  logic [7:0]        chk_flow;
  logic [3:0]        chk_slot;
  logic [31:0]       chk_hdr_pos;
  logic [7:0]        chk_type;
  logic [15:0]       chk_length;
  logic              chk_tls13;
  logic [63:0]       chk_base_seq;
  logic [31:0]       chk_boundary;
  logic [14:0]       chk_last_len;
  logic [COUNT_BITS-1:0] chk_count;
  logic [1:0]        chk_retry;
  logic [31:0]       chk_anchor;
  logic              chk_ready;
  logic              chk_busy;
  logic [7:0]        chk_owner;
  logic              chk_cancel;
  logic              chk_refused;
  logic              tap_valid;
  logic [7:0]        tap_flow;
  logic [31:0]       tap_seq;
  logic [4:0]        tap_bytes;
  logic [127:0]      tap_data;
  logic              res_valid;
  logic              res_match;
  logic [7:0]        res_flow;
  logic [3:0]        res_slot;
  logic [63:0]       res_seq;
  logic [COUNT_BITS-1:0] res_count;
  logic [1:0]        res_retry;
  logic              res_take;

  // key store and aes engine
  logic              key_req;
  logic [7:0]        key_flow;
  logic              key_valid;
  logic [255:0]      key_data;
  logic [127:0]      iv_data;
  logic [127:0]      hash_data;
  logic              aes_start;
  logic [255:0]      aes_key;
  logic              aes_key_256;
  logic [127:0]      aes_block;
  logic              aes_busy;
  logic              aes_done;
  logic [127:0]      aes_result;

  // events
  logic              resume_valid;
  logic [7:0]        resume_flow;
  logic              evt_room;
  logic              evt_reserve;
  logic              evt_release;
  logic              evt_post;
  logic [127:0]      evt_word;
  logic [2:0]        evt_level;

  // firmware requests
  logic              fw_valid;
  logic              fw_ready;
  logic [1:0]        fw_op;
  logic [7:0]        fw_flow;
  logic [127:0]      fw_wdata;
  logic              fw_done;
  logic              fw_error;
  logic [127:0]      fw_rdata;
  logic              store_valid;
  logic              store_ready;
  logic              store_write;
  logic [2:0]        store_target;
  logic [7:0]        store_flow;
  logic [127:0]      store_wdata;
  logic              store_done;
  logic [127:0]      store_rdata;

  tlsrx_clock_divider u_clock_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (test_mode),
    .clk_cfg    (clk_cfg),
    .cfg_phase  (cfg_phase)
  );

  tlsrx_front_end u_front_end (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_bytes       (in_bytes),
    .in_flow        (in_flow),
    .in_seq         (in_seq),
    .in_loss        (in_loss),
    .in_last        (in_last),
    .core_ready     (core_ready),
    .s2_valid       (s2_valid),
    .s2_data        (s2_data),
    .s2_bytes       (s2_bytes),
    .s2_first       (s2_first),
    .s2_loss        (s2_loss),
    .s2_tls13       (s2_tls13),
    .s2_straddle_in (s2_straddle_in),
    .s2_flow        (s2_flow),
    .s2_seq         (s2_seq),
    .s2_last        (s2_last),
    .s2_context     (s2_context),
    .s2_slots       (s2_slots),
    .s1_flow        (s1_flow),
    .s2_live        (s2_live),
    .live_valid     (live_valid),
    .live_flow      (live_flow),
    .live_context   (live_context),
    .live_slots     (live_slots),
    .req_issue      (req_issue),
    .req_op         (req_op),
    .req_slot       (req_slot),
    .req_seq        (req_seq),
    .req_word       (req_word),
    .req_done       (req_done),
    .req_error      (req_error),
    .check_alive    (check_alive),
    .rewrite_valid  (rewrite_valid),
    .rewrite_flow   (rewrite_flow),
    .egress_take    (egress_take),
    .chk_busy       (chk_busy),
    .chk_owner      (chk_owner),
    .res_valid      (res_valid),
    .res_match      (res_match),
    .res_flow       (res_flow),
    .res_slot       (res_slot),
    .res_seq        (res_seq),
    .res_count      (res_count),
    .res_retry      (res_retry),
    .res_take       (res_take),
    .fw_valid       (fw_valid),
    .fw_ready       (fw_ready),
    .fw_op          (fw_op),
    .fw_flow        (fw_flow),
    .fw_wdata       (fw_wdata),
    .fw_done        (fw_done),
    .fw_error       (fw_error),
    .fw_rdata       (fw_rdata)
  );

  tlsrx_header_search u_header_search (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .s2_valid       (s2_valid),
    .s2_data        (s2_data),
    .s2_bytes       (s2_bytes),
    .s2_first       (s2_first),
    .s2_loss        (s2_loss),
    .s2_tls13       (s2_tls13),
    .s2_straddle_in (s2_straddle_in),
    .req_issue      (req_issue),
    .req_op         (req_op),
    .req_word       (req_word),
    .s3_match       (s3_match),
    .s3_complete    (s3_complete),
    .s3_length      (s3_length),
    .s3_type        (s3_type),
    .s3_straddle    (s3_straddle)
  );

  tlsrx_candidate_tracker u_candidate_tracker (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_data        (s2_data),
    .s2_bytes       (s2_bytes),
    .s2_first       (s2_first),
    .s2_loss        (s2_loss),
    .s2_flow        (s2_flow),
    .s2_seq         (s2_seq),
    .s2_last        (s2_last),
    .s2_context     (s2_context),
    .s2_slots       (s2_slots),
    .s3_match       (s3_match),
    .s3_complete    (s3_complete),
    .s3_length      (s3_length),
    .s3_type        (s3_type),
    .s3_straddle    (s3_straddle),
    .s1_flow        (s1_flow),
    .s2_live        (s2_live),
    .live_valid     (live_valid),
    .live_flow      (live_flow),
    .live_context   (live_context),
    .live_slots     (live_slots),
    .req_issue      (req_issue),
    .req_op         (req_op),
    .req_slot       (req_slot),
    .req_seq        (req_seq),
    .req_word       (req_word),
    .req_done       (req_done),
    .req_error      (req_error),
    .check_alive    (check_alive),
    .rewrite_valid  (rewrite_valid),
    .rewrite_flow   (rewrite_flow),
    .chk_start      (chk_start),
    .chk_flow       (chk_flow),
    .chk_slot       (chk_slot),
    .chk_hdr_pos    (chk_hdr_pos),
    .chk_type       (chk_type),
    .chk_length     (chk_length),
    .chk_tls13      (chk_tls13),
    .chk_base_seq   (chk_base_seq),
    .chk_boundary   (chk_boundary),
    .chk_last_len   (chk_last_len),
    .chk_count      (chk_count),
    .chk_retry      (chk_retry),
    .chk_anchor     (chk_anchor),
    .chk_ready      (chk_ready),
    .chk_busy       (chk_busy),
    .chk_owner      (chk_owner),
    .chk_cancel     (chk_cancel),
    .chk_refused    (chk_refused),
    .mark_valid     (mark_valid),
    .mark_data      (mark_data),
    .mark_bytes     (mark_bytes),
    .mark_flow      (mark_flow),
    .mark_seq       (mark_seq),
    .mark_last      (mark_last),
    .mark_track     (mark_track),
    .mark_skip      (mark_skip),
    .mark_split     (mark_split),
    .mark_distance  (mark_distance),
    .mark_rec_len   (mark_rec_len),
    .mark_rec_seq   (mark_rec_seq)
  );

  tlsrx_resume_marker u_resume_marker (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .mark_valid        (mark_valid),
    .mark_data         (mark_data),
    .mark_bytes        (mark_bytes),
    .mark_flow         (mark_flow),
    .mark_seq          (mark_seq),
    .mark_last         (mark_last),
    .mark_track        (mark_track),
    .mark_skip         (mark_skip),
    .mark_split        (mark_split),
    .mark_distance     (mark_distance),
    .mark_rec_len      (mark_rec_len),
    .mark_rec_seq      (mark_rec_seq),
    .tap_valid         (tap_valid),
    .tap_flow          (tap_flow),
    .tap_seq           (tap_seq),
    .tap_bytes         (tap_bytes),
    .tap_data          (tap_data),
    .resume_valid      (resume_valid),
    .resume_flow       (resume_flow),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_bytes         (out_bytes),
    .out_flow          (out_flow),
    .out_last          (out_last),
    .out_rec_offset    (out_rec_offset),
    .out_decrypt       (out_decrypt),
    .out_split         (out_split),
    .out_split_lane    (out_split_lane),
    .out_split_decrypt (out_split_decrypt),
    .out_rec_seq       (out_rec_seq),
    .out_resume        (out_resume),
    .egress_take       (egress_take)
  );

  tlsrx_tag_checker u_tag_checker (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .chk_start      (chk_start),
    .chk_flow       (chk_flow),
    .chk_slot       (chk_slot),
    .chk_hdr_pos    (chk_hdr_pos),
    .chk_type       (chk_type),
    .chk_length     (chk_length),
    .chk_tls13      (chk_tls13),
    .chk_base_seq   (chk_base_seq),
    .chk_boundary   (chk_boundary),
    .chk_last_len   (chk_last_len),
    .chk_count      (chk_count),
    .chk_retry      (chk_retry),
    .chk_anchor     (chk_anchor),
    .chk_ready      (chk_ready),
    .chk_busy       (chk_busy),
    .chk_owner      (chk_owner),
    .chk_cancel     (chk_cancel),
    .chk_refused    (chk_refused),
    .tap_valid      (tap_valid),
    .tap_flow       (tap_flow),
    .tap_seq        (tap_seq),
    .tap_bytes      (tap_bytes),
    .tap_data       (tap_data),
    .res_valid      (res_valid),
    .res_match      (res_match),
    .res_flow       (res_flow),
    .res_slot       (res_slot),
    .res_seq        (res_seq),
    .res_count      (res_count),
    .res_retry      (res_retry),
    .res_take       (res_take),
    .key_req        (key_req),
    .key_flow       (key_flow),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .iv_data        (iv_data),
    .hash_data      (hash_data),
    .aes_start      (aes_start),
    .aes_key        (aes_key),
    .aes_key_256    (aes_key_256),
    .aes_block      (aes_block),
    .aes_busy       (aes_busy),
    .aes_done       (aes_done),
    .aes_result     (aes_result),
    .evt_room       (evt_room),
    .evt_reserve    (evt_reserve),
    .evt_release    (evt_release),
    .evt_post       (evt_post),
    .evt_word       (evt_word)
  );

  tlsrx_aes_engine u_aes_engine (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .start     (aes_start),
    .key       (aes_key),
    .key_256   (aes_key_256),
    .block_in  (aes_block),
    .busy      (aes_busy),
    .done      (aes_done),
    .block_out (aes_result)
  );

  tlsrx_key_store u_key_store (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .key_req      (key_req),
    .key_flow     (key_flow),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .iv_data      (iv_data),
    .hash_data    (hash_data),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_write  (store_write),
    .store_target (store_target),
    .store_flow   (store_flow),
    .store_wdata  (store_wdata),
    .store_done   (store_done),
    .store_rdata  (store_rdata)
  );

  tlsrx_event_queue u_event_queue (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .resume_valid (resume_valid),
    .resume_flow  (resume_flow),
    .evt_room     (evt_room),
    .evt_reserve  (evt_reserve),
    .evt_release  (evt_release),
    .evt_post     (evt_post),
    .evt_word     (evt_word),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .evt_level    (evt_level)
  );

  tlsrx_cfg_regs u_cfg_regs (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .core_ready   (core_ready),
    .evt_level    (evt_level),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw_op        (fw_op),
    .fw_flow      (fw_flow),
    .fw_wdata     (fw_wdata),
    .fw_done      (fw_done),
    .fw_error     (fw_error),
    .fw_rdata     (fw_rdata),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_write  (store_write),
    .store_target (store_target),
    .store_flow   (store_flow),
    .store_wdata  (store_wdata),
    .store_done   (store_done),
    .store_rdata  (store_rdata)
  );

endmodule
