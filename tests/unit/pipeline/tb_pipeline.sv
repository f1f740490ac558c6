module tb;
  import tlsrx_pkg::*;

  localparam int FLOWS_USED = 8;
  localparam int OFF_FLOW = 7;

  // modes of the flow model at the egress port
  localparam int MODE_OFF = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_DARK = 2;
  localparam int MODE_SEARCH = 3;
  localparam int MODE_ANY = 4;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ports of the pipeline
  logic               in_valid;
  logic               in_ready;
  logic [127:0]       in_data;
  logic [4:0]         in_bytes;
  logic [7:0]         in_flow;
  logic [31:0]        in_seq;
  logic               in_loss;
  logic               in_last;
  logic               core_ready;
  logic               out_valid;
  logic               out_ready;
  logic [127:0]       out_data;
  logic [4:0]         out_bytes;
  logic [7:0]         out_flow;
  logic               out_last;
  logic [14:0]        out_rec_offset;
  logic               out_decrypt;
  logic               out_split;
  logic [3:0]         out_split_lane;
  logic               out_split_decrypt;
  logic [63:0]        out_rec_seq;
  logic               out_resume;
  logic               resume_valid;
  logic [7:0]         resume_flow;
  logic               fw_valid;
  logic               fw_ready;
  logic [1:0]         fw_op;
  logic [7:0]         fw_flow;
  logic [127:0]       fw_wdata;
  logic               fw_done;
  logic               fw_error;
  logic [127:0]       fw_rdata;

  // between the units
  logic               s2_valid;
  logic [127:0]       s2_data;
  logic [4:0]         s2_bytes;
  logic               s2_first;
  logic               s2_loss;
  logic               s2_tls13;
  logic [11:0]        s2_straddle_in;
  logic [7:0]         s2_flow;
  logic [31:0]        s2_seq;
  logic               s2_last;
  context_t           s2_context;
  slot_t [SLOTS-1:0]  s2_slots;
  logic [19:0]        s3_match;
  logic [19:0]        s3_complete;
  logic [19:0][15:0]  s3_length;
  logic [19:0][7:0]   s3_type;
  logic [11:0]        s3_straddle;
  logic [7:0]         s1_flow;
  logic               s2_live;
  logic               live_valid;
  logic [7:0]         live_flow;
  context_t           live_context;
  slot_t [SLOTS-1:0]  live_slots;
  logic               req_issue;
  logic [2:0]         req_op;
  logic [3:0]         req_slot;
  logic [63:0]        req_seq;
  logic [127:0]       req_word;
  logic               req_done;
  logic               req_error;
  logic               check_alive;
  logic               rewrite_valid;
  logic [7:0]         rewrite_flow;
  logic               egress_take;
  logic               mark_valid;
  logic [127:0]       mark_data;
  logic [4:0]         mark_bytes;
  logic [7:0]         mark_flow;
  logic [31:0]        mark_seq;
  logic               mark_last;
  logic               mark_track;
  logic               mark_skip;
  logic               mark_split;
  logic [15:0]        mark_distance;
  logic [14:0]        mark_rec_len;
  logic [63:0]        mark_rec_seq;

  // tag checker stand-in
  logic               chk_start;
  logic [7:0]         chk_flow;
  logic [3:0]         chk_slot;
  logic [31:0]        chk_hdr_pos;
  logic [7:0]         chk_type;
  logic [15:0]        chk_length;
  logic               chk_tls13;
  logic [63:0]        chk_base_seq;
  logic [31:0]        chk_boundary;
  logic [14:0]        chk_last_len;
  logic [COUNT_BITS-1:0] chk_count;
  logic [1:0]         chk_retry;
  logic [31:0]        chk_anchor;
  logic               chk_ready;
  logic               chk_busy;
  logic [7:0]         chk_owner;
  logic               chk_cancel;
  logic               chk_refused;
  logic               tap_valid;
  logic [7:0]         tap_flow;
  logic [31:0]        tap_seq;
  logic [4:0]         tap_bytes;
  logic [127:0]       tap_data;
  logic               res_valid;
  logic               res_match;
  logic [7:0]         res_flow;
  logic [3:0]         res_slot;
  logic [63:0]        res_seq;
  logic [COUNT_BITS-1:0] res_count;
  logic [1:0]         res_retry;
  logic               res_take;

  tlsrx_front_end dut_front_end (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  tlsrx_header_search dut_header_search (
    .clk            (clk),
    .rst_n          (rst_n),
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

  tlsrx_candidate_tracker dut_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  tlsrx_resume_marker dut_marker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  int errors;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // streams of records, one per flow, lost parts included
  logic [7:0]  stream [FLOWS_USED][$];
  int          header [FLOWS_USED][$];
  logic [31:0] isn [FLOWS_USED];
  logic [63:0] base_seq [FLOWS_USED];
  bit          version13 [FLOWS_USED];
  logic [7:0]  flow_id [FLOWS_USED];
  int          cursor [FLOWS_USED];

  function automatic int flow_index(input logic [7:0] id);
    for (int f = 0; f < FLOWS_USED; f++) begin
      if (flow_id[f] == id) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int pick_length(input bit tls13);
    int minimum;
    int maximum;
    int draw;
    minimum = tls13 ? 17 : 24;
    maximum = tls13 ? 16640 : 18432;
    draw = $urandom_range(99);
    if (draw < 40) begin
      return $urandom_range(80, minimum);
    end else if (draw < 70) begin
      return $urandom_range(400, 100);
    end else if (draw < 88) begin
      return $urandom_range(1500, 900);
    end else if (draw < 97) begin
      return $urandom_range(4300, 3900);
    end
    return $urandom_range(maximum, maximum - 1500);
  endfunction

  // header-like bytes inside a payload, chained through their lengths
  function automatic void imitate(input int f, input int start, input int length);
    int position;
    int fake;
    position = start + $urandom_range(length / 2);
    while (position + 5 + 24 <= start + length) begin
      if ($urandom_range(1) == 1) begin
        fake = 59;
      end else begin
        fake = $urandom_range(200, 24);
      end
      stream[f][position] = version13[f] ? 8'h17 : 8'(8'h14 + $urandom_range(3));
      stream[f][position + 1] = 8'h03;
      stream[f][position + 2] = 8'h03;
      stream[f][position + 3] = 8'(fake >> 8);
      stream[f][position + 4] = 8'(fake);
      position = position + 5 + fake;
      if ($urandom_range(99) < 15) begin
        break;
      end
    end
  endfunction

  function automatic void build_stream(input int f, input int total);
    int length;
    int start;
    stream[f].delete();
    header[f].delete();
    while (stream[f].size() < total) begin
      length = pick_length(version13[f]);
      start = stream[f].size();
      header[f].push_back(start);
      stream[f].push_back(version13[f] ? 8'h17 : ($urandom_range(9) == 0 ? 8'h15 : 8'h17));
      stream[f].push_back(8'h03);
      stream[f].push_back(8'h03);
      stream[f].push_back(8'(length >> 8));
      stream[f].push_back(8'(length));
      for (int i = 0; i < length; i++) begin
        stream[f].push_back(8'($urandom));
      end
      if (length >= 40 && $urandom_range(99) < 60) begin
        imitate(f, start + 5, length);
      end
    end
  endfunction

  // last header at or before an offset, -1 before the first
  function automatic int record_at(input int f, input int offset);
    int low;
    int high;
    int middle;
    int found;
    low = 0;
    high = header[f].size() - 1;
    found = -1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (header[f][middle] <= offset) begin
        found = middle;
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return found;
  endfunction

  function automatic bit is_header(input int f, input int offset);
    int index;
    index = record_at(f, offset);
    return index >= 0 && header[f][index] == offset;
  endfunction

  // the header whose fifth byte has not been received
  function automatic int next_boundary(input int f, input int received);
    int index;
    index = record_at(f, received);
    if (index < 0) begin
      return 0;
    end
    if (header[f][index] + 4 >= received) begin
      return header[f][index];
    end
    if (index + 1 < header[f].size()) begin
      return header[f][index + 1];
    end
    return stream[f].size();
  endfunction

  // beats accepted and not yet seen at the egress port
  typedef struct packed {
    logic [7:0]   index;
    logic [31:0]  offset;
    logic [4:0]   bytes;
    logic [127:0] data;
    logic         last;
    logic         loss;
    logic [63:0]  accepted;
  } beat_t;

  beat_t  expected [$];
  beat_t  driving;
  bit     accepted_flag;
  bit     check_ready_high;
  bit     check_latency;
  int     mode [FLOWS_USED];
  int     dark_target [FLOWS_USED];
  int     previous_end [FLOWS_USED];
  longint cutover [FLOWS_USED];
  int     after_cutover [FLOWS_USED];
  int     out_resumes [FLOWS_USED];
  int     event_resumes [FLOWS_USED];
  int     losses_before_boundary;
  int     losses_past_boundary;
  int     egress_beats;

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      driving.accepted = cycle;
      expected.push_back(driving);
      accepted_flag = 1'b1;
    end
    if (rst_n && check_ready_high && !in_ready) begin
      fail("in_ready low with long segments and no backpressure");
    end
    if (resume_valid) begin
      event_resumes[flow_index(resume_flow)]++;
    end
  end

  // control outputs are never unknown out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({in_ready, core_ready, out_valid, fw_ready, fw_done, res_take, chk_start, chk_cancel,
                             chk_refused, resume_valid, egress_take, req_issue, req_done})) begin
      fail($sformatf("control output unknown %b", {in_ready, core_ready, out_valid, fw_ready, fw_done, res_take, chk_start, chk_cancel,
                             chk_refused, resume_valid, egress_take, req_issue, req_done}));
    end
    if (rst_n && out_valid && $isunknown({out_bytes, out_flow, out_last, out_rec_offset, out_decrypt, out_split,
                                          out_split_lane, out_split_decrypt, out_rec_seq, out_resume})) begin
      fail("egress fields unknown");
    end
  end

  // egress stability
  logic         held_valid;
  logic [255:0] held_fields;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !out_valid) begin
        fail("out_valid dropped before out_ready");
      end
      if (held_valid && out_valid && held_fields != {out_data, out_bytes, out_flow, out_last, out_rec_offset,
                                                     out_decrypt, out_split, out_split_lane,
                                                     out_split_decrypt, out_rec_seq, out_resume}) begin
        fail("egress fields changed while stalled");
      end
      held_valid <= out_valid && !out_ready;
      held_fields <= {out_data, out_bytes, out_flow, out_last, out_rec_offset, out_decrypt, out_split,
                      out_split_lane, out_split_decrypt, out_rec_seq, out_resume};
    end else begin
      held_valid <= 1'b0;
    end
  end

  function automatic void expect_fields(input string what, input logic [14:0] offset, input bit decrypt,
                                        input bit split, input logic [3:0] lane, input bit split_decrypt,
                                        input logic [63:0] rec_seq, input bit resume);
    if (out_rec_offset !== offset || out_decrypt !== decrypt || out_split !== split
        || out_split_lane !== lane || out_split_decrypt !== split_decrypt || out_rec_seq !== rec_seq
        || out_resume !== resume) begin
      fail($sformatf("%s flow %0d: offset %0d decrypt %b split %b lane %0d split_decrypt %b seq %0d resume %b, expected %0d %b %b %0d %b %0d %b",
                     what, out_flow, out_rec_offset, out_decrypt, out_split, out_split_lane, out_split_decrypt,
                     out_rec_seq, out_resume, offset, decrypt, split, lane, split_decrypt, rec_seq, resume));
    end
  endfunction

  function automatic void check_beat(input beat_t beat);
    int f;
    int start;
    int bytes;
    int index;
    int split_index;
    int lane;
    int boundary;
    f = beat.index;
    start = beat.offset;
    bytes = beat.bytes;

    if (beat.loss && (mode[f] == MODE_EXACT || mode[f] == MODE_DARK)) begin
      boundary = next_boundary(f, previous_end[f]);
      if (start <= boundary) begin
        mode[f] = MODE_DARK;
        dark_target[f] = boundary;
        losses_before_boundary++;
      end else begin
        mode[f] = MODE_SEARCH;
        losses_past_boundary++;
      end
    end
    if (mode[f] == MODE_ANY && beat.accepted > cutover[f]) begin
      mode[f] = after_cutover[f];
    end

    case (mode[f])
      MODE_OFF: expect_fields("off", 15'd0, 1'b0, 1'b0, 4'd0, 1'b0, 64'd0, 1'b0);
      MODE_EXACT: begin
        index = record_at(f, start);
        split_index = -1;
        if (header[f][index] == start) begin
          split_index = index;
        end else if (index + 1 < header[f].size() && header[f][index + 1] < start + bytes) begin
          split_index = index + 1;
        end
        if (split_index >= 0) begin
          expect_fields("tracked", 15'(start - header[f][index]), 1'b1, 1'b1, 4'(header[f][split_index] - start),
                        1'b1, base_seq[f] + 64'(split_index), 1'b0);
        end else begin
          expect_fields("tracked", 15'(start - header[f][index]), 1'b1, 1'b0, 4'd0, 1'b0,
                        base_seq[f] + 64'(index), 1'b0);
        end
      end
      MODE_DARK: begin
        boundary = dark_target[f];
        if (boundary >= start && boundary < start + bytes) begin
          index = record_at(f, boundary);
          expect_fields("resume at boundary", 15'd0, boundary == start, 1'b1, 4'(boundary - start), 1'b1,
                        base_seq[f] + 64'(index), 1'b1);
          mode[f] = MODE_EXACT;
        end else begin
          expect_fields("damaged record", 15'd0, 1'b0, 1'b0, 4'd0, 1'b0, 64'd0, 1'b0);
        end
      end
      MODE_SEARCH: begin
        if (out_resume) begin
          lane = out_split_lane;
          if (!is_header(f, start + lane)) begin
            fail($sformatf("flow %0d resumed at offset %0d, not a record header", f, start + lane));
          end else begin
            index = record_at(f, start + lane);
            expect_fields("resume after search", 15'd0, lane == 0, 1'b1, 4'(lane), 1'b1,
                          base_seq[f] + 64'(index), 1'b1);
          end
          mode[f] = MODE_EXACT;
        end else begin
          expect_fields("searching", 15'd0, 1'b0, 1'b0, 4'd0, 1'b0, 64'd0, 1'b0);
        end
      end
      default: ;
    endcase
    if (out_resume) begin
      out_resumes[f]++;
    end
    previous_end[f] = start + bytes;
  endfunction

  always @(posedge clk) begin
    beat_t beat;
    if (rst_n && out_valid && out_ready) begin
      egress_beats++;
      if (expected.size() == 0) begin
        fail("egress beat that was never accepted");
      end else begin
        beat = expected.pop_front();
        if (out_data !== beat.data || out_bytes !== beat.bytes || out_flow !== flow_id[beat.index]
            || out_last !== beat.last) begin
          fail($sformatf("egress beat differs from ingress beat (flow %0d offset %0d)", beat.index, beat.offset));
        end
        if (check_latency && cycle - beat.accepted != 64'd7) begin
          fail($sformatf("pass-through took %0d cycles", cycle - beat.accepted - 1));
        end
        check_beat(beat);
      end
    end
  end

  // tag checker stand-in: a chain's record matches when it is a true header
  int          checker_state;
  int          checker_timer;
  int          checker_delay_min;
  int          checker_delay_max;
  bit          force_miss [FLOWS_USED];
  bit          miss_false_anchor [FLOWS_USED];
  bit          exhausted [FLOWS_USED];
  logic [31:0] exhausted_anchor [FLOWS_USED];
  logic [7:0]  checker_flow;
  logic [3:0]  checker_slot;
  logic        checker_match;
  logic [63:0] checker_seq;
  logic [COUNT_BITS-1:0] checker_count;
  logic [1:0]  checker_retry;
  logic [31:0] checker_anchor;
  int          chain_misses [logic [39:0]];
  int          checks_started;
  int          flow_checks [FLOWS_USED];
  bit          checker_blocked;
  int          checks_refused;
  int          checks_cancelled;
  int          checks_matched;

  // while blocked, the checker stands busy for the flow in OFF, and every confirmed chain is refused
  assign chk_ready = rst_n && checker_state == 0 && !checker_blocked;
  assign chk_busy = checker_state != 0 || checker_blocked;
  assign chk_owner = checker_blocked ? flow_id[OFF_FLOW] : checker_flow;
  assign res_valid = checker_state == 2;
  assign res_match = checker_match;
  assign res_flow = checker_flow;
  assign res_slot = checker_slot;
  assign res_seq = checker_seq;
  assign res_count = checker_count;
  assign res_retry = checker_retry;

  function automatic bit candidate_at(input int f, input int offset, input logic [15:0] length);
    logic [7:0] kind;
    if (offset < 0 || offset + 5 > stream[f].size()) begin
      return 1'b0;
    end
    kind = stream[f][offset];
    if (version13[f] ? kind != 8'h17 : (kind < 8'h14 || kind > 8'h17)) begin
      return 1'b0;
    end
    return stream[f][offset + 1] == 8'h03 && stream[f][offset + 2] == 8'h03
           && {stream[f][offset + 3], stream[f][offset + 4]} == length;
  endfunction

  always @(posedge clk) begin
    int f;
    int offset;
    int index;
    if (!rst_n) begin
      checker_state <= 0;
    end else begin
      if (chk_refused) begin
        checks_refused++;
      end
      case (checker_state)
        0: begin
          if (chk_start) begin
            checks_started++;
            f = flow_index(chk_flow);
            offset = int'(chk_hdr_pos - isn[f]);
            if (!candidate_at(f, offset, chk_length)) begin
              fail($sformatf("check of flow %0d at offset %0d is not a header candidate", f, offset));
            end
            if (chk_count < COUNT_BITS'(CONFIRM_DEPTH) || chk_last_len == 15'd0 || chk_tls13 !== version13[f]) begin
              fail("check fields out of range");
            end
            if (chk_count > COUNT_BITS'(COUNT_LIMIT)) begin
              fail($sformatf("check of flow %0d with a count of %0d", f, chk_count));
            end
            index = record_at(f, offset);
            if (is_header(f, int'(chk_anchor - isn[f])) && is_header(f, offset)
                && chk_count != COUNT_BITS'(index - record_at(f, int'(chk_anchor - isn[f])))) begin
              fail($sformatf("check of flow %0d with count %0d, %0d records after its anchor", f, chk_count,
                             index - record_at(f, int'(chk_anchor - isn[f]))));
            end
            flow_checks[f]++;
            checker_flow <= chk_flow;
            checker_slot <= chk_slot;
            checker_count <= chk_count;
            checker_retry <= chk_retry;
            checker_match <= is_header(f, offset) && !force_miss[f]
                             && !(miss_false_anchor[f] && !is_header(f, int'(chk_anchor - isn[f])));
            checker_seq <= base_seq[f] + 64'(index);
            checker_anchor <= chk_anchor;
            if (chain_misses.exists({chk_flow, chk_anchor})) begin
              if (chain_misses[{chk_flow, chk_anchor}] >= MAX_CHECKS) begin
                fail($sformatf("check of flow %0d on a held chain", f));
              end else if (chk_retry != 2'(chain_misses[{chk_flow, chk_anchor}])) begin
                fail($sformatf("check of flow %0d with %0d retries after %0d misses", f, chk_retry,
                               chain_misses[{chk_flow, chk_anchor}]));
              end
            end else if (chk_retry != 2'd0) begin
              fail($sformatf("first check of a chain of flow %0d with %0d retries", f, chk_retry));
            end
            checker_timer <= $urandom_range(checker_delay_max, checker_delay_min);
            checker_state <= 1;
          end
        end
        1: begin
          if (chk_cancel) begin
            checks_cancelled++;
            checker_state <= 0;
          end else if (checker_timer == 0) begin
            checker_state <= 2;
          end else begin
            checker_timer <= checker_timer - 1;
          end
        end
        default: begin
          if (res_take) begin
            if (checker_match) begin
              checks_matched++;
            end else begin
              if (chain_misses.exists({checker_flow, checker_anchor})) begin
                chain_misses[{checker_flow, checker_anchor}]++;
              end else begin
                chain_misses[{checker_flow, checker_anchor}] = 1;
              end
              if (checker_retry == 2'd3) begin
                f = flow_index(checker_flow);
                exhausted[f] = 1'b1;
                exhausted_anchor[f] = checker_anchor;
              end
            end
            checker_state <= 0;
          end else if (chk_cancel) begin
            checks_cancelled++;
            checker_state <= 0;
          end
        end
      endcase
    end
  end

  // firmware requests
  bit           fw_done_seen;
  logic         fw_error_seen;
  logic [127:0] fw_rdata_seen;
  bit           fw_accepted;

  always @(posedge clk) begin
    if (fw_valid && fw_ready) begin
      fw_accepted = 1'b1;
    end
    if (fw_done) begin
      fw_done_seen = 1'b1;
      fw_error_seen = fw_error;
      fw_rdata_seen = fw_rdata;
    end
  end

  task automatic firmware(input logic [1:0] op, input int f, input logic [127:0] word,
                          output logic [127:0] rdata, output logic error);
    while (fw_valid) begin
      @(negedge clk);
    end
    fw_valid = 1'b1;
    fw_op = op;
    fw_flow = flow_id[f];
    fw_wdata = word;
    fw_accepted = 1'b0;
    fw_done_seen = 1'b0;
    do begin
      @(negedge clk);
    end while (!fw_accepted);
    fw_valid = 1'b0;
    while (!fw_done_seen) begin
      @(negedge clk);
    end
    rdata = fw_rdata_seen;
    error = fw_error_seen;
  endtask

  // slot allocation: a new chain never starts at a header that a slot
  // claims, and the n-th unclaimed candidate of a beat (in lane order)
  // starts a chain in the n-th free slot, anchored at its header. A held slot
  // claims nothing, relay or not, and a chain that starts at a header that
  // only held slots predict is a relay. A chain whose count is 2,046 is
  // freed at its next header, and no slot holds a count of 2,047.
  localparam int COUNT_LIMIT = (1 << COUNT_BITS) - 2;
  int allocations;
  int relays_started;
  int limit_frees;
  int rank_takes [SLOTS];

  function automatic bit claims(input int slot);
    return !dut_tracker.cur.held[slot];
  endfunction

  always @(posedge clk) begin
    int candidates;
    int free_slots;
    int started;
    int candidate_lane [16];
    bit candidate_relay [16];
    if (rst_n && dut_tracker.s3_valid) begin
      candidates = 0;
      free_slots = 0;
      started = 0;
      for (int lane = 0; lane < 16; lane++) begin
        bit predicted;
        bit claimed;
        predicted = 1'b0;
        claimed = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (dut_tracker.slot_valid[slot] && dut_tracker.cur.ahead[slot] == 17'(lane)) begin
            predicted = 1'b1;
            claimed = claimed || claims(slot);
          end
        end
        if (dut_tracker.search && s3_match[lane] && !claimed) begin
          candidate_lane[candidates] = lane;
          candidate_relay[candidates] = predicted;
          candidates++;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!dut_tracker.slot_valid[slot]) begin
          if (free_slots < candidates) begin
            if (!dut_tracker.next.slot_valid[slot]
                || dut_tracker.next.anchor[slot] != dut_tracker.s3_base + 32'(candidate_lane[free_slots])) begin
              fail($sformatf("free slot %0d (rank %0d) did not take the candidate at lane %0d", slot, free_slots,
                             candidate_lane[free_slots]));
            end else if (dut_tracker.next.relay[slot] !== candidate_relay[free_slots]) begin
              fail($sformatf("free slot %0d took the candidate at lane %0d with relay %b", slot,
                             candidate_lane[free_slots], dut_tracker.next.relay[slot]));
            end else begin
              rank_takes[free_slots]++;
              relays_started += candidate_relay[free_slots];
            end
          end
          free_slots++;
          if (dut_tracker.next.slot_valid[slot]) begin
            started++;
            for (int other = 0; other < SLOTS; other++) begin
              if (dut_tracker.slot_valid[other] && claims(other)
                  && dut_tracker.s3_base + 32'(dut_tracker.cur.ahead[other]) == dut_tracker.next.anchor[slot]) begin
                fail("new chain at a header that a slot claims");
              end
            end
          end
        end
      end
      if (started != (candidates < free_slots ? candidates : free_slots)) begin
        fail($sformatf("%0d chains started for %0d candidates and %0d free slots", started, candidates, free_slots));
      end
      allocations += started;
      for (int slot = 0; slot < SLOTS; slot++) begin
        automatic bit at_limit = dut_tracker.slot_valid[slot] && dut_tracker.slot_advance[slot]
                                 && dut_tracker.cur.count[slot] == COUNT_BITS'(COUNT_LIMIT);
        if (at_limit && dut_tracker.next.slot_valid[slot]) begin
          fail($sformatf("slot %0d kept its chain at the header after a count of %0d", slot, COUNT_LIMIT));
        end
        if (dut_tracker.next.slot_valid[slot] && dut_tracker.next.count[slot] > COUNT_BITS'(COUNT_LIMIT)) begin
          fail($sformatf("slot %0d holds a count of %0d", slot, dut_tracker.next.count[slot]));
        end
        limit_frees += int'(at_limit);
      end
    end
  end

  // The slot loop's registers that stand for compares: live_search for the state, slot and position
  // of each slot, s2_live for the flow compare at S2, and s3_scan for the beat at S3. A header that a
  // slot moves into the flow's very next beat is counted, to show that the loop closes in one cycle.
  int next_beat_moves;
  logic [SLOTS-1:0] moved_near_last;
  logic [7:0] moved_flow_last;

  always @(posedge clk) begin
    if (rst_n && dut_tracker.live_valid_q) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (dut_tracker.live_search[slot] !== (dut_tracker.live.state == STATE_SEARCH
                                                && dut_tracker.live.slot_valid[slot]
                                                && dut_tracker.live.ahead[slot][16:4] == 13'd0)) begin
          fail($sformatf("live_search of slot %0d disagrees with the live registers", slot));
        end
      end
    end
    if (rst_n && s2_valid && s2_first && s2_live !== (live_valid && live_flow == s2_flow)) begin
      fail("s2_live disagrees with the view's flow");
    end
    if (rst_n && dut_tracker.s3_scan !== {SLOTS{dut_tracker.s3_valid && !dut_tracker.s3_loss && !dut_tracker.apply_write
                                                 && !dut_tracker.apply_track}}) begin
      fail("s3_scan disagrees with the beat at S3");
    end
    if (rst_n && dut_tracker.s3_valid && !dut_tracker.view_retired && dut_tracker.s3_flow == moved_flow_last) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (moved_near_last[slot] && |dut_tracker.here[slot]) begin
          next_beat_moves++;
        end
      end
    end
    moved_flow_last <= dut_tracker.s3_flow;
    for (int slot = 0; slot < SLOTS; slot++) begin
      moved_near_last[slot] <= rst_n && dut_tracker.s3_valid && dut_tracker.slot_advance[slot]
                               && dut_tracker.next_slot_near[slot];
    end
  end

  // In a cycle where S3 takes no beat the next base holds, or takes the base that a run entering at S2
  // starts from, through a reset too. A beat at S2 in reset is not taken, and base_apart counts those
  // whose own next base differs.
  bit          base_check;
  logic [31:0] base_expected;
  logic [31:0] beat_next_base;
  int          base_apart;

  assign beat_next_base = s2_seq + 32'(s2_bytes) - 32'd4;

  always @(posedge clk) begin
    if (base_check && dut_tracker.next_base !== base_expected) begin
      fail($sformatf("next base %h, expected %h after a cycle without a beat taken at S2", dut_tracker.next_base,
                     base_expected));
    end
    base_check <= !(rst_n === 1'b1 && s2_valid === 1'b1);
    if (dut_tracker.s2_enter === 1'b1) begin
      base_expected <= dut_tracker.s2_from_view ? dut_tracker.view_base : s2_seq - 32'd4;
    end else begin
      base_expected <= dut_tracker.next_base;
    end
    if (rst_n === 1'b0 && s2_valid === 1'b1 && !$isunknown({beat_next_base, dut_tracker.next_base})
        && beat_next_base != dut_tracker.next_base) begin
      base_apart++;
    end
  end

  // the write-back buffer never overflows
  int buffer_peak;

  always @(posedge clk) begin
    if (rst_n && dut_front_end.buffer_count > buffer_peak) begin
      buffer_peak = dut_front_end.buffer_count;
    end
    if (rst_n && dut_front_end.evict_push && dut_front_end.buffer_count == 2'd3 && !dut_front_end.drain) begin
      fail("write-back buffer overflow");
    end
  end

  // coverage of the scheduling paths
  int results_live;
  int results_memory;
  int firmware_live;
  int firmware_memory;
  int overrides_at_s2;
  int buffer_merges;
  int buffer_pushes;
  int misses_applied;
  int fetches_repeated;
  int resumes_refused;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut_front_end.request_state == 3'd2 && req_done) begin
        if (dut_front_end.request_result) begin
          results_live++;
        end else begin
          firmware_live++;
        end
      end
      if (dut_front_end.apply_abort) begin
        fetches_repeated++;
      end
      if (dut_front_end.request_state == 3'd3 && !dut_front_end.apply_abort) begin
        if (dut_front_end.request_result) begin
          results_memory++;
        end else begin
          firmware_memory++;
        end
      end
      if (s2_valid && s2_first && dut_front_end.live_at_s2) begin
        overrides_at_s2++;
      end
      if (dut_front_end.s1_valid && dut_front_end.s1_first) begin
        for (int entry = 0; entry < 3; entry++) begin
          if (entry < dut_front_end.buffer_count && dut_front_end.buffer_flow[entry] == dut_front_end.s1_flow) begin
            buffer_merges++;
            break;
          end
        end
      end
      if (dut_front_end.evict_push) begin
        buffer_pushes++;
      end
      if (|dut_tracker.apply_hold || |dut_tracker.apply_retry) begin
        misses_applied++;
      end
    end
  end

  // requests that set TRACK in a beat that advances their chain
  int tracks_on_header;

  always @(posedge clk) begin
    if (rst_n && req_issue && dut_tracker.prepare_track && dut_tracker.prepare_advance) begin
      tracks_on_header++;
    end
  end

  // ingress driver
  int header_splits [4];

  task automatic send_beat(input int f, input int offset, input int bytes, input bit loss, input bit last,
                           input int gap);
    for (int i = 0; i < gap; i++) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_flow = flow_id[f];
    in_seq = isn[f] + 32'(offset);
    in_bytes = 5'(bytes);
    in_loss = loss;
    in_last = last;
    for (int lane = 0; lane < 16; lane++) begin
      in_data[8*lane +: 8] = lane < bytes ? stream[f][offset + lane] : 8'($urandom);
    end
    driving.index = 8'(f);
    driving.offset = 32'(offset);
    driving.bytes = 5'(bytes);
    driving.data = in_data;
    driving.last = last;
    driving.loss = loss;
    accepted_flag = 1'b0;
    do begin
      @(negedge clk);
    end while (!accepted_flag);
    in_valid = 1'b0;
  endtask

  task automatic send_segment(input int f, input int size, input bit loss, input bit short_beats,
                              input int gap_percent);
    int offset;
    int remaining;
    int bytes;
    int gap;
    bit first;
    offset = cursor[f];
    remaining = size;
    first = 1'b1;
    if (offset + size > stream[f].size()) begin
      $fatal(1, "FAIL pipeline: the stream of flow %0d is used up", f);
    end
    while (remaining > 0) begin
      bytes = remaining < 16 ? remaining : 16;
      if (short_beats && $urandom_range(99) < 15) begin
        bytes = $urandom_range(bytes, 1);
      end
      gap = (gap_percent > 0 && $urandom_range(99) < gap_percent) ? $urandom_range(3, 1) : 0;
      send_beat(f, offset, bytes, loss && first, remaining == bytes, gap);
      offset += bytes;
      remaining -= bytes;
      first = 1'b0;
    end
    cursor[f] = offset;
    for (int back = 1; back <= 4; back++) begin
      if (offset - back >= 0 && is_header(f, offset - back)) begin
        header_splits[back - 1]++;
      end
    end
  endtask

  // Segment sizes: 0 long (64 to 1448), 1 short (1 to 63 and some long),
  // 2 mixed. A loss skips up to hole_max bytes before the segment.
  task automatic traffic(input int beats, input logic [FLOWS_USED-1:0] flows, input int sizes,
                         input bit short_beats, input int gap_percent, input int loss_percent,
                         input int hole_max);
    int target;
    int f;
    int size;
    int left;
    int hole;
    bit loss;
    int tries;
    target = egress_beats + expected.size() + beats;
    while (egress_beats + expected.size() < target) begin
      tries = 0;
      do begin
        f = $urandom_range(FLOWS_USED - 1);
        tries++;
      end while ((!flows[f] || stream[f].size() - cursor[f] < 2000) && tries < 100);
      if (tries >= 100) begin
        break;
      end
      case (sizes)
        0: size = $urandom_range(1448, 64);
        1: size = $urandom_range(99) < 80 ? $urandom_range(63, 1) : $urandom_range(300, 64);
        3: size = $urandom_range(16, 1);
        4: size = 64;
        default: size = $urandom_range(99) < 30 ? $urandom_range(63, 1) : $urandom_range(1448, 64);
      endcase
      loss = 1'b0;
      if (loss_percent > 0 && $urandom_range(99) < loss_percent) begin
        hole = $urandom_range(hole_max, 1);
        left = stream[f].size() - cursor[f];
        if (hole + size + 2000 < left) begin
          cursor[f] += hole;
          loss = 1'b1;
        end
      end
      send_segment(f, size, loss, short_beats, gap_percent);
    end
  endtask

  // a segment that ends inside a header, another flow, then the rest
  task automatic split_header(input int f, input int other, input int back);
    int boundary;
    boundary = next_boundary(f, cursor[f] + 8);
    send_segment(f, boundary + back - cursor[f], 1'b0, 1'b0, 0);
    send_segment(other, $urandom_range(1) == 1 ? $urandom_range(16, 1) : $urandom_range(100, 1), 1'b0, 1'b1, 0);
    send_segment(f, $urandom_range(200, 1), 1'b0, 1'b1, 0);
  endtask

  // a context write fetched while the flow's next beat is read at S0
  task automatic write_during_fetch(input int f, input int other);
    logic [127:0] rdata;
    logic         error;
    int           index;
    for (int other = 0; other < 6; other++) begin
      if (other != f) begin
        send_segment(other, 64, 1'b0, 1'b0, 0);
      end
    end
    drain();
    index = record_at(f, cursor[f]);
    if (header[f][index] != cursor[f]) begin
      index++;
    end
    base_seq[f] += 64'd1000;
    mode[f] = MODE_ANY;
    after_cutover[f] = MODE_EXACT;
    cutover[f] = 64'hffff_ffff_ffff_ffff;
    inject_flow = f;
    inject_other = other;
    inject_state = 1;
    firmware(FW_CONTEXT_WRITE, f, track_word(f, index, 1'b0), rdata, error);
    cutover[f] = cycle;
    while (inject_state != 0) begin
      @(negedge clk);
    end
    drain();
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
    if (mode[f] != MODE_EXACT) begin
      fail("context write during a fetch never took effect");
    end
  endtask

  // core reset: the beats in flight are lost and the sweep turns every flow off
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    expected.delete();
    for (int f = 0; f < FLOWS_USED; f++) begin
      mode[f] = MODE_OFF;
    end
    rst_n = 1'b1;
  endtask

  // jobs that run beside the traffic
  int           background_job;
  int           background_flow;
  logic [127:0] background_word;

  initial begin
    logic [127:0] rdata;
    logic         error;
    int           waited;
    background_job = 0;
    forever begin
      @(negedge clk);
      if (background_job == 1) begin
        repeat (300) @(negedge clk);
        mode[5] = MODE_ANY;
        after_cutover[5] = MODE_OFF;
        cutover[5] = 64'hffff_ffff_ffff_ffff;
        firmware(FW_CONTEXT_WRITE, 5, '0, rdata, error);
        cutover[5] = cycle;
        background_job = 0;
      end else if (background_job == 5) begin
        firmware(FW_CONTEXT_WRITE, background_flow, background_word, rdata, error);
        cutover[background_flow] = cycle;
        background_job = 0;
      end else if (background_job == 3) begin
        while (background_job == 3) begin
          firmware(FW_CONTEXT_READ, $urandom_range(FLOWS_USED - 1), '0, rdata, error);
        end
      end else if (background_job == 2) begin
        repeat (150) @(negedge clk);
        core_reset();
        waited = 0;
        while (!core_ready) begin
          if (in_ready || out_valid || fw_ready) begin
            fail("port open during the sweep after a reset in traffic");
          end
          @(negedge clk);
          waited++;
        end
        if (waited < 256 || !in_ready) begin
          fail("sweep after a reset in traffic");
        end
        background_job = 0;
      end
    end
  end

  int inject_flow;
  int inject_other;

  // a context write taken while the live flow is about to be replaced
  task automatic write_at_eviction(input int f, input int g);
    logic [127:0] rdata;
    logic         error;
    int           index;
    drain();
    index = record_at(f, cursor[f] + 64);
    if (header[f][index] != cursor[f] + 64) begin
      index++;
    end
    base_seq[f] += 64'd1000;
    mode[f] = MODE_ANY;
    after_cutover[f] = MODE_EXACT;
    cutover[f] = 64'hffff_ffff_ffff_ffff;
    send_segment(f, 64, 1'b0, 1'b0, 0);
    send_segment(g, 16, 1'b0, 1'b0, 0);
    @(negedge clk);
    firmware(FW_CONTEXT_WRITE, f, track_word(f, index, 1'b0), rdata, error);
    cutover[f] = cycle;
    drain();
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
    if (mode[f] != MODE_EXACT) begin
      fail("context write to a flow leaving the pipeline never took effect");
    end
  endtask

  // A write fetched between two evictions keeps the second evicted flow in
  // entry 1 of the write-back buffer while the next first beat reads the
  // memory. That flow's beat passes a header, so its context read must show
  // the record after it.
  int buffer_holds;

  always @(posedge clk) begin
    if (rst_n && dut_front_end.buffer_count == 2'd2 && !dut_front_end.drain) begin
      buffer_holds++;
    end
  end

  task automatic write_between_evictions(input int round);
    logic [127:0] rdata;
    logic         error;
    context_t     expected_word;
    int           evicted;
    int           previous;
    int           second;
    int           third;
    int           index;
    int           remaining;
    int           size;

    evicted = round % 5;
    previous = (round + 1) % 5;
    second = (round + 2) % 5;
    third = (round + 3) % 5;
    if (mode[evicted] != MODE_EXACT) begin
      fail($sformatf("flow %0d is not tracked before the write-back test", evicted));
    end

    // bring the flow to a beat whose header starts at lane round % 12
    index = record_at(evicted, cursor[evicted] + 16) + 1;
    remaining = header[evicted][index] - round % 12 - cursor[evicted];
    while (remaining > 0) begin
      size = remaining < 1448 ? remaining : 1448;
      send_segment(evicted, size, 1'b0, 1'b0, 0);
      remaining -= size;
    end
    send_segment(previous, 16, 1'b0, 1'b0, 0);
    drain();
    while (checker_state != 0) begin
      @(negedge clk);
    end

    // one beat of the flow, four of the second and one of the third, with the
    // write presented round % 7 cycles in; at 3 it is fetched between the
    // evictions of the previous flow and of this one
    fork
      begin
        send_segment(evicted, 16, 1'b0, 1'b0, 0);
        send_segment(second, 64, 1'b0, 1'b0, 0);
        send_segment(third, 16, 1'b0, 1'b0, 0);
      end
      begin
        repeat (round % 7) @(negedge clk);
        firmware(FW_CONTEXT_WRITE, OFF_FLOW, '0, rdata, error);
      end
    join
    drain();

    // context word from the stream
    index = record_at(evicted, cursor[evicted]) + 1;
    expected_word = track_word(evicted, index, 1'b0);
    expected_word.straddle = {stream[evicted][cursor[evicted] - 1], 4'd0};
    firmware(FW_CONTEXT_READ, evicted, '0, rdata, error);
    if (error || rdata !== expected_word) begin
      fail($sformatf("flow %0d after a write between evictions: context %h, expected %h", evicted, rdata,
                     expected_word));
    end
  endtask

  // a context write taken while the flow's first beat is at S1
  task automatic write_into_loading(input int f);
    logic [127:0] rdata;
    logic         error;
    int           index;
    for (int other = 0; other < 6; other++) begin
      if (other != f) begin
        send_segment(other, 64, 1'b0, 1'b0, 0);
      end
    end
    drain();
    index = record_at(f, cursor[f]);
    if (header[f][index] != cursor[f]) begin
      index++;
    end
    base_seq[f] += 64'd1000;
    mode[f] = MODE_ANY;
    after_cutover[f] = MODE_EXACT;
    cutover[f] = 64'hffff_ffff_ffff_ffff;
    send_beat(f, cursor[f], 16, 1'b0, 1'b0, 0);
    cursor[f] += 16;
    firmware(FW_CONTEXT_WRITE, f, track_word(f, index, 1'b0), rdata, error);
    cutover[f] = cycle;
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
    if (mode[f] != MODE_EXACT) begin
      fail("context write to a loading flow never took effect");
    end
  endtask

  // a context write issued while the flow's state waits in the write-back
  // buffer or the pipeline, under one-beat runs of other flows
  task automatic write_while_evicted(input int f);
    int index;
    send_segment(f, 64, 1'b0, 1'b0, 0);
    index = record_at(f, cursor[f]);
    if (header[f][index] != cursor[f]) begin
      index++;
    end
    base_seq[f] += 64'd1000;
    mode[f] = MODE_ANY;
    after_cutover[f] = MODE_EXACT;
    cutover[f] = 64'hffff_ffff_ffff_ffff;
    background_flow = f;
    background_word = track_word(f, index, 1'b0);
    background_job = 5;
    for (int i = 0; i < 40; i++) begin
      send_segment(1 + i % 5, $urandom_range(16, 1), 1'b0, 1'b0, 0);
    end
    while (background_job != 0) begin
      @(negedge clk);
    end
    drain();
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
    if (mode[f] != MODE_EXACT) begin
      fail("context write to an evicted flow never took effect");
    end
  endtask
  int inject_state;

  // The commit register holds a request's applied word until a free cycle writes it. Each case writes a
  // flow's context and, in the write's apply cycle, drives what follows it:
  // 1 the flow's first beat at S0 in the next cycle, read while the commit still holds the flow
  // 2 another flow's beat in the next cycle and the flow's in the cycle after, the commit still held
  // 3 the flow, another and the flow again, one beat each: both runs take the commit's word
  // 4 the flow's beat after a free cycle, which writes the commit first
  // 5 another flow's beat in the next cycle, while firmware reads the flow: the fetch finds the commit
  //   still holding the flow and takes its word
  // 6 another flow's beat in the next cycle, and a core reset in the cycle after with the commit full;
  //   the sweep must leave the flow off
  // 7 a segment of the flow with a loss at its first beat in the next cycle, read while the commit
  //   holds the flow
  int commit_kind;
  int commit_f;
  int commit_g;
  int commit_s1_takes;
  int commit_fetch_takes;
  int commit_full_resets;
  int commit_free_writes;
  int commit_loss_takes;
  int commit_cases_met;

  initial begin
    commit_kind = 0;
    forever begin
      @(negedge clk);
      if (commit_kind != 0 && dut_front_end.apply_write && dut_front_end.request_flow == flow_id[commit_f]) begin
        case (commit_kind)
          1: send_segment(commit_f, 16, 1'b0, 1'b0, 0);
          2: begin
            send_segment(commit_g, 16, 1'b0, 1'b0, 0);
            send_segment(commit_f, 16, 1'b0, 1'b0, 0);
          end
          3: begin
            send_segment(commit_f, 16, 1'b0, 1'b0, 0);
            send_segment(commit_g, 16, 1'b0, 1'b0, 0);
            send_segment(commit_f, 16, 1'b0, 1'b0, 0);
          end
          4: begin
            @(negedge clk);
            send_segment(commit_f, 16, 1'b0, 1'b0, 0);
          end
          5: send_segment(commit_g, 16, 1'b0, 1'b0, 0);
          6: begin
            send_segment(commit_g, 16, 1'b0, 1'b0, 0);
            if (dut_front_end.commit_valid && dut_front_end.commit_flow == flow_id[commit_f]) begin
              commit_cases_met++;
            end
            core_reset();
          end
          7: begin
            if (next_boundary(commit_f, cursor[commit_f]) - cursor[commit_f] >= 40) begin
              cursor[commit_f] += (next_boundary(commit_f, cursor[commit_f]) - cursor[commit_f]) / 2;
            end else begin
              cursor[commit_f] = next_boundary(commit_f, cursor[commit_f]) + 7;
            end
            send_segment(commit_f, 100, 1'b1, 1'b0, 0);
          end
          default: ;
        endcase
        commit_kind = 0;
      end
    end
  end

  // the cases met, and the register's rules: one word, nothing written in the sweep or held through it
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut_front_end.s1_valid && dut_front_end.s1_first && dut_front_end.commit_valid
          && dut_front_end.commit_flow == dut_front_end.s1_flow) begin
        commit_s1_takes++;
        if (dut_front_end.s1_loss) begin
          commit_loss_takes++;
        end
      end
      if (dut_front_end.request_state == 3'd3 && dut_front_end.commit_fetched) begin
        commit_fetch_takes++;
      end
      if (dut_front_end.commit_write && !dut_front_end.apply_write) begin
        commit_free_writes++;
      end
      if (dut_front_end.apply_write && dut_front_end.commit_valid && !dut_front_end.commit_write) begin
        fail("the commit register was loaded while it held a word that it did not write");
      end
      if (dut_front_end.sweeping && (dut_front_end.commit_valid || dut_front_end.commit_write)) begin
        fail("the commit register held or wrote a word in the sweep");
      end
    end else if (dut_front_end.commit_valid) begin
      commit_full_resets++;
    end
  end

  // The newest word that the front end made for each flow: the sweep's, a buffer push's or an applied
  // one. A first beat at S1 whose flow the live registers do not hold, and a request in its apply cycle,
  // must find it, wherever it waits: in the buffer, the commit register or the memory.
  logic [SLOTS*SLOT_BITS+127:0] newest_word [256];
  int                           newest_checks;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut_front_end.s1_valid && dut_front_end.s1_first && !(live_valid && live_flow == dut_front_end.s1_flow)) begin
        newest_checks++;
        if (dut_front_end.merged_word !== newest_word[dut_front_end.s1_flow]) begin
          fail($sformatf("flow %0d merged at S1 a word that is not its newest", dut_front_end.s1_flow));
        end
      end
      if (dut_front_end.request_state == 3'd3 && dut_front_end.fetched_word !== newest_word[dut_front_end.request_flow]) begin
        fail($sformatf("a request applied to a word of flow %0d that is not its newest", dut_front_end.request_flow));
      end
      if (dut_front_end.sweeping) begin
        newest_word[dut_front_end.sweep_address] <= '0;
      end
      if (dut_front_end.evict_push) begin
        newest_word[live_flow] <= dut_front_end.push_word;
      end
      if (dut_front_end.apply_write) begin
        newest_word[dut_front_end.request_flow] <= dut_front_end.applied_word;
      end
    end
  end

  task automatic commit_case(input int kind, input int f, input int g);
    logic [127:0] rdata;
    logic         error;
    logic [127:0] word;
    int           index;
    int           s1_takes;
    int           fetch_takes;
    int           loss_takes;
    int           met;
    // the other flows, the one that follows the write first: the flow leaves the live registers, and
    // the other's beat after the write is a first beat
    send_segment(g, 64, 1'b0, 1'b0, 0);
    for (int other = 0; other < 6; other++) begin
      if (other != f && other != g) begin
        send_segment(other, 64, 1'b0, 1'b0, 0);
      end
    end
    drain();
    while (checker_state != 0) begin
      @(negedge clk);
    end
    index = record_at(f, cursor[f]);
    if (header[f][index] != cursor[f]) begin
      index++;
    end
    base_seq[f] += 64'd1000;
    word = track_word(f, index, 1'b0);
    mode[f] = MODE_EXACT;
    s1_takes = commit_s1_takes;
    fetch_takes = commit_fetch_takes;
    loss_takes = commit_loss_takes;
    met = commit_cases_met;
    commit_f = f;
    commit_g = g;
    commit_kind = kind;
    firmware(FW_CONTEXT_WRITE, f, word, rdata, error);
    if (kind == 5) begin
      firmware(FW_CONTEXT_READ, f, '0, rdata, error);
      if (error || rdata !== word) begin
        fail($sformatf("commit case 5, flow %0d: context read %h, written %h", f, rdata, word));
      end
    end
    while (commit_kind != 0) begin
      @(negedge clk);
    end
    drain();
    if (kind == 6) begin
      while (!core_ready) begin
        @(negedge clk);
      end
      firmware(FW_CONTEXT_READ, f, '0, rdata, error);
      if (error || rdata !== '0) begin
        fail($sformatf("commit case 6, flow %0d: context %h after the sweep, expected off", f, rdata));
      end
    end else begin
      for (int i = 0; i < 60 && mode[f] != MODE_EXACT; i++) begin
        send_segment(f, 1448, 1'b0, 1'b0, 0);
        drain();
      end
      send_segment(f, 300, 1'b0, 1'b0, 0);
      drain();
      if (mode[f] != MODE_EXACT) begin
        fail($sformatf("commit case %0d, flow %0d: the written context never took effect", kind, f));
      end
    end
    case (kind)
      1, 2: met = commit_s1_takes == s1_takes + 1;
      3: met = commit_s1_takes == s1_takes + 2;
      4: met = commit_s1_takes == s1_takes;
      5: met = commit_fetch_takes == fetch_takes + 1;
      6: met = commit_cases_met == met + 1;
      7: met = commit_s1_takes == s1_takes + 1 && commit_loss_takes == loss_takes + 1;
      default: met = 0;
    endcase
    if (!met) begin
      fail($sformatf("commit case %0d, flow %0d: the commit register did not meet the case", kind, f));
    end
  endtask

  initial begin
    inject_state = 0;
    forever begin
      @(negedge clk);
      if (inject_state == 1 && dut_front_end.fetch && dut_front_end.request_flow == flow_id[inject_flow]) begin
        inject_state = 2;
        send_segment(inject_other, 200, 1'b0, 1'b0, 0);
        inject_state = 0;
      end
    end
  end

  task automatic drain();
    while (expected.size() > 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // egress readiness
  int ready_percent;

  always @(negedge clk) begin
    out_ready = $urandom_range(99) < ready_percent;
  end

  function automatic logic [127:0] track_word(input int f, input int boundary_index, input bit skip);
    context_t word;
    word = '0;
    word.next_hdr = isn[f] + 32'(header[f][boundary_index]);
    word.rec_seq = base_seq[f] + 64'(boundary_index);
    word.state = STATE_TRACK;
    word.tls13 = version13[f];
    word.skip = skip;
    word.rec_len = boundary_index > 0 ? 15'(header[f][boundary_index] - header[f][boundary_index - 1]) : 15'd1000;
    return word;
  endfunction

  task automatic wait_exhausted(input int f, input int limit);
    int sent;
    sent = 0;
    while (!(exhausted[f] && is_header(f, int'(exhausted_anchor[f] - isn[f]))) && sent < limit) begin
      send_segment(f, $urandom_range(600, 64), 1'b0, 1'b0, 0);
      sent++;
    end
    if (!exhausted[f]) begin
      fail($sformatf("flow %0d: no chain was exhausted", f));
    end
  endtask

  task automatic lose_inside_record(input int f);
    int boundary;
    while (next_boundary(f, cursor[f]) - cursor[f] < 40) begin
      send_segment(f, 64, 1'b0, 1'b0, 0);
    end
    boundary = next_boundary(f, cursor[f]);
    cursor[f] += (boundary - cursor[f]) / 2;
    send_segment(f, 100, 1'b1, 1'b0, 0);
  endtask

  task automatic lose_past_boundary(input int f);
    int boundary;
    boundary = next_boundary(f, cursor[f]);
    cursor[f] = boundary + 7;
    send_segment(f, 200, 1'b1, 1'b0, 0);
  endtask

  // A loss into a run of records of the least length, sent in full beats back to back: each chain's
  // next header then lies 22 bytes on (TLS 1.3), mostly in the flow's very next beat. A header
  // imitation in each payload gives beats with two new candidates while several slots are free.
  task automatic short_record_run(input int f, input int records);
    int index;
    int split;
    int length;
    int total;
    index = record_at(f, cursor[f] + 300) + 1;
    split = header[f][index];
    total = stream[f].size();
    while (header[f].size() > index) begin
      void'(header[f].pop_back());
    end
    while (stream[f].size() > split) begin
      void'(stream[f].pop_back());
    end
    length = version13[f] ? 17 : 24;
    for (int i = 0; i < records; i++) begin
      append_record(f, length);
      plant_header(f, header[f][$] + 7, 59);
    end
    while (stream[f].size() < total) begin
      append_record(f, pick_length(version13[f]));
    end
    while (cursor[f] + 64 <= split) begin
      send_segment(f, 64, 1'b0, 1'b0, 0);
    end
    cursor[f] = split + 7;
    send_segment(f, 22 * records - 16, 1'b1, 1'b0, 0);
  endtask

  // a record of one length with a random payload, at the end of the stream
  function automatic void append_record(input int f, input int length);
    header[f].push_back(stream[f].size());
    stream[f].push_back(8'h17);
    stream[f].push_back(8'h03);
    stream[f].push_back(8'h03);
    stream[f].push_back(8'(length >> 8));
    stream[f].push_back(8'(length));
    for (int i = 0; i < length; i++) begin
      stream[f].push_back(8'($urandom));
    end
  endfunction

  // header candidates planted in a payload
  function automatic void plant_header(input int f, input int position, input int length);
    stream[f][position] = 8'h17;
    stream[f][position + 1] = 8'h03;
    stream[f][position + 2] = 8'h03;
    stream[f][position + 3] = 8'(length >> 8);
    stream[f][position + 4] = 8'(length);
  endfunction

  // The bytes 17 03 03 repeated hold a candidate at every third byte, each of
  // length 0x1703, which both versions accept. Zero bytes end the run.
  function automatic void plant_candidates(input int f, input int first, input int count);
    stream[f][first - 1] = 8'h00;
    for (int i = 0; i < 3 * count + 2; i++) begin
      stream[f][first + i] = i % 3 == 0 ? 8'h17 : 8'h03;
    end
    stream[f][first + 3 * count + 2] = 8'h00;
  endfunction

  // a flow starts over, tracked from the first header of a new stream, with
  // short_records records of 22 to 32 bytes after the first two
  task automatic restart_flow(input int f, input int first_length, input int second_length,
                              input int short_records);
    logic [127:0] rdata;
    logic         error;
    drain();
    while (checker_state != 0) begin
      @(negedge clk);
    end

    // A beat of another flow takes this one out of the live registers, because
    // the tracker takes a live flow's next beat to follow its last one.
    send_segment(OFF_FLOW, 16, 1'b0, 1'b0, 0);
    drain();

    stream[f].delete();
    header[f].delete();
    append_record(f, first_length);
    append_record(f, second_length);
    for (int i = 0; i < short_records; i++) begin
      append_record(f, version13[f] ? 17 + $urandom_range(10) : 24 + $urandom_range(3));
    end
    while (stream[f].size() < 120000) begin
      append_record(f, pick_length(version13[f]));
    end
    cursor[f] = 0;
    previous_end[f] = 0;
    firmware(FW_CONTEXT_WRITE, f, track_word(f, 0, 1'b0), rdata, error);
    mode[f] = MODE_EXACT;
  endtask

  // Losses into a long payload with candidates planted in the beats after
  // each loss. Lanes are counted from the loss beat, which the segment starts.
  task automatic candidate_ranks(input int f);
    int start;
    isn[f] = $urandom;
    restart_flow(f, 100, 8000, 0);
    send_segment(f, 64, 1'b0, 1'b0, 0);

    // one candidate, then three with one slot taken
    start = header[f][1] + 7;
    plant_header(f, start + 18, 1000);
    plant_candidates(f, start + 32, 3);
    cursor[f] = start;
    send_segment(f, 64, 1'b1, 1'b0, 0);

    // two, then two more
    start += 400;
    plant_candidates(f, start + 16, 2);
    plant_candidates(f, start + 36, 2);
    cursor[f] = start;
    send_segment(f, 64, 1'b1, 1'b0, 0);

    // six in one beat, at lanes 0, 3, 6, 9, 12 and 15, the first from the beat before
    start += 400;
    plant_candidates(f, start + 28, 6);
    cursor[f] = start;
    send_segment(f, 64, 1'b1, 1'b0, 0);

    for (int i = 0; i < 60 && mode[f] != MODE_EXACT; i++) begin
      send_segment(f, 1448, 1'b0, 1'b0, 0);
      drain();
    end
    if (mode[f] != MODE_EXACT) begin
      fail($sformatf("flow %0d did not resume after the planted candidates", f));
    end
  endtask

  // A context write puts the next header 2^28 bytes past the flow's next
  // beat, and a loss of 2^28 - 4 - lane bytes lands on it, with the header at
  // that lane. Both terms of the boundary sum then have bit 28 set. The
  // sequence numbers wrap between the two beats.
  task automatic far_boundary_loss(input int f, input int lane);
    logic [127:0] rdata;
    logic         error;
    logic [127:0] word;
    logic [31:0]  jump;
    isn[f] = 32'hf800_0000 + 32'($urandom_range(4095));
    restart_flow(f, 100, 2000, 0);
    send_segment(f, 48, 1'b0, 1'b0, 0);
    drain();
    jump = 32'h1000_0000 - 32'(header[f][1] - cursor[f] + 4);
    word = track_word(f, 1, 1'b1);
    word[31:0] = word[31:0] + jump;
    firmware(FW_CONTEXT_WRITE, f, word, rdata, error);
    mode[f] = MODE_DARK;
    dark_target[f] = header[f][1];
    isn[f] += jump;
    cursor[f] = header[f][1] - lane;
    send_segment(f, 64, 1'b1, 1'b0, 0);
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
    if (mode[f] != MODE_EXACT) begin
      fail($sformatf("flow %0d did not resume at a header 2^28 bytes on (lane %0d)", f, lane));
    end
  endtask

  // reset with a beat at S2: S3 takes no beat while the beat's next base differs from the held one
  task automatic reset_with_beat_at_s2();
    int apart;
    int waited;
    drain();
    apart = base_apart;
    send_beat(OFF_FLOW, cursor[OFF_FLOW], 16, 1'b0, 1'b0, 0);
    cursor[OFF_FLOW] += 16;
    waited = 0;
    while (!s2_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!s2_valid) begin
      fail("no beat at S2 to reset on");
    end
    core_reset();
    while (!core_ready) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (base_apart == apart) begin
      fail("no beat at S2 in reset had its next base apart from the held one");
    end
  endtask

  // resume command on a held chain, then traffic until the flow resumes
  task automatic resume_command(input int f, input bit quiet);
    logic [127:0] rdata;
    logic         error;
    int           anchor;
    int           index;
    anchor = int'(exhausted_anchor[f] - isn[f]);
    index = record_at(f, anchor);
    if (quiet) begin
      for (int other = 0; other < 6; other++) begin
        if (other != f) begin
          send_segment(other, 128, 1'b0, 1'b0, 0);
        end
      end
      drain();
    end
    firmware(FW_RESUME, f, {32'd0, base_seq[f] + 64'(index) + 64'd1, exhausted_anchor[f] + 32'd1}, rdata, error);
    if (!error) begin
      fail("resume command on an unknown anchor was accepted");
    end
    firmware(FW_RESUME, f, {32'd0, base_seq[f] + 64'(index), exhausted_anchor[f]}, rdata, error);
    if (error) begin
      fail($sformatf("resume command on the held chain of flow %0d failed", f));
    end
    force_miss[f] = 1'b0;
    exhausted[f] = 1'b0;
    for (int i = 0; i < 30 && mode[f] != MODE_EXACT; i++) begin
      send_segment(f, $urandom_range(1448, 64), 1'b0, 1'b0, 0);
      drain();
    end
    if (mode[f] != MODE_EXACT) begin
      fail($sformatf("flow %0d did not resume after the resume command", f));
    end
  endtask

  // A flow restarts and loses data into its short records, so that its
  // chains run for hundreds of records. The first whole record after the
  // hole is the true chain's anchor.
  task automatic lose_into_short_records(input int f, input int records, output int anchor_index);
    isn[f] = $urandom;
    restart_flow(f, 100, 200, records);
    send_segment(f, 64, 1'b0, 1'b0, 0);
    drain();
    cursor[f] = header[f][3] + 7;
    send_segment(f, 64, 1'b1, 1'b0, 0);
    anchor_index = 4;
  endtask

  // segments of the flow until the given offset, the last one ending there
  task automatic send_until(input int f, input int offset);
    while (cursor[f] < offset) begin
      send_segment(f, offset - cursor[f] < 600 ? offset - cursor[f] : $urandom_range(600, 64), 1'b0, 1'b0, 0);
    end
  endtask

  // a searching flow is put back in TRACK at its next header by a context write
  task automatic track_again(input int f);
    logic [127:0] rdata;
    logic         error;
    int           index;
    drain();
    index = record_at(f, cursor[f]);
    if (header[f][index] != cursor[f]) begin
      index++;
    end
    firmware(FW_CONTEXT_WRITE, f, track_word(f, index, 1'b0), rdata, error);
    mode[f] = MODE_EXACT;
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
  endtask

  // A held chain runs on for more than 255 records, and the resume command
  // at its anchor gives the exact sequence at its next header. The first
  // command is applied while the flow's short records stream, so that the
  // beat at S3 mostly advances the chain in the same cycle.
  task automatic long_held_chain(input int f, input bit streaming);
    logic [127:0] rdata;
    logic         error;
    int           anchor_index;
    int           index;
    force_miss[f] = 1'b1;
    lose_into_short_records(f, 1500, anchor_index);
    wait_exhausted(f, 400);
    index = record_at(f, int'(exhausted_anchor[f] - isn[f]));
    send_until(f, header[f][index + 300]);
    drain();
    if (!streaming) begin
      resume_command(f, 1'b0);
    end else begin
      while (checker_state != 0) begin
        @(negedge clk);
      end
      index = record_at(f, int'(exhausted_anchor[f] - isn[f]));
      fork
        begin
          repeat (8) @(negedge clk);
          firmware(FW_RESUME, f, {32'd0, base_seq[f] + 64'(index), exhausted_anchor[f]}, rdata, error);
        end
        send_segment(f, 400, 1'b0, 1'b0, 0);
      join
      if (error) begin
        fail($sformatf("resume command on the held chain of flow %0d failed while it streamed", f));
      end
      force_miss[f] = 1'b0;
      exhausted[f] = 1'b0;
      send_segment(f, 300, 1'b0, 1'b0, 0);
      drain();
      if (mode[f] != MODE_EXACT) begin
        fail($sformatf("flow %0d did not resume after the resume command", f));
      end
    end
  endtask

  // A held chain counts 2,046 records after its anchor and is freed at the
  // next header. A resume command at its anchor gives the exact sequence with
  // that count, and with `freed` it comes after that header and is refused,
  // since no held chain has that anchor. Firmware then puts the flow back in
  // TRACK.
  task automatic held_chain_at_limit(input int f, input bit freed);
    logic [127:0] rdata;
    logic         error;
    logic [31:0]  anchor;
    int           anchor_index;
    int           index;
    int           frees;
    force_miss[f] = 1'b1;
    lose_into_short_records(f, 3000, anchor_index);
    wait_exhausted(f, 400);
    anchor = exhausted_anchor[f];
    index = record_at(f, int'(anchor - isn[f]));
    frees = limit_frees;
    send_until(f, header[f][index + COUNT_LIMIT + 1] + (freed ? 8 : 0));
    drain();
    while (checker_state != 0) begin
      @(negedge clk);
    end
    if (limit_frees != frees + int'(freed)) begin
      fail($sformatf("flow %0d: %0d chains freed at the count limit", f, limit_frees - frees));
    end
    firmware(FW_RESUME, f, {32'd0, base_seq[f] + 64'(index), anchor}, rdata, error);
    if (freed && !error) begin
      fail($sformatf("flow %0d: resume command on a chain freed at its count limit was accepted", f));
    end
    force_miss[f] = 1'b0;
    exhausted[f] = 1'b0;
    if (freed) begin
      track_again(f);
      return;
    end
    if (error) begin
      fail($sformatf("flow %0d: resume command on a held chain at its count limit failed", f));
    end
    send_segment(f, 300, 1'b0, 1'b0, 0);
    drain();
    if (mode[f] != MODE_EXACT) begin
      fail($sformatf("flow %0d did not resume after the resume command", f));
    end
  endtask

  // A true chain is refused for `records` records and checked at the next
  // one. The checker answers after the chain's next two headers, so the
  // match is applied with a count of records + 2. From 2,046 records the
  // chain is freed at the first of them, under check, so the result is
  // dropped, and the header after it starts the chain that resumes the flow.
  task automatic refused_chain(input int f, input int records);
    int anchor_index;
    int checks;
    checker_delay_min = 150;
    checker_delay_max = 200;
    checker_blocked = 1'b1;
    lose_into_short_records(f, records + 200, anchor_index);
    send_until(f, header[f][anchor_index + records - 1] + 8);
    drain();
    checker_blocked = 1'b0;
    checks = flow_checks[f];
    send_until(f, header[f][anchor_index + records + 2] + 8);
    for (int i = 0; i < 100 && flow_checks[f] == checks; i++) begin
      @(negedge clk);
    end
    while (checker_state != 0) begin
      @(negedge clk);
    end
    send_until(f, header[f][anchor_index + records + 40]);
    drain();
    while (checker_state != 0) begin
      @(negedge clk);
    end
    send_until(f, header[f][anchor_index + records + 60]);
    drain();
    if (records < COUNT_LIMIT) begin
      if (flow_checks[f] != checks + 1) begin
        fail($sformatf("flow %0d: %0d checks after a refusal of %0d records", f, flow_checks[f] - checks, records));
      end
    end else if (flow_checks[f] != checks + 2 || checker_anchor != isn[f] + 32'(header[f][anchor_index + COUNT_LIMIT + 2])) begin
      fail($sformatf("flow %0d: %0d checks after a refusal of %0d records, the last anchored at %0d", f,
                     flow_checks[f] - checks, records, int'(checker_anchor - isn[f])));
    end
    if (mode[f] != MODE_EXACT) begin
      fail($sformatf("flow %0d did not resume after a refusal of %0d records", f, records));
    end
    checker_delay_min = 5;
    checker_delay_max = 300;
  endtask

  // The last record before the loss is 120 bytes and the lost ones 60, and
  // the loss ends 40 bytes before the first whole record. Four bytes on, in
  // the lost ciphertext, a planted header predicts that record, so a chain
  // anchored where no record starts takes every later header. Its checks miss
  // and it is held, and a relay chain starts on a later header. The relay
  // resumes the flow by its own check, or with by_command its checks miss too,
  // it is held and gets a relay of its own, and a resume command at a held
  // relay's anchor resumes the flow.
  task automatic false_anchor_relay(input int f, input bit by_command);
    int first;
    int planted;
    int relays;
    isn[f] = $urandom;
    restart_flow(f, 100, 115, 0);
    while (header[f].size() > 2) begin
      void'(header[f].pop_back());
    end
    while (stream[f].size() > header[f][1] + 120) begin
      void'(stream[f].pop_back());
    end
    for (int i = 0; i < 12; i++) begin
      append_record(f, 55);
    end
    first = header[f].size();
    while (stream[f].size() < 60000) begin
      append_record(f, 80 + $urandom_range(200));
    end
    planted = header[f][first] - 36;
    plant_header(f, planted, 31);
    relays = relays_started;
    miss_false_anchor[f] = 1'b1;
    force_miss[f] = by_command;
    send_segment(f, header[f][2] - 16, 1'b0, 1'b0, 0);
    drain();
    cursor[f] = header[f][first] - 40;
    send_segment(f, 200, 1'b1, 1'b0, 0);
    if (by_command) begin
      wait_exhausted(f, 400);
      for (int i = 0; i < 60 && relays_started < relays + 2; i++) begin
        send_segment(f, $urandom_range(600, 64), 1'b0, 1'b0, 0);
      end
      drain();
      if (relays_started < relays + 2) begin
        fail($sformatf("flow %0d: the held relay got no relay", f));
      end
      if (int'(exhausted_anchor[f] - isn[f]) <= header[f][first]) begin
        fail($sformatf("flow %0d: the held relay's anchor is not a later header", f));
      end
      resume_command(f, 1'b0);
    end else begin
      for (int i = 0; i < 60 && mode[f] != MODE_EXACT; i++) begin
        send_segment(f, $urandom_range(600, 64), 1'b0, 1'b0, 0);
        drain();
      end
      if (mode[f] != MODE_EXACT) begin
        fail($sformatf("flow %0d did not resume behind a held chain with a false anchor", f));
      end
    end
    if (relays_started == relays) begin
      fail($sformatf("flow %0d: no relay chain started", f));
    end
    miss_false_anchor[f] = 1'b0;
  endtask

  initial begin
    logic [127:0] rdata;
    logic         error;
    int           boundary_index;
    int           waited;

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = '0;
    in_flow = '0;
    in_seq = '0;
    in_loss = 1'b0;
    in_last = 1'b0;
    fw_valid = 1'b0;
    fw_op = '0;
    fw_flow = '0;
    fw_wdata = '0;
    checker_blocked = 1'b0;
    ready_percent = 100;
    checker_delay_min = 5;
    checker_delay_max = 300;
    check_ready_high = 1'b0;
    check_latency = 1'b0;

    for (int f = 0; f < FLOWS_USED; f++) begin
      flow_id[f] = 8'(f * 37 + 11);
      version13[f] = f % 2 == 0;
      isn[f] = $urandom;
      base_seq[f] = {$urandom, $urandom};
      cursor[f] = 0;
      previous_end[f] = 0;
      mode[f] = f == OFF_FLOW ? MODE_OFF : MODE_EXACT;
      force_miss[f] = 1'b0;
      miss_false_anchor[f] = 1'b0;
      exhausted[f] = 1'b0;
      build_stream(f, 400000);
    end
    isn[1] = 32'hffff_f800;
    base_seq[3] = 64'h0000_0000_ffff_fff0;

    // reset and sweep
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!core_ready) begin
      if (in_ready || out_valid || fw_ready) begin
        fail("port open during the context sweep");
      end
      @(negedge clk);
      waited++;
    end
    if (!in_ready) begin
      fail("in_ready low in the first cycle after the sweep");
    end
    $display("sweep took %0d cycles", waited);

    // program the tracked flows
    for (int f = 0; f < FLOWS_USED; f++) begin
      if (f != OFF_FLOW) begin
        firmware(FW_CONTEXT_WRITE, f, track_word(f, 0, 1'b0), rdata, error);
      end
    end
    firmware(FW_CONTEXT_READ, 4, '0, rdata, error);
    if (rdata !== track_word(4, 0, 1'b0) || error) begin
      fail("context word read back differs");
    end

    // long segments at full rate
    check_ready_high = 1'b1;
    check_latency = 1'b1;
    traffic(3000, 8'b1011_1111, 0, 1'b0, 0, 0, 0);
    traffic(2000, 8'b1111_1111, 4, 1'b0, 0, 0, 0);
    check_ready_high = 1'b0;
    drain();
    check_latency = 1'b0;
    $display("long segments done at cycle %0d", cycle);

    // short segments, short beats, gaps and backpressure
    ready_percent = 60;
    traffic(4000, 8'b1111_1111, 1, 1'b1, 10, 0, 0);
    ready_percent = 90;
    traffic(2000, 8'b1111_1111, 2, 1'b1, 5, 0, 0);
    drain();
    for (int back = 1; back <= 4; back++) begin
      for (int f = 0; f < 6; f++) begin
        split_header(f, (f + back) % 6, back);
      end
    end
    drain();
    ready_percent = 100;
    background_job = 3;
    traffic(3000, 8'b1111_1111, 3, 1'b0, 0, 0, 0);
    background_job = 4;
    while (fw_valid || dut_front_end.request_state != 3'd0) begin
      @(negedge clk);
    end
    background_job = 0;
    drain();
    $display("short segments done at cycle %0d", cycle);

    // a refused check, and results for flows out of the pipeline
    checker_delay_min = 1500;
    checker_delay_max = 1600;
    lose_inside_record(5);
    lose_past_boundary(0);
    lose_past_boundary(1);
    traffic(1500, 8'b0000_0011, 2, 1'b0, 0, 0, 0);
    traffic(3000, 8'b0011_1100, 2, 1'b0, 0, 0, 0);

    // losses inside records and past the boundary, with header imitations
    ready_percent = 85;
    checker_delay_min = 5;
    checker_delay_max = 1500;
    traffic(12000, 8'b0111_1111, 2, 1'b0, 3, 6, 3000);
    ready_percent = 70;
    traffic(4000, 8'b0111_1111, 1, 1'b1, 5, 4, 2000);
    ready_percent = 100;
    checker_delay_max = 300;
    for (int round = 0; round < 150; round++) begin
      bit searching;
      searching = 1'b0;
      for (int f = 0; f < FLOWS_USED; f++) begin
        if (mode[f] == MODE_SEARCH || mode[f] == MODE_DARK) begin
          searching = 1'b1;
        end
      end
      if (!searching) begin
        break;
      end
      traffic(300, 8'b0111_1111, 2, 1'b0, 0, 0, 0);
      drain();
    end
    drain();
    for (int f = 0; f < FLOWS_USED; f++) begin
      if (mode[f] == MODE_SEARCH || mode[f] == MODE_DARK) begin
        fail($sformatf("flow %0d never resumed", f));
      end
    end
    $display("loss recovery done at cycle %0d", cycle);

    // chains used up, then firmware resume commands, flow out of and in the pipeline
    force_miss[2] = 1'b1;
    lose_past_boundary(2);
    wait_exhausted(2, 400);
    drain();
    resume_command(2, 1'b1);
    force_miss[4] = 1'b1;
    lose_past_boundary(4);
    wait_exhausted(4, 400);
    drain();
    resume_command(4, 1'b0);
    $display("resume commands done at cycle %0d", cycle);

    // firmware context write to the live flow
    force_miss[3] = 1'b1;
    lose_past_boundary(3);
    send_segment(3, 600, 1'b0, 1'b0, 0);
    drain();
    boundary_index = record_at(3, cursor[3]);
    if (header[3][boundary_index] != cursor[3]) begin
      boundary_index++;
    end
    firmware(FW_CONTEXT_WRITE, 3, track_word(3, boundary_index, 1'b0), rdata, error);
    mode[3] = MODE_EXACT;
    force_miss[3] = 1'b0;
    traffic(1500, 8'b0011_1111, 2, 1'b0, 0, 0, 0);
    drain();

    // firmware write turning a flow off under traffic
    background_job = 1;
    traffic(1500, 8'b0011_1111, 2, 1'b0, 0, 0, 0);
    while (background_job != 0) begin
      @(negedge clk);
    end
    drain();
    write_during_fetch(1, 1);
    write_during_fetch(2, 4);
    write_while_evicted(0);
    write_into_loading(3);
    write_at_eviction(4, 5);
    $display("firmware writes done at cycle %0d", cycle);

    // firmware write-backs between two evictions
    buffer_holds = 0;
    for (int round = 0; round < 28; round++) begin
      write_between_evictions(round);
    end
    if (buffer_holds == 0) begin
      fail("the write-back buffer never held two entries past a cycle");
    end
    $display("write-backs between evictions done at cycle %0d, buffer held two entries in %0d cycles", cycle,
             buffer_holds);

    // the commit register's cases, the reset last: it leaves every flow off, as the next reset does
    for (int kind = 1; kind <= 7; kind++) begin
      for (int round = 0; round < 2; round++) begin
        if (kind != 6) begin
          commit_case(kind, (kind + round) % 6, (kind + round + 3) % 6);
        end
      end
    end
    commit_case(6, 2, 5);
    $display("commit register cases done at cycle %0d: first beats that took its word %0d (%0d with a loss), fetches %0d, written in a free cycle %0d, resets with it full %0d; merges checked against the newest word %0d",
             cycle, commit_s1_takes, commit_loss_takes, commit_fetch_takes, commit_free_writes, commit_full_resets,
             newest_checks);

    // core reset in mid-traffic: the pipeline empties, the sweep turns every
    // flow off, and the ports stay closed until it ends
    ready_percent = 80;
    background_job = 2;
    traffic(400, 8'b0011_1111, 2, 1'b0, 0, 0, 0);
    while (background_job != 0) begin
      @(negedge clk);
    end
    drain();
    boundary_index = record_at(0, cursor[0]);
    if (header[0][boundary_index] != cursor[0]) begin
      boundary_index++;
    end
    firmware(FW_CONTEXT_WRITE, 0, track_word(0, boundary_index, 1'b0), rdata, error);
    mode[0] = MODE_EXACT;
    traffic(600, 8'b0011_1111, 2, 1'b0, 0, 0, 0);
    drain();
    $display("reset in traffic done at cycle %0d", cycle);

    // short records after a loss, in back-to-back beats of one flow
    for (int f = 0; f < FLOWS_USED; f++) begin
      if (f != OFF_FLOW && version13[f]) begin
        short_record_run(f, 40);
        drain();
        break;
      end
    end

    // candidates of one beat against the free slots, and a far boundary after a loss
    candidate_ranks(6);
    for (int lane = 0; lane < 16; lane += 7) begin
      far_boundary_loss(5, lane);
    end
    $display("candidates taken by free slot rank: %p", rank_takes);

    // chains longer than a byte counts, and chains freed at the count limit
    long_held_chain(2, 1'b0);
    long_held_chain(4, 1'b1);
    held_chain_at_limit(3, 1'b0);
    held_chain_at_limit(1, 1'b1);
    refused_chain(4, 300);
    refused_chain(0, 2046);
    $display("long chains done at cycle %0d, %0d requests set TRACK in a beat that advanced their chain, %0d chains freed at the count limit",
             cycle, tracks_on_header, limit_frees);

    // a held chain with a false anchor, and the relay chain behind it
    false_anchor_relay(2, 1'b0);
    false_anchor_relay(5, 1'b1);
    $display("relay chains done at cycle %0d, %0d relay chains started", cycle, relays_started);

    // the next base across a reset with a beat at S2
    reset_with_beat_at_s2();
    $display("reset with a beat at S2 done at cycle %0d, %0d beats in reset with their next base apart", cycle, base_apart);

    for (int f = 0; f < FLOWS_USED; f++) begin
      if (out_resumes[f] != event_resumes[f]) begin
        fail($sformatf("flow %0d: %0d resumes at the egress port, %0d resume events", f, out_resumes[f],
                       event_resumes[f]));
      end
    end
    $display("losses before the boundary %0d, past it %0d", losses_before_boundary, losses_past_boundary);
    $display("segments ending 1 to 4 bytes into a header: %0d %0d %0d %0d, chains started %0d", header_splits[0],
             header_splits[1], header_splits[2], header_splits[3], allocations);
    $display("checks started %0d, refused %0d, cancelled %0d, matched %0d, misses applied %0d",
             checks_started, checks_refused, checks_cancelled, checks_matched, misses_applied);
    $display("results applied live %0d, in memory %0d; firmware live %0d, in memory %0d; fetches repeated %0d",
             results_live, results_memory, firmware_live, firmware_memory, fetches_repeated);
    $display("state taken from the live registers at S2 %0d, from the write-back buffer %0d, buffer pushes %0d, peak %0d",
             overrides_at_s2, buffer_merges, buffer_pushes, buffer_peak);
    $display("slots that moved a header into the flow's next beat and met it there: %0d", next_beat_moves);
    if (losses_before_boundary == 0 || losses_past_boundary == 0 || checks_refused == 0 || results_live == 0
        || results_memory == 0 || firmware_live == 0 || firmware_memory == 0 || overrides_at_s2 == 0
        || buffer_merges == 0 || misses_applied == 0 || fetches_repeated == 0 || header_splits[0] == 0 || header_splits[1] == 0
        || header_splits[2] == 0 || header_splits[3] == 0 || next_beat_moves == 0) begin
      fail("a scheduling path was not exercised");
    end
    for (int rank = 0; rank < SLOTS && rank < 6; rank++) begin
      if (rank_takes[rank] == 0) begin
        fail($sformatf("no candidate was taken by a free slot of rank %0d", rank));
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL pipeline, %0d errors", errors);
    end
    $display("PASS pipeline, %0d beats at %0d slots", egress_beats, SLOTS);
    $finish;
  end

  // trace of one flow
  int trace_flow;

  initial begin
    if (!$value$plusargs("trace=%d", trace_flow)) begin
      trace_flow = -1;
    end
  end

  always @(posedge clk) begin
    if (trace_flow >= 0) begin
      if (in_valid && in_ready && in_flow == flow_id[trace_flow]) begin
        $display("%0d in  offset %0d bytes %0d loss %b", cycle, in_seq - isn[trace_flow], in_bytes, in_loss);
      end
      if (chk_start && chk_flow == flow_id[trace_flow]) begin
        $display("%0d chk slot %0d hdr %0d true %b count %0d retry %0d anchor %0d", cycle, chk_slot,
                 chk_hdr_pos - isn[trace_flow], is_header(trace_flow, int'(chk_hdr_pos - isn[trace_flow])),
                 chk_count, chk_retry, chk_anchor - isn[trace_flow]);
      end
      if (chk_refused && dut_tracker.s3_flow == flow_id[trace_flow]) begin
        $display("%0d refused", cycle);
      end
      if (res_take && res_flow == flow_id[trace_flow]) begin
        $display("%0d result match %b seq %0d alive %b", cycle, res_match, res_seq - base_seq[trace_flow], check_alive);
      end
      if (out_valid && out_ready && out_flow == flow_id[trace_flow] && (out_resume || out_split)) begin
        $display("%0d out split lane %0d resume %b seq %0d", cycle, out_split_lane, out_resume, out_rec_seq - base_seq[trace_flow]);
      end
    end
  end

  // watchdog
  initial begin
    #50ms;
    $fatal(1, "FAIL pipeline: watchdog");
  end


endmodule
