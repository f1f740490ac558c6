module tlsrx_candidate_tracker
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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

  localparam logic [2:0] REQUEST_WRITE = 3'b001;
  localparam logic [2:0] REQUEST_RESUME = 3'b010;
  localparam logic [2:0] REQUEST_MISS = 3'b100;
  localparam logic [2:0] REQUEST_MATCH = 3'b101;
  localparam int LANES = 16;

  // Positions are kept relative to the flow's next beat: "ahead" is a
  // header's first byte minus (beat sequence - 4), which is also the lane of
  // its fifth byte, so the slot loop needs no 32-bit compare.
  typedef struct packed {
    flow_state_t            state;
    logic                   tls13;
    logic                   skip;
    logic                   pending;
    logic [11:0]            straddle;
    logic [14:0]            rec_len;
    logic [63:0]            rec_seq;
    logic [31:0]            boundary;
    logic [SLOTS-1:0]       slot_valid;
    logic [SLOTS-1:0]       held;
    logic [SLOTS-1:0][16:0] ahead;
    logic [SLOTS-1:0][31:0] anchor;
    logic [SLOTS-1:0][7:0]  count;
    logic [SLOTS-1:0][1:0]  retries;
  } flow_t;

  // beat at S3
  logic               s3_valid;
  logic               s3_first;
  logic               s3_loss;
  logic               s3_last;
  logic [7:0]         s3_flow;
  logic [31:0]        s3_seq;
  logic [4:0]         s3_bytes;
  logic [127:0]       s3_data;
  logic [31:0]        s3_base;
  logic [27:0]        s3_base_high_next;
  logic [31:0]        s3_next_base;
  logic [31:0]        s3_gap;

  // The live registers hold the state that the beat at S3 starts from. When
  // a run's first beat enters S3 the flow before it moves to the retired
  // registers, which the front end writes back in that cycle.
  logic               live_valid_q;
  logic [7:0]         live_flow_q;
  logic [31:0]        live_base;
  flow_t              live;
  logic               retired_valid;
  logic [7:0]         retired_flow;
  logic [31:0]        retired_base;
  flow_t              retired;

  // newest state of a flow that is not ahead of S3
  logic               view_retired;
  logic               view_valid;
  logic [7:0]         view_flow;
  logic [31:0]        view_base;
  flow_t              view;

  assign view_retired = s3_valid && s3_first;
  assign view_valid = view_retired ? retired_valid : live_valid_q;
  assign view_flow = view_retired ? retired_flow : live_flow_q;
  assign view_base = view_retired ? retired_base : live_base;
  assign view = view_retired ? retired : live;

  // request prepared one cycle ahead
  logic               apply_valid;
  logic [2:0]         apply_op;
  logic [3:0]         apply_slot;
  logic               apply_track_ok;
  logic               apply_miss_ok;
  logic [63:0]        apply_seq;
  context_t           apply_word;
  logic [31:0]        apply_boundary;

  // check in flight
  logic               check_alive_q;
  logic [7:0]         check_flow;
  logic [3:0]         check_slot;

  // S2: a run's first state, from the front end's word or the view
  logic [31:0]        s2_base;
  logic               s2_enter;
  logic               s2_from_view;
  logic [31:0]        s2_reference;
  flow_t              load;

  assign s2_base = s2_seq - 32'd4;
  assign s2_enter = s2_valid && s2_first;
  assign s2_from_view = view_valid && view_flow == s2_flow;

  always_comb begin
    if (s2_from_view) begin
      load = view;
    end else begin
      load.state = s2_context.state;
      load.tls13 = s2_context.tls13;
      load.skip = s2_context.skip;
      load.pending = s2_context.pending_len;
      load.straddle = s2_context.straddle;
      load.rec_len = s2_context.rec_len;
      load.rec_seq = s2_context.rec_seq;
      load.boundary = s2_context.next_hdr - s2_base;
      for (int slot = 0; slot < SLOTS; slot++) begin
        load.slot_valid[slot] = s2_slots[slot].valid;
        load.held[slot] = s2_slots[slot].held;
        load.ahead[slot] = 17'(s2_slots[slot].next_pos - s2_base);
        load.anchor[slot] = s2_slots[slot].anchor;
        load.count[slot] = s2_slots[slot].count;
        load.retries[slot] = s2_slots[slot].retries;
      end
    end
  end

  // the base that the beat's relative positions refer to
  always_comb begin
    if (!s2_first) begin
      s2_reference = s3_valid ? s3_next_base : live_base;
    end else if (s2_from_view) begin
      s2_reference = view_base;
    end else begin
      s2_reference = s2_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_loss <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_first <= s2_first;
        s3_loss <= s2_loss;
      end
    end
  end

  // the S3 beat registers launch the slot loop, and stay on the free clock with the live registers
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_last <= s2_last;
      s3_flow <= s2_flow;
      s3_seq <= s2_seq;
      s3_bytes <= s2_bytes;
      s3_data <= s2_data;
      s3_base <= s2_base;
      s3_base_high_next <= s2_base[31:4] + 28'd1;
      s3_next_base <= s2_base + 32'(s2_bytes);
      s3_gap <= s2_reference - s2_base;
    end
  end

  // current state: the live registers and the request
  logic               loss;
  logic               apply_now;
  logic [SLOTS-1:0]   apply_pick;
  logic [16:0]        apply_slot_ahead;
  logic [7:0]         apply_slot_count;
  logic               apply_write;
  logic               apply_track;
  logic               apply_miss;
  logic               apply_rewrite;
  flow_t              cur;

  assign loss = s3_valid && s3_loss;
  assign apply_now = apply_valid;

  always_comb begin
    apply_slot_ahead = '0;
    apply_slot_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      apply_pick[slot] = apply_slot == 4'(slot);
      if (apply_pick[slot]) begin
        apply_slot_ahead = live.ahead[slot];
        apply_slot_count = live.count[slot];
      end
    end
  end

  // whether the request applies was settled with the state after the previous beat
  assign apply_write = apply_now && apply_op == REQUEST_WRITE;
  assign apply_track = apply_now && apply_track_ok;
  assign apply_miss = apply_now && apply_miss_ok;
  assign apply_rewrite = apply_write || (apply_track && apply_op == REQUEST_RESUME);
  assign req_done = apply_valid;
  assign req_error = apply_valid && apply_op == REQUEST_RESUME && !apply_track;

  always_comb begin
    cur = live;
    if (apply_write) begin
      cur.state = apply_word.state;
      cur.tls13 = apply_word.tls13;
      cur.skip = apply_word.skip;
      cur.pending = apply_word.pending_len;
      cur.straddle = apply_word.straddle;
      cur.rec_len = apply_word.rec_len;
      cur.rec_seq = apply_word.rec_seq;
      cur.boundary = apply_boundary;
      cur.slot_valid = '0;
    end
    if (apply_track) begin
      cur.state = STATE_TRACK;
      cur.skip = 1'b1;
      cur.pending = 1'b0;
      cur.rec_seq = apply_seq + 64'(apply_slot_count);
      cur.boundary = 32'(apply_slot_ahead);
      cur.slot_valid = '0;
    end
    if (apply_miss) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (apply_pick[slot]) begin
          if (live.retries[slot] == 2'(MAX_CHECKS - 1)) begin
            cur.held[slot] = 1'b1;
          end else begin
            cur.retries[slot] = live.retries[slot] + 2'd1;
          end
        end
      end
    end
  end

  // loss
  logic               loss_track;
  logic [31:0]        boundary;
  logic               before_boundary;
  flow_state_t        state;
  logic               skip;
  logic [SLOTS-1:0]   slot_valid;
  logic               track;
  logic               search;

  assign loss_track = loss && cur.state == STATE_TRACK;
  assign boundary = loss ? cur.boundary + s3_gap : cur.boundary;
  assign before_boundary = $signed(boundary) < 32'sd4;
  assign state = (loss_track && before_boundary) ? STATE_SEARCH : cur.state;
  assign skip = loss_track ? !before_boundary : cur.skip;
  assign slot_valid = loss ? '0 : cur.slot_valid;
  assign track = state == STATE_TRACK;
  assign search = state == STATE_SEARCH;

  // per-position lengths and next headers
  logic [LANES-1:0]       match;
  logic [LANES-1:0]       complete;
  logic [LANES-1:0][17:0] next_ahead;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = s3_match[lane];
      complete[lane] = s3_complete[lane];
      next_ahead[lane] = {2'b00, s3_length[lane]} + 18'(lane + 5) - 18'(s3_bytes);
    end
  end

  // tracked record boundary
  logic [3:0]         boundary_lane;
  logic               boundary_fifth;
  logic               boundary_started;
  logic [31:0]        distance;
  logic               split;
  logic [15:0]        boundary_length;

  assign boundary_lane = boundary[3:0];
  assign boundary_fifth = track && boundary[31:4] == 28'd0 && complete[boundary_lane];
  assign boundary_started = boundary[31:2] == 30'd0;
  assign distance = boundary - 32'd4;
  assign split = track && distance[31:4] == 28'd0 && {1'b0, distance[3:0]} < s3_bytes;
  assign boundary_length = s3_length[boundary_lane];

  // candidate slots
  logic [SLOTS-1:0]            slot_here;
  logic [SLOTS-1:0][3:0]       slot_lane;
  logic [SLOTS-1:0]            slot_hit;
  logic [SLOTS-1:0]            slot_advance;
  logic [SLOTS-1:0]            slot_free;
  logic [LANES-1:0]            claimed;
  logic [LANES-1:0]            unclaimed;
  logic [LANES-1:0][2:0]       candidate_rank;
  logic [SLOTS-1:0][3:0]       free_rank;
  logic [SLOTS-1:0][LANES-1:0] take;
  logic [SLOTS-1:0]            allocate;
  logic [SLOTS-1:0][LANES-1:0] source;
  logic [SLOTS-1:0][16:0]      moved_ahead;
  logic [SLOTS-1:0][3:0]       take_lane;
  logic [SLOTS-1:0][4:0]       anchor_low;

  // A loss clears the slots, so the slots see the state before the loss;
  // the allocation takes the state after it at its last gate.
  always_comb begin
    claimed = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_here[slot] = s3_valid && cur.state == STATE_SEARCH && slot_valid[slot] && cur.ahead[slot][16:4] == 13'd0;
      slot_lane[slot] = cur.ahead[slot][3:0];
      slot_hit[slot] = slot_here[slot] && complete[slot_lane[slot]];
      slot_advance[slot] = slot_hit[slot] && match[slot_lane[slot]];
      slot_free[slot] = slot_hit[slot] && !match[slot_lane[slot]];
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_here[slot] && slot_lane[slot] == 4'(lane)) begin
          claimed[lane] = 1'b1;
        end
      end
    end
    unclaimed = match & ~claimed;
  end

  // The n-th unclaimed candidate of the beat takes the n-th slot that was
  // free before the beat; a slot freed by this beat is reused from the next.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        candidate_rank[lane] = candidate_rank[lane] + 3'(unclaimed[lower]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_rank[slot] = '0;
      for (int lower = 0; lower < slot; lower++) begin
        free_rank[slot] = free_rank[slot] + 4'(!slot_valid[lower]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        take[slot][lane] = !slot_valid[slot] && unclaimed[lane]
                           && {1'b0, candidate_rank[lane]} == free_rank[slot] && search;
      end
      allocate[slot] = |take[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      moved_ahead[slot] = '0;
      take_lane[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        source[slot][lane] = take[slot][lane] || (slot_advance[slot] && slot_lane[slot] == 4'(lane));
        if (source[slot][lane]) begin
          moved_ahead[slot] = moved_ahead[slot] | next_ahead[lane][16:0];
        end
        if (take[slot][lane]) begin
          take_lane[slot] = take_lane[slot] | 4'(lane);
        end
      end
      anchor_low[slot] = {1'b0, s3_base[3:0]} + {1'b0, take_lane[slot]};
    end
  end

  // state after the beat
  flow_t next;

  always_comb begin
    next = cur;
    next.state = state;
    next.skip = track && skip && !split;
    next.pending = track && !boundary_fifth && (split || boundary_started);
    next.straddle = s3_straddle;
    if (boundary_fifth) begin
      next.boundary = {{14{next_ahead[boundary_lane][17]}}, next_ahead[boundary_lane]};
      next.rec_len = boundary_length[14:0] + 15'd5;
    end else begin
      next.boundary = boundary - 32'(s3_bytes);
    end
    next.rec_seq = cur.rec_seq + 64'(boundary_fifth);
    for (int slot = 0; slot < SLOTS; slot++) begin
      next.slot_valid[slot] = (slot_valid[slot] && !slot_free[slot]) || allocate[slot];
      if (allocate[slot]) begin
        next.held[slot] = 1'b0;
        next.ahead[slot] = moved_ahead[slot];
        next.anchor[slot] = {anchor_low[slot][4] ? s3_base_high_next : s3_base[31:4], anchor_low[slot][3:0]};
        next.count[slot] = '0;
        next.retries[slot] = '0;
      end else if (slot_advance[slot]) begin
        next.ahead[slot] = moved_ahead[slot];
        next.count[slot] = cur.count[slot] + 8'(cur.count[slot] != 8'hff);
      end else begin
        next.ahead[slot] = cur.ahead[slot] - 17'(s3_bytes);
      end
    end
  end

  // check dispatch
  logic [SLOTS-1:0]   eligible;
  logic [SLOTS-1:0]   chosen;
  logic               dispatch;
  logic [3:0]         chosen_slot;
  logic [3:0]         chosen_lane;
  logic [31:0]        chosen_anchor;
  logic [7:0]         chosen_count;
  logic [1:0]         chosen_retries;
  logic [4:0]         header_low;
  logic [31:0]        boundary_position;

  always_comb begin
    chosen = '0;
    chosen_slot = '0;
    chosen_lane = '0;
    chosen_anchor = '0;
    chosen_count = '0;
    chosen_retries = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_advance[slot] && cur.count[slot] >= 8'(CONFIRM_DEPTH - 1) && !cur.held[slot];
    end
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        chosen = '0;
        chosen[slot] = 1'b1;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (chosen[slot]) begin
        chosen_slot = 4'(slot);
        chosen_lane = slot_lane[slot];
        chosen_anchor = cur.anchor[slot];
        chosen_count = cur.count[slot];
        chosen_retries = cur.retries[slot];
      end
    end
  end

  // no check starts on a loss beat, so the boundary needs no loss correction here
  assign dispatch = |eligible;
  assign header_low = {1'b0, s3_base[3:0]} + {1'b0, chosen_lane};
  assign boundary_position = s3_base + cur.boundary;

  assign chk_start = dispatch && chk_ready;
  assign chk_refused = dispatch && !chk_ready && chk_busy && chk_owner != s3_flow;
  assign chk_flow = s3_flow;
  assign chk_slot = chosen_slot;
  assign chk_hdr_pos = {header_low[4] ? s3_base_high_next : s3_base[31:4], header_low[3:0]};
  assign chk_type = s3_type[chosen_lane];
  assign chk_length = s3_length[chosen_lane];
  assign chk_tls13 = cur.tls13;
  assign chk_base_seq = cur.rec_seq;
  assign chk_lost_bytes = chosen_anchor - boundary_position;
  assign chk_last_len = cur.rec_len == 15'd0 ? 15'd1 : cur.rec_len;
  assign chk_count = chosen_count + 8'(chosen_count != 8'hff);
  assign chk_retry = chosen_retries;
  assign chk_anchor = chosen_anchor;

  // A loss or a rewrite abandons the flow's check; a slot freed under check
  // lets the check finish and its result is dropped.
  logic check_slot_freed;
  logic check_lost;

  always_comb begin
    check_slot_freed = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (check_slot == 4'(slot) && slot_free[slot]) begin
        check_slot_freed = 1'b1;
      end
    end
  end

  assign check_lost = (loss && s3_flow == check_flow)
                      || (s3_valid && s3_flow == check_flow && check_slot_freed)
                      || (apply_now && live_flow_q == check_flow && (apply_rewrite || apply_track || apply_miss))
                      || (rewrite_valid && rewrite_flow == check_flow);

  assign chk_cancel = chk_busy && ((loss && s3_flow == chk_owner)
                                   || (apply_rewrite && live_flow_q == chk_owner)
                                   || (rewrite_valid && rewrite_flow == chk_owner));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_alive_q <= 1'b0;
    end else if (chk_start) begin
      check_alive_q <= 1'b1;
    end else if (check_lost) begin
      check_alive_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_start) begin
      check_flow <= s3_flow;
      check_slot <= chosen_slot;
    end
  end

  assign check_alive = check_alive_q;

  // request preparation, on the state that the live registers take at this edge
  logic [SLOTS-1:0] resume_hit;
  logic             resume_found;
  logic [3:0]       resume_slot;
  logic [3:0]       prepare_slot;
  logic             prepare_found;
  logic             prepare_valid;
  logic             prepare_held;
  logic             prepare_search;
  logic             prepare_alive;

  always_comb begin
    resume_found = 1'b0;
    resume_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      resume_hit[slot] = cur.slot_valid[slot] && cur.held[slot] && cur.anchor[slot] == req_word[31:0];
      if (resume_hit[slot]) begin
        resume_found = 1'b1;
        resume_slot = 4'(slot);
      end
    end
  end

  assign prepare_slot = req_op == REQUEST_RESUME ? resume_slot : req_slot;
  assign prepare_found = req_op == REQUEST_RESUME ? resume_found : 1'b1;
  assign prepare_search = (s3_valid ? state : cur.state) == STATE_SEARCH;
  assign prepare_alive = check_alive_q && !check_lost;

  always_comb begin
    prepare_valid = 1'b0;
    prepare_held = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (prepare_slot == 4'(slot)) begin
        prepare_valid = s3_valid ? slot_valid[slot] && !slot_free[slot] : cur.slot_valid[slot];
        prepare_held = cur.held[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= req_issue;
    end
  end

  logic             apply_clk;

  tlsrx_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (req_issue),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_op <= req_op;
    apply_seq <= req_seq;
    apply_word <= req_word;
    apply_boundary <= req_word[31:0] - (s3_valid ? s3_next_base : live_base);
    apply_slot <= prepare_slot;
    apply_track_ok <= prepare_found && prepare_valid && prepare_search
                      && (req_op == REQUEST_RESUME ? prepare_held : req_op == REQUEST_MATCH && prepare_alive);
    apply_miss_ok <= req_op == REQUEST_MISS && prepare_valid && prepare_alive;
  end

  // live and retired registers
  flow_t              post;
  logic [31:0]        post_base;

  assign post = s3_valid ? next : cur;
  assign post_base = s3_valid ? s3_next_base : live_base;

  logic               enter_clk;

  tlsrx_clock_gate u_enter_gate (
    .clk         (clk),
    .enable      (s2_enter || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (enter_clk)
  );

  always_ff @(posedge enter_clk) begin
    if (!rst_n) begin
      live_valid_q <= 1'b0;
      live_flow_q <= '0;
      retired_valid <= 1'b0;
      retired_flow <= '0;
    end else begin
      live_valid_q <= 1'b1;
      live_flow_q <= s2_flow;
      retired_valid <= live_valid_q;
      retired_flow <= live_flow_q;
    end
  end

  // The live and retired registers close the slot loop, and stay on the free clock: behind a gate
  // their clock came about 68 ps before the launching registers', which the loop cannot spare.
  always_ff @(posedge clk) begin
    if (s2_enter) begin
      live <= load;
      live_base <= s2_from_view ? view_base : s2_base;
      retired <= post;
      retired_base <= post_base;
    end else begin
      live <= post;
      live_base <= post_base;
    end
  end

  // view in the memory word format
  always_comb begin
    live_context.next_hdr = view_base + view.boundary;
    live_context.rec_seq = view.rec_seq;
    live_context.state = view.state;
    live_context.tls13 = view.tls13;
    live_context.skip = view.skip;
    live_context.straddle = view.state == STATE_TRACK ? {view.straddle[11:4], 4'd0} : view.straddle;
    live_context.rec_len = view.rec_len;
    live_context.pending_len = view.pending;
    for (int slot = 0; slot < SLOTS; slot++) begin
      live_slots[slot].valid = view.slot_valid[slot];
      live_slots[slot].held = view.held[slot];
      live_slots[slot].next_pos = view_base + 32'(view.ahead[slot]);
      live_slots[slot].anchor = view.anchor[slot];
      live_slots[slot].count = view.count[slot];
      live_slots[slot].retries = view.retries[slot];
      live_slots[slot].reserved = '0;
    end
  end

  assign live_valid = view_valid;
  assign live_flow = view_flow;

  // to the resume marker
  assign mark_valid = s3_valid;
  assign mark_data = s3_data;
  assign mark_bytes = s3_bytes;
  assign mark_flow = s3_flow;
  assign mark_seq = s3_seq;
  assign mark_last = s3_last;
  assign mark_track = track;
  assign mark_skip = skip;
  assign mark_split = split;
  assign mark_distance = distance[15:0];
  assign mark_rec_len = cur.rec_len;
  assign mark_rec_seq = cur.rec_seq;

endmodule
