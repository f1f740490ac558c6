module tlsrx_front_end
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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
  output logic [7:0]             s1_flow,
  input  logic                   s2_live,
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
  input  logic [COUNT_BITS-1:0]  res_count,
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

  localparam logic [2:0] REQUEST_READ = 3'b000;
  localparam logic [2:0] REQUEST_WRITE = 3'b001;
  localparam logic [2:0] REQUEST_RESUME = 3'b010;
  localparam logic [2:0] REQUEST_MISS = 3'b100;
  localparam logic [2:0] REQUEST_MATCH = 3'b101;
  localparam int CANDIDATE_BITS = SLOTS * SLOT_BITS;
  localparam int CANDIDATE_MACROS = (CANDIDATE_BITS + 127) / 128;
  localparam int BUFFER_DEPTH = 3;
  localparam int PIPELINE_CREDIT = EGRESS_DEPTH - 1;

  typedef struct packed {
    slot_t [SLOTS-1:0] slots;
    context_t          state_word;
  } flow_word_t;

  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_PENDING,
    REQUEST_LIVE,
    REQUEST_APPLY
  } request_state_t;

  // ingress and S0
  logic               in_ready_q;
  logic               accept;
  logic               accept_first;
  logic               last_valid;
  logic               s0_valid;
  logic               s0_first;
  logic               s0_loss;
  logic               s0_last;
  logic [7:0]         s0_flow;
  logic [31:0]        s0_seq;
  logic [4:0]         s0_bytes;
  logic [127:0]       s0_data;
  logic               s0_clk;

  // the port closes in the cycle after the edge that samples rst_core_n low,
  // one cycle before rst_n resets the unit
  assign in_ready = in_ready_q && rst_n;
  assign accept = in_valid && in_ready;

  // S0 loads only on a beat taken, so s0_flow is the flow of the last beat
  // taken since reset, once last_valid is set. in_valid reaches S0's clock
  // gate and one input of each gate before s0_valid and last_valid.
  assign accept_first = !last_valid || in_flow != s0_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
      last_valid <= last_valid || accept;
    end
  end

  tlsrx_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  // s0_first is read only with s0_valid
  always_ff @(posedge s0_clk) begin
    s0_first <= accept_first;
    s0_loss <= in_loss;
    s0_last <= in_last;
    s0_flow <= in_flow;
    s0_seq <= in_seq;
    s0_bytes <= in_bytes;
    s0_data <= in_data;
  end

  // S1
  logic               s1_valid;
  logic               s1_first;
  logic               s1_loss;
  logic               s1_last;
  logic [31:0]        s1_seq;
  logic [4:0]         s1_bytes;
  logic [127:0]       s1_data;
  logic               s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_first <= s0_valid && s0_first;
    end
  end

  tlsrx_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_loss <= s0_loss;
    s1_last <= s0_last;
    s1_flow <= s0_flow;
    s1_seq <= s0_seq;
    s1_bytes <= s0_bytes;
    s1_data <= s0_data;
  end

  // S2 and the tracker's S3, shadowed for scheduling
  logic               s2_valid_q;
  logic               s2_first_q;
  logic               s3_valid;
  logic               s3_first;
  logic [7:0]         s3_flow;
  logic               s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_first_q <= 1'b0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
      s2_first_q <= s1_valid && s1_first;
      s3_valid <= s2_valid_q;
      s3_first <= s2_valid_q && s2_first_q;
    end
  end

  tlsrx_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_loss <= s1_loss;
    s2_last <= s1_last;
    s2_flow <= s1_flow;
    s2_seq <= s1_seq;
    s2_bytes <= s1_bytes;
    s2_data <= s1_data;
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_flow <= s2_flow;
    end
  end

  assign s2_valid = s2_valid_q;
  assign s2_first = s2_first_q;

  // context sweep
  logic               sweeping;
  logic [7:0]         sweep_address;
  logic               core_ready_q;
  logic               core_ready_next;

  assign core_ready_next = core_ready_q || (sweeping && sweep_address == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      core_ready_q <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hff) begin
          sweeping <= 1'b0;
        end
      end
      core_ready_q <= core_ready_next;
    end
  end

  assign core_ready = core_ready_q;

  // request register
  request_state_t     request_state;
  logic               request_result;
  logic [2:0]         request_op;
  logic [7:0]         request_flow;
  logic [3:0]         request_slot;
  logic [63:0]        request_seq;
  logic [127:0]       request_word;
  logic               result_block;
  logic               pick_result;
  logic               pick_firmware;

  assign pick_result = request_state == REQUEST_IDLE && res_valid && !result_block && core_ready_q;
  assign fw_ready = request_state == REQUEST_IDLE && !pick_result && core_ready_q;
  assign pick_firmware = fw_valid && fw_ready;

  // write-back buffer
  logic [1:0]                        buffer_count;
  logic [BUFFER_DEPTH-1:0][7:0]      buffer_flow;
  flow_word_t [BUFFER_DEPTH-1:0]     buffer_word;
  logic                              buffer_empty;

  assign buffer_empty = buffer_count == 2'd0;

  // memory schedule
  flow_word_t         live_word;
  flow_word_t         memory_word;
  flow_word_t         fetched_word;
  flow_word_t         applied_word;
  logic               read_pipe;
  logic               evict;
  logic               evict_push;
  logic               apply_write;
  logic               apply_abort;
  logic               drain;
  logic               fetch;
  logic               commit_write;
  logic               commit_drop;
  logic               request_in_flight;
  logic [3:0]         firsts_ahead;
  logic [3:0]         buffer_count_next;
  logic               issue_live;
  logic               next_live_valid;
  logic [7:0]         next_live_flow;

  assign live_word.state_word = live_context;
  assign live_word.slots = live_slots;

  assign read_pipe = s0_valid && s0_first;
  assign evict = s3_valid && s3_first && live_valid;
  // a word fetched for any request but a read is written back, changed or not
  assign apply_write = request_state == REQUEST_APPLY && request_op != REQUEST_READ && !read_pipe;
  assign apply_abort = request_state == REQUEST_APPLY && request_op != REQUEST_READ && read_pipe;
  // an evicted flow is written back through the buffer, an applied word
  // through the commit register; a word is fetched again if a read takes the
  // cycle after its fetch
  assign evict_push = evict;
  assign drain = !buffer_empty && !read_pipe && !apply_write;

  always_comb begin
    request_in_flight = (live_valid && live_flow == request_flow)
                        || (s3_valid && s3_first && s3_flow == request_flow)
                        || (s2_valid_q && s2_first_q && s2_flow == request_flow)
                        || (s1_valid && s1_first && s1_flow == request_flow);
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (2'(entry) < buffer_count && buffer_flow[entry] == request_flow) begin
        request_in_flight = 1'b1;
      end
    end
  end

  // Each first beat in S0 to S3 may push its evicted flow into the buffer,
  // so those, the beat that may be accepted next and a memory request must
  // all fit.
  assign firsts_ahead = 4'(read_pipe) + 4'(s1_valid && s1_first) + 4'(s2_valid_q && s2_first_q);
  assign buffer_count_next = 4'(buffer_count) + 4'(evict_push) - 4'(drain);

  assign next_live_valid = live_valid || s3_valid;
  assign next_live_flow = s3_valid ? s3_flow : live_flow;
  assign issue_live = request_state == REQUEST_PENDING && next_live_valid && next_live_flow == request_flow
                      && !(s2_valid_q && (s2_first_q || s2_loss));

  assign fetch = request_state == REQUEST_PENDING && !issue_live && !request_in_flight
                 && !sweeping && !read_pipe && !drain;

  // commit register
  logic               commit_valid;
  logic [7:0]         commit_flow;
  flow_word_t         commit_word;
  logic               commit_fetched;
  logic               commit_clk;

  // every apply cycle is free, so a pending word is written in the cycle that
  // loads the next one, and the register never has to hold two
  assign commit_write = commit_valid && !sweeping && !read_pipe && !drain && !fetch;
  // the commit's flow, read into the pipeline since, comes back newer through
  // the buffer: a later write of the commit would undo it once it drains. it
  // is dropped at that push and not at s1, because until then a later run of
  // the flow must still find the commit's word, as it found it in the memory
  assign commit_drop = evict_push && live_flow == commit_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_fetched <= 1'b0;
    end else begin
      commit_valid <= apply_write || (commit_valid && !commit_write && !commit_drop);
      // a fetch of the commit's flow reads an older word than the commit's
      commit_fetched <= commit_valid && commit_flow == request_flow;
    end
  end

  tlsrx_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (apply_write),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_flow <= request_flow;
    commit_word <= applied_word;
  end

  // memories
  logic               memory_enable;
  logic               memory_write;
  logic [7:0]         memory_address;
  flow_word_t         memory_data;
  logic [CANDIDATE_MACROS*128-1:0] candidate_write;
  logic [CANDIDATE_MACROS*128-1:0] candidate_read;

  always_comb begin
    memory_enable = sweeping || read_pipe || drain || fetch || commit_write;
    memory_write = sweeping || drain || commit_write;
    if (sweeping) begin
      memory_data = '0;
    end else if (drain) begin
      memory_data = buffer_word[0];
    end else begin
      memory_data = commit_word;
    end
    if (sweeping) begin
      memory_address = sweep_address;
    end else if (read_pipe) begin
      memory_address = s0_flow;
    end else if (drain) begin
      memory_address = buffer_flow[0];
    end else if (commit_write) begin
      memory_address = commit_flow;
    end else begin
      memory_address = request_flow;
    end
  end

  assign candidate_write = (CANDIDATE_MACROS*128)'(memory_data.slots);

  for (genvar macro = 0; macro < 2; macro++) begin : context_memory
    tlsrx_sram_256x64 u_memory (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (memory_enable),
      .write       (memory_write),
      .address     (memory_address),
      .write_data  (memory_data.state_word[64*macro +: 64]),
      .read_data   (memory_word.state_word[64*macro +: 64])
    );
  end

  for (genvar macro = 0; macro < CANDIDATE_MACROS; macro++) begin : candidate_memory
    tlsrx_sram_256x128 u_memory (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (memory_enable),
      .write       (memory_write),
      .address     (memory_address),
      .write_data  (candidate_write[128*macro +: 128]),
      .read_data   (candidate_read[128*macro +: 128])
    );
  end

  assign memory_word.slots = candidate_read[CANDIDATE_BITS-1:0];

  // buffer
  flow_word_t         push_word;
  logic [7:0]         push_flow;
  logic [1:0]         push_index;

  assign push_word = live_word;
  assign push_flow = live_flow;
  assign push_index = buffer_count - 2'(drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next[1:0];
    end
  end

  // each entry takes a push into it, or the next entry's word as the buffer drains
  logic [BUFFER_DEPTH-1:0]           entry_push;
  logic [BUFFER_DEPTH-1:0]           entry_load;
  logic [BUFFER_DEPTH-1:0][7:0]      entry_flow;
  flow_word_t [BUFFER_DEPTH-1:0]     entry_word;

  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      entry_push[entry] = evict_push && push_index == 2'(entry);
      entry_load[entry] = entry_push[entry];
      entry_flow[entry] = push_flow;
      entry_word[entry] = push_word;
      if (entry < BUFFER_DEPTH - 1) begin
        entry_load[entry] = entry_push[entry] || drain;
        if (!entry_push[entry]) begin
          entry_flow[entry] = buffer_flow[entry + 1];
          entry_word[entry] = buffer_word[entry + 1];
        end
      end
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : buffer_entry
    logic       entry_clk;
    logic [7:0] flow;
    flow_word_t word;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flow <= entry_flow[entry];
      word <= entry_word[entry];
    end

    assign buffer_flow[entry] = flow;
    assign buffer_word[entry] = word;
  end

  // S1 merge: the live registers, the youngest buffer entry, the commit
  // register, then the memory
  flow_word_t         merged_word;
  flow_word_t         pending_word;
  logic               run_tls13;
  logic               live_at_s2;

  always_comb begin
    merged_word = memory_word;
    if (commit_valid && commit_flow == s1_flow) begin
      merged_word = commit_word;
    end
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (2'(entry) < buffer_count && buffer_flow[entry] == s1_flow) begin
        merged_word = buffer_word[entry];
      end
    end
    if (live_valid && live_flow == s1_flow) begin
      merged_word = live_word;
    end
  end

  logic               pending_clk;

  tlsrx_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (s1_valid && s1_first),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= merged_word;
  end

  // S2: the live registers hold the newest state of a flow that has just
  // left S3; the tracker takes that state itself, the header search here
  assign live_at_s2 = s2_live;
  assign s2_context = pending_word.state_word;
  assign s2_slots = pending_word.slots;
  assign s2_straddle_in = live_at_s2 ? live_context.straddle : pending_word.state_word.straddle;
  // A context write issued to the live flow also sets the version of the
  // run: a beat at S2 in the issue cycle continues that run after the write.
  logic               run_rewrite;
  context_t           run_written;

  assign run_rewrite = issue_live && request_op == REQUEST_WRITE;
  assign run_written = request_word;
  assign s2_tls13 = run_rewrite ? run_written.tls13
                  : !s2_first_q ? run_tls13 : live_at_s2 ? live_context.tls13 : pending_word.state_word.tls13;

  always_ff @(posedge clk) begin
    if (s2_valid_q || run_rewrite) begin
      run_tls13 <= s2_tls13;
    end
  end

  // request applied to a fetched word, the commit's if the fetch read a word that it replaces
  slot_t              request_chain;
  logic               chain_found;
  logic [SLOTS-1:0]   chain_pick;
  logic               applied_track;
  logic               applied_miss;
  logic               applied_rewrite;
  logic               applied_error;

  assign fetched_word = commit_fetched ? commit_word : memory_word;

  always_comb begin
    chain_found = 1'b0;
    chain_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (request_op == REQUEST_RESUME) begin
        if (fetched_word.slots[slot].valid && fetched_word.slots[slot].held
            && fetched_word.slots[slot].anchor == request_word[31:0]) begin
          chain_found = 1'b1;
          chain_pick = '0;
          chain_pick[slot] = 1'b1;
        end
      end else if (request_slot == 4'(slot) && fetched_word.slots[slot].valid) begin
        chain_found = 1'b1;
        chain_pick[slot] = 1'b1;
      end
    end
    request_chain = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (chain_pick[slot]) begin
        request_chain = fetched_word.slots[slot];
      end
    end
  end

  always_comb begin
    applied_track = 1'b0;
    applied_miss = 1'b0;
    applied_rewrite = 1'b0;
    applied_error = 1'b0;
    case (request_op)
      REQUEST_WRITE: applied_rewrite = 1'b1;
      REQUEST_RESUME: begin
        applied_track = chain_found && fetched_word.state_word.state == STATE_SEARCH;
        applied_rewrite = applied_track;
        applied_error = !applied_track;
      end
      REQUEST_MATCH: applied_track = check_alive && chain_found
                                     && fetched_word.state_word.state == STATE_SEARCH;
      REQUEST_MISS: applied_miss = check_alive && chain_found;
      default: ;
    endcase
  end

  // the chain's count reaches the record sequence through its low bits and a carry
  logic [COUNT_BITS:0]    count_carry;
  logic [63-COUNT_BITS:0] request_seq_high_next;

  assign count_carry = (COUNT_BITS + 1)'(prefix_sum(64'(request_seq[COUNT_BITS-1:0]), 64'(request_chain.count), 1'b0));
  assign request_seq_high_next = request_seq[63:COUNT_BITS] + (64 - COUNT_BITS)'(1);

  always_comb begin
    applied_word = fetched_word;
    if (request_op == REQUEST_WRITE) begin
      applied_word.state_word = request_word;
      applied_word.slots = '0;
    end
    if (applied_track) begin
      applied_word.state_word.next_hdr = request_chain.next_pos;
      applied_word.state_word.rec_seq = {count_carry[COUNT_BITS] ? request_seq_high_next : request_seq[63:COUNT_BITS],
                                         count_carry[COUNT_BITS-1:0]};
      applied_word.state_word.state = STATE_TRACK;
      applied_word.state_word.skip = 1'b1;
      applied_word.state_word.pending_len = 1'b0;
      applied_word.state_word.straddle = {straddle_last_byte(fetched_word.state_word.straddle), 4'd0};
      applied_word.slots = '0;
    end
    if (applied_miss) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (chain_pick[slot]) begin
          if (request_chain.retries == 2'(MAX_CHECKS - 1)) begin
            applied_word.slots[slot].held = 1'b1;
          end else begin
            applied_word.slots[slot].retries = request_chain.retries + 2'd1;
          end
        end
      end
    end
  end

  assign rewrite_valid = apply_write && applied_rewrite;
  assign rewrite_flow = request_flow;

  // request sequencing
  logic               request_finish;
  logic               request_failed;
  context_t           read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      result_block <= 1'b0;
    end else begin
      result_block <= res_take;
      case (request_state)
        REQUEST_IDLE: begin
          if (pick_result || pick_firmware) begin
            request_state <= REQUEST_PENDING;
          end
        end
        REQUEST_PENDING: begin
          if (issue_live) begin
            request_state <= REQUEST_LIVE;
          end else if (fetch) begin
            request_state <= REQUEST_APPLY;
          end
        end
        REQUEST_APPLY: request_state <= apply_abort ? REQUEST_PENDING : REQUEST_IDLE;
        default: request_state <= REQUEST_IDLE;
      endcase
    end
  end

  logic               request_clk;
  logic               request_word_clk;

  tlsrx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (pick_result || pick_firmware),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  tlsrx_clock_gate u_request_word_gate (
    .clk         (clk),
    .enable      (pick_firmware),
    .test_enable (scan_en),
    .gated_clk   (request_word_clk)
  );

  // request sequence through one adder: a result's less its count, or the firmware's, plus one
  logic [63:0] request_base;
  logic [63:0] request_offset;

  assign request_base = pick_result ? res_seq : fw_wdata[95:32];
  assign request_offset = pick_result ? 64'd0 - 64'(res_count) : 64'd0;

  always_ff @(posedge request_clk) begin
    if (pick_result) begin
      request_result <= 1'b1;
      request_op <= res_match ? REQUEST_MATCH : REQUEST_MISS;
      request_flow <= res_flow;
    end else begin
      request_result <= 1'b0;
      request_op <= {1'b0, fw_op};
      request_flow <= fw_flow;
    end
    request_seq <= request_base + request_offset + 64'd1;
  end

  always_ff @(posedge request_word_clk) begin
    request_word <= fw_wdata;
  end

  always_ff @(posedge clk) begin
    if (pick_result) begin
      request_slot <= res_slot;
    end
  end

  assign req_issue = issue_live;
  assign req_op = request_op;
  assign req_slot = request_slot;
  assign req_seq = request_seq;
  assign req_word = request_word;

  assign request_finish = (request_state == REQUEST_LIVE && req_done) || (request_state == REQUEST_APPLY && !apply_abort);
  assign request_failed = request_state == REQUEST_LIVE ? req_error : applied_error;

  always_comb begin
    read_word = request_state == REQUEST_LIVE ? live_context : fetched_word.state_word;
    if (read_word.state == STATE_SEARCH && chk_busy && chk_owner == request_flow) begin
      read_word.state = STATE_CHECK;
    end
  end

  assign fw_done = request_finish && !request_result;
  assign fw_error = request_failed;
  assign fw_rdata = read_word;
  assign res_take = request_finish && request_result && res_valid;

  // ingress credit
  logic [3:0]         occupancy;
  logic [3:0]         occupancy_next;
  logic               firsts_fit;

  assign occupancy_next = occupancy + 4'(accept) - 4'(egress_take);
  assign firsts_fit = buffer_count_next + firsts_ahead + 4'(accept && accept_first) < 4'(BUFFER_DEPTH);

  // A first beat taken in a fetch cycle reads the memories in the apply
  // cycle and sends the request back to PENDING. Runs of four beats or more
  // leave the next fetch a free apply cycle, but shorter runs of alternating
  // flows can abort every fetch, so after a second abort the port stays
  // closed until the request ends.
  logic               request_aborted;
  logic               request_hold;
  logic               request_hold_next;

  assign request_hold_next = (apply_abort && request_aborted) || (request_hold && !request_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      request_aborted <= 1'b0;
      request_hold <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      request_aborted <= apply_abort || (request_aborted && !request_finish);
      request_hold <= request_hold_next;
      in_ready_q <= core_ready_next && occupancy_next <= 4'(PIPELINE_CREDIT) && firsts_fit && !request_hold_next;
    end
  end

endmodule
