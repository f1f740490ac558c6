module tb;
  import tlsrx_pkg::*;

  localparam int FLOWS = 4;
  localparam int PLAN_MAX = 8;

  logic              clk;
  logic              rst_n;
  logic              s2_valid;
  logic [127:0]      s2_data;
  logic [4:0]        s2_bytes;
  logic              s2_first;
  logic              s2_loss;
  logic              s2_tls13;
  logic [11:0]       s2_straddle_in;
  logic              req_issue;
  logic [2:0]        req_op;
  logic [127:0]      req_word;
  logic [19:0]       s3_match;
  logic [19:0]       s3_complete;
  logic [19:0][15:0] s3_length;
  logic [19:0][7:0]  s3_type;
  logic [11:0]       s3_straddle;

  tlsrx_header_search dut (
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // flow state seen by the reference
  bit              flow_tls13 [FLOWS];
  logic [11:0]     flow_context [FLOWS];
  int              history_count [FLOWS];
  logic [7:0]      history [FLOWS][4];
  logic [7:0]      plan [FLOWS][PLAN_MAX];
  int              plan_length [FLOWS];
  int              plan_position [FLOWS];
  int              header_span [FLOWS][4];

  // expectation for the beat at S3
  bit              expect_valid;
  int              expect_flow;
  logic [19:0]     expect_match;
  logic [19:0]     expect_complete;
  logic [19:0]     compare_length;
  logic [19:0]     compare_type;
  logic [19:0][15:0] expect_length;
  logic [19:0][7:0]  expect_type;
  logic [11:0]     expect_straddle;

  int              errors;
  int              beats;
  int              matches_at [16];
  int              long_straddles;
  int              typed_straddles;
  int              writes_with_beat;
  int              writes_alone;
  int              track_writes;
  int              segment_left;
  int              current_flow;

  function automatic bit type_rule(bit tls13, logic [7:0] value);
    if (tls13) begin
      return value == 8'h17;
    end
    return value >= 8'h14 && value <= 8'h17;
  endfunction

  function automatic bit length_rule(bit tls13, logic [15:0] value);
    if (tls13) begin
      return value >= 16'd17 && value <= 16'd16640;
    end
    return value >= 16'd24 && value <= 16'd18432;
  endfunction

  function automatic logic [7:0] pick(int unsigned choices, logic [7:0] a, logic [7:0] b,
                                     logic [7:0] c, logic [7:0] d);
    case ($urandom % choices)
      0: return a;
      1: return b;
      2: return c;
      default: return d;
    endcase
  endfunction

  // planted headers, near misses and filler biased toward header bytes
  function automatic void refill_plan(int flow);
    bit          tls13;
    logic [15:0] length;
    int unsigned kind;

    tls13 = flow_tls13[flow];
    plan_position[flow] = 0;
    kind = $urandom % 10;
    if (kind < 6) begin
      case ($urandom % 12)
        0: length = tls13 ? 16'd16 : 16'd23;
        1: length = tls13 ? 16'd17 : 16'd24;
        2: length = tls13 ? 16'd16640 : 16'd18432;
        3: length = tls13 ? 16'd16641 : 16'd18433;
        4: length = 16'hFFFF;
        5: length = 16'h0000;
        6: length = {8'h03, 8'h03};
        7: length = {8'h17, 8'h03};
        default: length = 16'd17 + 16'($urandom % 16000);
      endcase
      if ($urandom % 4 == 0) begin
        plan[flow][0] = pick(4, 8'h13, 8'h18, 8'h14, 8'h16);
      end else begin
        plan[flow][0] = tls13 ? 8'h17 : 8'h14 + 8'($urandom % 4);
      end
      plan[flow][1] = ($urandom % 8 == 0) ? pick(3, 8'h01, 8'h02, 8'h13, 8'h13) : 8'h03;
      plan[flow][2] = ($urandom % 8 == 0) ? pick(3, 8'h04, 8'h00, 8'h17, 8'h17) : 8'h03;
      plan[flow][3] = length[15:8];
      plan[flow][4] = length[7:0];
      plan_length[flow] = 5;
    end else begin
      plan_length[flow] = 1 + int'($urandom % PLAN_MAX);
      for (int i = 0; i < plan_length[flow]; i++) begin
        if ($urandom % 2 == 0) begin
          plan[flow][i] = 8'($urandom);
        end else begin
          plan[flow][i] = pick(4, 8'h17, 8'h03, 8'h14, 8'h40);
        end
      end
    end
  endfunction

  function automatic logic [7:0] next_byte(int flow);
    logic [7:0] value;

    if (plan_position[flow] >= plan_length[flow]) begin
      refill_plan(flow);
    end
    value = plan[flow][plan_position[flow]];
    plan_position[flow] = plan_position[flow] + 1;
    return value;
  endfunction

  // straddle of the flow's history: bit i is a start i + 1 bytes before the
  // next byte; the type of a start 2 to 4 bytes back takes bits 2:1 or 11:4
  function automatic logic [11:0] history_straddle(int flow);
    logic [11:0] value;
    bit          header;
    value = '0;
    value[11:4] = history[flow][3];
    for (int i = 0; i < 4; i++) begin
      header = i + 1 <= history_count[flow];
      header = header && type_rule(flow_tls13[flow], history[flow][3 - i]);
      if (i >= 1) begin
        header = header && history[flow][4 - i] == 8'h03;
      end
      if (i >= 2) begin
        header = header && history[flow][5 - i] == 8'h03;
      end
      value[i] = header;
    end
    if (value[3]) begin
      value[2:1] = history[flow][0][1:0];
    end else if (value[2]) begin
      value[11:4] = history[flow][1];
    end else if (value[1]) begin
      value[11:4] = history[flow][2];
    end
    return value;
  endfunction

  // reference over the byte stream: bytes 0 to 3 of the window are the
  // flow's last four bytes before the beat, valid back to the last hole
  task automatic predict(int flow, int count, logic [127:0] data, bit loss);
    logic [7:0] window [20];
    bit         known [20];
    bit         tls13;
    bit         header;
    int         kept;
    int         span;

    tls13 = flow_tls13[flow];
    if (loss) begin
      history_count[flow] = 0;
      for (int i = 0; i < 4; i++) begin
        header_span[flow][i] = 0;
      end
    end

    for (int j = 0; j < 20; j++) begin
      known[j] = 1'b0;
      window[j] = 8'h00;
    end
    for (int j = 0; j < 4; j++) begin
      known[j] = 4 - j <= history_count[flow];
      window[j] = history[flow][j];
    end
    for (int lane = 0; lane < count; lane++) begin
      known[lane + 4] = 1'b1;
      window[lane + 4] = data[8 * lane +: 8];
    end

    expect_match = '0;
    expect_complete = '0;
    compare_length = '0;
    compare_type = '0;
    expect_length = '0;
    expect_type = '0;
    for (int j = 0; j < 16; j++) begin
      if (j < count) begin
        expect_complete[j] = 1'b1;
        header = known[j] && known[j + 1] && known[j + 2] && known[j + 3] && known[j + 4];
        header = header && type_rule(tls13, window[j]);
        header = header && window[j + 1] == 8'h03 && window[j + 2] == 8'h03;
        header = header && length_rule(tls13, {window[j + 3], window[j + 4]});
        expect_match[j] = header;
        if (header) begin
          matches_at[j]++;
          if (j < 4 && header_span[flow][3 - j] >= 2) begin
            long_straddles++;
          end
        end
        compare_length[j] = known[j + 3] && known[j + 4];
        expect_length[j] = {window[j + 3], window[j + 4]};
        // the type of a start 2 to 4 bytes back is kept only where it matched
        compare_type[j] = known[j] && (j >= 3 || header);
        expect_type[j] = window[j];
        if (header && j < 3 && window[j] != 8'h17) begin
          typed_straddles++;
        end
      end
    end

    // number of beats that each open start has covered so far
    for (int i = 3; i >= 0; i--) begin
      if (i + 1 > count) begin
        span = header_span[flow][i - count];
        header_span[flow][i] = span + 1;
      end else begin
        header_span[flow][i] = 1;
      end
    end

    // history after the beat
    for (int lane = 0; lane < count; lane++) begin
      for (int i = 0; i < 3; i++) begin
        history[flow][i] = history[flow][i + 1];
      end
      history[flow][3] = data[8 * lane +: 8];
    end
    kept = history_count[flow] + count;
    history_count[flow] = kept > 4 ? 4 : kept;

    expect_straddle = history_straddle(flow);
  endtask

  task automatic check_outputs();
    if (s3_match !== expect_match) begin
      $error("beat %0d flow %0d: match %h, expected %h", beats, expect_flow, s3_match, expect_match);
      errors++;
    end
    if (s3_complete !== expect_complete) begin
      $error("beat %0d flow %0d: complete %h, expected %h", beats, expect_flow, s3_complete,
             expect_complete);
      errors++;
    end
    for (int j = 0; j < 20; j++) begin
      if (compare_length[j] && s3_length[j] !== expect_length[j]) begin
        $error("beat %0d flow %0d: length at %0d is %h, expected %h", beats, expect_flow, j - 4,
               s3_length[j], expect_length[j]);
        errors++;
      end
      if (compare_type[j] && s3_type[j] !== expect_type[j]) begin
        $error("beat %0d flow %0d: type at %0d is %h, expected %h", beats, expect_flow, j - 4,
               s3_type[j], expect_type[j]);
        errors++;
      end
    end
    if (s3_straddle !== expect_straddle) begin
      $error("beat %0d flow %0d: straddle %h, expected %h", beats, expect_flow, s3_straddle,
             expect_straddle);
      errors++;
    end
  endtask

  // Requests other than a write, and writes not issued, leave the straddle
  // alone.
  task automatic drive_no_write();
    req_word = {$urandom, $urandom, $urandom, $urandom};
    if ($urandom % 2 == 0) begin
      req_issue = 1'b1;
      case ($urandom % 4)
        0: req_op = 3'b000;
        1: req_op = 3'b010;
        2: req_op = 3'b100;
        default: req_op = 3'b101;
      endcase
    end else begin
      req_issue = 1'b0;
      req_op = 3'($urandom);
    end
  endtask

  // A context write to the flow whose run the beat at S2 continues, or to
  // the flow last searched when no beat is there. A TRACK word holds random
  // bits 3:0, which must be ignored, and a last byte that starts no header.
  // A SEARCH word brings one to four bytes of history.
  task automatic write_context(int flow, bit with_beat);
    context_t word;

    word = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) begin
      history[flow][i] = pick(4, 8'h17, 8'h03, 8'h14 + 8'($urandom % 4), 8'($urandom));
      header_span[flow][i] = 1;
    end
    if ($urandom % 4 == 0) begin
      word.state = STATE_TRACK;
      history[flow][3] = pick(3, 8'h00, 8'h40, 8'hc5, 8'hc5);
      history_count[flow] = 1;
      word.straddle[11:4] = history[flow][3];
      flow_context[flow] = {history[flow][3], 4'd0};
      track_writes++;
    end else begin
      word.state = STATE_SEARCH;
      history_count[flow] = 1 + int'($urandom % 4);
      word.straddle = history_straddle(flow);
      flow_context[flow] = word.straddle;
    end
    req_issue = 1'b1;
    req_op = 3'b001;
    req_word = word;
    if (with_beat) begin
      writes_with_beat++;
    end else begin
      writes_alone++;
    end
  endtask

  task automatic drive_idle();
    drive_no_write();
    if (current_flow >= 0 && $urandom % 6 == 0) begin
      write_context(current_flow, 1'b0);
    end
    s2_valid = 1'b0;
    s2_data = {$urandom, $urandom, $urandom, $urandom};
    s2_bytes = 5'($urandom);
    s2_first = 1'($urandom);
    s2_loss = 1'($urandom);
    s2_tls13 = 1'($urandom);
    s2_straddle_in = 12'($urandom);
  endtask

  // one beat: new segments pick a flow, and a change of flow starts a run
  task automatic drive_beat(bit short_beats);
    int   flow;
    int   count;
    bit   first;
    bit   loss;
    logic [127:0] data;

    first = 1'b0;
    loss = 1'b0;
    if (segment_left == 0) begin
      flow = int'($urandom % FLOWS);
      first = flow != current_flow || $urandom % 8 == 0;
      loss = $urandom % 10 == 0;
      current_flow = flow;
      segment_left = 1 + int'($urandom % 6);
    end
    flow = current_flow;
    segment_left--;

    if (short_beats || $urandom % 3 == 0) begin
      count = 1 + int'($urandom % 16);
    end else if ($urandom % 2 == 0) begin
      count = 1 + int'($urandom % 4);
    end else begin
      count = 16;
    end

    data = {$urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < count; lane++) begin
      data[8 * lane +: 8] = next_byte(flow);
    end

    s2_valid = 1'b1;
    s2_data = data;
    s2_bytes = 5'(count);
    s2_first = first;
    s2_loss = loss;
    s2_tls13 = flow_tls13[flow];
    s2_straddle_in = (first && !loss) ? flow_context[flow] : 12'($urandom);

    // the front end issues no request with a first beat or a loss at S2
    drive_no_write();
    if (!first && !loss && $urandom % 12 == 0) begin
      write_context(flow, 1'b1);
    end

    // a loss drops the bytes of the hole from the stream
    if (loss) begin
      plan_position[flow] = plan_length[flow];
    end

    predict(flow, count, data, loss);
    expect_valid = 1'b1;
    expect_flow = flow;
    beats++;
  endtask

  function automatic void new_flows();
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_tls13[flow] = 1'($urandom);
      flow_context[flow] = '0;
      history_count[flow] = 0;
      plan_length[flow] = 0;
      plan_position[flow] = 0;
      for (int i = 0; i < 4; i++) begin
        history[flow][i] = 8'h00;
        header_span[flow][i] = 0;
      end
    end
    current_flow = -1;
    segment_left = 0;
  endfunction

  initial begin
    int unsigned total;
    int unsigned idle_percent;
    bit          short_beats;

    if (!$value$plusargs("beats=%d", total)) begin
      total = 20000;
    end
    errors = 0;
    beats = 0;
    long_straddles = 0;
    typed_straddles = 0;
    writes_with_beat = 0;
    writes_alone = 0;
    track_writes = 0;
    expect_valid = 1'b0;
    for (int j = 0; j < 16; j++) begin
      matches_at[j] = 0;
    end
    new_flows();

    rst_n = 1'b0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // a flow's first beat takes the straddle its context holds, here the
    // straddle after the flow's last beat
    while (beats < total || expect_valid) begin
      @(negedge clk);
      if (expect_valid) begin
        check_outputs();
        flow_context[expect_flow] = s3_straddle;
        expect_valid = 1'b0;
        // new flows, with fresh contexts, every 5000 beats
        if (beats % 5000 == 0) begin
          new_flows();
        end
      end else if (s3_match !== '0 || s3_complete !== '0) begin
        $error("cycle without a beat: match %h complete %h", s3_match, s3_complete);
        errors++;
      end

      short_beats = (beats / 2000) % 2 == 1;
      idle_percent = short_beats ? 30 : 10;
      if (beats < total && $urandom % 100 >= idle_percent) begin
        drive_beat(short_beats);
      end else begin
        drive_idle();
      end
    end

    $display("beats %0d, headers straddling three or more beats %0d, TLS 1.2 types other than 0x17 from the straddle %0d",
             beats, long_straddles, typed_straddles);
    for (int j = 0; j < 16; j++) begin
      $display("headers at position %0d: %0d", j - 4, matches_at[j]);
      if (matches_at[j] == 0 && total >= 10000) begin
        $error("no header seen at position %0d", j - 4);
        errors++;
      end
    end
    if (long_straddles == 0 && total >= 10000) begin
      $error("no header straddled three beats");
      errors++;
    end
    $display("context writes with a beat of the flow %0d, with no beat %0d, to TRACK %0d", writes_with_beat,
             writes_alone, track_writes);
    if ((writes_with_beat == 0 || writes_alone == 0 || track_writes == 0) && total >= 10000) begin
      $error("a kind of context write was not issued");
      errors++;
    end
    if (typed_straddles == 0 && total >= 10000) begin
      $error("no TLS 1.2 header of type 0x14 to 0x16 started 2 to 4 bytes before its fifth byte's beat");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS header search");
    end else begin
      $error("FAIL header search, %0d errors", errors);
    end
    $finish;
  end

endmodule
