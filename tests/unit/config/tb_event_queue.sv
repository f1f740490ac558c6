`timescale 1ns / 1ps

module tb;
  import tlsrx_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         resume_valid = 1'b0;
  logic [7:0]   resume_flow = '0;
  logic         evt_room;
  logic         evt_reserve = 1'b0;
  logic         evt_release = 1'b0;
  logic         evt_post = 1'b0;
  logic [127:0] evt_word = '0;
  logic         evt_valid;
  logic         evt_ready = 1'b0;
  logic [127:0] evt_data;
  logic [2:0]   evt_level;

  int errors = 0;
  int checks = 0;

  always #0.5 clk = !clk;

  tlsrx_event_queue dut (.*);

  // the clock gate enables of the queue's entries
  logic [EVENT_DEPTH-1:0] entry_enables;

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_entry_enable
    assign entry_enables[i] = dut.queue_entry[i].u_gate.enable;
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t %s", $time, what);
  endtask

  // the port: evt_data holds while evt_valid waits, and bits outside the fields are 0
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [127:0] last_data;
  int           resumes [FLOWS];
  int           resumed_events [FLOWS];
  int           exhausted_events;
  int           exhausted_posted;
  logic [127:0] exhausted_expected [$];
  logic [7:0]   event_flows [$];

  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if (last_valid && !last_ready && (!evt_valid || evt_data !== last_data)) begin
        fail("event dropped or changed before evt_ready");
      end
      if (evt_valid && evt_ready) begin
        if (evt_data[127:64] !== 64'd0 || evt_data[31:16] !== 16'd0 || evt_data[7:4] !== 4'd0) begin
          fail($sformatf("event with bits outside its fields: %h", evt_data));
        end
        if (evt_data[3:0] == EVENT_RESUMED) begin
          resumed_events[evt_data[15:8]]++;
          event_flows.push_back(evt_data[15:8]);
          if (evt_data[63:32] !== 32'd0) begin
            fail("resume event with an anchor");
          end
        end else if (evt_data[3:0] == EVENT_EXHAUSTED) begin
          exhausted_events++;
          if (exhausted_expected.size() == 0) begin
            fail("exhaustion event that was never posted");
          end else if (evt_data !== exhausted_expected.pop_front()) begin
            fail($sformatf("exhaustion event %h out of order or changed", evt_data));
          end
        end else begin
          fail($sformatf("event of unknown type %h", evt_data));
        end
      end
      if (evt_level > 3'(EVENT_DEPTH) || 4'(evt_level) + 4'(dut.reserved) > 4'(EVENT_DEPTH)) begin
        fail("queue level and reservations exceed the depth");
      end
      if (evt_valid !== (evt_level != 3'd0)) begin
        fail("evt_valid disagrees with the level");
      end
    end
    last_valid <= evt_valid;
    last_ready <= evt_ready;
    last_data <= evt_data;
  end

  task automatic resume(input logic [7:0] flow);
    @(negedge clk);
    resume_valid = 1'b1;
    resume_flow = flow;
    resumes[flow]++;
    @(negedge clk);
    resume_valid = 1'b0;
  endtask

  task automatic drain();
    @(negedge clk);
    evt_ready = 1'b1;
    repeat (600) @(negedge clk);
    if (evt_level != 3'd0) begin
      fail("queue does not drain");
    end
  endtask

  // one resume event for every flow with resumes, never more than its resumes
  task automatic check_counts(input string what);
    for (int f = 0; f < FLOWS; f++) begin
      checks++;
      if (resumes[f] > 0 && resumed_events[f] == 0) begin
        fail($sformatf("%s: flow %0d resumed %0d times without an event", what, f, resumes[f]));
      end
      if (resumed_events[f] > resumes[f]) begin
        fail($sformatf("%s: flow %0d has %0d events for %0d resumes", what, f, resumed_events[f], resumes[f]));
      end
    end
  endtask

  task automatic clear_counts();
    for (int f = 0; f < FLOWS; f++) begin
      resumes[f] = 0;
      resumed_events[f] = 0;
    end
    event_flows.delete();
  endtask

  initial begin
    logic [127:0] word;
    int           cycles;

    if ($test$plusargs("break_expected")) begin
      resumes[7] = 1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (evt_valid !== 1'b0 || evt_room !== 1'b1 || evt_level !== 3'd0) begin
      fail("state after reset");
    end

    // merging: resumes of one flow while the queue is held full give one event
    evt_ready = 1'b0;
    for (int f = 60; f < 64; f++) begin
      resume(8'(f));
    end
    repeat (40) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      resume(8'd200);
    end
    repeat (20) @(negedge clk);
    if (evt_level != 3'(EVENT_DEPTH) || dut.pending[200] !== 1'b1) begin
      fail($sformatf("flow 200 not pending behind a full queue: level %0d pending %b", evt_level, dut.pending[200]));
    end
    drain();
    check_counts("merge");
    if (resumed_events[200] != 1) begin
      fail($sformatf("flow 200 gave %0d events for 4 merged resumes", resumed_events[200]));
    end
    clear_counts();

    // held full by evt_ready: six flows resume, four entries fill, the rest stay pending
    evt_ready = 1'b0;
    resume(8'd3);
    resume(8'd40);
    resume(8'd77);
    resume(8'd130);
    resume(8'd131);
    resume(8'd255);
    repeat (30) @(negedge clk);
    if (evt_level != 3'(EVENT_DEPTH) || evt_room) begin
      fail("queue not full with six pending flows");
    end
    // a resume of a queued flow while full gives a second event later
    resume(8'd3);
    repeat (100) @(negedge clk);
    if (evt_level != 3'(EVENT_DEPTH)) begin
      fail("held queue changed");
    end
    drain();
    check_counts("held full");
    if (resumed_events[3] != 2) begin
      fail($sformatf("flow 3 resumed again after posting gave %0d events", resumed_events[3]));
    end
    clear_counts();

    // reservation: resume events never take the reserved entry
    evt_ready = 1'b0;
    resume(8'd10);
    resume(8'd11);
    resume(8'd12);
    repeat (20) @(negedge clk);
    if (evt_level != 3'd3 || !evt_room) begin
      fail("three events and room expected");
    end
    @(negedge clk);
    evt_reserve = 1'b1;
    resume_valid = 1'b1;
    resume_flow = 8'd13;
    resumes[13]++;
    @(negedge clk);
    evt_reserve = 1'b0;
    resume_valid = 1'b0;
    repeat (30) @(negedge clk);
    if (evt_level != 3'd3 || evt_room) begin
      fail("pending resume took the reserved entry");
    end
    word = {64'd0, 32'h1234_5678, 16'd0, 8'd99, 4'd0, EVENT_EXHAUSTED};
    evt_post = 1'b1;
    evt_word = word | {64'hffff_0000_ffff_0000, 32'd0, 16'hffff, 8'd0, 4'hf, 4'd0};
    exhausted_expected.push_back(word);
    exhausted_posted++;
    @(negedge clk);
    evt_post = 1'b0;
    repeat (5) @(negedge clk);
    if (evt_level != 3'd4) begin
      fail("posted event not queued");
    end
    drain();
    check_counts("reservation");
    clear_counts();

    // release gives the entry back to the scan
    evt_ready = 1'b0;
    resume(8'd20);
    resume(8'd21);
    resume(8'd22);
    repeat (20) @(negedge clk);
    evt_reserve = 1'b1;
    @(negedge clk);
    evt_reserve = 1'b0;
    resume(8'd23);
    repeat (20) @(negedge clk);
    if (evt_level != 3'd3) begin
      fail("resume event before release");
    end
    evt_release = 1'b1;
    @(negedge clk);
    evt_release = 1'b0;
    repeat (20) @(negedge clk);
    if (evt_level != 3'd4) begin
      fail("released entry not used by the scan");
    end
    drain();
    check_counts("release");
    clear_counts();

    // the next check reserves in the cycle the last one releases, and in the cycle it posts
    evt_ready = 1'b0;
    resume(8'd30);
    resume(8'd31);
    repeat (20) @(negedge clk);
    evt_reserve = 1'b1;
    @(negedge clk);
    evt_reserve = 1'b0;
    @(negedge clk);
    evt_reserve = 1'b1;
    evt_release = 1'b1;
    @(negedge clk);
    evt_reserve = 1'b0;
    evt_release = 1'b0;
    if (dut.reserved !== 3'd1) begin
      fail("reserve with release left the count wrong");
    end
    word = {64'd0, 32'h0bad_cafe, 16'd0, 8'd30, 4'd0, EVENT_EXHAUSTED};
    evt_post = 1'b1;
    evt_word = word;
    evt_reserve = 1'b1;
    exhausted_expected.push_back(word);
    exhausted_posted++;
    @(negedge clk);
    evt_post = 1'b0;
    evt_reserve = 1'b0;
    if (dut.reserved !== 3'd1 || evt_level !== 3'd3 || evt_room !== 1'b0) begin
      fail("reserve with post left the count wrong");
    end
    evt_release = 1'b1;
    @(negedge clk);
    evt_release = 1'b0;
    drain();
    check_counts("reserve beside release and post");
    clear_counts();

    // every flow at once: all drain, and the scan moves to the next group after each event
    evt_ready = 1'b0;
    @(negedge clk);
    for (int f = 0; f < FLOWS; f++) begin
      resume_valid = 1'b1;
      resume_flow = 8'(f);
      resumes[f]++;
      @(negedge clk);
    end
    resume_valid = 1'b0;
    evt_ready = 1'b1;
    cycles = 0;
    while (event_flows.size() < FLOWS && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    $display("256 pending flows drained in %0d cycles", cycles);
    check_counts("all flows");
    // the first entries were taken while the flows were still being set
    for (int i = EVENT_DEPTH + 1; i < EVENT_DEPTH + 16 && i < event_flows.size(); i++) begin
      if (event_flows[i][7:5] == event_flows[i-1][7:5]) begin
        fail("scan stayed on one group");
      end
    end
    clear_counts();

    // ring: a pop clocks no entry, and a pop takes the second entry or the event pushed beside it
    evt_ready = 1'b0;
    evt_reserve = 1'b1;
    @(negedge clk);
    evt_reserve = 1'b0;
    resume(8'd50);
    repeat (10) @(negedge clk);
    if (evt_level != 3'd1 || evt_data[15:8] !== 8'd50) begin
      fail("one resume event expected at the head");
    end
    word = {64'd0, 32'h0000_0051, 16'd0, 8'd51, 4'd0, EVENT_EXHAUSTED};
    evt_post = 1'b1;
    evt_word = word;
    evt_ready = 1'b1;
    exhausted_expected.push_back(word);
    exhausted_posted++;
    #0.1;
    checks++;
    if ($countones(entry_enables) != 1) begin
      fail($sformatf("entries %b clocked in a pop beside one push", entry_enables));
    end
    @(negedge clk);
    evt_post = 1'b0;
    evt_ready = 1'b0;
    if (evt_level != 3'd1 || evt_data !== word) begin
      fail("the event pushed in the pop cycle is not the head");
    end
    resume(8'd52);
    resume(8'd53);
    repeat (10) @(negedge clk);
    if (evt_level != 3'd3) begin
      fail("three events expected behind the ring's wrap");
    end
    @(negedge clk);
    evt_ready = 1'b1;
    #0.1;
    checks++;
    if (entry_enables !== '0) begin
      fail($sformatf("entries %b clocked by a pop alone", entry_enables));
    end
    @(negedge clk);
    evt_ready = 1'b0;
    if (evt_level != 3'd2 || evt_data[15:8] !== 8'd52) begin
      fail("the second entry is not the head after a pop");
    end
    drain();
    check_counts("ring");
    clear_counts();

    // random traffic with a checker that reserves, posts and releases
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          @(negedge clk);
          resume_valid = $urandom_range(0, 3) == 0;
          resume_flow = 8'($urandom_range(0, 40));
          if (resume_valid) begin
            resumes[resume_flow]++;
          end
          evt_ready = $urandom_range(0, 9) > 6;
        end
        @(negedge clk);
        resume_valid = 1'b0;
      end
      begin
        for (int i = 0; i < 150; i++) begin
          @(negedge clk);
          while (!evt_room) begin
            @(negedge clk);
          end
          evt_reserve = 1'b1;
          @(negedge clk);
          evt_reserve = 1'b0;
          repeat ($urandom_range(1, 20)) @(negedge clk);
          if ($urandom_range(0, 1)) begin
            word = {64'd0, 32'($urandom), 16'd0, 8'($urandom), 4'd0, EVENT_EXHAUSTED};
            evt_post = 1'b1;
            evt_word = word;
            exhausted_expected.push_back(word);
            exhausted_posted++;
          end else begin
            evt_release = 1'b1;
          end
          @(negedge clk);
          evt_post = 1'b0;
          evt_release = 1'b0;
        end
      end
    join
    drain();
    check_counts("random");
    if (exhausted_events != exhausted_posted || exhausted_expected.size() != 0) begin
      fail($sformatf("%0d exhaustion events posted, %0d seen", exhausted_posted, exhausted_events));
    end

    if (errors == 0) begin
      $display("PASS tb_event_queue: %0d checks", checks);
    end else begin
      $display("FAIL tb_event_queue: %0d of %0d checks failed", errors, checks);
      $fatal(1, "event queue bench failed");
    end
    $finish;
  end

endmodule
