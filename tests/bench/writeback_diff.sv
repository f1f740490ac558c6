// Differential check of the front end's commit register against the RTL before it. Two checkers are
// bound into the design under the top-level bench:
// - tlsrx_diff_top, in the top, runs a whole reference top (tlsrx_ref: the reference front end in the
//   work tree's top) on the same inputs and compares every output port of the top in every cycle;
// - tlsrx_diff_front_end, in the front end, runs the reference front end in lockstep on the design's
//   own front-end inputs and compares every output port of the front end in every cycle. fw_rdata and
//   fw_error show the memory output between requests, so they are compared in the cycles of fw_done,
//   where the configuration registers take them; their other cycles are counted apart.
// Both compare at the rising edge, where the registers sample, from the first reset on. Each prints one
// DIFF line at the end, PASS or FAIL.

`ifndef TLSRX_TOP
`define TLSRX_TOP tlsrx
`endif

// a port of the design against the reference's, counted and shown up to ten times
`define DIFF_PORT(scope, name) \
  if (name !== r_``name) begin \
    mismatches++; \
    if (mismatches <= 10) $display("DIFF %s cycle %0d: %s is %h, reference %h", scope, cycles, `"name`", name, r_``name); \
  end

module tlsrx_diff_top
  import tlsrx_pkg::*;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         rst_cfg_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic [127:0] in_data,
  input logic [4:0]   in_bytes,
  input logic [7:0]   in_flow,
  input logic [31:0]  in_seq,
  input logic         in_loss,
  input logic         in_last,
  input logic         out_valid,
  input logic         out_ready,
  input logic [127:0] out_data,
  input logic [4:0]   out_bytes,
  input logic [7:0]   out_flow,
  input logic         out_last,
  input logic [14:0]  out_rec_offset,
  input logic         out_decrypt,
  input logic         out_split,
  input logic [3:0]   out_split_lane,
  input logic         out_split_decrypt,
  input logic [63:0]  out_rec_seq,
  input logic         out_resume,
  input logic         evt_valid,
  input logic         evt_ready,
  input logic [127:0] evt_data,
  input logic         cfg_phase,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [15:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [31:0]  axi_wdata,
  input logic [3:0]   axi_wstrb,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [15:0]  axi_araddr,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  logic         r_in_ready;
  logic         r_out_valid;
  logic [127:0] r_out_data;
  logic [4:0]   r_out_bytes;
  logic [7:0]   r_out_flow;
  logic         r_out_last;
  logic [14:0]  r_out_rec_offset;
  logic         r_out_decrypt;
  logic         r_out_split;
  logic [3:0]   r_out_split_lane;
  logic         r_out_split_decrypt;
  logic [63:0]  r_out_rec_seq;
  logic         r_out_resume;
  logic         r_evt_valid;
  logic [127:0] r_evt_data;
  logic         r_cfg_phase;
  logic         r_axi_awready;
  logic         r_axi_wready;
  logic         r_axi_bvalid;
  logic [1:0]   r_axi_bresp;
  logic         r_axi_arready;
  logic         r_axi_rvalid;
  logic [31:0]  r_axi_rdata;
  logic [1:0]   r_axi_rresp;
  logic [15:0]  r_scan_out;

  tlsrx_ref u_ref (
    .clk_core, .rst_core_n, .rst_cfg_n,
    .in_valid, .in_ready (r_in_ready), .in_data, .in_bytes, .in_flow, .in_seq, .in_loss, .in_last,
    .out_valid (r_out_valid), .out_ready, .out_data (r_out_data), .out_bytes (r_out_bytes),
    .out_flow (r_out_flow), .out_last (r_out_last), .out_rec_offset (r_out_rec_offset),
    .out_decrypt (r_out_decrypt), .out_split (r_out_split), .out_split_lane (r_out_split_lane),
    .out_split_decrypt (r_out_split_decrypt), .out_rec_seq (r_out_rec_seq), .out_resume (r_out_resume),
    .evt_valid (r_evt_valid), .evt_ready, .evt_data (r_evt_data),
    .cfg_phase (r_cfg_phase),
    .axi_awvalid, .axi_awready (r_axi_awready), .axi_awaddr,
    .axi_wvalid, .axi_wready (r_axi_wready), .axi_wdata, .axi_wstrb,
    .axi_bvalid (r_axi_bvalid), .axi_bready, .axi_bresp (r_axi_bresp),
    .axi_arvalid, .axi_arready (r_axi_arready), .axi_araddr,
    .axi_rvalid (r_axi_rvalid), .axi_rready, .axi_rdata (r_axi_rdata), .axi_rresp (r_axi_rresp),
    .test_mode, .scan_en, .scan_in, .scan_out (r_scan_out)
  );

  bit      reset_seen = 1'b0;
  longint  cycles = 0;
  longint  mismatches = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      cycles++;
      `DIFF_PORT("top", in_ready)
      `DIFF_PORT("top", out_valid)
      `DIFF_PORT("top", out_data)
      `DIFF_PORT("top", out_bytes)
      `DIFF_PORT("top", out_flow)
      `DIFF_PORT("top", out_last)
      `DIFF_PORT("top", out_rec_offset)
      `DIFF_PORT("top", out_decrypt)
      `DIFF_PORT("top", out_split)
      `DIFF_PORT("top", out_split_lane)
      `DIFF_PORT("top", out_split_decrypt)
      `DIFF_PORT("top", out_rec_seq)
      `DIFF_PORT("top", out_resume)
      `DIFF_PORT("top", evt_valid)
      `DIFF_PORT("top", evt_data)
      `DIFF_PORT("top", cfg_phase)
      `DIFF_PORT("top", axi_awready)
      `DIFF_PORT("top", axi_wready)
      `DIFF_PORT("top", axi_bvalid)
      `DIFF_PORT("top", axi_bresp)
      `DIFF_PORT("top", axi_arready)
      `DIFF_PORT("top", axi_rvalid)
      `DIFF_PORT("top", axi_rdata)
      `DIFF_PORT("top", axi_rresp)
      `DIFF_PORT("top", scan_out)
    end
  end

  final begin
    if (mismatches == 0 && cycles > 0) begin
      $display("DIFF PASS top: %0d cycles, 25 output ports alike", cycles);
    end else begin
      $display("DIFF FAIL top: %0d mismatches in %0d cycles", mismatches, cycles);
    end
  end

endmodule

module tlsrx_diff_front_end
  import tlsrx_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              in_valid,
  input logic              in_ready,
  input logic [127:0]      in_data,
  input logic [4:0]        in_bytes,
  input logic [7:0]        in_flow,
  input logic [31:0]       in_seq,
  input logic              in_loss,
  input logic              in_last,
  input logic              core_ready,
  input logic              s2_valid,
  input logic [127:0]      s2_data,
  input logic [4:0]        s2_bytes,
  input logic              s2_first,
  input logic              s2_loss,
  input logic              s2_tls13,
  input logic [11:0]       s2_straddle_in,
  input logic [7:0]        s2_flow,
  input logic [31:0]       s2_seq,
  input logic              s2_last,
  input context_t          s2_context,
  input slot_t [SLOTS-1:0] s2_slots,
  input logic [7:0]        s1_flow,
  input logic              s2_live,
  input logic              live_valid,
  input logic [7:0]        live_flow,
  input context_t          live_context,
  input slot_t [SLOTS-1:0] live_slots,
  input logic              req_issue,
  input logic [2:0]        req_op,
  input logic [3:0]        req_slot,
  input logic [63:0]       req_seq,
  input logic [127:0]      req_word,
  input logic              req_done,
  input logic              req_error,
  input logic              check_alive,
  input logic              rewrite_valid,
  input logic [7:0]        rewrite_flow,
  input logic              egress_take,
  input logic              chk_busy,
  input logic [7:0]        chk_owner,
  input logic              res_valid,
  input logic              res_match,
  input logic [7:0]        res_flow,
  input logic [3:0]        res_slot,
  input logic [63:0]       res_seq,
  input logic [COUNT_BITS-1:0] res_count,
  input logic [1:0]        res_retry,
  input logic              res_take,
  input logic              fw_valid,
  input logic              fw_ready,
  input logic [1:0]        fw_op,
  input logic [7:0]        fw_flow,
  input logic [127:0]      fw_wdata,
  input logic              fw_done,
  input logic              fw_error,
  input logic [127:0]      fw_rdata,
  // the design's commit register, for the count of the cases met
  input logic              commit_valid,
  input logic [7:0]        commit_flow,
  input logic              commit_write,
  input logic              commit_fetched,
  input logic              apply_write,
  input logic              s1_valid,
  input logic              s1_first,
  input logic [1:0]        buffer_count,
  input logic              request_state_apply
);

  logic              r_in_ready;
  logic              r_core_ready;
  logic              r_s2_valid;
  logic [127:0]      r_s2_data;
  logic [4:0]        r_s2_bytes;
  logic              r_s2_first;
  logic              r_s2_loss;
  logic              r_s2_tls13;
  logic [11:0]       r_s2_straddle_in;
  logic [7:0]        r_s2_flow;
  logic [31:0]       r_s2_seq;
  logic              r_s2_last;
  context_t          r_s2_context;
  slot_t [SLOTS-1:0] r_s2_slots;
  logic [7:0]        r_s1_flow;
  logic              r_req_issue;
  logic [2:0]        r_req_op;
  logic [3:0]        r_req_slot;
  logic [63:0]       r_req_seq;
  logic [127:0]      r_req_word;
  logic              r_rewrite_valid;
  logic [7:0]        r_rewrite_flow;
  logic              r_res_take;
  logic              r_fw_ready;
  logic              r_fw_done;
  logic              r_fw_error;
  logic [127:0]      r_fw_rdata;

  tlsrx_front_end_ref u_ref (
    .clk, .rst_n, .scan_en,
    .in_valid, .in_ready (r_in_ready), .in_data, .in_bytes, .in_flow, .in_seq, .in_loss, .in_last,
    .core_ready (r_core_ready),
    .s2_valid (r_s2_valid), .s2_data (r_s2_data), .s2_bytes (r_s2_bytes), .s2_first (r_s2_first),
    .s2_loss (r_s2_loss), .s2_tls13 (r_s2_tls13), .s2_straddle_in (r_s2_straddle_in),
    .s2_flow (r_s2_flow), .s2_seq (r_s2_seq), .s2_last (r_s2_last), .s2_context (r_s2_context),
    .s2_slots (r_s2_slots),
    .s1_flow (r_s1_flow), .s2_live, .live_valid, .live_flow, .live_context, .live_slots,
    .req_issue (r_req_issue), .req_op (r_req_op), .req_slot (r_req_slot), .req_seq (r_req_seq),
    .req_word (r_req_word), .req_done, .req_error, .check_alive,
    .rewrite_valid (r_rewrite_valid), .rewrite_flow (r_rewrite_flow),
    .egress_take, .chk_busy, .chk_owner,
    .res_valid, .res_match, .res_flow, .res_slot, .res_seq, .res_count, .res_retry, .res_take (r_res_take),
    .fw_valid, .fw_ready (r_fw_ready), .fw_op, .fw_flow, .fw_wdata,
    .fw_done (r_fw_done), .fw_error (r_fw_error), .fw_rdata (r_fw_rdata)
  );

  bit      reset_seen = 1'b0;
  longint  cycles = 0;
  longint  mismatches = 0;
  longint  idle_rdata_apart = 0;
  // cases met: commit loads, its writes in an apply cycle and in other free cycles, first beats that
  // took the commit word at S1, fetches of the commit's flow, and the longest wait for a write
  longint  loads = 0;
  longint  writes_at_apply = 0;
  longint  writes_free = 0;
  longint  bypasses = 0;
  longint  fetch_bypasses = 0;
  longint  resets_full = 0;
  int      wait_cycles = 0;
  int      wait_longest = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      if (commit_valid) begin
        resets_full++;
      end
    end
    if (reset_seen) begin
      cycles++;
      `DIFF_PORT("front end", in_ready)
      `DIFF_PORT("front end", core_ready)
      `DIFF_PORT("front end", s2_valid)
      `DIFF_PORT("front end", s2_data)
      `DIFF_PORT("front end", s2_bytes)
      `DIFF_PORT("front end", s2_first)
      `DIFF_PORT("front end", s2_loss)
      `DIFF_PORT("front end", s2_tls13)
      `DIFF_PORT("front end", s2_straddle_in)
      `DIFF_PORT("front end", s2_flow)
      `DIFF_PORT("front end", s2_seq)
      `DIFF_PORT("front end", s2_last)
      `DIFF_PORT("front end", s2_context)
      `DIFF_PORT("front end", s2_slots)
      `DIFF_PORT("front end", s1_flow)
      `DIFF_PORT("front end", req_issue)
      `DIFF_PORT("front end", req_op)
      `DIFF_PORT("front end", req_slot)
      `DIFF_PORT("front end", req_seq)
      `DIFF_PORT("front end", req_word)
      `DIFF_PORT("front end", rewrite_valid)
      `DIFF_PORT("front end", rewrite_flow)
      `DIFF_PORT("front end", res_take)
      `DIFF_PORT("front end", fw_ready)
      `DIFF_PORT("front end", fw_done)
      if (fw_done) begin
        `DIFF_PORT("front end", fw_error)
        `DIFF_PORT("front end", fw_rdata)
      end else if (fw_error !== r_fw_error || fw_rdata !== r_fw_rdata) begin
        idle_rdata_apart++;
      end
      if (rst_n) begin
        loads += longint'(apply_write);
        writes_at_apply += longint'(commit_write && apply_write);
        writes_free += longint'(commit_write && !apply_write);
        bypasses += longint'(s1_valid && s1_first && commit_valid && commit_flow == s1_flow);
        fetch_bypasses += longint'(request_state_apply && commit_fetched);
        if (commit_valid && !commit_write) begin
          wait_cycles++;
          if (wait_cycles > wait_longest) begin
            wait_longest = wait_cycles;
          end
        end else begin
          wait_cycles = 0;
        end
      end
    end
  end

  final begin
    $display("DIFF commit: %0d loads, %0d written in an apply cycle and %0d in another free one, longest wait %0d cycles; %0d first beats and %0d fetches took the commit word; %0d resets with the commit full; fw_rdata or fw_error apart without fw_done in %0d cycles",
             loads, writes_at_apply, writes_free, wait_longest, bypasses, fetch_bypasses, resets_full,
             idle_rdata_apart);
    if (mismatches == 0 && cycles > 0) begin
      $display("DIFF PASS front end: %0d cycles, every output port alike", cycles);
    end else begin
      $display("DIFF FAIL front end: %0d mismatches in %0d cycles", mismatches, cycles);
    end
  end

endmodule

bind `TLSRX_TOP tlsrx_diff_top u_diff_top (.*);

bind tlsrx_front_end tlsrx_diff_front_end u_diff_front_end (
  .*,
  .request_state_apply (request_state == 3'd3)
);

`undef DIFF_PORT
