module tlsrx_candidate_tracker
  import tlsrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // flow of the beat at S1, and whether the beat at S2 finds its flow's state in the view
  input  logic [7:0]             s1_flow,
  output logic                   s2_live,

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
  output logic [31:0]            chk_boundary,
  output logic [14:0]            chk_last_len,
  output logic [COUNT_BITS-1:0]  chk_count,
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

  // sum of two counts held as thermometer codes (bit k: the count exceeds k), stopping at SLOTS
  function automatic logic [SLOTS-1:0] thermometer_sum(input logic [SLOTS-1:0] low, input logic [SLOTS-1:0] high);
    logic [SLOTS:0]   low_at_least;
    logic [SLOTS:0]   high_at_least;
    logic [SLOTS-1:0] sum;
    low_at_least = {low, 1'b1};
    high_at_least = {high, 1'b1};
    for (int total = 1; total <= SLOTS; total++) begin
      sum[total - 1] = 1'b0;
      for (int part = 0; part <= total; part++) begin
        sum[total - 1] = sum[total - 1] | (low_at_least[part] & high_at_least[total - part]);
      end
    end
    return sum;
  endfunction

  // a thermometer count equal to a binary rank below SLOTS
  localparam int RANK_BITS = $clog2(SLOTS);
  function automatic logic rank_is(input logic [SLOTS-1:0] count, input logic [3:0] rank);
    return rank < 4'(SLOTS) && (rank == 4'd0 || count[rank[RANK_BITS-1:0] - RANK_BITS'(1)]) && !count[rank[RANK_BITS-1:0]];
  endfunction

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
    logic [SLOTS-1:0]       relay;
    logic [SLOTS-1:0][16:0] ahead;
    logic [SLOTS-1:0][31:0] anchor;
    logic [SLOTS-1:0][COUNT_BITS-1:0] count;
    logic [SLOTS-1:0][1:0]  retries;
  } flow_t;

  // beat at S3
  logic               s3_valid;
  logic               s3_loss;
  logic [SLOTS-1:0]   s3_scan;
  logic [4:0]         s3_shift;
  logic               s3_last;
  logic [7:0]         s3_flow;
  logic [31:0]        s3_seq;
  logic [4:0]         s3_bytes;
  logic [127:0]       s3_data;
  logic [31:0]        s3_base;
  logic [27:0]        s3_base_high_next;
  logic [31:0]        s3_gap;

  // The live registers hold the state that the beat at S3 starts from. When
  // a run's first beat enters S3 the flow before it moves to the retired
  // registers, which the front end writes back in that cycle.
  logic               live_valid_q;
  logic [7:0]         live_flow_q;
  flow_t              live;
  logic [SLOTS-1:0]   live_search;
  logic               retired_valid;
  logic [7:0]         retired_flow;
  flow_t              retired;

  // Newest state of a flow that is not ahead of S3. The retired registers
  // hold it while a run's first beat is at S3, which view_retired marks as
  // a register of its own, because it selects several hundred bits. A copy
  // of it selects the flow, which the front end's compares need early.
  //
  // The bases that S2 and the front end read are registers of their own,
  // loaded with the value that the selects would give in the next cycle:
  // next_base is the base of the next beat of the flow in the live
  // registers, and view_base the base of the view, which is always the
  // next_base of the cycle before, whether the view is live or retired.
  logic               view_retired;
  logic               base_retired;
  logic [31:0]        next_base;
  logic [31:0]        view_base;
  flow_t              view;

  assign view = view_retired ? retired : live;

  // request prepared one cycle ahead, decoded into the changes that it makes
  logic               apply_valid;
  logic               apply_write;
  logic               apply_track;
  logic               apply_boundary_write;
  logic               apply_boundary_track;
  logic               apply_state_write;
  logic               apply_state_track;
  logic               apply_rewrite;
  logic               apply_touch;
  logic               apply_refuse;
  logic [SLOTS-1:0]   apply_hold;
  logic [SLOTS-1:0]   apply_retry;
  logic [63:0]        apply_rec_seq;
  logic [16:0]        apply_ahead;
  context_t           apply_word;
  logic [31:0]        apply_boundary;

  // check in flight
  logic               check_alive_q;
  logic [7:0]         check_flow;
  logic [3:0]         check_slot;

  // S2: a run's first state, from the front end's word or the view. The view
  // of the next cycle holds the flow that the live registers hold now, with
  // or without a run's first beat at S2, so the flow compare for the beat at
  // S2 is made a cycle early on the beat at S1.
  logic [31:0]        s2_base;
  logic               s2_enter;
  logic               s2_from_view;
  logic [31:0]        s2_reference;
  flow_t              load;
  logic [SLOTS-1:0]   load_search;

  assign s2_base = s2_seq - 32'd4;
  assign s2_enter = s2_valid && s2_first;
  assign s2_from_view = s2_live;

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
      load.boundary = 32'(prefix_sum3(64'(s2_context.next_hdr), ~64'(s2_seq), 64'd5, 2'b00));
      for (int slot = 0; slot < SLOTS; slot++) begin
        load.slot_valid[slot] = s2_slots[slot].valid;
        load.held[slot] = s2_slots[slot].held;
        load.relay[slot] = s2_slots[slot].relay;
        load.ahead[slot] = 17'(prefix_sum3(64'(s2_slots[slot].next_pos), ~64'(s2_seq), 64'd5, 2'b00));
        load.anchor[slot] = s2_slots[slot].anchor;
        load.count[slot] = s2_slots[slot].count;
        load.retries[slot] = s2_slots[slot].retries;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_search[slot] = load.state == STATE_SEARCH && load.slot_valid[slot] && load.ahead[slot][16:4] == 13'd0;
    end
  end

  // the base that the beat's relative positions refer to
  always_comb begin
    if (!s2_first) begin
      s2_reference = next_base;
    end else if (s2_from_view) begin
      s2_reference = view_base;
    end else begin
      s2_reference = s2_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_shift <= '0;
      s3_loss <= 1'b0;
      view_retired <= 1'b0;
      base_retired <= 1'b0;
      s2_live <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_shift <= s2_valid ? s2_bytes : 5'd0;
      view_retired <= s2_valid && s2_first;
      base_retired <= s2_valid && s2_first;
      s2_live <= live_valid_q && live_flow_q == s1_flow;
      if (s2_valid) begin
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
      s3_base_high_next <= 28'((s2_seq + 32'd12) >> 4);
      s3_gap <= s2_reference - s2_seq + 32'd4;
    end
  end

  // current state: the live registers and the request
  logic               loss;
  flow_t              cur;

  assign loss = s3_valid && s3_loss;

  // The front end holds a firmware word from its request to the end of the
  // apply, so a write takes the word's fields from the request port itself.
  assign apply_word = req_word;
  assert property (@(posedge clk) disable iff (!rst_n) apply_write |-> $stable(req_word));
  assign req_done = apply_valid;
  assign req_error = apply_refuse;

  always_comb begin
    cur = live;
    if (apply_write) begin
      cur.tls13 = apply_word.tls13;
      cur.skip = apply_word.skip;
      cur.pending = apply_word.pending_len;
      cur.straddle = apply_word.straddle;
      cur.rec_len = apply_word.rec_len;
      cur.rec_seq = apply_word.rec_seq;
    end
    if (apply_track) begin
      cur.skip = 1'b1;
      cur.pending = 1'b0;
      cur.straddle = {straddle_last_byte(live.straddle), 4'd0};
      cur.rec_seq = apply_rec_seq;
    end
    // the state and the slots' valid bits start the allocation, so they have copies of the selects of their own
    if (apply_state_write) begin
      cur.state = apply_word.state;
      cur.slot_valid = '0;
    end
    if (apply_state_track) begin
      cur.state = STATE_TRACK;
      cur.slot_valid = '0;
    end
    // the boundary starts the loop's longest compares, so it has copies of the selects of its own
    if (apply_boundary_write) begin
      cur.boundary = apply_boundary;
    end
    if (apply_boundary_track) begin
      cur.boundary = 32'(apply_ahead);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (apply_hold[slot]) begin
        cur.held[slot] = 1'b1;
      end
      if (apply_retry[slot]) begin
        cur.retries[slot] = live.retries[slot] + 2'd1;
      end
    end
  end

  // The slots are searched with a beat at S3 that is not a loss and meets no
  // request, which s3_scan holds as a register of its own, one copy a slot.
  // live_search marks a valid slot of a flow in SEARCH whose header is due in
  // the next beat.
  assert property (@(posedge clk) disable iff (!rst_n) s3_scan == {SLOTS{s3_valid && !loss && !apply_write && !apply_track}});

  // A request is never applied with a loss beat at S3, because the front end
  // issues none while the loss is at S2. The loss terms therefore start from
  // the live registers and not from the request's result.
  assert property (@(posedge clk) disable iff (!rst_n) apply_valid |-> !loss);

  // loss
  logic               loss_track;
  logic [31:0]        loss_boundary;
  logic [31:0]        boundary;
  logic               before_boundary;
  flow_state_t        state;
  logic               skip;
  logic [SLOTS-1:0]   slot_valid;
  logic               track;
  logic               search;

  assign loss_track = loss && live.state == STATE_TRACK;
  assign loss_boundary = 32'(prefix_sum(64'(live.boundary), 64'(s3_gap), 1'b0));
  assign boundary = loss ? loss_boundary : cur.boundary;
  assign before_boundary = $signed(loss_boundary) < 32'sd4;
  assign state = (loss_track && before_boundary) ? STATE_SEARCH : cur.state;
  assign skip = loss_track ? !before_boundary : cur.skip;
  assign slot_valid = loss ? '0 : cur.slot_valid;
  assign track = state == STATE_TRACK;
  assign search = state == STATE_SEARCH;

  // per-lane lengths, next headers and positions
  logic [LANES-1:0]       match;
  logic [LANES-1:0]       complete;
  logic [LANES-1:0][17:0] next_ahead;
  logic [LANES-1:0]       next_near;
  logic [LANES-1:0][4:0]  lane_low;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = s3_match[lane];
      complete[lane] = s3_complete[lane];
      next_ahead[lane] = {2'b00, s3_length[lane]} + 18'(lane + 5) - 18'(s3_bytes);
      next_near[lane] = next_ahead[lane][16:4] == 13'd0;
      lane_low[lane] = {1'b0, s3_base[3:0]} + 5'(lane);
    end
  end

  // tracked record boundary; the split compares stand for distance[31:4] == 0
  logic [3:0]         boundary_lane;
  logic               boundary_fifth;
  logic               boundary_started;
  logic [4:0]         boundary_low;
  logic [31:0]        distance;
  logic               split;
  logic [15:0]        boundary_length;
  logic [31:0]        boundary_shifted;

  assign boundary_lane = boundary[3:0];
  assign boundary_fifth = track && boundary[31:4] == 28'd0 && complete[boundary_lane];
  assign boundary_started = boundary[31:2] == 30'd0;
  assign boundary_low = boundary[4:0] - 5'd4;
  assign distance = boundary - 32'd4;
  assign split = track && boundary[31:5] == 27'd0 && boundary[4:0] >= 5'd4 && boundary[4:0] <= 5'd19
                 && {1'b0, boundary_low[3:0]} < s3_bytes;
  assign boundary_length = s3_length[boundary_lane];
  assign boundary_shifted = loss ? 32'(prefix_sum3(64'(live.boundary), 64'(s3_gap), ~64'(s3_bytes), 2'b01))
                               : 32'(prefix_sum(64'(cur.boundary), ~64'(s3_bytes), 1'b1));

  // candidate slots
  logic [SLOTS-1:0][LANES-1:0] here;
  logic [SLOTS-1:0]            slot_advance;
  logic [SLOTS-1:0]            slot_free;
  logic [SLOTS-1:0]            claiming;
  logic [LANES-1:0]            claimed;
  logic [LANES-1:0]            relayed;
  logic [LANES-1:0]            unclaimed;
  logic [LANES-1:0][SLOTS-1:0] lanes_below;
  logic [LANES-1:0][SLOTS-1:0] candidate_rank;
  logic [SLOTS-1:0][3:0]       free_rank;
  logic [SLOTS-1:0][LANES-1:0] take;
  logic [SLOTS-1:0]            allocate;
  logic [SLOTS-1:0][LANES-1:0] source;
  logic [SLOTS-1:0][16:0]      moved_ahead;
  logic [SLOTS-1:0]            moved_near;
  logic [SLOTS-1:0][16:0]      shifted_ahead;
  logic [SLOTS-1:0][COUNT_BITS-1:0] count_up;
  logic [SLOTS-1:0][4:0]       anchor_low;
  logic [SLOTS-1:0]            moved_relay;

  // A loss clears the slots, so no slot is hit on a loss beat; the
  // allocation takes the state after the loss at its last gate.
  //
  // A held chain claims no candidate, because its anchor may be no header at
  // all. A candidate that only held chains predict starts a relay chain,
  // which claims its candidates until it is held in turn. A chain is freed
  // at the header that its count cannot take.
  always_comb begin
    claimed = '0;
    relayed = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        here[slot][lane] = s3_scan[slot] && live_search[slot] && live.ahead[slot][3:0] == 4'(lane);
      end
      slot_advance[slot] = |(here[slot] & match);
      slot_free[slot] = |(here[slot] & complete & (~match | {LANES{count_at_limit(cur.count[slot])}}));
      claiming[slot] = !cur.held[slot];
      claimed = claimed | (claiming[slot] ? here[slot] : '0);
      relayed = relayed | (claiming[slot] ? '0 : here[slot]);
    end
    unclaimed = match & ~claimed;
  end

  // The n-th unclaimed candidate of the beat takes the n-th slot that was
  // free before the beat; a slot freed by this beat is reused from the next.
  // Ranks are counted as thermometer codes that stop at SLOTS, in a prefix
  // network, since only ranks below SLOTS can meet a free slot.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_below[lane] = SLOTS'(unclaimed[lane]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (((lane >> level) & 1) == 1) begin
          lanes_below[lane] = thermometer_sum(lanes_below[((lane >> level) << level) - 1], lanes_below[lane]);
        end
      end
    end
    candidate_rank[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      candidate_rank[lane] = lanes_below[lane - 1];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_rank[slot] = '0;
      for (int lower = 0; lower < slot; lower++) begin
        free_rank[slot] = free_rank[slot] + 4'(!slot_valid[lower]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        take[slot][lane] = !slot_valid[slot] && unclaimed[lane] && search
                           && rank_is(candidate_rank[lane], free_rank[slot]);
      end
      allocate[slot] = |take[slot];
    end
  end

  // A valid slot moves to the header after its own lane and a free one to
  // the header after the lane that it takes. The fields of a free slot that
  // takes none are not used, so the selects wait for slot_valid and not for
  // the allocation.
  logic [SLOTS-1:0][LANES-1:0][23:0] move_terms;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source[slot][lane] = slot_valid[slot] ? here[slot][lane] : take[slot][lane];
        move_terms[slot][lane] = source[slot][lane] ? {next_ahead[lane][16:0], next_near[lane], lane_low[lane], relayed[lane]}
                                                    : '0;
      end
      for (int width = LANES / 2; width >= 1; width = width / 2) begin
        for (int lane = 0; lane < width; lane++) begin
          move_terms[slot][lane] = move_terms[slot][lane] | move_terms[slot][lane + width];
        end
      end
      {moved_ahead[slot], moved_near[slot], anchor_low[slot], moved_relay[slot]} = move_terms[slot][0];
      shifted_ahead[slot] = cur.ahead[slot] - 17'(s3_shift);
      count_up[slot] = cur.count[slot] + COUNT_BITS'(1);
    end
  end

  // state after the beat
  flow_t              next;
  logic [SLOTS-1:0]   next_slot_near;

  always_comb begin
    next = cur;
    next.state = state;
    next.skip = track && skip && !split;
    next.pending = track && !boundary_fifth && (split || boundary_started);
    // TRACK keeps the last byte and no partial header, as the context word does
    next.straddle = track ? {straddle_last_byte(s3_straddle), 4'd0} : s3_straddle;
    if (boundary_fifth) begin
      next.boundary = {{14{next_ahead[boundary_lane][17]}}, next_ahead[boundary_lane]};
      next.rec_len = 15'(prefix_sum(64'(boundary_length[14:0]), 64'd5, 1'b0));
    end else begin
      next.boundary = boundary_shifted;
    end
    next.rec_seq = boundary_fifth ? cur.rec_seq + 64'd1 : cur.rec_seq;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        next.slot_valid[slot] = !slot_free[slot];
        if (slot_advance[slot]) begin
          next.count[slot] = count_up[slot];
        end
      end else begin
        next.slot_valid[slot] = allocate[slot];
        next.held[slot] = 1'b0;
        next.relay[slot] = moved_relay[slot];
        next.anchor[slot] = {anchor_low[slot][4] ? s3_base_high_next : s3_base[31:4], anchor_low[slot][3:0]};
        next.count[slot] = '0;
        next.retries[slot] = '0;
      end
      if (slot_valid[slot] && !slot_advance[slot]) begin
        next.ahead[slot] = shifted_ahead[slot];
        next_slot_near[slot] = shifted_ahead[slot][16:4] == 13'd0;
      end else begin
        next.ahead[slot] = moved_ahead[slot];
        next_slot_near[slot] = moved_near[slot];
      end
    end
  end

  // check dispatch; the check's fields are valid with chk_start only
  logic [SLOTS-1:0]       eligible;
  logic [SLOTS-1:0]       chosen;
  logic                   dispatch;
  logic [LANES-1:0]       chosen_lane;
  logic [3:0]             chosen_slot;
  logic [4:0]             header_low;
  logic [LANES-1:0][28:0] header_terms;

  // No check starts on a loss beat or with a request, which clears the
  // slots, so the checker takes the boundary from the live registers. It
  // forms the lost bytes itself, after its start register.
  assign chk_boundary = s3_base + live.boundary;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      // a chain freed at this header is not checked
      eligible[slot] = slot_advance[slot] && cur.count[slot] >= COUNT_BITS'(CONFIRM_DEPTH - 1) && !cur.held[slot]
                       && !count_at_limit(cur.count[slot]);
    end
    chosen = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        chosen = '0;
        chosen[slot] = 1'b1;
      end
    end
    chosen_slot = '0;
    chosen_lane = '0;
    chk_count = '0;
    chk_retry = '0;
    chk_anchor = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (chosen[slot]) begin
        chosen_slot = chosen_slot | 4'(slot);
        chosen_lane = chosen_lane | here[slot];
        chk_count = chk_count | count_up[slot];
        chk_retry = chk_retry | cur.retries[slot];
        chk_anchor = chk_anchor | cur.anchor[slot];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      header_terms[lane] = chosen_lane[lane] ? {lane_low[lane], s3_type[lane], s3_length[lane]} : '0;
    end
    for (int width = LANES / 2; width >= 1; width = width / 2) begin
      for (int lane = 0; lane < width; lane++) begin
        header_terms[lane] = header_terms[lane] | header_terms[lane + width];
      end
    end
    {header_low, chk_type, chk_length} = header_terms[0];
  end

  assign dispatch = |eligible;

  assign chk_start = dispatch && chk_ready;
  assign chk_refused = dispatch && !chk_ready && chk_busy && chk_owner != s3_flow;
  assign chk_flow = s3_flow;
  assign chk_slot = chosen_slot;
  assign chk_hdr_pos = {header_low[4] ? s3_base_high_next : s3_base[31:4], header_low[3:0]};
  assign chk_tls13 = cur.tls13;
  assign chk_base_seq = cur.rec_seq;
  assign chk_last_len = cur.rec_len == 15'd0 ? 15'd1 : cur.rec_len;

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
                      || (apply_touch && live_flow_q == check_flow)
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

  // Requests are prepared on the state that the live registers take at this
  // edge. The front end issues none while a run's first beat or a loss is at
  // S2, so the live registers then take the state after the beat.
  logic [SLOTS-1:0] resume_hit;
  logic [SLOTS-1:0] resume_pick;
  logic             resume_found;
  logic [SLOTS-1:0] prepare_pick;
  logic             prepare_found;
  logic             prepare_valid;
  logic             prepare_held;
  logic             prepare_search;
  logic             prepare_alive;
  logic             prepare_track;
  logic             prepare_miss;
  logic [LANES-1:0] prepare_here;
  logic             prepare_advance;
  logic [16:0]      prepare_ahead;

  // The request's slot is chosen one-hot: for a resume command the lowest
  // held chain whose anchor is the word's, or slot 0 where none is, as the
  // encoded choice gave.
  always_comb begin
    resume_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      resume_hit[slot] = cur.slot_valid[slot] && cur.held[slot] && cur.anchor[slot] == req_word[31:0];
      if (resume_hit[slot]) begin
        resume_pick = '0;
        resume_pick[slot] = 1'b1;
      end
    end
    resume_found = |resume_hit;
    resume_pick[0] = resume_pick[0] || !resume_found;
    for (int slot = 0; slot < SLOTS; slot++) begin
      prepare_pick[slot] = req_op == REQUEST_RESUME ? resume_pick[slot] : req_slot == 4'(slot);
    end
  end

  assign prepare_found = req_op == REQUEST_RESUME ? resume_found : 1'b1;
  assign prepare_search = (s3_valid ? state : cur.state) == STATE_SEARCH;
  assign prepare_alive = check_alive_q && !check_lost;

  // A slot that the request can act on stays valid through the beat, so it
  // is not allocated, and its count and position after the beat are known
  // before the allocation settles. The slot is picked first and the lane of
  // its header then selects the position once, for all slots.
  logic [LANES-1:0][16:0] prepare_terms;
  logic [COUNT_BITS-1:0]  picked_count;
  logic [16:0]            picked_shifted;

  always_comb begin
    prepare_valid = 1'b0;
    prepare_held = 1'b0;
    prepare_here = '0;
    picked_count = '0;
    picked_shifted = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (prepare_pick[slot]) begin
        prepare_valid = s3_valid ? slot_valid[slot] && !slot_free[slot] : cur.slot_valid[slot];
        prepare_held = cur.held[slot];
      end
      prepare_here = prepare_here | (prepare_pick[slot] ? here[slot] : '0);
      picked_count = picked_count | (prepare_pick[slot] ? cur.count[slot] : '0);
      picked_shifted = picked_shifted | (prepare_pick[slot] ? shifted_ahead[slot] : '0);
    end
    prepare_advance = |(prepare_here & match);
    for (int lane = 0; lane < LANES; lane++) begin
      prepare_terms[lane] = prepare_here[lane] ? next_ahead[lane][16:0] : '0;
    end
    for (int width = LANES / 2; width >= 1; width = width / 2) begin
      for (int lane = 0; lane < width; lane++) begin
        prepare_terms[lane] = prepare_terms[lane] | prepare_terms[lane + width];
      end
    end
    prepare_ahead = prepare_advance ? prepare_terms[0] : picked_shifted;
  end

  assign prepare_track = prepare_found && prepare_valid && prepare_search
                         && (req_op == REQUEST_RESUME ? prepare_held : req_op == REQUEST_MATCH && prepare_alive);
  assign prepare_miss = req_op == REQUEST_MISS && prepare_valid && prepare_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_scan <= '0;
      apply_valid <= 1'b0;
      apply_write <= 1'b0;
      apply_track <= 1'b0;
      apply_boundary_write <= 1'b0;
      apply_boundary_track <= 1'b0;
      apply_state_write <= 1'b0;
      apply_state_track <= 1'b0;
      apply_rewrite <= 1'b0;
      apply_touch <= 1'b0;
      apply_refuse <= 1'b0;
      apply_hold <= '0;
      apply_retry <= '0;
    end else begin
      s3_scan <= {SLOTS{s2_valid && !s2_loss && !(req_issue && (req_op == REQUEST_WRITE || prepare_track))}};
      apply_valid <= req_issue;
      apply_write <= req_issue && req_op == REQUEST_WRITE;
      apply_track <= req_issue && prepare_track;
      apply_boundary_write <= req_issue && req_op == REQUEST_WRITE;
      apply_boundary_track <= req_issue && prepare_track;
      apply_state_write <= req_issue && req_op == REQUEST_WRITE;
      apply_state_track <= req_issue && prepare_track;
      apply_rewrite <= req_issue && (req_op == REQUEST_WRITE || (req_op == REQUEST_RESUME && prepare_track));
      apply_touch <= req_issue && (req_op == REQUEST_WRITE || prepare_track || prepare_miss);
      apply_refuse <= req_issue && req_op == REQUEST_RESUME && !prepare_track;
      for (int slot = 0; slot < SLOTS; slot++) begin
        apply_hold[slot] <= req_issue && prepare_miss && prepare_pick[slot]
                            && cur.retries[slot] == 2'(MAX_CHECKS - 1);
        apply_retry[slot] <= req_issue && prepare_miss && prepare_pick[slot]
                             && cur.retries[slot] != 2'(MAX_CHECKS - 1);
      end
    end
  end

  logic                    apply_clk;
  logic [COUNT_BITS:0]     low_sum;
  logic [COUNT_BITS:0]     low_sum_up;
  logic [COUNT_BITS:0]     low_carry;
  logic [63-COUNT_BITS:0]  seq_high_next;

  // The count reaches the record sequence through its low bits and a carry.
  // Both sums start from the picked count before the beat, and a header in
  // the beat selects the one with the count after it.
  assign low_sum = (COUNT_BITS + 1)'(prefix_sum(64'(req_seq[COUNT_BITS-1:0]), 64'(picked_count), 1'b0));
  assign low_sum_up = (COUNT_BITS + 1)'(prefix_sum(64'(req_seq[COUNT_BITS-1:0]), 64'(picked_count), 1'b1));
  assign low_carry = prepare_advance ? low_sum_up : low_sum;
  assign seq_high_next = req_seq[63:COUNT_BITS] + (64 - COUNT_BITS)'(1);

  tlsrx_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (req_issue),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_boundary <= req_word[31:0] - next_base;
    apply_rec_seq <= {low_carry[COUNT_BITS] ? seq_high_next : req_seq[63:COUNT_BITS], low_carry[COUNT_BITS-1:0]};
    apply_ahead <= prepare_ahead;
  end

  // live and retired registers
  flow_t                       post;
  logic [SLOTS-1:0]            post_search;
  logic [31:0]                 entered_base;

  // Without a beat no slot is hit and shifted_ahead moves by no bytes, so
  // the slot fields take next in every cycle and only the flow's own fields
  // choose between next and cur.
  always_comb begin
    post = s3_valid ? next : cur;
    post.slot_valid = next.slot_valid;
    post.held = next.held;
    post.relay = next.relay;
    post.ahead = next.ahead;
    post.anchor = next.anchor;
    post.count = next.count;
    post.retries = next.retries;
    for (int slot = 0; slot < SLOTS; slot++) begin
      post_search[slot] = state == STATE_SEARCH && next.slot_valid[slot] && next_slot_near[slot];
    end
  end

  // the bases after this edge, with a beat taken at S2 as S3 takes it, also in reset
  assign entered_base = s2_from_view ? view_base : s2_base;

  always_ff @(posedge clk) begin
    if (rst_n && s2_valid) begin
      next_base <= s2_seq + 32'(s2_bytes) - 32'd4;
    end else if (s2_enter) begin
      next_base <= entered_base;
    end
    view_base <= (s2_enter && !rst_n) ? entered_base : next_base;
  end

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
      live_search <= load_search;
      retired <= post;
    end else begin
      live <= post;
      live_search <= post_search;
    end
  end

  // view in the memory word format, for the front end
  logic [14:0]            view_base_high_next;
  logic [SLOTS-1:0][17:0] slot_position_low;

  assign view_base_high_next = view_base[31:17] + 15'd1;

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
      live_slots[slot].relay = view.relay[slot];
      slot_position_low[slot] = {1'b0, view_base[16:0]} + {1'b0, view.ahead[slot]};
      live_slots[slot].next_pos = {slot_position_low[slot][17] ? view_base_high_next : view_base[31:17],
                                   slot_position_low[slot][16:0]};
      live_slots[slot].anchor = view.anchor[slot];
      live_slots[slot].count = view.count[slot];
      live_slots[slot].retries = view.retries[slot];
    end
  end

  assign live_valid = base_retired ? retired_valid : live_valid_q;
  assign live_flow = base_retired ? retired_flow : live_flow_q;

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
