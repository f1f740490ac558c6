// The write-back buffer's bound, and the commit register against a model of one flow, any flow, that
// the proof chooses at the start: its memory word, and its newest word, the last that the front end
// made for it (the sweep's, a buffer push's or an applied one). The memories give free read data but
// for that flow's, which the model gives in the cycle after its read. The tracker's live flow is the
// flow of the newest first beat that has left S3, as the tracker keeps it. Scan is off: scan_en opens
// every clock gate. Words are followed by one field, the low bits of rec_len, which an applied word
// takes from the fetched word or the firmware's and which every store moves with the rest of the word,
// so that the proof's state stays small.
module tlsrx_front_end_buffer_check
  import tlsrx_pkg::*;
#(
  parameter int WORD_BITS = SLOTS * SLOT_BITS + $bits(context_t),
  parameter int FIELD_LOW = 112,
  parameter int FIELD_BITS = 2
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic [1:0]                buffer_count,
  input logic [3:0]                first_beats,
  input logic                      in_ready,
  input logic                      applying,
  input logic                      scan_en,
  input logic                      sweeping,
  input logic [7:0]                sweep_address,
  input logic                      memory_enable,
  input logic                      memory_write,
  input logic [7:0]                memory_address,
  input logic [WORD_BITS-1:0]      memory_data,
  input logic [WORD_BITS-1:0]      memory_word,
  input logic [7:0]                s1_flow,
  input logic [7:0]                s3_flow,
  input logic                      live_valid,
  input logic [7:0]                live_flow,
  input logic                      evict_push,
  input logic [WORD_BITS-1:0]      push_word,
  input logic                      apply_write,
  input logic [7:0]                request_flow,
  input logic [WORD_BITS-1:0]      applied_word,
  input logic [WORD_BITS-1:0]      fetched_word,
  input logic [WORD_BITS-1:0]      merged_word,
  input logic [2:0][7:0]           buffer_flow,
  input logic [2:0][WORD_BITS-1:0] buffer_word,
  input logic                      commit_valid,
  input logic [7:0]                commit_flow,
  input logic [WORD_BITS-1:0]      commit_word,
  input logic                      commit_write,
  input logic                      commit_fetched,
  input logic                      quiet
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

  // the model of the tracked flow
  logic [7:0]            tracked;
  logic                  known;
  logic [FIELD_BITS-1:0] newest;
  logic [FIELD_BITS-1:0] stored;
  logic                  read_tracked;
  logic                  model_live_valid;
  logic [7:0]            model_live_flow;

  // the tracked flow is any, and stays
  always_ff @(posedge clk) begin
    tracked <= tracked;
  end

  always_ff @(posedge clk) begin
    if (memory_enable && memory_write && memory_address == tracked) begin
      stored <= memory_data[FIELD_LOW +: FIELD_BITS];
    end
    read_tracked <= memory_enable && !memory_write && memory_address == tracked;
    if (!rst_n) begin
      known <= 1'b0;
      model_live_valid <= 1'b0;
    end else begin
      if (sweeping && sweep_address == tracked) begin
        known <= 1'b1;
        newest <= '0;
      end
      if (evict_push && live_flow == tracked) begin
        newest <= push_word[FIELD_LOW +: FIELD_BITS];
      end
      if (apply_write && request_flow == tracked) begin
        newest <= applied_word[FIELD_LOW +: FIELD_BITS];
      end
      if (first_beats[3]) begin
        model_live_valid <= 1'b1;
        model_live_flow <= s3_flow;
      end
    end
  end

  // the tracked flow's entries in the buffer, and its youngest one
  logic                  buffer_holds;
  logic [FIELD_BITS-1:0] buffer_youngest;

  always_comb begin
    buffer_holds = 1'b0;
    buffer_youngest = '0;
    for (int entry = 0; entry < 3; entry++) begin
      if (2'(entry) < buffer_count && buffer_flow[entry] == tracked) begin
        buffer_holds = 1'b1;
        buffer_youngest = buffer_word[entry][FIELD_LOW +: FIELD_BITS];
      end
    end
  end

  logic commit_holds;
  logic live_holds;

  assign commit_holds = commit_valid && commit_flow == tracked;
  assign live_holds = model_live_valid && model_live_flow == tracked;

  // the commit register's properties only: the buffer's bound holds with every input free
`ifndef FORMAL_BUFFER_ONLY
  always_comb begin
    if (reset_seen) begin
      functional: assume (!scan_en);
      live_as_tracker: assume (live_valid == model_live_valid && (!model_live_valid || live_flow == model_live_flow));
      memory_reads: assume (!read_tracked || memory_word[FIELD_LOW +: FIELD_BITS] == stored);
    end
  end
`endif

  // the registers start from any value, so nothing is claimed before the first reset
  always_comb begin
    if (reset_seen) begin
      never_three: assert (buffer_count != 2'd3);
      held_at_most_three: assert (held <= 4'd3);
      ready_leaves_room: assert (!in_ready || held <= 4'd2);
      apply_after_empty: assert (!applying || buffer_count <= 2'd1);
`ifndef FORMAL_BUFFER_ONLY
      // from the reset to the sweep's write of the flow, nothing holds it or reads it
      commit_in_sweep: assert (!sweeping || !commit_valid);
      commit_sweep_idle: assert (!sweeping || !commit_write);
      // a load finds the register empty or writing
      commit_one_word: assert (!apply_write || !commit_valid || commit_write);
      if (known) begin
        // order of writes: the commit and the buffer never both hold the flow, and whichever holds
        // it, or else the memory, holds its newest word
        commit_or_buffer: assert (!(commit_holds && buffer_holds));
        commit_newest: assert (!commit_holds || commit_word[FIELD_LOW +: FIELD_BITS] == newest);
        buffer_newest: assert (!buffer_holds || buffer_youngest == newest);
        memory_newest: assert (commit_holds || buffer_holds || stored == newest);
        // bypass, and no stale read: a first beat at S1 merges the newest word unless the live
        // registers hold the flow, and a request applies to the newest word
        merge_newest: assert (!(first_beats[1] && s1_flow == tracked && !live_holds)
                              || merged_word[FIELD_LOW +: FIELD_BITS] == newest);
        fetch_newest: assert (!(applying && request_flow == tracked) || fetched_word[FIELD_LOW +: FIELD_BITS] == newest);
      end else begin
        before_sweep: assert (sweeping && sweep_address <= tracked && !buffer_holds && !commit_valid);
      end
      // what the properties rest on: the sweep runs on an empty pipeline and leaves the flow known, and
      // a first beat at S1 or a request in its apply cycle has its word read from the memories in the
      // cycle before, with no other copy of the flow than the commit register that the fetch saw
      sweep_quiet: assert (!sweeping || quiet);
      sweep_known: assert (!known || !sweeping || sweep_address > tracked);
      s1_read: assert (!(first_beats[1] && s1_flow == tracked) || read_tracked);
      apply_read: assert (!(applying && request_flow == tracked)
                          || (read_tracked && !live_holds && !buffer_holds && commit_fetched == commit_holds));
`endif
    end
  end

endmodule

bind tlsrx_front_end tlsrx_front_end_buffer_check u_buffer_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .buffer_count   (buffer_count),
  .first_beats    ({s3_valid && s3_first, s2_valid_q && s2_first_q, s1_valid && s1_first, s0_valid && s0_first}),
  .in_ready       (in_ready_q),
  .applying       (request_state == REQUEST_APPLY),
  .scan_en        (scan_en),
  .sweeping       (sweeping),
  .sweep_address  (sweep_address),
  .memory_enable  (memory_enable),
  .memory_write   (memory_write),
  .memory_address (memory_address),
  .memory_data    (memory_data),
  .memory_word    (memory_word),
  .s1_flow        (s1_flow),
  .s3_flow        (s3_flow),
  .live_valid     (live_valid),
  .live_flow      (live_flow),
  .evict_push     (evict_push),
  .push_word      (push_word),
  .apply_write    (apply_write),
  .request_flow   (request_flow),
  .applied_word   (applied_word),
  .fetched_word   (fetched_word),
  .merged_word    (merged_word),
  .buffer_flow    (buffer_flow),
  .buffer_word    (buffer_word),
  .commit_valid   (commit_valid),
  .commit_flow    (commit_flow),
  .commit_word    (commit_word),
  .commit_write   (commit_write),
  .commit_fetched (commit_fetched),
  .quiet          (!s0_valid && !s1_valid && !s2_valid_q && !s3_valid && buffer_count == 2'd0 && !core_ready_q
                   && !in_ready_q && request_state == REQUEST_IDLE)
);
