`timescale 1ns / 1ps

module tb;
  import tlsrx_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_AES = 1024;
  localparam int AES128_CYCLES = 44;
  localparam int AES256_CYCLES = 60;
  localparam int RESULT_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // checker ports
  logic         chk_start = 1'b0;
  logic [7:0]   chk_flow = '0;
  logic [3:0]   chk_slot = '0;
  logic [31:0]  chk_hdr_pos = '0;
  logic [7:0]   chk_type = '0;
  logic [15:0]  chk_length = '0;
  logic         chk_tls13 = 1'b0;
  logic [63:0]  chk_base_seq = '0;
  logic [31:0]  chk_boundary = '0;
  logic [14:0]  chk_last_len = '0;
  logic [COUNT_BITS-1:0] chk_count = '0;
  logic [1:0]   chk_retry = '0;
  logic [31:0]  chk_anchor = '0;
  logic         chk_ready;
  logic         chk_busy;
  logic [7:0]   chk_owner;
  logic         chk_cancel = 1'b0;
  logic         chk_refused = 1'b0;
  logic         tap_valid = 1'b0;
  logic [7:0]   tap_flow = '0;
  logic [31:0]  tap_seq = '0;
  logic [4:0]   tap_bytes = '0;
  logic [127:0] tap_data = '0;
  logic         res_valid;
  logic         res_match;
  logic [7:0]   res_flow;
  logic [3:0]   res_slot;
  logic [63:0]  res_seq;
  logic [COUNT_BITS-1:0] res_count;
  logic [1:0]   res_retry;
  logic         res_take = 1'b0;
  logic         key_req;
  logic [7:0]   key_flow;
  logic         key_valid = 1'b0;
  logic [255:0] key_data = '0;
  logic [127:0] iv_data = '0;
  logic [127:0] hash_data = '0;
  logic         aes_start;
  logic [255:0] aes_key;
  logic         aes_key_256;
  logic [127:0] aes_block;
  logic         aes_busy = 1'b0;
  logic         aes_done = 1'b0;
  logic [127:0] aes_result = '0;
  logic         evt_room = 1'b1;
  logic         evt_reserve;
  logic         evt_release;
  logic         evt_post;
  logic [127:0] evt_word;

  tlsrx_tag_checker dut (.*);

  // current case
  string        case_name;
  int           case_flow;
  int           case_slot;
  int           case_tls13;
  int           case_key256;
  int           case_type;
  int           case_length;
  logic [31:0]  case_hdr_pos;
  logic [63:0]  case_base;
  int unsigned  case_lost;
  int           case_last_len;
  int           case_count;
  int           case_retry;
  logic [31:0]  case_anchor;
  int           case_match;
  logic [63:0]  case_seq;
  int           case_action;
  int           case_action_at;
  logic [255:0] case_key;
  logic [127:0] case_iv;
  logic [127:0] case_hash;

  int           cycles;
  logic         sched_start [MAX_CYCLES];
  logic         sched_refuse [MAX_CYCLES];
  logic         sched_valid [MAX_CYCLES];
  logic [7:0]   sched_flow [MAX_CYCLES];
  logic [31:0]  sched_seq [MAX_CYCLES];
  logic [4:0]   sched_bytes [MAX_CYCLES];
  logic [127:0] sched_data [MAX_CYCLES];

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
  endtask

  // stand-in key store: words two cycles after the request
  logic key_pipe = 1'b0;

  always @(posedge clk) begin
    key_pipe <= key_req && rst_n;
    key_valid <= key_pipe && rst_n;
    if (rst_n && key_req && (key_flow != 8'(case_flow))) begin
      fail($sformatf("key_req for flow %0d", key_flow));
    end
    if (key_pipe) begin
      key_data <= case_key;
      iv_data <= case_iv;
      hash_data <= case_hash;
    end else begin
      key_data <= 'x;
      iv_data <= 'x;
      hash_data <= 'x;
    end
  end

  // stand-in AES engine: answers from the generated table after a fixed delay
  int           aes_entries = 0;
  logic [255:0] aes_table_key [MAX_AES];
  logic         aes_table_256 [MAX_AES];
  logic [127:0] aes_table_block [MAX_AES];
  logic [127:0] aes_table_result [MAX_AES];
  int           aes_left = 0;
  int           aes_runs = 0;
  logic [127:0] aes_answer;

  always @(posedge clk) begin
    aes_done <= 1'b0;
    if (!rst_n) begin
      aes_busy <= 1'b0;
      aes_left <= 0;
    end else if (aes_start) begin
      if (aes_busy) begin
        fail("aes_start while the engine is busy");
      end
      if (aes_key_256 !== 1'(case_key256)) begin
        fail("aes_key_256 differs from the flow's key size");
      end
      aes_answer = 'x;
      for (int i = 0; i < aes_entries; i++) begin
        if ((aes_table_key[i] == (aes_key_256 ? aes_key : {128'd0, aes_key[127:0]}))
            && (aes_table_256[i] == aes_key_256) && (aes_table_block[i] == aes_block)) begin
          aes_answer = aes_table_result[i];
        end
      end
      if ($isunknown(aes_answer)) begin
        fail($sformatf("no AES answer for block %h", aes_block));
      end
      aes_busy <= 1'b1;
      aes_left <= aes_key_256 ? AES256_CYCLES : AES128_CYCLES;
      aes_result <= 'x;
      aes_runs <= aes_runs + 1;
    end else if (aes_left > 1) begin
      aes_left <= aes_left - 1;
    end else if (aes_left == 1) begin
      aes_left <= 0;
      aes_busy <= 1'b0;
      aes_done <= 1'b1;
      aes_result <= aes_answer;
    end
  end

  // stand-in event queue: room comes and goes, entries are counted
  int   held_entries = 0;
  int   posted = 0;
  int   released = 0;
  logic [15:0] room_lfsr = 16'hace1;

  always @(posedge clk) begin
    room_lfsr <= {room_lfsr[14:0], room_lfsr[15] ^ room_lfsr[13] ^ room_lfsr[12] ^ room_lfsr[10]};
    evt_room <= (room_lfsr[2:0] != 3'd0);
    if (rst_n) begin
      if (evt_reserve && !evt_room) begin
        fail("evt_reserve without room");
      end
      if ((evt_post || evt_release) && (held_entries + int'(evt_reserve) == 0)) begin
        fail("event entry given up without a reservation");
      end
      if (evt_post && evt_release) begin
        fail("evt_post and evt_release together");
      end
      if (chk_ready && (held_entries == 0)) begin
        fail("chk_ready without a reserved entry");
      end
      if (chk_ready && chk_busy) begin
        fail("chk_ready while busy");
      end
      if (chk_busy && (chk_owner != 8'(case_flow))) begin
        fail("chk_owner differs from the checked flow");
      end
      held_entries <= held_entries + int'(evt_reserve) - int'(evt_post) - int'(evt_release);
      posted <= posted + int'(evt_post);
      released <= released + int'(evt_release);
      if (evt_post) begin
        if (evt_word !== {64'd0, case_anchor, 16'd0, 8'(case_flow), 4'd0, EVENT_EXHAUSTED}) begin
          fail($sformatf("event word %h", evt_word));
        end
      end
    end else begin
      held_entries <= 0;
    end
  end

  // vectors
  int records;
  int aes_file;
  string cases_dir;

  task automatic load_aes_table();
    int n;
    int status;
    aes_file = $fopen({cases_dir, "/aes.txt"}, "r");
    if (aes_file == 0) begin
      $fatal(1, "cannot open %s/aes.txt", cases_dir);
    end
    status = $fscanf(aes_file, "%d", n);
    if ((status != 1) || (n > MAX_AES)) begin
      $fatal(1, "bad AES table header");
    end
    for (int i = 0; i < n; i++) begin
      int k256;
      status = $fscanf(aes_file, "%h %d %h %h", aes_table_key[i], k256, aes_table_block[i], aes_table_result[i]);
      if (status != 4) begin
        $fatal(1, "bad AES table line %0d", i);
      end
      aes_table_256[i] = 1'(k256);
    end
    aes_entries = n;
    $fclose(aes_file);
  endtask

  function automatic bit read_case();
    string word;
    int status;
    status = $fscanf(records, "%s", word);
    if ((status != 1) || (word == "done")) begin
      return 0;
    end
    if (word != "case") begin
      $fatal(1, "expected a case, read %s", word);
    end
    status = $fscanf(records, "%s %d %d %d %d %d %d %h %h %d %d %d %d %h %d %h %d %d",
                     case_name, case_flow, case_slot, case_tls13, case_key256, case_type, case_length,
                     case_hdr_pos, case_base, case_lost, case_last_len, case_count, case_retry,
                     case_anchor, case_match, case_seq, case_action, case_action_at);
    if (status != 18) begin
      $fatal(1, "bad case line after %s", case_name);
    end
    status = $fscanf(records, " key %h iv %h hash %h", case_key, case_iv, case_hash);
    if (status != 3) begin
      $fatal(1, "bad key lines in %s", case_name);
    end
    cycles = 0;
    forever begin
      int start;
      int refuse;
      int valid;
      status = $fscanf(records, "%s", word);
      if (word == "end") begin
        break;
      end
      if ((status != 1) || (word != "c") || (cycles == MAX_CYCLES)) begin
        $fatal(1, "bad schedule line in %s", case_name);
      end
      status = $fscanf(records, "%d %d %d", start, refuse, valid);
      sched_start[cycles] = 1'(start);
      sched_refuse[cycles] = 1'(refuse);
      sched_valid[cycles] = 1'(valid);
      if (valid != 0) begin
        status = $fscanf(records, "%d %h %d %h", sched_flow[cycles], sched_seq[cycles],
                         sched_bytes[cycles], sched_data[cycles]);
        if (status != 4) begin
          $fatal(1, "bad beat in %s", case_name);
        end
      end
      cycles++;
    end
    return 1;
  endfunction

  // the bench acts just after each rising edge, on settled outputs
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // drivers
  task automatic idle_inputs();
    chk_start <= 1'b0;
    chk_cancel <= 1'b0;
    chk_refused <= 1'b0;
    tap_valid <= 1'b0;
    tap_flow <= 8'hxx;
    tap_seq <= 'x;
    tap_bytes <= 'x;
    tap_data <= 'x;
    res_take <= 1'b0;
  endtask

  task automatic drive_cycle(input int index);
    idle_inputs();
    if (sched_start[index]) begin
      if (!chk_ready) begin
        fail("chk_ready low at the start");
      end
      chk_start <= 1'b1;
      chk_flow <= 8'(case_flow);
      chk_slot <= 4'(case_slot);
      chk_hdr_pos <= case_hdr_pos;
      chk_type <= 8'(case_type);
      chk_length <= 16'(case_length);
      chk_tls13 <= 1'(case_tls13);
      chk_base_seq <= case_base;
      chk_boundary <= case_anchor - case_lost;
      chk_last_len <= 15'(case_last_len);
      chk_count <= COUNT_BITS'(case_count);
      chk_retry <= 2'(case_retry);
      chk_anchor <= case_anchor;
    end
    chk_refused <= sched_refuse[index] && !sched_start[index];
    if (sched_valid[index]) begin
      tap_valid <= 1'b1;
      tap_flow <= sched_flow[index];
      tap_seq <= sched_seq[index];
      tap_bytes <= sched_bytes[index];
      tap_data <= sched_data[index];
    end
  endtask

  // reset of the minimum length in the middle of a check
  task automatic reset_checker();
    idle_inputs();
    rst_n <= 1'b0;
    repeat (4) tick();
    rst_n <= 1'b1;
    tick();
    if (chk_busy || res_valid || key_req || evt_post || evt_release || aes_start) begin
      fail("outputs active after the reset");
    end
  endtask

  // one check: returns when the checker is free again
  task automatic run_case(input int action);
    int start_cycle;
    int index;
    int last_beat_cycle;
    int expected_posts;
    int released_before;
    bit abandoned;
    string label;
    expected_posts = posted + ((case_match == 0) && (case_retry == 3) ? 1 : 0);
    released_before = released;
    abandoned = 0;
    start_cycle = -1;
    last_beat_cycle = 0;

    // wait for a free checker
    for (int wait_cycles = 0; !chk_ready; wait_cycles++) begin
      if (wait_cycles > RESULT_LIMIT) begin
        fail("chk_ready never rose");
        return;
      end
      tick();
    end

    index = 0;
    while ((index < cycles) && !abandoned) begin
      if ((action == 2 || action == 3) && (index == case_action_at)) begin
        // a refusal, then a quiet owner flow
        idle_inputs();
        chk_refused <= 1'b1;
        tick();
        idle_inputs();
        for (int quiet = 1; quiet < CHECK_TIMEOUT; quiet++) begin
          if (!chk_busy || evt_release) begin
            fail($sformatf("abandoned %0d cycles after the refusal", quiet));
          end
          tick();
        end
        if (action == 2) begin
          if (!chk_busy) begin
            fail("abandoned before the time-out");
          end
          tick();
          idle_inputs();
          if (chk_busy) begin
            fail("busy after the time-out");
          end
          if (!evt_release) begin
            fail("no release after the time-out");
          end
          abandoned = 1;
          break;
        end
      end
      drive_cycle(index);
      if (sched_start[index]) begin
        start_cycle = cycle;
      end
      if (sched_valid[index] && (sched_flow[index] == 8'(case_flow))) begin
        last_beat_cycle = cycle;
      end
      if ((action == 1) && (start_cycle >= 0) && (cycle - start_cycle == case_action_at)) begin
        chk_cancel <= 1'b1;
        abandoned = 1;
      end
      if ((action == 4) && (start_cycle >= 0) && (cycle - start_cycle == case_action_at)) begin
        reset_checker();
        abandoned = 1;
        break;
      end
      tick();
      index++;
    end
    idle_inputs();

    // reset or cancel after the record
    if ((action == 4) && !abandoned) begin
      while (cycle - start_cycle < case_action_at) begin
        tick();
      end
      reset_checker();
      abandoned = 1;
    end
    if ((action == 1) && !abandoned) begin
      while (cycle - start_cycle < case_action_at) begin
        if (res_valid) begin
          fail("result before the cancel point");
          break;
        end
        tick();
      end
      if (!chk_busy) begin
        fail("idle at the cancel point");
      end
      chk_cancel <= 1'b1;
      abandoned = 1;
      tick();
      idle_inputs();
    end

    if (abandoned) begin
      for (int i = 0; i < 8; i++) begin
        if (chk_busy || res_valid) begin
          fail("busy after the cancel");
        end
        tick();
      end
      if ((action != 4) && (released != released_before + 1)) begin
        fail("the event entry was not released");
      end
      checks++;
      $display("case %-18s abandoned as planned", case_name);
      return;
    end

    // result
    for (int wait_cycles = 0; !res_valid; wait_cycles++) begin
      if (wait_cycles > RESULT_LIMIT) begin
        fail("no result");
        return;
      end
      if (!chk_busy) begin
        fail("checker idle without a result");
        return;
      end
      tick();
    end
    if (res_match !== 1'(case_match)) begin
      fail($sformatf("res_match %b, expected %0d", res_match, case_match));
    end
    if (case_match && (res_seq !== case_seq)) begin
      fail($sformatf("res_seq %h, expected %h", res_seq, case_seq));
    end
    if ((res_flow !== 8'(case_flow)) || (res_slot !== 4'(case_slot)) || (res_count !== COUNT_BITS'(case_count))
        || (res_retry !== 2'(case_retry))) begin
      fail("result chain fields differ from the check");
    end
    label = case_match ? "match" : "no match";
    $display("case %-18s %-8s seq %h, %0d cycles after the record's last beat",
             case_name, label, res_seq, cycle - last_beat_cycle);

    // hold, then take
    repeat (cycle % 4) begin
      tick();
      if (!res_valid || !chk_busy || chk_ready) begin
        fail("result not held");
      end
    end
    res_take <= 1'b1;
    tick();
    res_take <= 1'b0;
    if (res_valid) begin
      fail("result held after res_take");
    end
    if (posted != expected_posts) begin
      fail($sformatf("%0d exhaustion events, expected %0d", posted, expected_posts));
    end
    checks++;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/tag_checker";
    end
    load_aes_table();
    records = $fopen({cases_dir, "/records.txt"}, "r");
    if (records == 0) begin
      $fatal(1, "cannot open %s/records.txt", cases_dir);
    end
    case_name = "reset";
    idle_inputs();
    repeat (4) tick();
    rst_n <= 1'b1;
    tick();
    tick();

    while (read_case()) begin
      run_case(case_action);
      if ((case_action == 1) || (case_action == 2) || (case_action == 4)) begin
        run_case(0);
      end
    end
    $fclose(records);

    repeat (100) tick();
    if (held_entries > 1) begin
      fail($sformatf("%0d event entries held at the end", held_entries));
    end
    if (checks == 0) begin
      fail("no case ran");
    end
    $display("%0d checks, %0d AES runs, %0d exhaustion events, %0d errors", checks, aes_runs, posted, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
