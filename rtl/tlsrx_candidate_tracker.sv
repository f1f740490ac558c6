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

  localparam logic [2:0] REQUEST_WRITE = 3'b001;
  localparam logic [2:0] REQUEST_RESUME = 3'b010;
  localparam logic [2:0] REQUEST_MISS = 3'b100;
  localparam logic [2:0] REQUEST_MATCH = 3'b101;
  localparam int LANES = 16;

  // Positions are kept relative to the beat: "ahead" is a header's first
  // byte minus (beat sequence - 4), which is also the lane of its fifth
  // byte, so the slot loop needs no 32-bit compare.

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

  // flow state loaded with the first beat of a run
  flow_state_t        load_state;
  logic               load_tls13;
  logic               load_skip;
  logic [14:0]        load_rec_len;
  logic [63:0]        load_rec_seq;
  logic [31:0]        load_boundary;
  logic [SLOTS-1:0]   load_slot_valid;
  logic [SLOTS-1:0]   load_held;
  logic [SLOTS-1:0][16:0] load_ahead;
  logic [SLOTS-1:0][31:0] load_anchor;
  logic [SLOTS-1:0][7:0]  load_count;
  logic [SLOTS-1:0][1:0]  load_retries;

  // live flow registers
  logic               live_valid_q;
  logic [7:0]         live_flow_q;
  logic [31:0]        live_base;
  flow_state_t        live_state;
  logic               live_tls13;
  logic               live_skip;
  logic               live_pending;
  logic [11:0]        live_straddle;
  logic [14:0]        live_rec_len;
  logic [63:0]        live_rec_seq;
  logic [31:0]        live_boundary;
  logic [SLOTS-1:0]   live_slot_valid;
  logic [SLOTS-1:0]   live_held;
  logic [SLOTS-1:0][16:0] live_ahead;
  logic [SLOTS-1:0][31:0] live_anchor;
  logic [SLOTS-1:0][7:0]  live_count;
  logic [SLOTS-1:0][1:0]  live_retries;

  // request prepared one cycle ahead
  logic               apply_valid;
  logic [2:0]         apply_op;
  logic [3:0]         apply_slot;
  logic               apply_found;
  logic [63:0]        apply_seq;
  context_t           apply_word;
  logic [31:0]        apply_boundary;

  // check in flight
  logic               check_alive_q;
  logic [7:0]         check_flow;
  logic [3:0]         check_slot;

  // S2 precompute
  logic [31:0]        s2_base;
  logic [31:0]        expected_base;

  assign s2_base = s2_seq - 32'd4;
  assign expected_base = s3_valid ? s3_next_base : live_base;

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
      s3_gap <= expected_base - s2_base;
    end
  end

  // relative form of a run's first state
  always_ff @(posedge clk) begin
    if (s2_valid && s2_first) begin
      load_state <= s2_context.state;
      load_tls13 <= s2_context.tls13;
      load_skip <= s2_context.skip;
      load_rec_len <= s2_context.rec_len;
      load_rec_seq <= s2_context.rec_seq;
      load_boundary <= s2_context.next_hdr - s2_base;
      for (int slot = 0; slot < SLOTS; slot++) begin
        load_slot_valid[slot] <= s2_slots[slot].valid;
        load_held[slot] <= s2_slots[slot].held;
        load_ahead[slot] <= 17'(s2_slots[slot].next_pos - s2_base);
        load_anchor[slot] <= s2_slots[slot].anchor;
        load_count[slot] <= s2_slots[slot].count;
        load_retries[slot] <= s2_slots[slot].retries;
      end
    end
  end

  // current state: loaded or live, then the request
  logic               first;
  logic               loss;
  logic               apply_now;
  logic [SLOTS-1:0]   apply_pick;
  logic               apply_slot_valid;
  logic               apply_slot_held;
  logic [16:0]        apply_slot_ahead;
  logic [7:0]         apply_slot_count;
  logic               apply_write;
  logic               apply_track;
  logic               apply_miss;
  logic               apply_rewrite;

  assign first = s3_valid && s3_first;
  assign loss = s3_valid && s3_loss;
  assign apply_now = apply_valid && !first;

  always_comb begin
    apply_slot_valid = 1'b0;
    apply_slot_held = 1'b0;
    apply_slot_ahead = '0;
    apply_slot_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      apply_pick[slot] = apply_slot == 4'(slot);
      if (apply_pick[slot]) begin
        apply_slot_valid = live_slot_valid[slot];
        apply_slot_held = live_held[slot];
        apply_slot_ahead = live_ahead[slot];
        apply_slot_count = live_count[slot];
      end
    end
  end

  always_comb begin
    apply_write = 1'b0;
    apply_track = 1'b0;
    apply_miss = 1'b0;
    if (apply_now) begin
      case (apply_op)
        REQUEST_WRITE: apply_write = 1'b1;
        REQUEST_RESUME: apply_track = apply_found && apply_slot_valid && apply_slot_held
                                      && live_state == STATE_SEARCH;
        REQUEST_MATCH: apply_track = check_alive_q && apply_slot_valid && live_state == STATE_SEARCH;
        REQUEST_MISS: apply_miss = check_alive_q && apply_slot_valid;
        default: ;
      endcase
    end
  end

  assign apply_rewrite = apply_write || (apply_track && apply_op == REQUEST_RESUME);
  assign req_done = apply_valid;
  assign req_error = apply_valid && apply_op == REQUEST_RESUME && !apply_track;

  flow_state_t        cur_state;
  logic               cur_tls13;
  logic               cur_skip;
  logic               cur_pending;
  logic [14:0]        cur_rec_len;
  logic [63:0]        cur_rec_seq;
  logic [31:0]        cur_boundary;
  logic [SLOTS-1:0]   cur_slot_valid;
  logic [SLOTS-1:0]   cur_held;
  logic [SLOTS-1:0][16:0] cur_ahead;
  logic [SLOTS-1:0][31:0] cur_anchor;
  logic [SLOTS-1:0][7:0]  cur_count;
  logic [SLOTS-1:0][1:0]  cur_retries;

  always_comb begin
    if (first) begin
      cur_state = load_state;
      cur_tls13 = load_tls13;
      cur_skip = load_skip;
      cur_pending = live_pending;
      cur_rec_len = load_rec_len;
      cur_rec_seq = load_rec_seq;
      cur_boundary = load_boundary;
      cur_slot_valid = load_slot_valid;
      cur_held = load_held;
      cur_ahead = load_ahead;
      cur_anchor = load_anchor;
      cur_count = load_count;
      cur_retries = load_retries;
    end else begin
      cur_state = live_state;
      cur_tls13 = live_tls13;
      cur_skip = live_skip;
      cur_pending = live_pending;
      cur_rec_len = live_rec_len;
      cur_rec_seq = live_rec_seq;
      cur_boundary = live_boundary;
      cur_slot_valid = live_slot_valid;
      cur_held = live_held;
      cur_ahead = live_ahead;
      cur_anchor = live_anchor;
      cur_count = live_count;
      cur_retries = live_retries;
      if (apply_write) begin
        cur_state = apply_word.state;
        cur_tls13 = apply_word.tls13;
        cur_skip = apply_word.skip;
        cur_pending = apply_word.pending_len;
        cur_rec_len = apply_word.rec_len;
        cur_rec_seq = apply_word.rec_seq;
        cur_boundary = apply_boundary;
        cur_slot_valid = '0;
      end
      if (apply_track) begin
        cur_state = STATE_TRACK;
        cur_skip = 1'b1;
        cur_pending = 1'b0;
        cur_rec_seq = apply_seq + 64'(apply_slot_count);
        cur_boundary = 32'(apply_slot_ahead);
        cur_slot_valid = '0;
      end
      if (apply_miss) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (apply_pick[slot]) begin
            if (live_retries[slot] == 2'(MAX_CHECKS - 1)) begin
              cur_held[slot] = 1'b1;
            end else begin
              cur_retries[slot] = live_retries[slot] + 2'd1;
            end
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

  assign loss_track = loss && cur_state == STATE_TRACK;
  assign boundary = (loss && !first) ? cur_boundary + s3_gap : cur_boundary;
  assign before_boundary = $signed(boundary) < 32'sd4;
  assign state = (loss_track && before_boundary) ? STATE_SEARCH : cur_state;
  assign skip = loss_track ? !before_boundary : cur_skip;
  assign slot_valid = loss ? '0 : cur_slot_valid;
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
  logic [31:0]        next_boundary;
  logic [63:0]        next_rec_seq;
  logic [14:0]        next_rec_len;
  logic               next_skip;
  logic               next_pending;
  logic [15:0]        boundary_length;

  assign boundary_lane = boundary[3:0];
  assign boundary_fifth = track && boundary[31:4] == 28'd0 && complete[boundary_lane];
  assign boundary_started = boundary[31:2] == 30'd0;
  assign distance = boundary - 32'd4;
  assign split = track && distance[31:4] == 28'd0 && {1'b0, distance[3:0]} < s3_bytes;
  assign boundary_length = s3_length[boundary_lane];

  always_comb begin
    if (boundary_fifth) begin
      next_boundary = {{14{next_ahead[boundary_lane][17]}}, next_ahead[boundary_lane]};
      next_rec_len = boundary_length[14:0] + 15'd5;
    end else begin
      next_boundary = boundary - 32'(s3_bytes);
      next_rec_len = cur_rec_len;
    end
  end

  assign next_rec_seq = cur_rec_seq + 64'(boundary_fifth);
  assign next_skip = skip && !split;
  assign next_pending = track && !boundary_fifth && (split || boundary_started);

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

  always_comb begin
    claimed = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_here[slot] = search && slot_valid[slot] && cur_ahead[slot][16:4] == 13'd0;
      slot_lane[slot] = cur_ahead[slot][3:0];
      slot_hit[slot] = slot_here[slot] && complete[slot_lane[slot]];
      slot_advance[slot] = slot_hit[slot] && match[slot_lane[slot]];
      slot_free[slot] = slot_hit[slot] && !match[slot_lane[slot]];
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_here[slot] && slot_lane[slot] == 4'(lane)) begin
          claimed[lane] = 1'b1;
        end
      end
    end
    unclaimed = search ? (match & ~claimed) : '0;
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
                           && {1'b0, candidate_rank[lane]} == free_rank[slot];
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

  logic [SLOTS-1:0]            next_slot_valid;
  logic [SLOTS-1:0]            next_held;
  logic [SLOTS-1:0][16:0]      next_ahead_slot;
  logic [SLOTS-1:0][31:0]      next_anchor;
  logic [SLOTS-1:0][7:0]       next_count;
  logic [SLOTS-1:0][1:0]       next_retries;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_slot_valid[slot] = (slot_valid[slot] && !slot_free[slot]) || allocate[slot];
      if (allocate[slot]) begin
        next_held[slot] = 1'b0;
        next_ahead_slot[slot] = moved_ahead[slot];
        next_anchor[slot] = {anchor_low[slot][4] ? s3_base_high_next : s3_base[31:4], anchor_low[slot][3:0]};
        next_count[slot] = '0;
        next_retries[slot] = '0;
      end else begin
        next_held[slot] = cur_held[slot];
        next_anchor[slot] = cur_anchor[slot];
        next_retries[slot] = cur_retries[slot];
        if (slot_advance[slot]) begin
          next_ahead_slot[slot] = moved_ahead[slot];
          next_count[slot] = cur_count[slot] + 8'(cur_count[slot] != 8'hff);
        end else begin
          next_ahead_slot[slot] = cur_ahead[slot] - 17'(s3_bytes);
          next_count[slot] = cur_count[slot];
        end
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
      eligible[slot] = slot_advance[slot] && cur_count[slot] >= 8'(CONFIRM_DEPTH - 1) && !cur_held[slot];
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
        chosen_anchor = cur_anchor[slot];
        chosen_count = cur_count[slot];
        chosen_retries = cur_retries[slot];
      end
    end
  end

  assign dispatch = |eligible;
  assign header_low = {1'b0, s3_base[3:0]} + {1'b0, chosen_lane};
  assign boundary_position = s3_base + boundary;

  assign chk_start = dispatch && chk_ready;
  assign chk_refused = dispatch && !chk_ready && chk_busy && chk_owner != s3_flow;
  assign chk_flow = s3_flow;
  assign chk_slot = chosen_slot;
  assign chk_hdr_pos = {header_low[4] ? s3_base_high_next : s3_base[31:4], header_low[3:0]};
  assign chk_type = s3_type[chosen_lane];
  assign chk_length = s3_length[chosen_lane];
  assign chk_tls13 = cur_tls13;
  assign chk_base_seq = cur_rec_seq;
  assign chk_lost_bytes = chosen_anchor - boundary_position;
  assign chk_last_len = cur_rec_len == 15'd0 ? 15'd1 : cur_rec_len;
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

  // request preparation
  logic [SLOTS-1:0] resume_hit;
  logic             resume_found;
  logic [3:0]       resume_slot;

  always_comb begin
    resume_found = 1'b0;
    resume_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      resume_hit[slot] = cur_slot_valid[slot] && cur_held[slot] && cur_anchor[slot] == req_word[31:0];
      if (resume_hit[slot]) begin
        resume_found = 1'b1;
        resume_slot = 4'(slot);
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

  always_ff @(posedge clk) begin
    if (req_issue) begin
      apply_op <= req_op;
      apply_seq <= req_seq;
      apply_word <= req_word;
      apply_boundary <= req_word[31:0] - expected_base;
      if (req_op == REQUEST_RESUME) begin
        apply_slot <= resume_slot;
        apply_found <= resume_found;
      end else begin
        apply_slot <= req_slot;
        apply_found <= 1'b1;
      end
    end
  end

  // live registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_valid_q <= 1'b0;
      live_flow_q <= '0;
    end else if (s3_valid) begin
      live_valid_q <= 1'b1;
      live_flow_q <= s3_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      live_base <= s3_next_base;
      live_state <= state;
      live_tls13 <= cur_tls13;
      live_skip <= track ? next_skip : 1'b0;
      live_pending <= next_pending;
      live_straddle <= s3_straddle;
      live_rec_len <= next_rec_len;
      live_rec_seq <= next_rec_seq;
      live_boundary <= next_boundary;
      live_slot_valid <= next_slot_valid;
      live_held <= next_held;
      live_ahead <= next_ahead_slot;
      live_anchor <= next_anchor;
      live_count <= next_count;
      live_retries <= next_retries;
    end else if (apply_now) begin
      live_state <= cur_state;
      live_tls13 <= cur_tls13;
      live_skip <= cur_skip;
      live_pending <= cur_pending;
      live_rec_len <= cur_rec_len;
      live_rec_seq <= cur_rec_seq;
      live_boundary <= cur_boundary;
      live_slot_valid <= cur_slot_valid;
      live_held <= cur_held;
      live_retries <= cur_retries;
      if (apply_write) begin
        live_straddle <= apply_word.straddle;
      end
    end
  end

  // live state in the memory word format
  always_comb begin
    live_context.next_hdr = live_base + live_boundary;
    live_context.rec_seq = live_rec_seq;
    live_context.state = live_state;
    live_context.tls13 = live_tls13;
    live_context.skip = live_skip;
    live_context.straddle = live_state == STATE_TRACK ? {live_straddle[11:4], 4'd0} : live_straddle;
    live_context.rec_len = live_rec_len;
    live_context.pending_len = live_pending;
    for (int slot = 0; slot < SLOTS; slot++) begin
      live_slots[slot].valid = live_slot_valid[slot];
      live_slots[slot].held = live_held[slot];
      live_slots[slot].next_pos = live_base + 32'(live_ahead[slot]);
      live_slots[slot].anchor = live_anchor[slot];
      live_slots[slot].count = live_count[slot];
      live_slots[slot].retries = live_retries[slot];
      live_slots[slot].reserved = '0;
    end
  end

  assign live_valid = live_valid_q;
  assign live_flow = live_flow_q;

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
  assign mark_rec_len = cur_rec_len;
  assign mark_rec_seq = cur_rec_seq;

endmodule
