`ifndef TLSRX_TOP
`define TLSRX_TOP tlsrx
`endif

module tlsrx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tlsrx_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_PROGRAM = 4096;
  localparam int MAX_LOSSES = 1024;
  localparam int MAX_EVENTS = 1024;

  // classes of a beat's record fields
  localparam int CLASS_EXACT = 0;
  localparam int CLASS_FREE = 1;
  localparam int CLASS_DARK = 2;
  localparam int CLASS_OFF = 3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h544C5303;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_DATA0 = 16'h0010;
  localparam logic [15:0] REG_CMD = 16'h0020;
  localparam logic [15:0] REG_CMD_STATUS = 16'h0024;
  localparam logic [15:0] REG_RESUME_POS = 16'h0030;
  localparam logic [15:0] REG_RESUME_SEQ_LO = 16'h0034;
  localparam logic [15:0] REG_RESUME_SEQ_HI = 16'h0038;

  // flows that no run sends on: 250 stays in OFF, 251 is written by firmware alone
  localparam logic [7:0] SPARE_FLOW = 8'd250;
  localparam logic [7:0] FIRMWARE_FLOW = 8'd251;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [4:0]   in_bytes = '0;
  logic [7:0]   in_flow = '0;
  logic [31:0]  in_seq = '0;
  logic         in_loss = 1'b0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic [7:0]   out_flow;
  logic         out_last;
  logic [14:0]  out_rec_offset;
  logic         out_decrypt;
  logic         out_split;
  logic [3:0]   out_split_lane;
  logic         out_split_decrypt;
  logic [63:0]  out_rec_seq;
  logic         out_resume;
  logic         evt_valid;
  logic         evt_ready = 1'b0;
  logic [127:0] evt_data;
  logic         cfg_phase;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `TLSRX_TOP dut (.*);

  // run settings
  string test_name = "";
  string case_dir = "";
  int unsigned seed = 1;
  real period_ns = 0.943;
  realtime high_time;
  realtime low_time;
  realtime drive_delay;
  int out_ready_mode = 0;
  int evt_ready_mode = 0;
  bit evt_ready_hold = 1'b0;
  bit print_figures = 1'b0;
  longint cycle_limit = 400000;

  // beats and their truth
  int beat_count = 0;
  logic [183:0] beat_word [MAX_BEATS];
  logic [151:0] truth_word [MAX_BEATS];
  byte          t_class [MAX_BEATS];
  bit           t_known [MAX_BEATS];
  logic [14:0]  t_offset [MAX_BEATS];
  logic [63:0]  t_seq [MAX_BEATS];
  bit           t_header [MAX_BEATS];
  logic [3:0]   t_lane [MAX_BEATS];
  logic [63:0]  t_header_seq [MAX_BEATS];
  bit           t_resume [MAX_BEATS];
  longint       accept_edge [MAX_BEATS];
  bit           resumed_at [MAX_BEATS];
  bit           window_resumed [256];

  // program, deadlines and events of a case
  int program_count = 0;
  logic [51:0] program_word [MAX_PROGRAM];
  int deadline_count = 0;
  logic [75:0] deadline_word [MAX_LOSSES];
  int expected_event_count = 0;
  logic [59:0] expected_event_word [MAX_EVENTS];

  // events seen
  int event_count = 0;
  logic [3:0] event_type [MAX_EVENTS];
  logic [7:0] event_flow [MAX_EVENTS];
  logic [31:0] event_anchor [MAX_EVENTS];

  // clock
  longint cycle = 0;

  initial begin
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) * 1ps;
    low_time = (period_ps - period_ps / 2) * 1ps;
    drive_delay = (period_ps / 4) * 1ps;
    forever begin
      #(low_time) clk_core = 1'b1;
      #(high_time) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // inputs change only after a rising edge; outputs are read at the falling edge
  task automatic next_drive();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic next_sample();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_drive();
  endtask

  // failures
  int errors = 0;
  int printed = 0;
  int print_limit = 40;
  bit finished = 1'b0;

  // the test that a failure belongs to, named at the head of its message
  string fail_prefix = "";

  function automatic void fail(input string message);
    errors++;
    if (printed < print_limit) $display("BENCH FAIL at cycle %0d: %s%s", cycle, fail_prefix, message);
    else if (printed == print_limit) $display("BENCH FAIL further failures of this phase not printed");
    printed++;
  endfunction

  // failures counted by test, for the verdicts of a run that holds several
  localparam int TESTS = 13;
  string test_label [TESTS] = '{"", "core_reset", "split_type", "busy_request", "long_count", "false_header", "live_write",
                                "live_version", "resume_on_header", "write_back", "count_limit", "late_answer",
                                "relay_pattern"};
  int test_errors [TESTS];
  int flow_test [256];
  int active_test = 0;
  int phase_start = 0;
  int claimed = 0;
  bit blame_open = 1'b0;
  int blame_owner = 0;
  int blame_before = 0;
  string blame_saved = "";

  // the checks of a flow's beats, deadlines and events count against the flow's own test
  function automatic void blame_end();
    if (!blame_open) return;
    blame_open = 1'b0;
    if (blame_owner > 0) begin
      test_errors[blame_owner] += errors - blame_before;
      claimed += errors - blame_before;
    end
    fail_prefix = blame_saved;
  endfunction

  function automatic void blame_begin(input logic [7:0] flow);
    blame_end();
    blame_open = 1'b1;
    blame_owner = flow_test[flow];
    blame_before = errors;
    blame_saved = fail_prefix;
    if (blame_owner > 0) fail_prefix = {test_label[blame_owner], ": "};
  endfunction

  // the end-of-run checks print even after many failures in traffic
  function automatic void more_prints();
    printed = 0;
  endfunction

  function automatic void note(input string message);
    $display("note at cycle %0d: %s", cycle, message);
  endfunction

  // beat fields
  function automatic logic [127:0] beat_data(input int index);
    return beat_word[index][127:0];
  endfunction

  function automatic logic [31:0] beat_seq(input int index);
    return beat_word[index][159:128];
  endfunction

  function automatic logic [4:0] beat_bytes(input int index);
    return beat_word[index][164:160];
  endfunction

  function automatic logic [7:0] beat_flow(input int index);
    return beat_word[index][172:165];
  endfunction

  function automatic logic beat_last(input int index);
    return beat_word[index][173];
  endfunction

  function automatic logic beat_loss(input int index);
    return beat_word[index][174];
  endfunction

  function automatic logic [7:0] beat_gap(input int index);
    return beat_word[index][182:175];
  endfunction

  function automatic logic [183:0] make_beat(input logic [7:0] gap, input logic loss, input logic last,
                                             input logic [7:0] flow, input logic [4:0] bytes,
                                             input logic [31:0] seq, input logic [127:0] data);
    return {1'b0, gap, loss, last, flow, bytes, seq, data};
  endfunction

  function automatic void clear_truth(input int index, input int kind);
    t_class[index] = byte'(kind);
    t_known[index] = 1'b0;
    t_offset[index] = '0;
    t_seq[index] = '0;
    t_header[index] = 1'b0;
    t_lane[index] = '0;
    t_header_seq[index] = '0;
    t_resume[index] = 1'b0;
  endfunction

  // reset and clock-domain state seen by the monitor
  bit core_low_prev = 1'b1;
  bit core_low_prev2 = 1'b1;
  bit cfg_low_prev = 1'b1;
  bit cfg_low_prev2 = 1'b1;
  bit cfg_low_prev3 = 1'b1;
  bit sweep_active = 1'b0;
  longint core_release_edge = 0;
  longint sweep_end_edge = -100;
  longint core_reset_edge = -100;
  bit core_ready_seen = 1'b0;
  int core_resets = 0;
  int sweeps_seen = 0;
  bit reset_acted = 1'b0;
  int initial_reset_edges = 0;
  bit cfg_phase_prev = 1'b0;
  longint last_cfg_edge = -1;
  bit in_ready_early = 1'b0;

  // egress scoreboard
  int expected_queue [$];
  bit head_presented = 1'b0;
  longint head_present_edge = 0;
  longint previous_pop_edge = -100;
  bit out_hold = 1'b0;
  logic [228:0] out_hold_word;
  int egress_beats = 0;
  longint first_pop_edge = -1;
  longint last_pop_edge = -1;
  longint max_latency = 0;
  longint last_progress_edge = 0;
  int sent_count = 0;
  int lost_count = 0;
  bit full_rate_window = 1'b0;

  // axi state seen by the monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_hold = 1'b0;
  logic [1:0] b_hold_resp;
  bit r_hold = 1'b0;
  logic [33:0] r_hold_word;
  logic [40:0] axi_out_prev;
  bit axi_out_prev_valid = 1'b0;

  // events
  bit evt_hold = 1'b0;
  logic [127:0] evt_hold_data;

  function automatic logic [228:0] egress_word();
    return {out_data, out_bytes, out_flow, out_last, out_rec_offset, out_decrypt, out_split, out_split_lane,
            out_split_decrypt, out_rec_seq, out_resume};
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
  endfunction

  // record fields against the truth of the beat
  function automatic void check_exact(input int index, input string where, input bit resume_expected);
    logic [63:0] expected_seq;
    expected_seq = t_header[index] ? t_header_seq[index] : (t_known[index] ? t_seq[index] : 64'd0);
    if (out_decrypt != t_known[index]) fail($sformatf("%s: out_decrypt %0d, expected %0d", where, out_decrypt, t_known[index]));
    if (t_known[index] ? out_rec_offset != t_offset[index] : (out_rec_offset != 0 && out_rec_offset != t_offset[index])) begin
      fail($sformatf("%s: out_rec_offset %0d, expected %0d", where, out_rec_offset, t_offset[index]));
    end
    if (out_split != t_header[index] || out_split_decrypt != t_header[index] || out_split_lane != t_lane[index]) begin
      fail($sformatf("%s: out_split %0d out_split_decrypt %0d lane %0d, expected a header %0d at lane %0d", where, out_split,
                     out_split_decrypt, out_split_lane, t_header[index], t_lane[index]));
    end
    if (out_rec_seq != expected_seq) fail($sformatf("%s: out_rec_seq %0d, expected %0d", where, out_rec_seq, expected_seq));
    if (out_resume != resume_expected) fail($sformatf("%s: out_resume %0d, expected %0d", where, out_resume, resume_expected));
  endfunction

  function automatic void check_record(input int index);
    string where;
    logic match_decrypt;
    logic [7:0] flow;
    flow = beat_flow(index);
    where = $sformatf("beat %0d flow %0d", index, flow);
    if (beat_loss(index)) window_resumed[flow] = 1'b0;

    // rules of every beat
    if (!out_split && out_split_lane != 4'd0) fail($sformatf("%s: out_split_lane %0d without out_split", where, out_split_lane));
    if (out_split_decrypt && !out_split) fail($sformatf("%s: out_split_decrypt without out_split", where));
    if (out_resume && !(out_split && out_split_decrypt)) fail($sformatf("%s: out_resume without out_split and out_split_decrypt", where));
    match_decrypt = out_split ? out_split_decrypt : out_decrypt;
    if (!match_decrypt && out_rec_seq != 64'd0) fail($sformatf("%s: out_rec_seq %0h with its decrypt flag low", where, out_rec_seq));
    if (out_resume) begin
      resumed_at[index] = 1'b1;
      if (!t_header[index] || out_split_lane != t_lane[index]) begin
        fail($sformatf("%s: out_resume at lane %0d, where no record header starts", where, out_split_lane));
      end else if (out_rec_seq != t_header_seq[index]) begin
        fail($sformatf("%s: out_resume with sequence %0d, the record's is %0d", where, out_rec_seq, t_header_seq[index]));
      end
    end

    case (int'(t_class[index]))
      CLASS_EXACT: check_exact(index, where, t_resume[index]);
      CLASS_FREE: begin
        if (window_resumed[flow]) begin
          check_exact(index, {where, " after its resume"}, 1'b0);
        end else begin
          if (out_decrypt) begin
            if (!t_known[index]) fail($sformatf("%s: out_decrypt high where lane 0's record is not known", where));
            else if (out_rec_offset != t_offset[index]) fail($sformatf("%s: out_rec_offset %0d, the true offset is %0d", where, out_rec_offset, t_offset[index]));
          end else if (out_rec_offset != 0) begin
            fail($sformatf("%s: out_rec_offset %0d with out_decrypt low", where, out_rec_offset));
          end
          if (out_split && (!t_header[index] || out_split_lane != t_lane[index])) begin
            fail($sformatf("%s: out_split at lane %0d, where no record header starts", where, out_split_lane));
          end
          if (out_split_decrypt && out_rec_seq != t_header_seq[index]) begin
            fail($sformatf("%s: out_rec_seq %0d at the header, the true sequence is %0d", where, out_rec_seq, t_header_seq[index]));
          end
          if (!out_split && out_decrypt && out_rec_seq != t_seq[index]) begin
            fail($sformatf("%s: out_rec_seq %0d, the true sequence is %0d", where, out_rec_seq, t_seq[index]));
          end
          if (out_resume) window_resumed[flow] = 1'b1;
        end
      end
      CLASS_DARK: begin
        if (out_decrypt || out_split || out_split_decrypt || out_resume) begin
          fail($sformatf("%s: record marked (decrypt %0d split %0d split_decrypt %0d resume %0d) where none may be", where,
                         out_decrypt, out_split, out_split_decrypt, out_resume));
        end
        if (out_rec_seq != 64'd0) fail($sformatf("%s: out_rec_seq %0h where no record is decrypted", where, out_rec_seq));
        if (out_rec_offset != 0 && out_rec_offset != t_offset[index]) fail($sformatf("%s: out_rec_offset %0d, expected 0 or %0d", where, out_rec_offset, t_offset[index]));
      end
      default: begin
        if (out_rec_offset != 0 || out_decrypt || out_split || out_split_lane != 0 || out_split_decrypt || out_rec_seq != 0 || out_resume) begin
          fail($sformatf("%s: record fields not 0 for a flow in OFF", where));
        end
      end
    endcase
  endfunction

  function automatic void check_known(input string name, input logic value);
    if ($isunknown(value)) fail($sformatf("%s is unknown", name));
  endfunction

  // every falling edge: the values that the coming rising edge samples
  always @(negedge clk_core) begin
    longint coming;
    bit core_low_now;
    bit cfg_low_now;
    bit cfg_edge;
    bit out_fire;
    bit in_fire;
    bit evt_fire;
    bit core_held;
    coming = cycle + 1;
    core_low_now = !rst_core_n;
    cfg_low_now = !rst_cfg_n;

    // a reset may act one cycle after the edge that first samples it
    core_held = core_low_prev && core_low_prev2;
    cfg_edge = (cfg_phase === 1'b1);
    out_fire = (out_valid === 1'b1) && out_ready;
    in_fire = in_valid && (in_ready === 1'b1);
    evt_fire = (evt_valid === 1'b1) && evt_ready;

    // no unknown control output once reset has acted
    if (reset_acted) begin
      check_known("in_ready", in_ready);
      check_known("out_valid", out_valid);
      check_known("evt_valid", evt_valid);
      check_known("cfg_phase", cfg_phase);
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_arready", axi_arready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_rvalid", axi_rvalid);
      if (out_valid === 1'b1 && $isunknown(egress_word())) fail("egress fields unknown while out_valid");
      if (evt_valid === 1'b1 && $isunknown(evt_data)) fail("evt_data unknown while evt_valid");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) fail("axi_bresp unknown while axi_bvalid");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) fail("axi_rdata or axi_rresp unknown while axi_rvalid");
    end

    // clk_core domain in reset or sweeping
    if (sweep_active && in_ready === 1'b1) begin
      longint length;
      length = cycle - core_release_edge;
      sweep_active = 1'b0;
      sweep_end_edge = cycle;
      sweeps_seen++;
      core_ready_seen = 1'b1;
      note($sformatf("sweep ended %0d cycles after the reset release", length));
      if (length < 255) fail($sformatf("in_ready high %0d cycles after the reset release, too early for a 256-flow sweep", length));
      if (length > 264) fail($sformatf("in_ready high only %0d cycles after the reset release", length));
    end
    // the core ports close in the cycle after the first edge that samples rst_core_n low
    if (reset_acted && (core_low_prev || sweep_active)) begin
      if (in_ready !== 1'b0) fail("in_ready high while the clk_core domain is in reset or sweeping");
      if (out_valid !== 1'b0) fail("out_valid high while the clk_core domain is in reset or sweeping");
      if (evt_valid !== 1'b0) fail("evt_valid high while the clk_core domain is in reset or sweeping");
    end
    if (reset_acted && (core_held || sweep_active)) begin
      if (cfg_edge && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
        fail("AXI ready high at a clk_cfg edge while the clk_core domain is in reset or sweeping");
      end
    end
    if (reset_acted && !core_low_prev && !sweep_active && in_ready !== in_ready_early) begin
      fail("in_ready changed with the inputs of the same cycle");
    end

    // cfg_phase
    if (reset_acted) begin
      if (cfg_low_prev && cfg_low_prev2 && cfg_phase !== 1'b0) fail("cfg_phase high while rst_cfg_n is low");
      if (!cfg_low_prev && !cfg_low_prev2 && !cfg_low_prev3 && cfg_phase === cfg_phase_prev) fail("cfg_phase does not alternate");
    end

    // axi outputs change only after clk_cfg edges
    if (reset_acted && axi_out_prev_valid && !cfg_phase_prev && !cfg_low_now && !cfg_low_prev && !cfg_low_prev2 && !cfg_low_prev3) begin
      logic [40:0] now;
      bit ready_exempt;
      now = axi_outputs();
      ready_exempt = core_low_now || core_low_prev || core_low_prev2 || (cycle - core_reset_edge) < 4 || (cycle - sweep_end_edge) < 3 || sweep_active;
      // response fields count only while their valid is high
      if (!now[37]) now[36:35] = 2'b00;
      if (!now[34]) now[33:0] = '0;
      if (!axi_out_prev[37]) axi_out_prev[36:35] = 2'b00;
      if (!axi_out_prev[34]) axi_out_prev[33:0] = '0;
      if (now[37:0] !== axi_out_prev[37:0]) fail("AXI response outputs changed after a clk_core edge that is not a clk_cfg edge");
      if (!ready_exempt && now[40:38] !== axi_out_prev[40:38]) fail("AXI ready outputs changed after a clk_core edge that is not a clk_cfg edge");
    end

    // axi outputs low once a clk_cfg edge has surely seen rst_cfg_n low
    if (reset_acted && cfg_low_prev && cfg_low_prev2 && cfg_low_prev3) begin
      if ({axi_bvalid, axi_rvalid} !== 2'b00) fail("axi_bvalid or axi_rvalid high while rst_cfg_n is low");
      if (cfg_low_now && {axi_awready, axi_wready, axi_arready} !== 3'b000) fail("AXI ready outputs high while rst_cfg_n is low");
    end

    // axi response rules at clk_cfg edges
    if (reset_acted && !cfg_low_prev) begin
      if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_hold_resp)) fail("axi_bvalid dropped or axi_bresp changed before axi_bready");
      if (r_hold && (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== r_hold_word)) fail("axi_rvalid dropped or read data changed before axi_rready");
      if (cfg_edge) begin
        if (axi_awvalid && axi_awready === 1'b1) aw_count++;
        if (axi_wvalid && axi_wready === 1'b1) w_count++;
        if (axi_arvalid && axi_arready === 1'b1) ar_count++;
        if (axi_bvalid === 1'b1) begin
          if (b_count >= aw_count || b_count >= w_count) fail("axi_bvalid with no write outstanding");
          if (axi_bready) begin
            b_count++;
            b_hold = 1'b0;
          end else begin
            b_hold = 1'b1;
            b_hold_resp = axi_bresp;
          end
        end
        if (axi_rvalid === 1'b1) begin
          if (r_count >= ar_count) fail("axi_rvalid with no read outstanding");
          if (axi_rready) begin
            r_count++;
            r_hold = 1'b0;
          end else begin
            r_hold = 1'b1;
            r_hold_word = {axi_rdata, axi_rresp};
          end
        end
      end
    end

    // egress
    if (out_valid === 1'b1 && !core_held) begin
      if (expected_queue.size() == 0) begin
        fail("out_valid with no beat outstanding");
      end else begin
        int index;
        index = expected_queue[0];
        if (out_hold && egress_word() !== out_hold_word) fail($sformatf("beat %0d: egress fields changed while out_ready was low", index));
        if (!head_presented) begin
          longint latency;
          head_presented = 1'b1;
          head_present_edge = cycle;
          latency = cycle - accept_edge[index];
          if (latency > max_latency) max_latency = latency;
          if (latency < 6) fail($sformatf("beat %0d presented %0d cycles after it was taken", index, latency));
          if (previous_pop_edge < accept_edge[index] + 6 && latency != 6) begin
            fail($sformatf("beat %0d presented %0d cycles after it was taken, with the egress buffer empty", index, latency));
          end
        end
        if (out_data !== beat_data(index) || out_bytes !== beat_bytes(index) || out_flow !== beat_flow(index) || out_last !== beat_last(index)) begin
          fail($sformatf("beat %0d: egress data %h bytes %0d flow %0d last %0d, expected %h %0d %0d %0d", index, out_data, out_bytes,
                         out_flow, out_last, beat_data(index), beat_bytes(index), beat_flow(index), beat_last(index)));
        end
        if (out_fire) begin
          blame_begin(beat_flow(index));
          check_record(index);
          blame_end();
          void'(expected_queue.pop_front());
          head_presented = 1'b0;
          previous_pop_edge = coming;
          if (first_pop_edge < 0) first_pop_edge = coming;
          last_pop_edge = coming;
          last_progress_edge = coming;
          egress_beats++;
        end
      end
    end
    out_hold = (out_valid === 1'b1) && !out_ready && !core_low_now;
    out_hold_word = egress_word();
    if (out_valid !== 1'b1 && head_presented && !core_low_prev) fail("out_valid dropped before out_ready");

    // full rate with long segments and no backpressure
    if (full_rate_window && in_valid && !core_low_now && !core_low_prev && !core_low_prev2 && !sweep_active && in_ready !== 1'b1) begin
      fail("in_ready low with segments of 64 bytes or more and out_ready high");
    end

    // ingress
    if (in_fire) begin
      int index;
      index = sent_count;
      accept_edge[index] = coming;
      if (core_low_now) begin
        lost_count++;
      end else begin
        expected_queue.push_back(index);
      end
      sent_count++;
      last_progress_edge = coming;
      if (expected_queue.size() > 6 + EGRESS_DEPTH) begin
        fail($sformatf("%0d beats taken and not yet out, more than six stages and the egress buffer hold", expected_queue.size()));
      end
    end

    // events
    if (evt_valid === 1'b1 && !core_held) begin
      if (evt_hold && evt_data !== evt_hold_data) fail("evt_data changed while evt_ready was low");
      if (evt_fire) begin
        if (event_count < MAX_EVENTS) begin
          event_type[event_count] = evt_data[3:0];
          event_flow[event_count] = evt_data[15:8];
          event_anchor[event_count] = evt_data[63:32];
          event_count++;
        end
        note($sformatf("event type %0d flow %0d anchor %0d", evt_data[3:0], evt_data[15:8], evt_data[63:32]));
        if (evt_data[3:0] != EVENT_RESUMED && evt_data[3:0] != EVENT_EXHAUSTED) fail($sformatf("event of unknown type %0d", evt_data[3:0]));
        if (evt_data[127:64] != 64'd0 || evt_data[7:4] != 4'd0 || evt_data[31:16] != 16'd0) fail($sformatf("event word %h has bits set outside its fields", evt_data));
        if (evt_data[3:0] == EVENT_RESUMED && evt_data[63:32] != 32'd0) fail($sformatf("type 1 event word %h has an anchor", evt_data));
      end
    end
    if (evt_hold && evt_valid !== 1'b1 && !core_held) fail("evt_valid dropped before evt_ready");
    evt_hold = (evt_valid === 1'b1) && !evt_ready && !core_low_now;
    evt_hold_data = evt_data;

    // reset bookkeeping for the coming edge
    if (core_low_now) begin
      if (!core_low_prev) begin
        core_resets++;
        core_reset_edge = coming;
      end
      if (core_low_prev) begin
        expected_queue.delete();
        head_presented = 1'b0;
        previous_pop_edge = -100;
      end
      sweep_active = 1'b0;
      core_ready_seen = 1'b0;
      evt_hold = 1'b0;
    end else if (core_low_prev) begin
      sweep_active = 1'b1;
      core_release_edge = coming;
    end
    if (cfg_low_now) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
    end
    if (cfg_edge && !cfg_low_now) last_cfg_edge = coming;
    if (!reset_acted) begin
      if (core_low_now && cfg_low_now) initial_reset_edges++;
      else initial_reset_edges = 0;
      if (initial_reset_edges >= 4) reset_acted = 1'b1;
    end
    core_low_prev2 = core_low_prev;
    core_low_prev = core_low_now;
    cfg_low_prev3 = cfg_low_prev2;
    cfg_low_prev2 = cfg_low_prev;
    cfg_low_prev = cfg_low_now;
    cfg_phase_prev = cfg_edge;
    axi_out_prev = axi_outputs();
    axi_out_prev_valid = 1'b1;
  end

  // port trace between two cycles, for debugging a run
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 100;
  end

  always @(negedge clk_core) begin
    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d rst %b%b phase %b in %b%b out %b%b evt %b%b aw %b%b w %b%b b %b%b%0d ar %b%b r %b%b%0d", cycle,
               rst_core_n, rst_cfg_n, cfg_phase, in_valid, in_ready, out_valid, out_ready, evt_valid, evt_ready,
               axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid,
               axi_arready, axi_rvalid, axi_rready, axi_rresp);
    end
  end

  // in_ready before the inputs of a cycle change
  always @(posedge clk_core) begin
    #(drive_delay / 2);
    in_ready_early = in_ready;
  end

  // ingress driver
  int traffic_limit = 0;
  int driver_index = 0;
  bit driver_stop = 1'b0;

  task automatic ingress_driver();
    bit fired;
    forever begin
      in_valid = 1'b0;
      while (driver_stop || driver_index >= traffic_limit || driver_index >= beat_count) next_drive();
      if (beat_gap(driver_index) != 0) begin
        wait_cycles(int'(beat_gap(driver_index)));
      end
      in_data = beat_data(driver_index);
      in_bytes = beat_bytes(driver_index);
      in_flow = beat_flow(driver_index);
      in_seq = beat_seq(driver_index);
      in_loss = beat_loss(driver_index);
      in_last = beat_last(driver_index);
      in_valid = 1'b1;
      do begin
        next_sample();
        fired = in_valid && (in_ready === 1'b1);
        next_drive();
      end while (!fired);
      driver_index++;
    end
  endtask

  // egress and event ready
  bit out_ready_hold = 1'b0;

  task automatic ready_driver();
    forever begin
      case (out_ready_mode)
        0: out_ready = 1'b1;
        default: out_ready = ($urandom_range(0, 99) < 60);
      endcase
      if (out_ready_hold) out_ready = 1'b0;
      if (evt_ready_hold) evt_ready = 1'b0;
      else if (evt_ready_mode == 0) evt_ready = 1'b1;
      else evt_ready = ($urandom_range(0, 99) < 50);
      next_drive();
    end
  endtask

  // axi master, in phase with clk_cfg
  bit taken_in_reset = 1'b0;

  task automatic cfg_sample(output bit aborted);
    aborted = 1'b0;
    forever begin
      next_sample();
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        return;
      end
      if (cfg_phase === 1'b1) return;
    end
  endtask

  task automatic cfg_align();
    bit aborted;
    cfg_sample(aborted);
    next_drive();
  endtask

  task automatic axi_write_request(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output bit aborted, input bit reset_at_handshake = 1'b0, input bit prompt = 1'b0);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    aw_wait = $urandom_range(0, 2);
    w_wait = $urandom_range(0, 2);
    if (prompt) begin
      aw_wait = 0;
      w_wait = 0;
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    aborted = 1'b0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    while (!(aw_done && w_done)) begin
      axi_awvalid = !aw_done && aw_wait == 0;
      axi_wvalid = !w_done && w_wait == 0;
      cfg_sample(aborted);
      aw_fire = axi_awvalid && (axi_awready === 1'b1);
      w_fire = axi_wvalid && (axi_wready === 1'b1);
      if (reset_at_handshake && !aborted && (aw_done || aw_fire) && (w_done || w_fire)) begin
        // a ready may fall with the reset itself, and the command then waits for the sweep
        rst_core_n = 1'b0;
        reset_at_handshake = 1'b0;
        fork
          begin
            wait_cycles(4);
            rst_core_n = 1'b1;
          end
        join_none
        #1ps;
        aw_fire = axi_awvalid && (axi_awready === 1'b1);
        w_fire = axi_wvalid && (axi_wready === 1'b1);
        taken_in_reset = (aw_done || aw_fire) && (w_done || w_fire);
      end
      next_drive();
      if (aborted) break;
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      waited++;
      if (waited == 4000) fail($sformatf("AXI write to %h not accepted", address));
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_write_response(output logic [1:0] response, output bit aborted, input int hold_ready = -1);
    int ready_wait;
    bit fire;
    int waited;
    ready_wait = (hold_ready >= 0) ? hold_ready : $urandom_range(0, 2);
    waited = 0;
    response = 2'bxx;
    aborted = 1'b0;
    forever begin
      axi_bready = (ready_wait == 0);
      cfg_sample(aborted);
      fire = (axi_bvalid === 1'b1) && axi_bready;
      if (fire) response = axi_bresp;
      next_drive();
      if (aborted || fire) break;
      if (hold_ready < 0 || axi_bvalid === 1'b1) begin
        if (ready_wait > 0) ready_wait--;
      end
      waited++;
      if (waited == 4000) begin
        fail("AXI write response missing");
        aborted = 1'b1;
        break;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_request(input logic [15:0] address, output bit aborted);
    int ar_wait;
    bit fire;
    int waited;
    ar_wait = $urandom_range(0, 2);
    waited = 0;
    aborted = 1'b0;
    axi_araddr = address;
    forever begin
      axi_arvalid = (ar_wait == 0);
      cfg_sample(aborted);
      fire = axi_arvalid && (axi_arready === 1'b1);
      next_drive();
      if (aborted || fire) break;
      if (ar_wait > 0) ar_wait--;
      waited++;
      if (waited == 4000) fail($sformatf("AXI read of %h not accepted", address));
    end
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response, output bit aborted,
                                   input int hold_ready = -1);
    int ready_wait;
    bit fire;
    int waited;
    ready_wait = (hold_ready >= 0) ? hold_ready : $urandom_range(0, 2);
    waited = 0;
    data = 'x;
    response = 2'bxx;
    aborted = 1'b0;
    forever begin
      axi_rready = (ready_wait == 0);
      cfg_sample(aborted);
      fire = (axi_rvalid === 1'b1) && axi_rready;
      if (fire) begin
        data = axi_rdata;
        response = axi_rresp;
      end
      next_drive();
      if (aborted || fire) break;
      if (hold_ready < 0 || axi_rvalid === 1'b1) begin
        if (ready_wait > 0) ready_wait--;
      end
      waited++;
      if (waited == 4000) begin
        fail("AXI read response missing");
        aborted = 1'b1;
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = RESP_OKAY,
                           input logic [3:0] strobe = 4'hF, input bit prompt = 1'b0);
    bit aborted;
    logic [1:0] response;
    axi_write_request(address, data, strobe, aborted, 1'b0, prompt);
    if (!aborted) axi_write_response(response, aborted);
    if (aborted) fail($sformatf("AXI write to %h cut off", address));
    else if (response !== expected) fail($sformatf("AXI write to %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    bit aborted;
    logic [1:0] response;
    axi_read_request(address, aborted);
    if (!aborted) axi_read_response(data, response, aborted);
    if (aborted) fail($sformatf("AXI read of %h cut off", address));
    else if (response !== expected) fail($sformatf("AXI read of %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic axi_read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // memory commands
  task automatic command(input logic [7:0] flow, input logic [2:0] target, input bit write, input logic [127:0] word,
                         input logic [1:0] expected = RESP_OKAY);
    if (write && target != TARGET_RESUME) begin
      for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), word[32 * i +: 32]);
    end
    axi_write(REG_CMD, {15'd0, write, 5'd0, target, flow}, expected);
  endtask

  task automatic read_word(input logic [7:0] flow, input logic [2:0] target, output logic [127:0] word);
    command(flow, target, 1'b0, '0);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] data;
      axi_read(REG_DATA0 + 16'(4 * i), data);
      word[32 * i +: 32] = data;
    end
  endtask

  // resets
  task automatic hold_reset(input bit core, input bit cfg, input int length);
    if (core) rst_core_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    wait_cycles(length);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // release so that the first edge sampling the reset high is (parity 1) or is not (parity 0) a clk_cfg edge
  task automatic phased_reset(input bit core, input bit cfg, input int length, input bit parity);
    while (((cycle + longint'(length) + 1 - last_cfg_edge) % 2) != (parity ? 0 : 1)) next_drive();
    note($sformatf("reset core %0d cfg %0d for %0d cycles, released %s a clk_cfg edge", core, cfg, length, parity ? "on" : "off"));
    hold_reset(core, cfg, length);
  endtask

  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (!core_ready_seen) begin
      next_drive();
      if (cycle - start > 2000) begin
        fail("the clk_core domain never became ready");
        return;
      end
    end
  endtask

  // watchdog
  initial begin
    longint limit;
    #1;
    forever begin
      next_drive();
      if (cycle > cycle_limit) begin
        more_prints();
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
      if (expected_queue.size() != 0 && cycle - last_progress_edge > 5000) begin
        more_prints();
        fail("watchdog: beats outstanding and no egress for 5000 cycles");
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    note($sformatf("%0d beats taken, %0d out, %0d lost at resets, %0d events, %0d core resets, %0d sweeps",
                   sent_count, egress_beats, lost_count, event_count, core_resets, sweeps_seen));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endfunction

  // case files
  function automatic string case_file(input string name);
    return {case_dir, "/", name};
  endfunction

  int shortest_segment = 0;

  // a case must keep the ingress rules, or its run proves nothing
  function automatic void check_ingress_rules();
    logic [31:0] next_seq [256];
    bit seen [256];
    int open_flow;
    for (int f = 0; f < 256; f++) seen[f] = 1'b0;
    open_flow = -1;
    for (int i = 0; i < beat_count; i++) begin
      int flow;
      int bytes;
      flow = int'(beat_flow(i));
      bytes = int'(beat_bytes(i));
      if (bytes < 1 || bytes > 16) fail($sformatf("case beat %0d has %0d bytes", i, bytes));
      else if (bytes < 16 && beat_data(i) >> (8 * bytes) != 128'd0) fail($sformatf("case beat %0d has data above its bytes", i));
      if (open_flow >= 0 && open_flow != flow) fail($sformatf("case beat %0d of flow %0d interleaves a segment of flow %0d", i, flow, open_flow));
      if (seen[flow] && !beat_loss(i) && beat_seq(i) != next_seq[flow]) fail($sformatf("case beat %0d of flow %0d breaks the TCP order", i, flow));
      seen[flow] = 1'b1;
      next_seq[flow] = beat_seq(i) + 32'(bytes);
      open_flow = beat_last(i) ? -1 : flow;
    end
  endfunction

  task automatic load_case();
    logic [31:0] count_word [1];
    count_word[0] = 32'hFFFFFFFF;
    $readmemh(case_file("count.mem"), count_word);
    if (count_word[0] === 32'hFFFFFFFF || $isunknown(count_word[0])) begin
      fail($sformatf("no beat count in %s", case_file("count.mem")));
      finish_run();
    end
    beat_count = int'(count_word[0]);
    if (beat_count <= 0 || beat_count > MAX_BEATS) begin
      fail($sformatf("beat count %0d out of range", beat_count));
      finish_run();
    end
    for (int i = 0; i < beat_count; i++) begin
      beat_word[i] = {184{1'b1}};
      truth_word[i] = {152{1'b1}};
    end
    $readmemh(case_file("beats.mem"), beat_word, 0, beat_count - 1);
    $readmemh(case_file("truth.mem"), truth_word, 0, beat_count - 1);
    for (int i = 0; i < beat_count; i++) begin
      if (beat_word[i][183] !== 1'b0 || $isunknown(beat_word[i])) begin
        fail($sformatf("beats.mem has no beat %0d", i));
        finish_run();
      end
      if (truth_word[i] === {152{1'b1}} || $isunknown(truth_word[i]) || truth_word[i][2:1] == 2'd3) begin
        fail($sformatf("truth.mem has no line %0d", i));
        finish_run();
      end
      decode_truth(i);
    end

    for (int i = 0; i < MAX_PROGRAM; i++) program_word[i] = {52{1'b1}};
    $readmemh(case_file("program.mem"), program_word);
    program_count = 0;
    while (program_count < MAX_PROGRAM && program_word[program_count] !== {52{1'b1}} && program_word[program_count][51:48] != 4'd0) begin
      program_count++;
    end
    if (program_count == MAX_PROGRAM || program_word[program_count] === {52{1'b1}}) begin
      fail("program.mem missing or without its closing op 0");
      finish_run();
    end

    for (int i = 0; i < MAX_LOSSES; i++) deadline_word[i] = {76{1'b1}};
    $readmemh(case_file("deadline.mem"), deadline_word);
    deadline_count = 0;
    while (deadline_count < MAX_LOSSES && deadline_word[deadline_count][75:72] == 4'd1) deadline_count++;
    if (deadline_count == MAX_LOSSES || deadline_word[deadline_count] !== 76'd0) begin
      fail("deadline.mem missing or without its closing line");
      finish_run();
    end

    for (int i = 0; i < MAX_EVENTS; i++) expected_event_word[i] = {60{1'b1}};
    $readmemh(case_file("events.mem"), expected_event_word);
    expected_event_count = 0;
    while (expected_event_count < MAX_EVENTS && expected_event_word[expected_event_count] !== {60{1'b1}} &&
           expected_event_word[expected_event_count][59:56] != 4'd0) begin
      expected_event_count++;
    end
    if (expected_event_count == MAX_EVENTS || expected_event_word[expected_event_count] !== 60'd0) begin
      fail("events.mem missing or without its closing line");
      finish_run();
    end
    check_ingress_rules();
    shortest_segment = 1 << 30;
    begin
      int open_bytes [256];
      for (int f = 0; f < 256; f++) open_bytes[f] = 0;
      for (int i = 0; i < beat_count; i++) begin
        int flow;
        flow = int'(beat_flow(i));
        open_bytes[flow] = open_bytes[flow] + int'(beat_bytes(i));
        if (beat_last(i)) begin
          if (open_bytes[flow] < shortest_segment) shortest_segment = open_bytes[flow];
          open_bytes[flow] = 0;
        end
      end
    end
    note($sformatf("case %s: %0d beats, %0d program steps, %0d losses, %0d event kinds, shortest segment %0d bytes", case_dir,
                   beat_count, program_count, deadline_count, expected_event_count, shortest_segment));
  endtask

  function automatic void decode_truth(input int index);
    logic [151:0] word;
    word = truth_word[index];
    t_known[index] = word[151];
    t_offset[index] = word[150:136];
    t_seq[index] = word[135:72];
    t_header[index] = word[71];
    t_lane[index] = word[70:67];
    t_header_seq[index] = word[66:3];
    t_class[index] = byte'(word[2:1]);
    t_resume[index] = word[0];
  endfunction

  // program lines
  int barrier_index = 0;

  task automatic run_program();
    for (int line = 0; line < program_count; line++) begin
      logic [3:0] op;
      logic [15:0] address;
      logic [31:0] data;
      {op, address, data} = program_word[line];
      case (op)
        4'd1: axi_write(address, data, RESP_OKAY);
        4'd2: axi_write(address, data, RESP_SLVERR);
        4'd3: axi_read_check(address, data);
        4'd4: wait_cycles(data);
        4'd5: begin
          traffic_limit = int'(data);
          while (egress_beats < traffic_limit && !finished) next_drive();
        end
        4'd6: begin
          int seen;
          seen = 0;
          for (int e = 0; e < event_count; e++) begin
            if (event_type[e] == address[3:0] && event_flow[e] == address[15:8]) seen++;
          end
          if (seen != int'(data)) begin
            fail($sformatf("program line %0d: %0d events of type %0d flow %0d so far, expected %0d", line, seen,
                           address[3:0], address[15:8], data));
          end
        end
        default: fail($sformatf("program line %0d has unknown op %0d", line, op));
      endcase
    end
  endtask

  // end of a run: every beat out, events drained
  task automatic drain();
    longint quiet_since;
    traffic_limit = beat_count;
    while ((sent_count < beat_count || expected_queue.size() != 0) && !finished) next_drive();
    if (evt_ready_hold) begin
      logic [31:0] status;
      axi_read(REG_STATUS, status);
      note($sformatf("event queue level %0d with evt_ready held low", status[23:16]));
      if (int'(status[23:16]) > EVENT_DEPTH) fail($sformatf("STATUS gives an event queue level of %0d", status[23:16]));
      if ((status[23:16] != 0) !== (evt_valid === 1'b1)) fail($sformatf("event queue level %0d with evt_valid %b", status[23:16], evt_valid));
    end
    evt_ready_hold = 1'b0;
    quiet_since = cycle;
    while (cycle - quiet_since < 3000) begin
      next_drive();
      if (evt_valid === 1'b1) quiet_since = cycle;
    end
  endtask

  // bench-made traffic of flows in OFF
  task automatic make_plain_traffic(input int beats, input int flows);
    logic [31:0] next_seq [256];
    int index;
    for (int f = 0; f < 256; f++) next_seq[f] = $urandom;
    index = 0;
    while (index < beats && index < MAX_BEATS - 8) begin
      int flow;
      int full;
      int tail;
      int total;
      flow = $urandom_range(0, flows - 1);
      full = $urandom_range(4, 6);
      tail = $urandom_range(0, 16);
      total = full + (tail != 0 ? 1 : 0);
      for (int k = 0; k < total; k++) begin
        logic [127:0] data;
        int bytes;
        bytes = (k < full) ? 16 : tail;
        for (int b = 0; b < 16; b++) data[8 * b +: 8] = (b < bytes) ? 8'($urandom) : 8'd0;
        beat_word[index] = make_beat(8'd0, 1'b0, k == total - 1, 8'(flow), 5'(bytes), next_seq[flow], data);
        clear_truth(index, CLASS_OFF);
        next_seq[flow] += 32'(bytes);
        index++;
      end
    end
    beat_count = index;
  endtask

  // runs
  task automatic first_reset(input int length = 0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cycles(length > 0 ? length : $urandom_range(4, 8));
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_core_ready();
    axi_read_check(REG_ID, ID_VALUE);
    axi_read_check(REG_STATUS, 32'h00000001, 32'h00FF0003);
  endtask

  task automatic check_slots();
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status[11:8] != 4'(SLOTS)) fail($sformatf("STATUS gives %0d slots, the build has %0d", status[11:8], SLOTS));
  endtask

  task automatic run_case();
    load_case();
    first_reset();
    check_slots();
    // in_ready stays high with segments of 64 bytes or more and no backpressure
    if (shortest_segment >= 64 && out_ready_mode == 0) full_rate_window = 1'b1;
    run_program();
    drain();
    full_rate_window = 1'b0;
    check_deadlines();
    check_events();
    check_status_idle();
    if (print_figures) report_figures();
  endtask

  task automatic check_status_idle();
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0) fail($sformatf("STATUS %h at the end: not ready or a command busy", status));
    if (status[23:16] !== 8'd0) fail($sformatf("STATUS %h at the end: events left in the queue", status));
  endtask

  function automatic void report_figures();
    real rate;
    if (egress_beats < 2 || last_pop_edge <= first_pop_edge) begin
      fail("too few egress beats for the figures");
      return;
    end
    rate = real'(egress_beats) / real'(last_pop_edge - first_pop_edge + 1);
    $display("FIGURE beats_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", max_latency);
  endfunction

  // every loss must resume by its deadline, or end in an exhaustion event
  function automatic void check_deadlines();
    more_prints();
    for (int d = 0; d < deadline_count; d++) begin
      logic [7:0] flow;
      int loss_index;
      logic [31:0] limit;
      int found;
      flow = deadline_word[d][71:64];
      loss_index = int'(deadline_word[d][63:32]);
      limit = deadline_word[d][31:0];
      blame_begin(flow);
      if (loss_index >= beat_count || !beat_loss(loss_index) || beat_flow(loss_index) != flow) begin
        fail($sformatf("deadline line %0d names beat %0d, not a loss of flow %0d", d, loss_index, flow));
        continue;
      end
      if (limit == 32'hFFFFFFFF) begin
        int exhausted;
        exhausted = 0;
        for (int e = 0; e < event_count; e++) if (event_type[e] == EVENT_EXHAUSTED && event_flow[e] == flow) exhausted++;
        if (exhausted == 0) fail($sformatf("loss at beat %0d of flow %0d ends in no exhaustion event", loss_index, flow));
        continue;
      end
      found = -1;
      for (int i = loss_index; i <= int'(limit) && i < beat_count; i++) begin
        if (beat_flow(i) == flow && resumed_at[i]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        int late;
        late = -1;
        for (int i = int'(limit) + 1; i < beat_count; i++) begin
          if (beat_flow(i) == flow && resumed_at[i]) begin
            late = i;
            break;
          end
        end
        fail($sformatf("loss at beat %0d of flow %0d: no resume by beat %0d (%s)", loss_index, flow, limit,
                       late < 0 ? "none later" : $sformatf("resumed at beat %0d", late)));
      end
      else note($sformatf("loss at beat %0d of flow %0d resumed at beat %0d, deadline %0d", loss_index, flow, found, limit));
    end
    blame_end();
  endfunction

  // events as a multiset with a count range per kind
  function automatic void check_events();
    bit used [MAX_EVENTS];
    for (int e = 0; e < event_count; e++) used[e] = 1'b0;
    for (int x = 0; x < expected_event_count; x++) begin
      logic [3:0] kind;
      logic [7:0] flow;
      logic [31:0] anchor;
      int least;
      int most;
      int seen;
      kind = expected_event_word[x][59:56];
      flow = expected_event_word[x][55:48];
      anchor = expected_event_word[x][47:16];
      least = int'(expected_event_word[x][15:8]);
      most = int'(expected_event_word[x][7:0]);
      seen = 0;
      for (int e = 0; e < event_count; e++) begin
        if (!used[e] && event_type[e] == kind && event_flow[e] == flow && event_anchor[e] == anchor) begin
          used[e] = 1'b1;
          seen++;
        end
      end
      blame_begin(flow);
      if (seen < least || seen > most) begin
        fail($sformatf("%0d events of type %0d flow %0d anchor %0d, expected %0d to %0d", seen, kind, flow, anchor, least, most));
      end
      blame_end();
    end
    for (int e = 0; e < event_count; e++) begin
      blame_begin(event_flow[e]);
      if (!used[e]) fail($sformatf("unexpected event type %0d flow %0d anchor %0d", event_type[e], event_flow[e], event_anchor[e]));
      blame_end();
    end
  endfunction

  // resets run
  task automatic reset_background(input bit core, input bit cfg, input bit parity);
    fork
      phased_reset(core, cfg, 4, parity);
    join_none
    while (!((core && rst_core_n === 1'b0) || (cfg && rst_cfg_n === 1'b0))) next_drive();
  endtask

  // a write and a read presented in the first cycle after a reset, or held through it
  task automatic first_access(input logic [15:0] address, input logic [31:0] data, input bit after_cfg_reset,
                              input logic [15:0] read_address = REG_ID, input logic [31:0] read_expected = ID_VALUE);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit first;
    bit aborted;
    logic [1:0] response;
    logic [31:0] read_data;
    longint start;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    first = 1'b1;
    start = cycle;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = read_address;
    while (!(aw_done && w_done && ar_done)) begin
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      axi_awvalid = !aw_done;
      axi_wvalid = !w_done;
      axi_arvalid = !ar_done;
      cfg_sample(aborted);
      if (aborted) begin
        fail("clk_cfg reset during the first access");
        break;
      end
      if (first && after_cfg_reset && core_ready_seen && {axi_awready, axi_wready, axi_arready} !== 3'b111) begin
        fail($sformatf("AXI ready outputs %b at the first clk_cfg edge after rst_cfg_n rose", {axi_awready, axi_wready, axi_arready}));
      end
      first = 1'b0;
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      ar_fire = axi_arvalid && axi_arready === 1'b1;
      next_drive();
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      if (ar_fire) ar_done = 1'b1;
      if (cycle - start > 3000) begin
        fail("first access after a reset not accepted");
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (!after_cfg_reset && sweep_end_edge > 0 && cycle - sweep_end_edge > 12) begin
      fail($sformatf("an access waiting through a clk_core reset was taken %0d cycles after the sweep", cycle - sweep_end_edge));
    end
    axi_write_response(response, aborted);
    if (response !== RESP_OKAY) fail($sformatf("first write after a reset answered %0d", response));
    axi_read_response(read_data, response, aborted);
    if (response !== RESP_OKAY || read_data !== read_expected) begin
      fail($sformatf("first read of %h after a reset answered %0d with %h, expected %h", read_address, response, read_data, read_expected));
    end
  endtask

  task automatic reset_case(input bit core, input bit cfg, input bit parity, input int length = 4,
                            input logic [15:0] read_address = REG_ID);
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] read_expected;
    value = $urandom;

    // bit 2 of CMD_STATUS is set before the reset, and only rst_cfg_n clears it
    refuse_not_searching(SPARE_FLOW);
    read_expected = read_address == REG_CMD_STATUS ? (cfg ? 32'd0 : 32'd6) : ID_VALUE;
    if (cfg) begin
      bit aborted;
      // a read left waiting on rready is cleared by rst_cfg_n
      axi_read_request(REG_ID, aborted);
      while (axi_rvalid !== 1'b1) next_drive();
      phased_reset(core, cfg, length, parity);
      next_drive();
      if (axi_rvalid !== 1'b0) fail("axi_rvalid survived rst_cfg_n");
      if (core) begin
        // the clk_core domain is sweeping: the access waits
        first_access(REG_DATA0 + 16'd4, value, 1'b0, read_address, read_expected);
      end else begin
        first_access(REG_DATA0 + 16'd4, value, 1'b1, read_address, read_expected);
      end
    end else begin
      // the access waits from the second reset edge on, when the reset has surely acted
      reset_background(core, cfg, parity);
      wait_cycles(2);
      first_access(REG_DATA0 + 16'd4, value, 1'b0, read_address, read_expected);
    end
    axi_read(REG_DATA0 + 16'd4, read_data);
    if (read_data !== value) fail($sformatf("DATA1 reads %h, written %h", read_data, value));
    wait_core_ready();
    wait_cycles($urandom_range(20, 60));
  endtask

  // a response waiting on its ready survives a clk_core reset
  task automatic response_through_core_reset(input bit write, input bit parity);
    bit aborted;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] read_data;
    value = $urandom;
    if (write) begin
      axi_write_request(REG_DATA0 + 16'd8, value, 4'hF, aborted);
      while (axi_bvalid !== 1'b1) next_drive();
    end else begin
      axi_read_request(REG_DATA0 + 16'd4, aborted);
      while (axi_rvalid !== 1'b1) next_drive();
    end
    phased_reset(1'b1, 1'b0, 4, parity);
    wait_cycles(20);
    if (write) begin
      if (axi_bvalid !== 1'b1) fail("axi_bvalid lost in a clk_core reset");
      axi_write_response(response, aborted);
      if (response !== RESP_OKAY) fail($sformatf("write response %0d after a clk_core reset", response));
    end else begin
      if (axi_rvalid !== 1'b1) fail("axi_rvalid lost in a clk_core reset");
      axi_read_response(read_data, response, aborted);
      if (response !== RESP_OKAY) fail($sformatf("read response %0d after a clk_core reset", response));
    end
    wait_core_ready();
    if (write) axi_read_check(REG_DATA0 + 16'd8, value);
  endtask

  // a memory command cut off by rst_core_n a given number of edges after the edge that takes it
  task automatic command_cut_off(input logic [2:0] target, input int delay);
    bit aborted;
    bit answered_before;
    bit completed;
    logic [1:0] response;
    logic [1:0] normal;
    logic [31:0] command_status;
    normal = (target == TARGET_RESUME) ? RESP_SLVERR : RESP_OKAY;
    for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), (target == TARGET_CONTEXT) ? 32'd0 : $urandom);
    taken_in_reset = 1'b0;
    axi_write_request(REG_CMD, {15'd0, 1'b1, 5'd0, target, 8'd200}, 4'hF, aborted, delay == 0);
    if (delay == 0) begin
      answered_before = 1'b0;
      while (rst_core_n !== 1'b1) next_drive();
      if (!taken_in_reset) note("the AXI ready outputs fell with rst_core_n, so the command waited for the sweep");
    end else begin
      wait_cycles(delay - 1);
      answered_before = (axi_bvalid === 1'b1);
      hold_reset(1'b1, 1'b0, 4);
    end
    axi_write_response(response, aborted);
    if (answered_before) note($sformatf("command to target %0d answered before rst_core_n fell %0d edges after it was taken: response %0d",
                                        target, delay, response));
    else note($sformatf("command to target %0d with rst_core_n low %0d edges after it was taken: response %0d", target, delay, response));
    if (delay == 0 && taken_in_reset && response !== RESP_SLVERR) fail($sformatf("command taken on the edge that sampled rst_core_n low answered %0d, not SLVERR", response));
    if (answered_before && response !== normal) fail("command answered before the reset changed its response");
    if (delay == 0 && !taken_in_reset && response !== normal) fail($sformatf("command taken after the sweep answered %0d", response));
    if (response !== RESP_OKAY && response !== RESP_SLVERR) fail($sformatf("command answered %0d", response));
    wait_core_ready();
    axi_read(REG_CMD_STATUS, command_status);
    if (command_status[0] !== 1'b0) fail("CMD_STATUS busy after the command answered");
    if (command_status[1] !== (response == RESP_SLVERR)) fail($sformatf("CMD_STATUS error %0d after response %0d", command_status[1], response));

    // a resume command for a flow in OFF sets bit 2 only if it was answered before the reset
    completed = answered_before || (delay == 0 && !taken_in_reset);
    if (command_status[31:2] !== 30'(completed && target == TARGET_RESUME)) begin
      fail($sformatf("CMD_STATUS %h after a command to target %0d %s", command_status, target,
                     completed ? "that completed before the reset" : "cut off by the reset"));
    end
  endtask

  // a resume command for a flow in OFF or TRACK is refused and sets bit 2 of CMD_STATUS
  task automatic refuse_not_searching(input logic [7:0] flow);
    axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_RESUME, flow}, RESP_SLVERR);
    axi_read_check(REG_CMD_STATUS, 32'd6);
  endtask

  // rst_cfg_n alone from the first busy read of CMD_STATUS: the clk_core domain completes the
  // command, and CMD_STATUS reads 0 in the first clk_cfg cycle after the reset
  task automatic cfg_reset_in_command(input logic [31:0] command_word);
    bit aborted;
    bit busy;
    bit write_done;
    logic [1:0] response;
    busy = 1'b0;
    write_done = 1'b0;
    fork
      begin
        bit write_aborted;
        axi_write_request(REG_CMD, command_word, 4'hF, write_aborted);
        if (!write_aborted) axi_write_response(response, write_aborted);
        if (!write_aborted) fail($sformatf("command %h answered before rst_cfg_n", command_word));
        write_done = 1'b1;
      end
      begin
        axi_araddr = REG_CMD_STATUS;
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
        while (!busy && !write_done) begin
          bit ar_fire;
          bit r_fire;
          cfg_sample(aborted);
          ar_fire = axi_arvalid && axi_arready === 1'b1;
          r_fire = axi_rvalid === 1'b1 && axi_rready;
          if (r_fire && axi_rdata[0] === 1'b1) begin
            busy = 1'b1;
            if (axi_rdata !== 32'd1) fail($sformatf("CMD_STATUS reads %h while a command is busy", axi_rdata));
          end
          next_drive();
        end
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        if (axi_bvalid === 1'b1) fail("the command completed before rst_cfg_n");
        hold_reset(1'b0, 1'b1, 4);
      end
    join
  endtask

  // CMD_STATUS read back to back from before a command is taken to its response: each read gives
  // the value before, busy alone or the value after, in that order, and one read at least is busy
  task automatic status_around_command(input logic [31:0] command_word, input logic [1:0] expected_response,
                                       input logic [2:0] old_status, input logic [2:0] new_status);
    bit answered;
    int stage;
    int busy_reads;
    int outstanding;
    logic [1:0] response;
    answered = 1'b0;
    stage = 0;
    busy_reads = 0;
    outstanding = 0;
    fork
      begin
        bit aborted;
        axi_write_request(REG_CMD, command_word, 4'hF, aborted);
        axi_write_response(response, aborted);
        answered = 1'b1;
      end
      begin
        axi_araddr = REG_CMD_STATUS;
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
        while (axi_arvalid || outstanding > 0) begin
          bit aborted;
          bit ar_fire;
          bit r_fire;
          logic [2:0] status;
          cfg_sample(aborted);
          ar_fire = axi_arvalid && axi_arready === 1'b1;
          r_fire = axi_rvalid === 1'b1 && axi_rready;
          status = axi_rdata[2:0];
          if (r_fire) begin
            if (axi_rresp !== RESP_OKAY || axi_rdata[31:3] !== 29'd0) begin
              fail($sformatf("CMD_STATUS reads %h with response %0d", axi_rdata, axi_rresp));
            end else if (status == old_status && stage == 0) begin
            end else if (status == 3'b001 && stage <= 1) begin
              stage = 1;
              busy_reads++;
            end else if (status == new_status && status != 3'b001) begin
              stage = 2;
            end else begin
              fail($sformatf("CMD_STATUS reads %b around a command, from %b to %b", status, old_status, new_status));
            end
          end
          next_drive();
          if (ar_fire) begin
            outstanding++;
            if (answered) axi_arvalid = 1'b0;
          end
          if (r_fire) outstanding--;
        end
        axi_rready = 1'b0;
      end
    join
    if (response !== expected_response) fail($sformatf("command %h answered %0d, expected %0d", command_word, response, expected_response));
    if (busy_reads == 0) fail($sformatf("no read of CMD_STATUS found command %h busy", command_word));
    if (stage != 2) fail($sformatf("CMD_STATUS never read %b after command %h", new_status, command_word));
  endtask

  task automatic cfg_resets_in_commands();
    logic [127:0] word;
    logic [127:0] back;
    word = '0;
    word[31:0] = $urandom;
    word[95:32] = {$urandom, $urandom};
    word[97:96] = STATE_TRACK;
    word[98] = $urandom_range(0, 1);
    word[126:112] = 15'($urandom_range(22, 16645));

    // a context write
    refuse_not_searching(SPARE_FLOW);
    for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), word[32 * i +: 32]);
    cfg_reset_in_command({15'd0, 1'b1, 5'd0, TARGET_CONTEXT, FIRMWARE_FLOW});
    first_access(REG_DATA0 + 16'd4, $urandom, 1'b1, REG_CMD_STATUS, 32'd0);
    read_word(FIRMWARE_FLOW, TARGET_CONTEXT, back);
    if (back !== word) fail($sformatf("context reads %h after rst_cfg_n during its write, written %h", back, word));

    // a resume command for the flow, now in TRACK, which would set bit 2
    cfg_reset_in_command({15'd0, 1'b1, 5'd0, TARGET_RESUME, FIRMWARE_FLOW});
    first_access(REG_DATA0 + 16'd4, $urandom, 1'b1, REG_CMD_STATUS, 32'd0);
    read_word(FIRMWARE_FLOW, TARGET_CONTEXT, back);
    if (back !== word) fail($sformatf("context reads %h after rst_cfg_n during a refused resume command, written %h", back, word));
    refuse_not_searching(FIRMWARE_FLOW);
  endtask

  task automatic run_resets();
    make_plain_traffic(14000, 8);
    cycle_limit = 60000;
    first_reset();
    traffic_limit = beat_count;
    full_rate_window = (out_ready_mode == 0);
    wait_cycles(50);
    for (int parity = 0; parity < 2; parity++) begin
      for (int read = 0; read < 2; read++) begin
        logic [15:0] address;
        address = read ? REG_CMD_STATUS : REG_ID;
        reset_case(1'b1, 1'b0, parity[0], 4, address);
        reset_case(1'b0, 1'b1, parity[0], 4, address);
        reset_case(1'b1, 1'b1, parity[0], 4, address);
      end
    end
    reset_case(1'b0, 1'b1, 1'b0, 7);
    for (int parity = 0; parity < 2; parity++) begin
      response_through_core_reset(1'b0, parity[0]);
      response_through_core_reset(1'b1, parity[0]);
    end
    for (int delay = 0; delay <= 4; delay++) begin
      command_cut_off(TARGET_KEY_LOW, delay);
      command_cut_off(TARGET_CONTEXT, delay);
    end

    // later cuts let some resume commands complete first, which then leave bit 2 set
    for (int delay = 0; delay <= 24; delay += (delay < 12) ? 1 : 4) command_cut_off(TARGET_RESUME, delay);
    cfg_resets_in_commands();
    driver_stop = 1'b1;
    wait_cycles(40);
    full_rate_window = 1'b0;
    while (expected_queue.size() != 0) next_drive();
    check_status_idle();
  endtask

  // streams of tracked records made by the bench
  localparam int STREAMS = 53;
  localparam int RACES = 24;
  localparam int STREAM_BYTES = 131072;
  localparam int STREAM_RECORDS = 4096;
  localparam int MODE_OFF = 0;
  localparam int MODE_TRACK = 1;
  localparam int MODE_DAMAGED = 2;
  localparam int MODE_SEARCH = 3;

  // a chain is freed at the header that would be its 2,047th after the anchor
  localparam int COUNT_LIMIT = 2047;

  logic [7:0]  stream_byte [STREAMS][STREAM_BYTES];
  int          record_start [STREAMS][STREAM_RECORDS];
  int          record_count [STREAMS];
  logic [7:0]  stream_flow [STREAMS];
  logic [31:0] stream_base [STREAMS];
  logic [63:0] stream_first_seq [STREAMS];
  bit          stream_tls13 [STREAMS];
  int          stream_mode [STREAMS];
  int          stream_resume_record [STREAMS];

  function automatic void open_stream(input int slot, input logic [7:0] flow, input bit tls13);
    stream_flow[slot] = flow;
    stream_tls13[slot] = tls13;
    stream_base[slot] = $urandom;
    stream_first_seq[slot] = {32'($urandom_range(0, 3)), 32'($urandom)};
    stream_mode[slot] = MODE_OFF;
  endfunction

  // one record of application data at an offset, its body random
  function automatic void put_record(input int slot, input int record, input int offset, input int length);
    record_start[slot][record] = offset;
    stream_byte[slot][offset] = 8'h17;
    stream_byte[slot][offset + 1] = 8'h03;
    stream_byte[slot][offset + 2] = 8'h03;
    stream_byte[slot][offset + 3] = 8'(length >> 8);
    stream_byte[slot][offset + 4] = 8'(length);
    for (int b = 5; b < length + 5; b++) stream_byte[slot][offset + b] = 8'($urandom);
    record_start[slot][record + 1] = offset + length + 5;
    record_count[slot] = record + 1;
  endfunction

  // records of random length, the last one ending the stream
  function automatic void build_stream(input int slot, input logic [7:0] flow, input bit tls13, input int records,
                                       input int shortest, input int longest);
    int offset;
    offset = 0;
    open_stream(slot, flow, tls13);
    for (int r = 0; r < records; r++) begin
      int length;
      length = $urandom_range(shortest, longest);
      put_record(slot, r, offset, length);
      offset += length + 5;
    end
  endfunction

  // the record that holds an offset, by bisection over the record starts
  function automatic int record_of(input int slot, input int offset);
    int low;
    int high;
    low = 0;
    high = record_count[slot];
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (record_start[slot][middle] <= offset) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic void stream_truth(input int slot, input int index, input int offset, input int bytes);
    int r;
    int h;
    r = record_of(slot, offset);
    h = record_of(slot, offset + bytes - 1);
    if (h == r && record_start[slot][r] != offset) h = -1;
    else if (h != r) h = r + 1;
    else h = r;
    case (stream_mode[slot])
      MODE_OFF: clear_truth(index, CLASS_OFF);
      MODE_SEARCH: clear_truth(index, CLASS_DARK);
      default: begin
        clear_truth(index, CLASS_EXACT);
        t_known[index] = 1'b1;
        t_offset[index] = 15'(offset - record_start[slot][r]);
        t_seq[index] = stream_first_seq[slot] + 64'(r);
        if (h >= 0) begin
          t_header[index] = 1'b1;
          t_lane[index] = 4'(record_start[slot][h] - offset);
          t_header_seq[index] = stream_first_seq[slot] + 64'(h);
        end
        if (stream_mode[slot] == MODE_DAMAGED) begin
          int resume;
          resume = stream_resume_record[slot];
          if (record_start[slot][resume] >= offset + bytes) begin
            t_class[index] = byte'(CLASS_DARK);
            t_known[index] = 1'b0;
            t_header[index] = 1'b0;
            t_lane[index] = '0;
          end else begin
            t_known[index] = (h == r);
            t_resume[index] = 1'b1;
            stream_mode[slot] = MODE_TRACK;
          end
        end
      end
    endcase
  endfunction

  // one segment of a stream, beats of 16 bytes and a shorter last one
  function automatic int emit_segment(input int slot, input int from, input int to, input bit loss, input int gap_first = 0,
                                      input int gap_rest = 0);
    int position;
    int first_index;
    first_index = beat_count;
    position = from;
    while (position < to) begin
      int bytes;
      logic [127:0] data;
      bytes = (to - position < 16) ? to - position : 16;
      data = '0;
      for (int b = 0; b < bytes; b++) data[8 * b +: 8] = stream_byte[slot][position + b];
      beat_word[beat_count] = make_beat(8'(position == from ? gap_first : gap_rest), loss && position == from,
                                        position + bytes == to, stream_flow[slot], 5'(bytes),
                                        stream_base[slot] + 32'(position), data);
      stream_truth(slot, beat_count, position, bytes);
      beat_count++;
      position += bytes;
    end
    return first_index;
  endfunction

  // segments of random length from one offset to another
  function automatic void emit_range(input int slot, input int from, input int to, input int shortest = 40,
                                     input int longest = 140);
    int position;
    position = from;
    while (position < to) begin
      int length;
      length = $urandom_range(shortest, longest);
      if (position + length > to) length = to - position;
      void'(emit_segment(slot, position, position + length, 1'b0));
      position += length;
    end
  endfunction

  function automatic int beat_with(input int slot, input int first_index, input int offset);
    for (int i = first_index; i < beat_count; i++) begin
      int start;
      start = int'(beat_seq(i) - stream_base[slot]);
      if (beat_flow(i) == stream_flow[slot] && start <= offset && offset < start + int'(beat_bytes(i))) return i;
    end
    return -1;
  endfunction

  function automatic void expect_event(input logic [3:0] kind, input logic [7:0] flow, input logic [31:0] anchor,
                                       input int least, input int most);
    expected_event_word[expected_event_count] = {kind, flow, anchor, 8'(least), 8'(most)};
    expected_event_count++;
  endfunction

  function automatic void expect_resume(input logic [7:0] flow, input int loss_index, input logic [31:0] limit);
    deadline_word[deadline_count] = {4'd1, flow, 32'(loss_index), limit};
    deadline_count++;
  endfunction

  function automatic logic [127:0] track_word(input int slot, input int record);
    logic [127:0] word;
    word = '0;
    word[31:0] = stream_base[slot] + 32'(record_start[slot][record]);
    word[95:32] = stream_first_seq[slot] + 64'(record);
    word[97:96] = STATE_TRACK;
    word[98] = stream_tls13[slot];
    word[126:112] = 15'(record > 0 ? record_start[slot][record] - record_start[slot][record - 1] : 100);
    return word;
  endfunction

  function automatic logic [127:0] random_track_word();
    logic [127:0] word;
    word = '0;
    word[31:0] = $urandom;
    word[95:32] = {$urandom, $urandom};
    word[97:96] = STATE_TRACK;
    word[98] = $urandom_range(0, 1);
    word[111:104] = $urandom;
    word[126:112] = 15'($urandom_range(22, 16645));
    return word;
  endfunction

  task automatic program_keys(input int slot);
    command(stream_flow[slot], TARGET_KEY_LOW, 1'b1, {$urandom, $urandom, $urandom, $urandom});
    command(stream_flow[slot], TARGET_KEY_HIGH, 1'b1, {$urandom, $urandom, $urandom, $urandom});
    command(stream_flow[slot], TARGET_IV, 1'b1, {30'd0, 1'b0, stream_tls13[slot], $urandom, $urandom, $urandom});
    command(stream_flow[slot], TARGET_HASH, 1'b1, {$urandom, $urandom, $urandom, $urandom});
  endtask

  task automatic release_beats(input int index);
    traffic_limit = index;
    while (egress_beats < index && !finished) next_drive();
  endtask

  // a context word read back against the fields that the state defines
  task automatic check_context(input int slot, input string what, input logic [1:0] state, input int record,
                               input bit last_byte);
    logic [127:0] word;
    logic [127:0] expected;
    read_word(stream_flow[slot], TARGET_CONTEXT, word);
    expected = track_word(slot, record);
    if (word[31:0] !== expected[31:0] || word[95:32] !== expected[95:32] || word[98] !== expected[98] ||
        word[126:112] !== expected[126:112] || word[99] !== 1'b0 || word[127] !== 1'b0) begin
      fail($sformatf("%s: context word %h, expected next_hdr %h rec_seq %0d rec_len %0d", what, word, expected[31:0],
                     expected[95:32], expected[126:112]));
    end
    if (state == STATE_SEARCH ? (word[97:96] != STATE_SEARCH && word[97:96] != STATE_CHECK) : word[97:96] != state) begin
      fail($sformatf("%s: context state %0d", what, word[97:96]));
    end
    if (last_byte && word[111:104] !== stream_byte[slot][record_start[slot][record] - 1]) begin
      fail($sformatf("%s: straddle holds %h, the flow's last byte is %h", what, word[111:104], stream_byte[slot][record_start[slot][record] - 1]));
    end
  endtask

  // register map rules: unknown addresses, partial strobes, unknown targets, a resume with no held chain
  task automatic check_register_rules();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] command_status;
    value = $urandom;
    axi_write(REG_DATA0 + 16'd8, value);
    axi_write(REG_DATA0 + 16'd8, ~value, RESP_SLVERR, 4'h3);
    axi_read_check(REG_DATA0 + 16'd8, value);
    axi_read(16'h0040, data, RESP_SLVERR);
    if (data !== 32'd0) fail($sformatf("unlisted register reads %h", data));
    axi_write(16'h0040, value, RESP_SLVERR);
    axi_read(16'h0002, data, RESP_SLVERR);
    refuse_not_searching(8'd3);
    axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, 3'd6, 8'd3}, RESP_SLVERR);
    axi_read_check(REG_CMD, {15'd0, 1'b1, 5'd0, 3'd6, 8'd3});
    axi_read(REG_CMD_STATUS, command_status);
    if (command_status !== 32'd2) fail($sformatf("CMD_STATUS %h after a command to an unknown target", command_status));

    // resume registers read back as written
    for (int i = 0; i < 3; i++) begin
      value = $urandom;
      axi_write(REG_RESUME_POS + 16'(4 * i), value);
      axi_read_check(REG_RESUME_POS + 16'(4 * i), value);
    end
    axi_write(REG_RESUME_SEQ_HI, 32'd0);
    axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_RESUME, 8'd3}, RESP_SLVERR);
    axi_read_check(REG_CMD_STATUS, 32'd6);

    // a write to CMD without all four strobes changes neither CMD nor CMD_STATUS
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(REG_CMD, {15'd0, 1'b0, 5'd0, TARGET_CONTEXT, 8'd9}, RESP_SLVERR, 4'(strobe));
      axi_read_check(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_RESUME, 8'd3});
      axi_read_check(REG_CMD_STATUS, 32'd6);
    end

    // bit 2 reads 0 while a command is busy, and after it unless the command is a refused resume
    for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), 32'd0);
    status_around_command({15'd0, 1'b1, 5'd0, TARGET_CONTEXT, 8'd3}, RESP_OKAY, 3'b110, 3'b000);
    refuse_not_searching(8'd3);
    status_around_command({15'd0, 1'b1, 5'd0, TARGET_RESUME, 8'd3}, RESP_SLVERR, 3'b110, 3'b110);
    status_around_command({15'd0, 1'b0, 5'd0, TARGET_HASH, 8'd3}, RESP_OKAY, 3'b110, 3'b000);
    command(8'd3, TARGET_CONTEXT, 1'b1, 128'd0);
    axi_read(REG_CMD_STATUS, command_status);
    if (command_status !== 32'd0) fail($sformatf("CMD_STATUS %h after a command that answered OKAY", command_status));
  endtask

  // a write issued while a command runs waits for it, and the memory words read back
  task automatic check_command_order();
    logic [127:0] word;
    logic [127:0] back;
    logic [1:0] first_response;
    logic [1:0] second_response;
    word = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), word[32 * i +: 32]);
    fork
      begin
        bit aborted;
        axi_write_request(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_HASH, 8'd7}, 4'hF, aborted);
        axi_write_request(REG_DATA0, ~word[31:0], 4'hF, aborted);
      end
      begin
        bit aborted;
        axi_write_response(first_response, aborted);
        axi_write_response(second_response, aborted);
      end
    join
    if (first_response !== RESP_OKAY || second_response !== RESP_OKAY) fail("command and the write behind it not both OKAY");
    read_word(8'd7, TARGET_HASH, back);
    if (back !== word) fail($sformatf("hash subkey reads %h, written %h before a DATA0 write issued during the command", back, word));
    for (int target = 1; target <= 3; target++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      command(8'd7, 3'(target), 1'b1, word);
      read_word(8'd7, 3'(target), back);
      if (target == 3 ? back[97:0] !== word[97:0] : back !== word) fail($sformatf("target %0d word reads %h, written %h", target, back, word));
    end
  endtask

  task automatic run_review();
    int fw_first;
    int fw_track;
    int fw_off;
    int search_start;
    int loss_index;
    int mark;
    int split_end;
    int single_first;
    int single_end;
    int race_split [RACES];
    int race_done [RACES];
    logic [31:0] status;
    cycle_limit = 120000;
    beat_count = 0;
    deadline_count = 0;
    expected_event_count = 0;

    // DR-01: a joint reset of the minimum length, released on one edge, from power-up
    first_reset(4);
    check_slots();
    check_register_rules();
    check_command_order();

    // DR-03: firmware writes to a flow whose context is held in the pipeline
    build_stream(0, 8'd3, 1'b1, 40, 24, 90);
    emit_range(0, 0, record_start[0][12]);
    fw_first = beat_count;
    stream_mode[0] = MODE_TRACK;
    emit_range(0, record_start[0][12], record_start[0][30]);
    fw_track = beat_count;
    stream_mode[0] = MODE_OFF;
    emit_range(0, record_start[0][30], record_start[0][36]);
    fw_off = beat_count;

    // DR-08: a loss inside a record resumes at the known header; DR-07: a loss past it searches and keeps N
    build_stream(1, 8'd5, 1'b0, 160, 24, 70);
    stream_mode[1] = MODE_TRACK;
    emit_range(1, 0, record_start[1][10]);
    void'(emit_segment(1, record_start[1][10], record_start[1][10] + 8, 1'b0));
    stream_mode[1] = MODE_DAMAGED;
    stream_resume_record[1] = 11;
    loss_index = emit_segment(1, record_start[1][10] + 20, record_start[1][12] + 3, 1'b1);
    expect_resume(8'd5, loss_index, 32'(beat_with(1, loss_index, record_start[1][11])));
    expect_event(EVENT_RESUMED, 8'd5, 32'd0, 1, 1);
    emit_range(1, record_start[1][12] + 3, record_start[1][16] + 7);
    stream_mode[1] = MODE_SEARCH;
    search_start = record_start[1][19] + 13;
    loss_index = emit_segment(1, search_start, search_start + 40, 1'b1);
    mark = loss_index + 3;
    expect_resume(8'd5, loss_index, 32'hFFFFFFFF);
    expect_event(EVENT_EXHAUSTED, 8'd5, stream_base[1] + 32'(record_start[1][20]), 1, 1);
    for (int position = search_start + 40; position < record_start[1][80]; position += 48) begin
      void'(emit_segment(1, position, position + 48, 1'b0, 30, 30));
    end

    // DR-04: headers split after each of their first four bytes across segments, another flow between
    build_stream(2, 8'd9, 1'b1, 60, 17, 60);
    build_stream(3, 8'd11, 1'b1, 200, 40, 60);
    stream_mode[2] = MODE_TRACK;
    begin
      int position;
      int other;
      position = 0;
      other = 0;
      for (int k = 1; k <= 4; k++) begin
        int cut;
        cut = record_start[2][6 * k] + k;
        emit_range(2, position, cut, 17, 67);
        void'(emit_segment(3, other, other + 35, 1'b0));
        other += 35;
        position = cut;
      end
      // short last beats of one to three bytes
      for (int k = 1; k <= 3; k++) begin
        void'(emit_segment(2, position, position + 16 * k + k, 1'b0));
        void'(emit_segment(3, other, other + 20, 1'b0));
        other += 20;
        position += 16 * k + k;
      end
      emit_range(2, position, record_start[2][50], 17, 67);
      split_end = beat_count;
      emit_range(3, other, other + 6000);
    end

    // one-beat runs of two tracked flows, each a run that reads the memory at S0 and writes
    // the flow before it back
    build_stream(4, 8'd21, 1'b1, 320, 17, 60);
    build_stream(5, 8'd23, 1'b0, 320, 24, 60);
    stream_mode[4] = MODE_TRACK;
    stream_mode[5] = MODE_TRACK;
    single_first = beat_count;
    begin
      int position [2];
      position = '{0, 0};
      for (int k = 0; k < 2000 && position[k % 2] < record_start[4 + k % 2][300]; k++) begin
        int length;
        length = $urandom_range(6, 16);
        void'(emit_segment(4 + k % 2, position[k % 2], position[k % 2] + length, 1'b0));
        position[k % 2] += length;
      end
    end
    single_end = beat_count;

    // context writes to OFF racing the first beat of a run
    // Each run of flow 31 is one record, with a plain flow between so that it starts from the
    // memory word. The racing run may turn to OFF at any beat, so it is FREE.
    build_stream(6, 8'd31, 1'b1, 2 * RACES + 4, 33, 43);
    build_stream(7, 8'd33, 1'b0, 40, 300, 400);
    for (int k = 0; k < RACES; k++) begin
      int first;
      stream_mode[6] = MODE_TRACK;
      first = emit_segment(6, record_start[6][2 * k + 1], record_start[6][2 * k + 2], 1'b0);
      for (int i = first; i < beat_count; i++) t_class[i] = byte'(CLASS_FREE);
      void'(emit_segment(7, 128 * k, 128 * k + 64, 1'b0));
      race_split[k] = beat_count;
      stream_mode[6] = MODE_OFF;
      void'(emit_segment(6, record_start[6][2 * k + 2], record_start[6][2 * k + 3], 1'b0));
      void'(emit_segment(7, 128 * k + 64, 128 * k + 128, 1'b0));
      race_done[k] = beat_count;
    end

    // firmware write to the live flow, read back live, then OFF
    release_beats(fw_first);
    command(8'd3, TARGET_CONTEXT, 1'b1, track_word(0, 12));
    release_beats(fw_track);
    check_context(0, "flow held in the pipeline after tracking", STATE_TRACK, 30, 1'b1);
    command(8'd3, TARGET_CONTEXT, 1'b1, 128'd0);

    // tracked flow with its keys, losses inside and past the next header
    program_keys(1);
    command(8'd5, TARGET_CONTEXT, 1'b1, track_word(1, 0));
    release_beats(mark);
    check_context(1, "search after a loss past the next header", STATE_SEARCH, 17, 1'b0);

    // split headers
    command(8'd9, TARGET_CONTEXT, 1'b1, track_word(2, 0));
    release_beats(split_end);

    // A fetched request loses its write-back cycle to a read at S0 and is fetched again; each
    // context word of an idle flow must still be written and read back whole.
    full_rate_window = 1'b0;
    command(8'd21, TARGET_CONTEXT, 1'b1, track_word(4, 0));
    command(8'd23, TARGET_CONTEXT, 1'b1, track_word(5, 0));
    traffic_limit = single_end;
    while (driver_index < single_first && !finished) next_drive();
    for (int i = 0; i < 16; i++) begin
      logic [127:0] word;
      logic [127:0] back;
      word = random_track_word();
      command(8'd13, TARGET_CONTEXT, 1'b1, word);
      read_word(8'd13, TARGET_CONTEXT, back);
      if (back !== word) fail($sformatf("idle flow's context reads %h, written %h during one-beat runs", back, word));
    end
    if (driver_index >= single_end) note("the one-beat runs ended before the last context read");
    command(8'd13, TARGET_CONTEXT, 1'b1, 128'd0);

    // The run is released one cycle later in each race, so that one of them meets the write's
    // fetch with the run's first beat at S1.
    release_beats(single_end);
    command(8'd31, TARGET_CONTEXT, 1'b1, track_word(6, 1));
    for (int k = 0; k < RACES; k++) begin
      for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), 32'd0);
      fork
        axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_CONTEXT, 8'd31});
        begin
          wait_cycles(k);
          release_beats(race_split[k]);
        end
      join
      release_beats(race_done[k]);
      command(8'd31, TARGET_CONTEXT, 1'b1, track_word(6, 2 * k + 3));
    end

    // DR-02 and DR-01 in traffic: a command cut off, accesses after a clk_core reset and after both
    traffic_limit = beat_count;
    wait_cycles(200);
    command_cut_off(TARGET_KEY_LOW, 0);
    reset_case(1'b1, 1'b0, 1'b1);
    reset_case(1'b1, 1'b1, 1'b0);
    axi_read(REG_STATUS, status);

    // flow 5's held chain may be followed by relay chains that use up their checks too
    drain();
    expect_relays(1, 20);
    check_deadlines();
    check_events();
    check_status_idle();
  endtask

  // AES-128 and GHASH for records that the tag checker must accept
  logic [7:0]   sbox [256];
  logic [127:0] stream_key [STREAMS];
  logic [127:0] stream_iv [STREAMS];
  logic [127:0] stream_hash [STREAMS];

  function automatic logic [7:0] times_two(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [7:0] gf256_times(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = times_two(a);
    end
    return product;
  endfunction

  // inverse as x^254, then the affine map
  function automatic void fill_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] power;
      logic [7:0] inverse;
      power = 8'(x);
      inverse = 8'h01;
      for (int i = 1; i < 8; i++) begin
        power = gf256_times(power, power);
        inverse = gf256_times(inverse, power);
      end
      sbox[x] = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]} ^ {inverse[4:0], inverse[7:5]} ^
                {inverse[3:0], inverse[7:4]} ^ 8'h63;
    end
  endfunction

  function automatic logic [127:0] aes128(input logic [127:0] key, input logic [127:0] block);
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] round_key [16];
    logic [7:0] rcon;
    rcon = 8'h01;
    for (int i = 0; i < 16; i++) begin
      round_key[i] = key[8 * i +: 8];
      state[i] = block[8 * i +: 8] ^ round_key[i];
    end
    /*verilator unroll_disable*/
    for (int round = 1; round <= 10; round++) begin
      logic [7:0] word [4];
      word[0] = sbox[round_key[13]] ^ rcon;
      word[1] = sbox[round_key[14]];
      word[2] = sbox[round_key[15]];
      word[3] = sbox[round_key[12]];
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) round_key[4 * c + r] ^= (c == 0) ? word[r] : round_key[4 * (c - 1) + r];
      end
      rcon = times_two(rcon);
      for (int i = 0; i < 16; i++) shifted[i] = sbox[state[(i % 4) + 4 * ((i / 4 + i % 4) % 4)]];
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          logic [7:0] mixed;
          mixed = shifted[4 * c + r];
          if (round < 10) begin
            mixed = times_two(shifted[4 * c + r]) ^ times_two(shifted[4 * c + (r + 1) % 4]) ^ shifted[4 * c + (r + 1) % 4] ^
                    shifted[4 * c + (r + 2) % 4] ^ shifted[4 * c + (r + 3) % 4];
          end
          state[4 * c + r] = mixed ^ round_key[4 * c + r];
        end
      end
    end
    for (int i = 0; i < 16; i++) block[8 * i +: 8] = state[i];
    return block;
  endfunction

  // product in GCM's field, byte 0 of each block in bits 7:0
  function automatic logic [127:0] gf128_times(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] v;
    logic [127:0] z;
    for (int i = 0; i < 16; i++) v[127 - 8 * i -: 8] = y[8 * i +: 8];
    z = '0;
    for (int i = 0; i < 128; i++) begin
      if (x[8 * (i / 8) + 7 - i % 8]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'hE1, 120'd0}) : (v >> 1);
    end
    for (int i = 0; i < 16; i++) product[8 * i +: 8] = z[127 - 8 * i -: 8];
    return product;
  endfunction

  // the tag of one record under its true sequence number
  function automatic void seal_record(input int slot, input int record);
    logic [63:0] record_seq;
    logic [127:0] nonce;
    logic [127:0] text;
    logic [127:0] blocks [$];
    logic [127:0] cipher [2];
    logic [127:0] sum;
    int start;
    int length;
    int cipher_from;
    int cipher_bytes;
    int aad_bytes;
    record_seq = stream_first_seq[slot] + 64'(record);
    start = record_start[slot][record];
    length = record_start[slot][record + 1] - start - 5;
    nonce = {8'h01, 120'd0};
    text = '0;
    if (stream_tls13[slot]) begin
      for (int i = 0; i < 5; i++) text[8 * i +: 8] = stream_byte[slot][start + i];
      for (int i = 0; i < 12; i++) nonce[8 * i +: 8] = stream_iv[slot][8 * i +: 8] ^ (i < 4 ? 8'h00 : record_seq[8 * (11 - i) +: 8]);
      aad_bytes = 5;
      cipher_from = start + 5;
    end else begin
      for (int i = 0; i < 8; i++) text[8 * i +: 8] = record_seq[8 * (7 - i) +: 8];
      text[71:64] = stream_byte[slot][start];
      text[87:72] = 16'h0303;
      text[95:88] = 8'((length - 24) >> 8);
      text[103:96] = 8'(length - 24);
      for (int i = 0; i < 4; i++) nonce[8 * i +: 8] = stream_iv[slot][8 * i +: 8];
      for (int i = 0; i < 8; i++) nonce[8 * (4 + i) +: 8] = stream_byte[slot][start + 5 + i];
      aad_bytes = 13;
      cipher_from = start + 13;
    end
    cipher_bytes = start + 5 + length - 16 - cipher_from;

    // GHASH blocks: the AAD, the ciphertext and the lengths in bits
    blocks.push_back(text);
    for (int b = 0; b < cipher_bytes; b += 16) begin
      text = '0;
      for (int i = 0; i < 16 && b + i < cipher_bytes; i++) text[8 * i +: 8] = stream_byte[slot][cipher_from + b + i];
      blocks.push_back(text);
    end
    for (int i = 0; i < 8; i++) begin
      text[8 * i +: 8] = 8'((64'(aad_bytes) * 8) >> (8 * (7 - i)));
      text[8 * (8 + i) +: 8] = 8'((64'(cipher_bytes) * 8) >> (8 * (7 - i)));
    end
    blocks.push_back(text);

    // hash subkey and tag mask
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) cipher[k] = aes128(stream_key[slot], k == 0 ? 128'd0 : nonce);
    stream_hash[slot] = cipher[0];
    sum = '0;
    foreach (blocks[i]) sum = gf128_times(sum ^ blocks[i], stream_hash[slot]);
    sum ^= cipher[1];
    for (int i = 0; i < 16; i++) stream_byte[slot][start + 5 + length - 16 + i] = sum[8 * i +: 8];
  endfunction

  // a key and IV of the stream's own, and every tag under them
  function automatic void seal_stream(input int slot);
    stream_key[slot] = {$urandom, $urandom, $urandom, $urandom};
    stream_iv[slot] = {32'd0, $urandom, $urandom, $urandom};
    for (int r = 0; r < record_count[slot]; r++) seal_record(slot, r);
  endfunction

  task automatic program_sealed_keys(input int slot);
    command(stream_flow[slot], TARGET_KEY_LOW, 1'b1, stream_key[slot]);
    command(stream_flow[slot], TARGET_IV, 1'b1, {30'd0, 1'b0, stream_tls13[slot], stream_iv[slot][95:0]});
    command(stream_flow[slot], TARGET_HASH, 1'b1, stream_hash[slot]);
  endtask

  // Tests of interface rules, each on flows of its own. Their loops carry
  // unroll_disable, since Verilator copies the body of every loop it unrolls and its build of the
  // testbench would grow several times over.
  localparam int TEST_CORE_RESET = 1;
  localparam int TEST_SPLIT_TYPE = 2;
  localparam int TEST_BUSY_REQUEST = 3;
  localparam int TEST_LONG_COUNT = 4;
  localparam int TEST_FALSE_HEADER = 5;
  localparam int TEST_LIVE_WRITE = 6;
  localparam int TEST_LIVE_VERSION = 7;
  localparam int TEST_RESUME_ON_HEADER = 8;
  localparam int TEST_WRITE_BACK = 9;
  localparam int TEST_COUNT_LIMIT = 10;
  localparam int TEST_LATE_ANSWER = 11;
  localparam int TEST_RELAY_PATTERN = 12;
  localparam int ANSWER_BOUND = 300;

  // a check's result is applied within this many cycles after its record's last byte
  localparam int RESULT_WAIT = 700;

  function automatic void begin_test(input int test);
    active_test = test;
    fail_prefix = {test_label[test], ": "};
    phase_start = errors - claimed;
    more_prints();
  endfunction

  function automatic void end_test();
    test_errors[active_test] += errors - claimed - phase_start;
    fail_prefix = "";
    active_test = 0;
  endfunction

  // firmware steps go through one process, so that each kind of access is built once
  localparam int STEP_CONTEXT_WRITE = 0;
  localparam int STEP_CONTEXT_READ = 1;
  localparam int STEP_KEYS = 2;
  localparam int STEP_SEALED_KEYS = 3;
  localparam int STEP_RESUME = 4;
  localparam int STEP_READ = 5;
  localparam int STEP_TIMED_WRITE = 6;
  localparam int STEP_STAGE = 7;
  localparam int STEP_PROMPT_WRITE = 8;

  bit           step_waiting = 1'b0;
  int           step_kind;
  logic [7:0]   step_flow;
  logic [15:0]  step_address;
  logic [127:0] step_word;
  logic [1:0]   step_expected;
  int           step_slot;
  int           step_traffic_end;
  string        step_what;

  task automatic firmware_steps();
    forever begin
      while (!step_waiting) next_drive();
      case (step_kind)
        STEP_CONTEXT_WRITE: command(step_flow, TARGET_CONTEXT, 1'b1, step_word);
        STEP_CONTEXT_READ: read_word(step_flow, TARGET_CONTEXT, step_word);
        STEP_KEYS: program_keys(step_slot);
        STEP_SEALED_KEYS: program_sealed_keys(step_slot);
        STEP_RESUME: resume_command(step_flow, step_word[31:0], step_word[95:32], step_expected);
        STEP_READ: axi_read_check(step_address, step_word[31:0]);
        STEP_STAGE: for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), step_word[32 * i +: 32]);
        // valid at once on both channels, so that the write's handshake falls on a known clk_cfg edge
        STEP_PROMPT_WRITE: axi_write(step_address, step_word[31:0], step_expected, 4'hF, 1'b1);
        default: timed_write(step_address, step_word[31:0], step_expected, step_traffic_end, step_what);
      endcase
      step_waiting = 1'b0;
    end
  endtask

  task automatic firmware(input int kind, input logic [7:0] flow, input logic [127:0] word,
                          input logic [1:0] expected = RESP_OKAY, input logic [15:0] address = '0);
    step_kind = kind;
    step_flow = flow;
    step_word = word;
    step_expected = expected;
    step_address = address;
    step_waiting = 1'b1;
    while (step_waiting) next_drive();
  endtask

  logic [31:0] plain_next [256];
  bit          plain_open [256];

  // one segment of a flow in OFF
  function automatic void emit_plain(input logic [7:0] flow, input int bytes);
    int done;
    if (!plain_open[flow]) begin
      plain_next[flow] = $urandom;
      plain_open[flow] = 1'b1;
    end
    done = 0;
    while (done < bytes) begin
      logic [127:0] data;
      int count;
      count = (bytes - done < 16) ? bytes - done : 16;
      data = '0;
      for (int b = 0; b < count; b++) data[8 * b +: 8] = 8'($urandom);
      beat_word[beat_count] = make_beat(8'd0, 1'b0, done + count == bytes, flow, 5'(count), plain_next[flow], data);
      clear_truth(beat_count, CLASS_OFF);
      plain_next[flow] += 32'(count);
      done += count;
      beat_count++;
    end
  endfunction

  // records of the given lengths
  function automatic void lay_stream(input int slot, input logic [7:0] flow, input bit tls13, input int lengths [$]);
    int offset;
    offset = 0;
    open_stream(slot, flow, tls13);
    foreach (lengths[r]) begin
      put_record(slot, r, offset, lengths[r]);
      offset += lengths[r] + 5;
    end
  endfunction

  function automatic void add_lengths(ref int lengths [$], input int count, input int shortest, input int longest);
    repeat (count) lengths.push_back($urandom_range(shortest, longest));
  endfunction

  // the emitted beats of a stream from an index on may resume anywhere
  function automatic void mark_free(input int slot, input int first_index);
    for (int i = first_index; i < beat_count; i++) begin
      if (beat_flow(i) == stream_flow[slot]) t_class[i] = byte'(CLASS_FREE);
    end
  endfunction

  // true sequence less the estimate, for a chain anchored at record anchor with N at record known
  function automatic int estimate_error(input int slot, input int known, input int anchor, input int anchor_position);
    int lost;
    int last_length;
    lost = anchor_position - record_start[slot][known];
    last_length = record_start[slot][known] - record_start[slot][known - 1];
    return anchor - known - lost / last_length;
  endfunction

  function automatic int record_at(input int slot, input logic [31:0] position);
    int r;
    r = record_of(slot, int'(position - stream_base[slot]));
    return (stream_base[slot] + 32'(record_start[slot][r]) == position) ? r : -1;
  endfunction

  function automatic logic [31:0] position_of(input int slot, input int record);
    return stream_base[slot] + 32'(record_start[slot][record]);
  endfunction

  // every beat below index offered, and every beat taken out, counting beats lost at resets
  task automatic settle(input int index);
    traffic_limit = index;
    while ((sent_count < index || expected_queue.size() != 0) && !finished) next_drive();
  endtask

  task automatic resume_command(input logic [7:0] flow, input logic [31:0] position, input logic [63:0] record_seq,
                                input logic [1:0] expected);
    axi_write(REG_RESUME_POS, position);
    axi_write(REG_RESUME_SEQ_LO, record_seq[31:0]);
    axi_write(REG_RESUME_SEQ_HI, record_seq[63:32]);
    command(flow, TARGET_RESUME, 1'b1, '0, expected);
  endtask

  function automatic bit event_seen(input logic [3:0] kind, input logic [7:0] flow, input logic [31:0] anchor);
    for (int e = 0; e < event_count; e++) begin
      if (event_type[e] == kind && event_flow[e] == flow && event_anchor[e] == anchor) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Held chains of a flow after its first one, in the order of their events. Each is a relay, or a
  // chain begun after a count limit, anchored at a record start after the chain held before it. A
  // chain's slot is freed at its 2,047th header, so fewer than SLOTS chains held before one may lie
  // within 2,047 records of its anchor.
  function automatic void expect_relays(input int slot, input int anchor);
    int anchors [$];
    logic [7:0] flow;
    flow = stream_flow[slot];
    anchors.push_back(anchor);
    blame_begin(flow);
    for (int e = 0; e < event_count; e++) begin
      int r;
      int alive;
      if (event_type[e] != EVENT_EXHAUSTED || event_flow[e] != flow || event_anchor[e] == position_of(slot, anchor)) continue;
      expect_event(EVENT_EXHAUSTED, flow, event_anchor[e], 1, 1);
      r = record_at(slot, event_anchor[e]);
      if (r < 0) begin
        fail($sformatf("flow %0d held a chain after record %0d anchored at %0d, which is no record start", flow,
                       anchors[$], event_anchor[e]));
        continue;
      end
      alive = 0;
      foreach (anchors[k]) if (r - anchors[k] <= COUNT_LIMIT) alive++;
      if (r <= anchors[$]) begin
        fail($sformatf("flow %0d held a chain anchored at record %0d after one anchored at record %0d", flow, r, anchors[$]));
      end else if (alive >= SLOTS) begin
        fail($sformatf("flow %0d held a chain anchored at record %0d with %0d chains held in the %0d records before it, on %0d slots",
                       flow, r, alive, COUNT_LIMIT, SLOTS));
      end else begin
        note($sformatf("flow %0d held a chain anchored at record %0d", flow, r));
      end
      anchors.push_back(r);
    end
    blame_end();
  endfunction

  // core_reset: the ports in the cycles after the first edge that samples rst_core_n low, held 4 cycles
  int reset_first;
  int reset_buffer;
  int reset_event_first;
  int reset_event_end;

  function automatic void build_core_reset();
    int loss_index;
    reset_first = beat_count;
    for (int i = 0; i < 160; i++) emit_plain(8'(40 + i % 4), 16);
    reset_buffer = beat_count;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) emit_plain(8'(40 + i % 4), 48);
    reset_event_first = beat_count;
    build_stream(0, 8'd44, 1'b1, 30, 24, 90);
    stream_mode[0] = MODE_TRACK;
    emit_range(0, 0, record_start[0][10]);
    void'(emit_segment(0, record_start[0][10], record_start[0][10] + 8, 1'b0));
    stream_mode[0] = MODE_DAMAGED;
    stream_resume_record[0] = 11;
    loss_index = emit_segment(0, record_start[0][10] + 20, record_start[0][12] + 3, 1'b1);
    expect_resume(8'd44, loss_index, 32'(beat_with(0, loss_index, record_start[0][11])));
    reset_event_end = beat_count;
    for (int f = 40; f <= 44; f++) flow_test[f] = TEST_CORE_RESET;
  endfunction

  task automatic test_core_reset();
    int index;
    begin_test(TEST_CORE_RESET);
    index = reset_first;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 6; trial++) begin
      string what;
      if (trial < 4) begin
        // in_valid held high with one-beat segments, rst_core_n falling 1 to 4 cycles after it rose
        settle(index);
        wait_cycles(10);
        traffic_limit = index + 40;
        do next_sample(); while (in_valid !== 1'b1);
        repeat (trial + 1) next_drive();
        what = $sformatf("one-beat segments, rst_core_n low %0d cycles after in_valid rose", trial + 1);
        index += 40;
      end else if (trial == 4) begin
        settle(reset_buffer);
        out_ready_hold = 1'b1;
        traffic_limit = reset_event_first;
        for (int k = 0; k < 100 && !(out_valid === 1'b1 && expected_queue.size() >= 6); k++) next_sample();
        if (out_valid !== 1'b1 || expected_queue.size() < 6) fail("the egress buffer did not fill with out_ready low");
        next_drive();
        what = "beats in the egress buffer with out_ready low";
      end else begin
        settle(reset_event_first);
        firmware(STEP_CONTEXT_WRITE, 8'd44, track_word(0, 0));
        evt_ready_hold = 1'b1;
        settle(reset_event_end);
        for (int k = 0; k < 2000 && evt_valid !== 1'b1; k++) next_drive();
        if (evt_valid !== 1'b1) fail("no resume event waiting before the reset");
        what = "an event waiting with evt_ready low";
      end

      rst_core_n = 1'b0;
      for (int k = 0; k < 5; k++) begin
        next_sample();
        if (k > 0 && {in_ready, out_valid, evt_valid} !== 3'b000) begin
          string taken;
          taken = (in_ready === 1'b1 && in_valid) ? ", so a beat is taken" : "";
          fail($sformatf("%s: in_ready %b out_valid %b evt_valid %b before edge e+%0d, where edge e first sampled rst_core_n low%s",
                         what, in_ready, out_valid, evt_valid, k, taken));
        end
        next_drive();
        if (k == 3) rst_core_n = 1'b1;
      end
      wait_core_ready();
      out_ready_hold = 1'b0;
      evt_ready_hold = 1'b0;
    end
    settle(reset_event_end);
    end_test();
  endtask

  // live_write: the straddle of a flow last through the pipeline after a context write
  localparam int LIVE_FLOWS = 6;
  int live_stop [LIVE_FLOWS];
  int live_end [LIVE_FLOWS];
  logic [127:0] live_word [LIVE_FLOWS];
  logic [7:0] live_byte [LIVE_FLOWS];

  function automatic void build_live_write();
    /*verilator unroll_disable*/
    for (int i = 0; i < LIVE_FLOWS; i++) begin
      int slot;
      int split;
      slot = 1 + i;
      split = 1 + i % 3;
      build_stream(slot, 8'(60 + i), 1'b1, 12, 40, 120);
      flow_test[60 + i] = TEST_LIVE_WRITE;

      // tracked into record 4, a loss into record 6, and a stop after the first bytes of header 8
      stream_mode[slot] = MODE_TRACK;
      emit_range(slot, 0, record_start[slot][4] + 10);
      stream_mode[slot] = MODE_SEARCH;
      // the byte before header 8 is no version byte, so that no earlier start matches with it
      stream_byte[slot][record_start[slot][8] - 1] = 8'h5A;
      void'(emit_segment(slot, record_start[slot][6] + 7, record_start[slot][8] + split, 1'b1));
      live_stop[i] = beat_count;
      if (i >= 3) emit_plain(8'd66, 16);
      void'(emit_segment(slot, record_start[slot][8] + split, record_start[slot][8] + split + 1, 1'b0));
      live_end[i] = beat_count;
      live_byte[i] = stream_byte[slot][record_start[slot][8] + split];
      live_word[i] = track_word(slot, 5);
      live_word[i][97:96] = STATE_SEARCH;
      live_word[i][111:100] = 12'h550;
    end
    flow_test[66] = TEST_LIVE_WRITE;
  endfunction

  task automatic test_live_write();
    begin_test(TEST_LIVE_WRITE);
    /*verilator unroll_disable*/
    for (int i = 0; i < LIVE_FLOWS; i++) begin
      logic [127:0] expected;
      firmware(STEP_CONTEXT_WRITE, stream_flow[1 + i], track_word(1 + i, 0));
      settle(live_stop[i]);
      firmware(STEP_CONTEXT_WRITE, stream_flow[1 + i], live_word[i]);
      settle(live_end[i]);
      firmware(STEP_CONTEXT_READ, stream_flow[1 + i], '0);
      expected = live_word[i];
      expected[111:100] = {live_byte[i], 4'h0};
      if (step_word !== expected) begin
        string order;
        order = (i >= 3) ? "after another flow's beat" : "next";
        fail($sformatf("flow %0d stopped %0d bytes into a header, straddle written as 550, one byte %h %s: context reads %h with straddle %h, expected %h with straddle %h",
                       stream_flow[1 + i], 1 + i % 3, live_byte[i], order, step_word, step_word[111:100], expected,
                       expected[111:100]));
      end
    end
    end_test();
  endtask

  // live_version: the header rule of a run after a context write that changes tls13
  localparam int VERSION_FLOWS = 8;
  int version_stop [VERSION_FLOWS];
  int version_end [VERSION_FLOWS];
  bit version_between [VERSION_FLOWS];
  logic [11:0] version_written [VERSION_FLOWS];
  logic [11:0] version_straddle [VERSION_FLOWS];
  bit version_three [VERSION_FLOWS];

  function automatic void build_live_version();
    /*verilator unroll_disable*/
    for (int i = 0; i < VERSION_FLOWS; i++) begin
      int slot;
      int lengths [$];
      int stop;
      int finish;
      bit three;
      bit tls13_after;
      slot = 25 + i;
      three = (i % 2 == 1);
      version_three[i] = three;
      tls13_after = (i < 4);
      version_between[i] = ((i / 2) % 2 == 1);
      version_written[i] = (i % 4 == 1 || i % 4 == 2) ? 12'h550 : 12'h5A0;
      add_lengths(lengths, 4, 40, 120);
      lengths.push_back(200);
      add_lengths(lengths, 3, 40, 120);
      lay_stream(slot, 8'(130 + i), !tls13_after, lengths);
      flow_test[130 + i] = TEST_LIVE_VERSION;

      // tracked into record 2, then a loss into the body of record 4
      stream_mode[slot] = MODE_TRACK;
      emit_range(slot, 0, record_start[slot][2] + 10);
      stream_mode[slot] = MODE_SEARCH;
      stop = record_start[slot][4] + 70;
      // three bytes of 0x5A end the segment, so that the straddle reads 0x5A0 under either rule
      for (int b = stop - 3; b < stop; b++) stream_byte[slot][b] = 8'h5A;
      void'(emit_segment(slot, record_start[slot][4] + 20, stop, 1'b1));
      version_stop[i] = beat_count;
      if (version_between[i]) emit_plain(8'd138, 16);

      // the pattern alone, or at the end of 17 bytes so that its last byte is a beat of its own
      finish = stop + ((i % 4 == 0 || i % 4 == 3) ? 17 : three ? 3 : 2);
      if (three) begin
        stream_byte[slot][finish - 3] = 8'h15;
        stream_byte[slot][finish - 2] = 8'h03;
      end else begin
        stream_byte[slot][finish - 2] = 8'h16;
      end
      stream_byte[slot][finish - 1] = 8'h03;
      void'(emit_segment(slot, stop, finish, 1'b0));
      version_end[i] = beat_count;
      if (tls13_after) version_straddle[i] = 12'h030;
      else version_straddle[i] = three ? 12'h154 : 12'h162;
    end
    flow_test[138] = TEST_LIVE_VERSION;
  endfunction

  task automatic test_live_version();
    begin_test(TEST_LIVE_VERSION);
    /*verilator unroll_disable*/
    for (int i = 0; i < VERSION_FLOWS; i++) begin
      int slot;
      logic [127:0] word;
      logic [127:0] expected;
      string change;
      string pattern;
      string order;
      slot = 25 + i;
      firmware(STEP_CONTEXT_WRITE, stream_flow[slot], track_word(slot, 0));
      settle(version_stop[i]);

      // read in SEARCH, written back with the other version
      firmware(STEP_CONTEXT_READ, stream_flow[slot], '0);
      expected = track_word(slot, 3);
      expected[97:96] = STATE_SEARCH;
      expected[111:100] = 12'h5A0;
      if (step_word !== expected) begin
        fail($sformatf("flow %0d after its loss: context reads %h, expected %h", stream_flow[slot], step_word, expected));
      end
      word = step_word;
      word[98] = !stream_tls13[slot];
      word[111:100] = version_written[i];
      firmware(STEP_CONTEXT_WRITE, stream_flow[slot], word);
      settle(version_end[i]);

      firmware(STEP_CONTEXT_READ, stream_flow[slot], '0);
      expected = word;
      expected[111:100] = version_straddle[i];
      if (step_word !== expected) begin
        change = stream_tls13[slot] ? "TLS 1.3 written as TLS 1.2" : "TLS 1.2 written as TLS 1.3";
        pattern = version_three[i] ? "15 03 03" : "16 03";
        order = version_between[i] ? "after another flow's beat" : "next";
        fail($sformatf("flow %0d in SEARCH, %s with straddle %h, bytes %s %s: context reads %h with straddle %h, expected %h with straddle %h",
                       stream_flow[slot], change, version_written[i], pattern, order, step_word, step_word[111:100],
                       expected, expected[111:100]));
      end
    end
    end_test();
  endtask

  // split_type: a TLS 1.2 header of type 0x14 to 0x16 split across beats, the first record checked
  localparam int SPLIT_FLOWS = 10;
  int split_end [SPLIT_FLOWS];

  function automatic void build_split_type();
    /*verilator unroll_disable*/
    for (int i = 0; i < SPLIT_FLOWS; i++) begin
      int slot;
      int split;
      int cut;
      int loss_index;
      int resume_index;
      int error;
      slot = 7 + i;
      split = (i < 9) ? 2 + i % 3 : 3;
      build_stream(slot, 8'(70 + i), 1'b0, 20, 40, 52);
      flow_test[70 + i] = TEST_SPLIT_TYPE;

      // the last flow is a control of type 0x17
      stream_byte[slot][record_start[slot][12]] = (i < 9) ? 8'(8'h14 + i / 3) : 8'h17;
      seal_stream(slot);
      error = estimate_error(slot, 4, 10, record_start[slot][10]);
      if (error < -3 || error > 4) fail($sformatf("split_type flow %0d: the true sequence lies outside window 0", 70 + i));

      // N at record 4, a loss into record 9, and a chain anchored at record 10 and checked at record 12;
      // six records lost keep the later windows, clamped at N, clear of the truth
      stream_mode[slot] = MODE_TRACK;
      emit_range(slot, 0, record_start[slot][3] + 10);
      stream_mode[slot] = MODE_SEARCH;
      cut = record_start[slot][12] + split - 32;
      loss_index = emit_segment(slot, record_start[slot][9] + 7, cut, 1'b1);
      void'(emit_segment(slot, cut, record_start[slot][13], 1'b0));

      // the result is applied before header 13, the resume point, arrives
      stream_mode[slot] = MODE_DAMAGED;
      stream_resume_record[slot] = 13;
      resume_index = emit_segment(slot, record_start[slot][13], record_start[slot][14], 1'b0, 400);
      for (int r = 14; r < 18; r++) void'(emit_segment(slot, record_start[slot][r], record_start[slot][r + 1], 1'b0, 150));
      split_end[i] = beat_count;
      expect_resume(8'(70 + i), loss_index, 32'(resume_index));
      expect_event(EVENT_RESUMED, 8'(70 + i), 32'd0, 1, 1);
    end
  endfunction

  task automatic test_split_type();
    begin_test(TEST_SPLIT_TYPE);
    /*verilator unroll_disable*/
    for (int i = 0; i < SPLIT_FLOWS; i++) begin
      step_slot = 7 + i;
      firmware(STEP_SEALED_KEYS, stream_flow[7 + i], '0);
      firmware(STEP_CONTEXT_WRITE, stream_flow[7 + i], track_word(7 + i, 0));
      settle(split_end[i]);
    end
    end_test();
  endtask

  // busy_request: firmware writes answer while short segments of four flows alternate
  localparam int BUSY_PHASES = 3;
  localparam int BUSY_BEATS = 3000;
  int busy_first [BUSY_PHASES];
  int busy_end [BUSY_PHASES];
  int busy_size [BUSY_PHASES] = '{48, 16, 32};

  function automatic void build_busy_request();
    int position [2];
    build_stream(17, 8'd90, 1'b1, 1000, 17, 60);
    build_stream(18, 8'd91, 1'b0, 1000, 24, 60);
    stream_mode[17] = MODE_TRACK;
    stream_mode[18] = MODE_TRACK;
    position = '{0, 0};
    /*verilator unroll_disable*/
    for (int phase = 0; phase < BUSY_PHASES; phase++) begin
      int size;
      int turn;
      size = busy_size[phase];
      busy_first[phase] = beat_count;
      turn = 0;
      while (beat_count - busy_first[phase] < BUSY_BEATS) begin
        if (turn % 2 == 0) begin
          void'(emit_segment(17 + turn % 4 / 2, position[turn % 4 / 2], position[turn % 4 / 2] + size, 1'b0));
          position[turn % 4 / 2] += size;
        end else begin
          emit_plain(8'(92 + turn % 4 / 2), size);
        end
        turn++;
      end
      busy_end[phase] = beat_count;
    end
    if (position[0] > record_start[17][record_count[17]] || position[1] > record_start[18][record_count[18]]) begin
      fail("busy_request: the tracked streams are shorter than the traffic");
    end
    for (int f = 90; f <= 94; f++) flow_test[f] = TEST_BUSY_REQUEST;
  endfunction

  // a write answered within the bound while the traffic runs; past it the traffic pauses, so
  // that the write can end and the run go on
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                             input int traffic_end, input string what);
    longint start;
    bit aborted;
    logic [1:0] response;
    start = cycle;
    axi_write_request(address, data, 4'hF, aborted);
    while (!aborted && axi_bvalid !== 1'b1 && cycle - start < ANSWER_BOUND) next_drive();
    if (axi_bvalid !== 1'b1) begin
      fail($sformatf("%s: no answer %0d cycles after the write to %h began, with segments streaming", what, cycle - start, address));
      driver_stop = 1'b1;
    end else if (driver_index >= traffic_end) begin
      fail($sformatf("%s: the segments ended before the write to %h was answered, so the bound went untested", what, address));
    end
    if (!aborted) axi_write_response(response, aborted);
    driver_stop = 1'b0;
    if (aborted) fail($sformatf("%s: write to %h cut off", what, address));
    else if (response !== expected) fail($sformatf("%s: write to %h answered %0d, expected %0d", what, address, response, expected));
  endtask

  task automatic test_busy_request();
    begin_test(TEST_BUSY_REQUEST);
    firmware(STEP_CONTEXT_WRITE, 8'd90, track_word(17, 0));
    firmware(STEP_CONTEXT_WRITE, 8'd91, track_word(18, 0));
    /*verilator unroll_disable*/
    for (int phase = 0; phase < BUSY_PHASES; phase++) begin
      logic [127:0] word;
      logic [15:0] addresses [12];
      logic [31:0] values [12];
      logic [1:0] answers [12];
      bit timed [12];
      string names [12];
      word = random_track_word();

      // the staged word, a context write to flow 94, which sends nothing, a resume command for a flow
      // in OFF, and a context read, each write timed; then the word read back
      for (int i = 0; i < 4; i++) begin
        addresses[i] = REG_DATA0 + 16'(4 * i);
        values[i] = word[32 * i +: 32];
        answers[i] = RESP_OKAY;
        names[i] = $sformatf("DATA%0d write", i);
        timed[i] = 1'b1;
        addresses[8 + i] = REG_DATA0 + 16'(4 * i);
        values[8 + i] = word[32 * i +: 32];
        timed[8 + i] = 1'b0;
      end
      addresses[4] = REG_CMD;
      values[4] = {15'd0, 1'b1, 5'd0, TARGET_CONTEXT, 8'd94};
      answers[4] = RESP_OKAY;
      names[4] = "context write";
      timed[4] = 1'b1;
      addresses[5] = REG_CMD;
      values[5] = {15'd0, 1'b1, 5'd0, TARGET_RESUME, SPARE_FLOW};
      answers[5] = RESP_SLVERR;
      names[5] = "resume command for a flow in OFF";
      timed[5] = 1'b1;
      addresses[6] = REG_CMD_STATUS;
      values[6] = 32'd6;
      timed[6] = 1'b0;
      addresses[7] = REG_CMD;
      values[7] = {15'd0, 1'b0, 5'd0, TARGET_CONTEXT, 8'd94};
      answers[7] = RESP_OKAY;
      names[7] = "context read";
      timed[7] = 1'b1;

      traffic_limit = busy_end[phase];
      while (driver_index < busy_first[phase] + 40 && !finished) next_drive();
      step_traffic_end = busy_end[phase];
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++) begin
        if (timed[i]) step_what = $sformatf("segments of %0d bytes, %s", busy_size[phase], names[i]);
        firmware(timed[i] ? STEP_TIMED_WRITE : STEP_READ, 8'd0, 128'(values[i]), answers[i], addresses[i]);
      end
      settle(busy_end[phase]);
    end
    end_test();
  endtask

  // long_count: chains of more than 255 records, resumed by command or checked
  int count_held [2];
  int count_stop [2];
  int count_end [2];
  int count_anchor [2];
  int count_resume [2];
  int refused_end;

  // tracked through a long record, then a loss over short ones, so that no window holds the truth
  function automatic void build_held_chain(input int which, input int slot, input logic [7:0] flow, input int lost,
                                           input int later, input int longest);
    int lengths [$];
    int loss_index;
    int anchor;
    add_lengths(lengths, 6, 17, longest);
    lengths.push_back(595);
    add_lengths(lengths, lost + 40 + later + 21, 17, longest);
    lay_stream(slot, flow, 1'b1, lengths);
    flow_test[flow] = TEST_LONG_COUNT;
    anchor = 7 + lost;
    count_anchor[which] = anchor;
    count_resume[which] = anchor + 40 + later;
    if (estimate_error(slot, 7, anchor, record_start[slot][anchor]) <= 20) fail($sformatf("long_count flow %0d: the truth lies in a window", flow));
    stream_mode[slot] = MODE_TRACK;
    emit_range(slot, 0, record_start[slot][6] + 100);
    stream_mode[slot] = MODE_SEARCH;

    // slowly, so that the chain uses up its checks, then fast up to the resume point
    loss_index = emit_segment(slot, record_start[slot][anchor - 1] + 5, record_start[slot][anchor + 1], 1'b1);
    for (int r = anchor + 1; r < anchor + 40; r++) void'(emit_segment(slot, record_start[slot][r], record_start[slot][r + 1], 1'b0, 150));
    count_held[which] = beat_count;
    emit_range(slot, record_start[slot][anchor + 40], record_start[slot][count_resume[which]]);
    count_stop[which] = beat_count;
    expect_event(EVENT_EXHAUSTED, flow, position_of(slot, anchor), 1, 1);
    if (which == 0) begin
      stream_mode[slot] = MODE_DAMAGED;
      stream_resume_record[slot] = count_resume[which];
      emit_range(slot, record_start[slot][count_resume[which]], record_start[slot][count_resume[which] + 20]);
      expect_resume(flow, loss_index, 32'(beat_with(slot, count_stop[which], record_start[slot][count_resume[which]])));
      expect_event(EVENT_RESUMED, flow, 32'd0, 1, 1);
    end
    count_end[which] = beat_count;
  endfunction

  // one flow's check holds the checker through a long record while another's chain is refused
  function automatic void build_refused_chain();
    int lengths [$];
    int loss_index;
    int held_position;
    int next_position;
    int refused_record;
    int error;

    add_lengths(lengths, 10, 80, 120);
    lengths.push_back(14000);
    lengths.push_back(100);
    lay_stream(21, 8'd112, 1'b1, lengths);
    lengths.delete();
    add_lengths(lengths, 430, 17, 27);
    lay_stream(22, 8'd113, 1'b1, lengths);
    seal_stream(22);
    flow_test[112] = TEST_LONG_COUNT;
    flow_test[113] = TEST_LONG_COUNT;
    error = estimate_error(22, 6, 8, record_start[22][8]);
    if (error < -3 || error > 4) fail("long_count flow 113: the true sequence lies outside window 0");

    // both tracked, then two records lost; flow 112's check starts at its record of 14,000 bytes
    stream_mode[21] = MODE_TRACK;
    stream_mode[22] = MODE_TRACK;
    emit_range(21, 0, record_start[21][5] + 20);
    emit_range(22, 0, record_start[22][5] + 8);
    stream_mode[21] = MODE_SEARCH;
    void'(emit_segment(21, record_start[21][7] + 9, record_start[21][10] + 40, 1'b1));
    loss_index = emit_segment(22, record_start[22][7] + 6, record_start[22][10], 1'b1);

    // flow 113's chain refused for about 300 records, between segments of the long record
    held_position = record_start[21][10] + 40;
    refused_record = 10;
    while (refused_record < 298) begin
      next_position = refused_record + $urandom_range(2, 3);
      void'(emit_segment(22, record_start[22][refused_record], record_start[22][next_position], 1'b0));
      refused_record = next_position;
      void'(emit_segment(21, held_position, held_position + 80, 1'b0));
      held_position += 80;
    end
    while (held_position < record_start[21][11]) begin
      next_position = (record_start[21][11] - held_position < 400) ? record_start[21][11] : held_position + 400;
      void'(emit_segment(21, held_position, next_position, 1'b0));
      held_position = next_position;
      void'(emit_segment(22, record_start[22][refused_record], record_start[22][refused_record + 1], 1'b0));
      refused_record++;
    end

    // the checker is free again, and the chain is checked at its next header
    while (refused_record < record_count[22]) begin
      void'(emit_segment(22, record_start[22][refused_record], record_start[22][refused_record + 1], 1'b0, 30));
      refused_record++;
    end
    mark_free(22, loss_index);
    expect_resume(8'd113, loss_index, 32'(beat_count - 1));
    expect_event(EVENT_RESUMED, 8'd113, 32'd0, 1, 1);
    refused_end = beat_count;
  endfunction

  // a flow tracked from its first record, and sent up to an index, where its chain at the anchor is held
  task automatic hold_chain(input int slot, input int anchor, input int held_index);
    longint start;
    step_slot = slot;
    firmware(STEP_KEYS, stream_flow[slot], '0);
    firmware(STEP_CONTEXT_WRITE, stream_flow[slot], track_word(slot, 0));
    settle(held_index);
    start = cycle;
    while (!event_seen(EVENT_EXHAUSTED, stream_flow[slot], position_of(slot, anchor)) && cycle - start < 20000 && !finished) next_drive();
    if (cycle - start >= 20000) fail($sformatf("flow %0d: no exhaustion event for its anchor", stream_flow[slot]));
  endtask

  task automatic test_long_count();
    begin_test(TEST_LONG_COUNT);

    // resume commands after a few hundred records and after more than 2,046
    /*verilator unroll_disable*/
    for (int which = 0; which < 2; which++) begin
      int slot;
      int anchor;
      slot = 19 + which;
      anchor = count_anchor[which];
      hold_chain(slot, anchor, count_held[which]);
      settle(count_stop[which]);
      note($sformatf("flow %0d: resume command %0d records after the anchor", stream_flow[slot], count_resume[which] - anchor));
      firmware(STEP_RESUME, stream_flow[slot], {32'd0, stream_first_seq[slot] + 64'(anchor), position_of(slot, anchor)},
               which == 0 ? RESP_OKAY : RESP_SLVERR);
      firmware(STEP_READ, 8'd0, which == 0 ? 128'd0 : 128'd2, RESP_OKAY, REG_CMD_STATUS);
      settle(count_end[which]);
    end

    // a check after about 300 refusals, once any check of flow 111's chains has ended
    wait_cycles(2000);
    step_slot = 21;
    firmware(STEP_KEYS, 8'd112, '0);
    firmware(STEP_CONTEXT_WRITE, 8'd112, track_word(21, 0));
    step_slot = 22;
    firmware(STEP_SEALED_KEYS, 8'd113, '0);
    firmware(STEP_CONTEXT_WRITE, 8'd113, track_word(22, 0));
    settle(refused_end);
    end_test();
  endtask

  // false_header: a header-like pattern that points at the first real header after a loss
  int false_first [2];
  int false_end [2];
  int false_anchor [2];

  // 0x17 0x03 0x03 and a length, inside a record's body
  function automatic void put_pattern(input int slot, input int position, input int length);
    stream_byte[slot][position] = 8'h17;
    stream_byte[slot][position + 1] = 8'h03;
    stream_byte[slot][position + 2] = 8'h03;
    stream_byte[slot][position + 3] = 8'(length >> 8);
    stream_byte[slot][position + 4] = 8'(length);
  endfunction

  function automatic void build_false_header(input int which);
    int slot;
    int lengths [$];
    int loss_index;
    int anchor;
    int position;
    logic [7:0] flow;
    slot = 23 + which;
    flow = 8'(120 + which);
    add_lengths(lengths, 5, 50, 90);
    lengths.push_back(115);
    add_lengths(lengths, 70, 50, 90);
    add_lengths(lengths, 92, 40, 90);
    lay_stream(slot, flow, which == 0, lengths);
    flow_test[flow] = TEST_FALSE_HEADER;
    anchor = 76;
    false_anchor[which] = anchor;
    if (estimate_error(slot, 6, anchor, record_start[slot][anchor] - 36) <= 21) fail($sformatf("false_header flow %0d: the truth lies in a window", flow));

    // a length of 31, which ends exactly at the anchor
    position = record_start[slot][anchor] - 36;
    put_pattern(slot, position, 31);

    // tracked into a record of 120 bytes, then a loss that ends 40 bytes before the anchor
    stream_mode[slot] = MODE_TRACK;
    emit_range(slot, 0, record_start[slot][5] + 30);
    false_first[which] = beat_count;
    loss_index = emit_segment(slot, record_start[slot][anchor] - 40, record_start[slot][anchor + 1], 1'b1);
    for (int r = anchor + 1; r < anchor + 91; r++) void'(emit_segment(slot, record_start[slot][r], record_start[slot][r + 1], 1'b0, 100));
    mark_free(slot, loss_index);
    false_end[which] = beat_count;
    expect_resume(flow, loss_index, 32'(beat_with(slot, loss_index, record_start[slot][anchor + 80])));
    expect_event(EVENT_EXHAUSTED, flow, stream_base[slot] + 32'(position), 1, 1);
    expect_event(EVENT_RESUMED, flow, 32'd0, 1, 1);
  endfunction

  // firmware resumes a held chain whose anchor is a record start, and ignores any other
  task automatic test_false_header();
    begin_test(TEST_FALSE_HEADER);
    /*verilator unroll_disable*/
    for (int which = 0; which < 2; which++) begin
      int slot;
      int seen;
      bit resumed;
      slot = 23 + which;
      step_slot = slot;
      firmware(STEP_KEYS, stream_flow[slot], '0);
      firmware(STEP_CONTEXT_WRITE, stream_flow[slot], track_word(slot, 0));
      settle(false_first[which]);
      seen = event_count;
      resumed = 1'b0;
      traffic_limit = false_end[which];
      while ((sent_count < false_end[which] || expected_queue.size() != 0) && !finished) begin
        next_drive();
        while (seen < event_count && !resumed) begin
          int r;
          r = record_at(slot, event_anchor[seen]);
          if (event_type[seen] == EVENT_EXHAUSTED && event_flow[seen] == stream_flow[slot] && r >= 0) begin
            note($sformatf("flow %0d: resume command at the held chain anchored at record %0d, %0d records after the loss",
                           stream_flow[slot], r, r - false_anchor[which]));
            expect_event(EVENT_EXHAUSTED, stream_flow[slot], event_anchor[seen], 1, 1);
            firmware(STEP_RESUME, stream_flow[slot], {32'd0, stream_first_seq[slot] + 64'(r), event_anchor[seen]});
            resumed = 1'b1;
          end
          seen++;
        end
      end
    end
    end_test();
  endtask

  // resume_on_header: a resume command applied in the beat that carries the held chain's next header
  localparam int HEADER_FLOWS = 8;
  int header_held [HEADER_FLOWS];
  int header_end [HEADER_FLOWS];
  int header_anchor [HEADER_FLOWS];
  logic [63:0] header_seq [HEADER_FLOWS];

  function automatic void build_resume_on_header();
    /*verilator unroll_disable*/
    for (int i = 0; i < HEADER_FLOWS; i++) begin
      int slot;
      int lengths [$];
      int anchor;
      int loss_index;
      logic [7:0] flow;
      slot = 33 + i;
      flow = 8'(140 + i);
      anchor = 37;
      header_anchor[i] = anchor;

      // records of the least length put a header in 8 of every 11 beats of the fast part
      add_lengths(lengths, 6, 17, 27);
      lengths.push_back(595);
      add_lengths(lengths, 71, 17, 27);
      repeat (100) lengths.push_back(17);
      lay_stream(slot, flow, 1'b1, lengths);
      flow_test[flow] = TEST_RESUME_ON_HEADER;

      // The anchor's sequence is 1 below a multiple of 2,048 in even flows, so that the count is added
      // with few carries, and 41 to 53 below one in odd flows, so that the count carries out of the
      // low 11 bits. In flows 3 and 7 that carry runs on past bit 31.
      header_seq[i] = {32'($urandom_range(0, 3)), (i % 4 == 3) ? 21'h1FFFFF : 21'($urandom),
                       (i % 2 == 0) ? 11'h7FF : 11'(1993 + 2 * i)};
      stream_first_seq[slot] = header_seq[i] - 64'(anchor);

      // tracked into the long record, a loss to the anchor, slow records until the chain is held
      stream_mode[slot] = MODE_TRACK;
      emit_range(slot, 0, record_start[slot][6] + 100);
      loss_index = emit_segment(slot, record_start[slot][anchor - 1] + 5, record_start[slot][anchor + 1], 1'b1);
      for (int r = anchor + 1; r <= anchor + 40; r++) void'(emit_segment(slot, record_start[slot][r], record_start[slot][r + 1], 1'b0, 60));
      header_held[i] = beat_count;
      void'(emit_segment(slot, record_start[slot][anchor + 41], record_start[slot][record_count[slot]], 1'b0));
      mark_free(slot, loss_index);
      header_end[i] = beat_count;
      expect_resume(flow, loss_index, 32'(beat_count - 1));
      expect_event(EVENT_EXHAUSTED, flow, position_of(slot, anchor), 1, 1);
      expect_event(EVENT_RESUMED, flow, 32'd0, 1, 1);
    end
  endfunction

  task automatic test_resume_on_header();
    int on_header;
    string after;
    begin_test(TEST_RESUME_ON_HEADER);
    on_header = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < HEADER_FLOWS; i++) begin
      int slot;
      int anchor;
      int resumed;
      slot = 33 + i;
      anchor = header_anchor[i];
      hold_chain(slot, anchor, header_held[i]);

      // The fast records start i cycles after a clk_cfg edge and the command's write 20 cycles after
      // it, so that the commands of the eight flows are applied in eight consecutive beats of the
      // pattern of headers.
      firmware(STEP_PROMPT_WRITE, 8'd0, 128'(position_of(slot, anchor)), RESP_OKAY, REG_RESUME_POS);
      firmware(STEP_PROMPT_WRITE, 8'd0, 128'(header_seq[i][31:0]), RESP_OKAY, REG_RESUME_SEQ_LO);
      firmware(STEP_PROMPT_WRITE, 8'd0, 128'(header_seq[i][63:32]), RESP_OKAY, REG_RESUME_SEQ_HI);
      cfg_align();
      fork
        begin
          wait_cycles(20);
          firmware(STEP_PROMPT_WRITE, 8'd0, 128'({15'd0, 1'b1, 5'd0, TARGET_RESUME, stream_flow[slot]}), RESP_OKAY, REG_CMD);
        end
        begin
          wait_cycles(i);
          traffic_limit = header_end[i];
        end
      join
      settle(header_end[i]);

      // The resume point is the first header after the beat at S3 when the command is applied. Where
      // the flow's beat before it carries a header, that beat held the chain's predicted header.
      resumed = -1;
      for (int b = header_held[i]; b < header_end[i] && resumed < 0; b++) if (resumed_at[b]) resumed = b;
      if (resumed > header_held[i]) begin
        after = "a beat without a header";
        if (t_header[resumed - 1]) begin
          after = "the beat of the chain's header";
          on_header++;
        end
        note($sformatf("flow %0d resumed at record %0d, %0d records after the anchor, after %s",
                       stream_flow[slot], int'(t_header_seq[resumed] - stream_first_seq[slot]),
                       int'(t_header_seq[resumed] - header_seq[i]), after));
      end
    end
    if (on_header == 0) fail("no resume command was applied in a beat that carries the chain's header, so the rule went untested");
    end_test();
  endtask

  // write_back: context writes fetched between the evictions of one-beat and four-beat segments
  localparam int BACK_FLOWS = 5;
  localparam int BACK_ROUNDS = 24;
  localparam logic [7:0] BACK_WRITTEN = 8'd155;
  int back_first [BACK_ROUNDS];
  int back_end [BACK_ROUNDS];
  int back_stop [BACK_ROUNDS];
  int back_tail_end;
  int back_final [BACK_FLOWS];

  function automatic void build_write_back();
    int cursor [BACK_FLOWS];
    /*verilator unroll_disable*/
    for (int f = 0; f < BACK_FLOWS; f++) begin
      build_stream(41 + f, 8'(150 + f), f % 2 == 0, 80, 40, 120);
      stream_mode[41 + f] = MODE_TRACK;
      flow_test[150 + f] = TEST_WRITE_BACK;
      cursor[f] = 0;
    end
    flow_test[BACK_WRITTEN] = TEST_WRITE_BACK;

    /*verilator unroll_disable*/
    for (int round = 0; round < BACK_ROUNDS; round++) begin
      int evicted;
      int previous;
      int second;
      int third;
      int target;
      evicted = round % BACK_FLOWS;
      previous = (round + 1) % BACK_FLOWS;
      second = (round + 2) % BACK_FLOWS;
      third = (round + 3) % BACK_FLOWS;

      // the evicted flow stops where its next beat carries a header at lane round % 12
      target = record_start[41 + evicted][record_of(41 + evicted, cursor[evicted] + 16) + 1] - round % 12;
      void'(emit_segment(41 + evicted, cursor[evicted], target, 1'b0));
      cursor[evicted] = target;
      void'(emit_segment(41 + previous, cursor[previous], cursor[previous] + 16, 1'b0));
      cursor[previous] += 16;

      // one beat of the evicted flow, four of the second and one of the third
      back_first[round] = beat_count;
      void'(emit_segment(41 + evicted, cursor[evicted], cursor[evicted] + 16, 1'b0));
      cursor[evicted] += 16;
      back_stop[round] = cursor[evicted];
      void'(emit_segment(41 + second, cursor[second], cursor[second] + 64, 1'b0));
      cursor[second] += 64;
      void'(emit_segment(41 + third, cursor[third], cursor[third] + 16, 1'b0));
      cursor[third] += 16;
      back_end[round] = beat_count;
    end

    // every flow up to its next header, for the last context reads
    /*verilator unroll_disable*/
    for (int f = 0; f < BACK_FLOWS; f++) begin
      back_final[f] = record_start[41 + f][record_of(41 + f, cursor[f]) + 1];
      void'(emit_segment(41 + f, cursor[f], back_final[f], 1'b0));
    end
    back_tail_end = beat_count;
  endfunction

  // the context word of a tracked flow whose next byte is given, with no header begun before it
  function automatic logic [127:0] context_at(input int slot, input int next_byte);
    logic [127:0] word;
    int record;
    record = record_of(slot, next_byte);
    if (record_start[slot][record] < next_byte) record++;
    word = track_word(slot, record);
    word[111:104] = stream_byte[slot][next_byte - 1];
    return word;
  endfunction

  task automatic test_write_back();
    begin_test(TEST_WRITE_BACK);
    /*verilator unroll_disable*/
    for (int f = 0; f < BACK_FLOWS; f++) firmware(STEP_CONTEXT_WRITE, stream_flow[41 + f], track_word(41 + f, 0));

    // The command's write starts on a clk_cfg edge, and the segments 0 to 7 cycles after it, so that
    // in some rounds the word is fetched with the evicted flow's beat at S3.
    /*verilator unroll_disable*/
    for (int round = 0; round < BACK_ROUNDS; round++) begin
      logic [127:0] word;
      logic [127:0] expected;
      int evicted;
      evicted = round % BACK_FLOWS;
      word = random_track_word();
      firmware(STEP_STAGE, BACK_WRITTEN, word);
      settle(back_first[round]);
      cfg_align();
      fork
        firmware(STEP_PROMPT_WRITE, 8'd0, 128'({15'd0, 1'b1, 5'd0, TARGET_CONTEXT, BACK_WRITTEN}), RESP_OKAY, REG_CMD);
        begin
          wait_cycles(round % 8);
          traffic_limit = back_end[round];
        end
      join
      settle(back_end[round]);

      firmware(STEP_CONTEXT_READ, BACK_WRITTEN, '0);
      if (step_word !== word) fail($sformatf("round %0d: flow %0d reads %h, written %h", round, BACK_WRITTEN, step_word, word));
      expected = context_at(41 + evicted, back_stop[round]);
      firmware(STEP_CONTEXT_READ, stream_flow[41 + evicted], '0);
      if (step_word !== expected) begin
        fail($sformatf("round %0d: flow %0d after its one-beat segment reads %h, expected %h", round,
                       stream_flow[41 + evicted], step_word, expected));
      end
    end

    // every flow at its next header
    settle(back_tail_end);
    /*verilator unroll_disable*/
    for (int f = 0; f < BACK_FLOWS; f++) begin
      logic [127:0] expected;
      expected = context_at(41 + f, back_final[f]);
      firmware(STEP_CONTEXT_READ, stream_flow[41 + f], '0);
      if (step_word !== expected) fail($sformatf("flow %0d at its next header reads %h, expected %h", stream_flow[41 + f], step_word, expected));
    end
    firmware(STEP_CONTEXT_WRITE, BACK_WRITTEN, 128'd0);
    end_test();
  endtask

  // Firmware's answer to a held chain. The resume command at its anchor is sent while the flow's
  // traffic stands before its next record start, so that header is the resume point.
  function automatic void resume_truth(input int slot, input int first_index, input int record);
    stream_mode[slot] = MODE_DAMAGED;
    stream_resume_record[slot] = record;
    for (int i = first_index; i < beat_count; i++) begin
      if (beat_flow(i) == stream_flow[slot]) stream_truth(slot, i, int'(beat_seq(i) - stream_base[slot]), int'(beat_bytes(i)));
    end
  endfunction

  task automatic answer_chain(input int slot, input int record, input int last);
    int limit;
    int stop;
    limit = traffic_limit;
    stop = (driver_index < traffic_limit) ? driver_index + 1 : driver_index;
    while (stop < last && !(beat_flow(stop) == stream_flow[slot] && record_at(slot, beat_seq(stop)) >= 0)) stop++;
    settle(stop);
    note($sformatf("flow %0d: resume command at the held chain anchored at record %0d", stream_flow[slot], record));
    firmware(STEP_RESUME, stream_flow[slot], {32'd0, stream_first_seq[slot] + 64'(record), position_of(slot, record)});
    if (stop < last) resume_truth(slot, stop, record_at(slot, beat_seq(stop)));
    traffic_limit = limit;
  endtask

  // the record of the flow's first chain-exhausted event from index seen on that names a record start
  function automatic int held_record(input int slot, inout int seen);
    while (seen < event_count) begin
      int e;
      int r;
      e = seen;
      seen++;
      r = record_at(slot, event_anchor[e]);
      if (event_type[e] == EVENT_EXHAUSTED && event_flow[e] == stream_flow[slot] && r >= 0) return r;
    end
    return -1;
  endfunction

  // beats released up to an index and then quiet for some cycles, while firmware answers the first
  // held chain of the flow anchored at a record start
  task automatic release_answering(input int slot, input int index, input int quiet, input int last, inout int seen,
                                   inout int answered);
    longint since;
    since = -1;
    traffic_limit = index;
    while (answered < 0 && !finished) begin
      int r;
      if (sent_count >= index && expected_queue.size() == 0) begin
        if (since < 0) since = cycle;
        if (cycle - since >= quiet) break;
      end
      next_drive();
      r = held_record(slot, seen);
      if (r >= 0) begin
        answer_chain(slot, r, last);
        answered = r;
      end
    end
  endtask

  function automatic int first_resume(input int slot, input int from, input int to);
    for (int i = from; i < to; i++) if (beat_flow(i) == stream_flow[slot] && resumed_at[i]) return i;
    return -1;
  endfunction

  // count_limit: a chain refused past its count limit is freed, and the chain after it resumes the flow
  localparam int LIMIT_CHECKED = 2100;
  localparam int LIMIT_AFTER = 200;
  localparam int LIMIT_STRIDE = 700;
  int limit_x_loss;
  int limit_loss;
  int limit_x_end;
  int limit_checked;
  int limit_end;

  function automatic void build_count_limit();
    int lengths [$];
    int size;
    int record;
    int position;

    // X's check starts at its record of 8,000 bytes, and Y's records are all of one size, so that the
    // estimate of every chain of Y is exact
    add_lengths(lengths, 10, 80, 120);
    lengths.push_back(8000);
    lengths.push_back(100);
    lay_stream(48, 8'd160, 1'b0, lengths);
    lengths.delete();
    size = $urandom_range(30, 37);
    repeat (LIMIT_CHECKED + LIMIT_AFTER + 2) lengths.push_back(size - 5);
    lay_stream(49, 8'd161, 1'b1, lengths);
    stream_key[49] = {$urandom, $urandom, $urandom, $urandom};
    stream_iv[49] = {32'd0, $urandom, $urandom, $urandom};
    seal_record(49, LIMIT_CHECKED);
    flow_test[160] = TEST_COUNT_LIMIT;
    flow_test[161] = TEST_COUNT_LIMIT;
    if (estimate_error(49, 6, 9, record_start[49][9]) != 0) fail("count_limit flow 161: the estimate is not exact");

    // both tracked, then X loses two records past N and Y three, so that Y's first chain starts at record 9
    stream_mode[48] = MODE_TRACK;
    stream_mode[49] = MODE_TRACK;
    emit_range(48, 0, record_start[48][5] + 20);
    emit_range(49, 0, record_start[49][5] + 8);
    stream_mode[48] = MODE_SEARCH;
    stream_mode[49] = MODE_SEARCH;
    limit_x_loss = emit_segment(48, record_start[48][7] + 9, record_start[48][10] + 40, 1'b1);
    limit_loss = emit_segment(49, record_start[49][8] + 6, record_start[49][11], 1'b1);

    // Y's chain is refused up to its count limit and the next chain after it, with a beat of X's long
    // record between every 700 records of Y
    record = 11;
    position = record_start[48][10] + 40;
    while (record < LIMIT_CHECKED) begin
      int next;
      next = (record + LIMIT_STRIDE < LIMIT_CHECKED) ? record + LIMIT_STRIDE : LIMIT_CHECKED;
      emit_range(49, record_start[49][record], record_start[49][next], 150, 400);
      record = next;
      void'(emit_segment(48, position, position + 16, 1'b0));
      position += 16;
    end
    emit_range(48, position, record_start[48][11], 200, 400);
    limit_x_end = beat_count;

    // with the checker free, Y's next record is checked, and the flow resumes at the header after it
    void'(emit_segment(49, record_start[49][LIMIT_CHECKED], record_start[49][LIMIT_CHECKED + 1], 1'b0));
    limit_checked = beat_count;
    stream_mode[49] = MODE_DAMAGED;
    stream_resume_record[49] = LIMIT_CHECKED + 1;
    emit_range(49, record_start[49][LIMIT_CHECKED + 1], record_start[49][LIMIT_CHECKED + LIMIT_AFTER + 1]);
    limit_end = beat_count;
    expect_resume(8'd161, limit_loss, 32'(limit_checked));
    expect_event(EVENT_RESUMED, 8'd161, 32'd0, 1, 1);
  endfunction

  task automatic test_count_limit();
    longint apart;
    longint previous;
    begin_test(TEST_COUNT_LIMIT);
    step_slot = 48;
    firmware(STEP_KEYS, 8'd160, '0);
    firmware(STEP_CONTEXT_WRITE, 8'd160, track_word(48, 0));
    step_slot = 49;
    firmware(STEP_SEALED_KEYS, 8'd161, '0);
    firmware(STEP_CONTEXT_WRITE, 8'd161, track_word(49, 0));

    // X's result is applied before Y's next record, and Y's result before the record after it
    settle(limit_x_end);
    wait_cycles(RESULT_WAIT);
    settle(limit_checked);
    wait_cycles(RESULT_WAIT);
    settle(limit_end);

    // X's check holds the checker only while its beats come less than 4,096 cycles apart
    apart = 0;
    previous = -1;
    for (int i = limit_x_loss; i < limit_x_end; i++) begin
      if (beat_flow(i) != 8'd160) continue;
      if (previous >= 0 && accept_edge[i] - previous > apart) apart = accept_edge[i] - previous;
      previous = accept_edge[i];
    end
    note($sformatf("flow 160's beats came at most %0d cycles apart during its check", apart));
    if (apart >= CHECK_TIMEOUT) fail($sformatf("flow 160's beats came %0d cycles apart, so its check may have timed out", apart));
    if (first_resume(49, limit_loss, limit_end) < 0) begin
      more_prints();
      fail($sformatf("flow 161 still searches %0d records after the checker was freed, %0d records after its loss", LIMIT_AFTER,
                     LIMIT_CHECKED + LIMIT_AFTER - 9));
    end
    end_test();
  endtask

  // late_answer: firmware answers two held chains after their count limits, and a later one at once
  localparam int LATE_LOST = 40;
  localparam int LATE_SLOW = 60;
  localparam int LATE_FAST = 2040;
  localparam int LATE_PACED = 2100;
  localparam int LATE_AFTER = 2160;
  int late_anchor;
  int late_slow_end;
  int late_paced;
  int late_end;

  function automatic void build_late_answer();
    int lengths [$];
    int loss_index;
    int anchor;
    add_lengths(lengths, 6, 24, 32);
    lengths.push_back(595);
    add_lengths(lengths, LATE_LOST + LATE_AFTER + 2, 24, 32);
    lay_stream(50, 8'd165, 1'b0, lengths);
    seal_stream(50);
    flow_test[165] = TEST_LATE_ANSWER;
    anchor = 7 + LATE_LOST;
    late_anchor = anchor;
    if (estimate_error(50, 7, anchor, record_start[50][anchor]) <= 20) fail("late_answer flow 165: the truth lies in a window");

    // tracked through a long record, a loss over short ones, then slow records until every slot
    // holds a chain, each check ending before the next header
    stream_mode[50] = MODE_TRACK;
    emit_range(50, 0, record_start[50][6] + 100);
    stream_mode[50] = MODE_SEARCH;
    loss_index = emit_segment(50, record_start[50][anchor - 1] + 5, record_start[50][anchor + 1], 1'b1);
    /*verilator unroll_disable*/
    for (int r = anchor + 1; r <= anchor + LATE_SLOW; r++) begin
      void'(emit_segment(50, record_start[50][r], record_start[50][r + 1], 1'b0, 200));
    end
    late_slow_end = beat_count;

    // fast up to the count limits of the first chains, slow past them, then fast again
    emit_range(50, record_start[50][anchor + LATE_SLOW + 1], record_start[50][anchor + LATE_FAST], 150, 400);
    late_paced = beat_count;
    /*verilator unroll_disable*/
    for (int r = anchor + LATE_FAST; r < anchor + LATE_PACED; r++) begin
      void'(emit_segment(50, record_start[50][r], record_start[50][r + 1], 1'b0, 200));
    end
    emit_range(50, record_start[50][anchor + LATE_PACED], record_start[50][anchor + LATE_AFTER], 150, 400);
    late_end = beat_count;
    expect_resume(8'd165, loss_index, 32'(late_end - 1));
    expect_event(EVENT_EXHAUSTED, 8'd165, position_of(50, anchor), 1, 1);
    expect_event(EVENT_RESUMED, 8'd165, 32'd0, 1, 1);
  endfunction

  task automatic test_late_answer();
    int held;
    int relay;
    int late;
    int seen;
    int answered;
    begin_test(TEST_LATE_ANSWER);
    step_slot = 50;
    firmware(STEP_SEALED_KEYS, 8'd165, '0);
    firmware(STEP_CONTEXT_WRITE, 8'd165, track_word(50, 0));
    settle(late_slow_end);
    wait_cycles(RESULT_WAIT);

    // every slot holds a chain, the second one a relay of the first
    held = 0;
    relay = -1;
    for (int e = 0; e < event_count; e++) begin
      if (event_type[e] != EVENT_EXHAUSTED || event_flow[e] != 8'd165) continue;
      held++;
      if (relay < 0 && record_at(50, event_anchor[e]) > late_anchor) relay = record_at(50, event_anchor[e]);
    end
    if (held != SLOTS) begin
      fail($sformatf("flow 165 held %0d chains in the %0d slow records after its loss, where each of its %0d slots holds one",
                     held, LATE_SLOW, SLOTS));
    end
    if (relay < 0) fail("flow 165 held no relay of its first chain");

    // both answered past their count limits
    late = (relay < 0 ? late_anchor : relay) + COUNT_LIMIT + 3;
    if (late >= late_anchor + LATE_PACED) fail($sformatf("flow 165's relay at record %0d leaves its count limit past the slow records", relay));
    settle(beat_with(50, late_paced, record_start[50][late]));
    seen = event_count;
    note($sformatf("flow 165: resume commands at records %0d and %0d, %0d records after the first", late_anchor, relay, late - late_anchor));
    firmware(STEP_RESUME, 8'd165, {32'd0, stream_first_seq[50] + 64'(late_anchor), position_of(50, late_anchor)}, RESP_SLVERR);
    firmware(STEP_READ, 8'd0, 128'd2, RESP_OKAY, REG_CMD_STATUS);
    if (relay >= 0) begin
      firmware(STEP_RESUME, 8'd165, {32'd0, stream_first_seq[50] + 64'(relay), position_of(50, relay)}, RESP_SLVERR);
      firmware(STEP_READ, 8'd0, 128'd2, RESP_OKAY, REG_CMD_STATUS);
    end

    // the next held chain is answered at once
    answered = -1;
    release_answering(50, late_end, 0, late_end, seen, answered);
    if (answered < 0) begin
      more_prints();
      fail($sformatf("flow 165 held no further chain in the %0d records after the late commands, and still searches",
                     late_anchor + LATE_AFTER - late));
    end else if (answered <= late_anchor + COUNT_LIMIT) begin
      fail($sformatf("flow 165's chain at record %0d, held after the late commands, began before the first chain's count limit", answered));
    end
    settle(late_end);
    end_test();
  endtask

  // relay_pattern: header-like patterns in a lost record, each pointing at the next and the last at a record
  localparam int PATTERNS = 14;
  localparam int PATTERN_PACED = PATTERNS + 10;
  localparam int PATTERN_RECORDS = 80;
  int pattern_position [2][PATTERNS];
  int pattern_first [2];
  int pattern_paced [2][PATTERN_PACED];
  int pattern_end [2];

  // the headers after the loss, the patterns and then the records from 7 on
  function automatic int pattern_header(input int which, input int index);
    return index < PATTERNS ? pattern_position[which][index] : record_start[51 + which][7 + index - PATTERNS];
  endfunction

  function automatic void build_relay_pattern(input int which);
    int slot;
    int lengths [$];
    int position;
    int loss_index;
    int error;
    logic [7:0] flow;
    slot = 51 + which;
    flow = 8'(170 + which);

    // N at record 6 after a record of 120 bytes. Record 6 takes 1,700 bytes, which the estimate
    // counts as 14 records, so from record 7 on the true sequence lies 13 below it.
    add_lengths(lengths, 5, 50, 90);
    lengths.push_back(115);
    lengths.push_back(1695);
    repeat (PATTERN_RECORDS + 12) lengths.push_back(115);
    lay_stream(slot, flow, which == 0, lengths);
    flow_test[flow] = TEST_RELAY_PATTERN;
    if (estimate_error(slot, 6, 7, record_start[slot][7]) != -13) fail($sformatf("relay_pattern flow %0d: the estimate is not 13 high", flow));

    // patterns of 0x17 0x03 0x03 and a length of 40 to 60, laid back from record 7
    position = record_start[slot][7];
    for (int p = PATTERNS - 1; p >= 0; p--) begin
      int length;
      length = $urandom_range(40, 60);
      position -= length + 5;
      pattern_position[which][p] = position;
      put_pattern(slot, position, length);
    end
    seal_stream(slot);

    // the relay anchored at pattern 13 checks records 7 to 10, two headers or more after its anchor
    error = 1 - (pattern_position[which][12] - record_start[slot][6]) / 120 - 2;
    if (error >= -11 && error <= 20) fail($sformatf("relay_pattern flow %0d: a window holds the truth for the chain at pattern 13", flow));

    // tracked into record 5, a loss that ends 4 bytes before the first pattern, and the next 23
    // headers each sent alone, so that each check's result can be applied before the next header
    stream_mode[slot] = MODE_TRACK;
    emit_range(slot, 0, record_start[slot][5] + 30);
    pattern_first[which] = beat_count;
    stream_mode[slot] = MODE_SEARCH;
    loss_index = emit_segment(slot, pattern_header(which, 0) - 4, pattern_header(which, 1), 1'b1);
    pattern_paced[which][0] = beat_count;
    /*verilator unroll_disable*/
    for (int i = 1; i < PATTERN_PACED; i++) begin
      void'(emit_segment(slot, pattern_header(which, i), pattern_header(which, i + 1), 1'b0));
      pattern_paced[which][i] = beat_count;
    end
    emit_range(slot, pattern_header(which, PATTERN_PACED), record_start[slot][7 + PATTERN_RECORDS]);
    pattern_end[which] = beat_count;
    expect_resume(flow, loss_index, 32'(pattern_end[which] - 1));
    expect_event(EVENT_RESUMED, flow, 32'd0, 1, 1);

    // A chain spans six headers: its anchor, one that confirms it and four checks. Chains are
    // therefore held at patterns 1, 7 and 13, and the relay after them at record 11.
    for (int i = 0; i < PATTERN_PACED; i += 6) expect_event(EVENT_EXHAUSTED, flow, stream_base[slot] + 32'(pattern_header(which, i)), 1, 1);
  endfunction

  // firmware answers a held chain only where its anchor is a record start
  task automatic test_relay_pattern();
    begin_test(TEST_RELAY_PATTERN);
    /*verilator unroll_disable*/
    for (int which = 0; which < 2; which++) begin
      int slot;
      int quiet;
      int seen;
      int answered;
      int resumed;
      slot = 51 + which;
      quiet = which == 0 ? RESULT_WAIT : 300;
      step_slot = slot;
      firmware(STEP_SEALED_KEYS, stream_flow[slot], '0);
      firmware(STEP_CONTEXT_WRITE, stream_flow[slot], track_word(slot, 0));
      settle(pattern_first[which]);
      seen = event_count;
      answered = -1;
      /*verilator unroll_disable*/
      for (int step = 0; step < PATTERN_PACED && answered < 0; step++) begin
        release_answering(slot, pattern_paced[which][step], quiet, pattern_end[which], seen, answered);
      end
      release_answering(slot, pattern_end[which], 0, pattern_end[which], seen, answered);
      settle(pattern_end[which]);
      resumed = first_resume(slot, pattern_first[which], pattern_end[which]);
      if (answered < 0) begin
        more_prints();
        fail($sformatf("flow %0d still searches %0d records after its first record header, and no held chain named a record start",
                       stream_flow[slot], PATTERN_RECORDS));
      end else if (resumed >= 0 && t_header_seq[resumed] != stream_first_seq[slot] + 64'(7 + PATTERN_PACED - PATTERNS)) begin
        fail($sformatf("flow %0d resumed at record %0d, where the chain held at record %0d gives record %0d", stream_flow[slot],
                       int'(t_header_seq[resumed] - stream_first_seq[slot]), answered, 7 + PATTERN_PACED - PATTERNS));
      end
    end
    end_test();
  endtask

  // The tests follow the review in its run, on flows of their own, because sign-off takes
  // twelve runs at most. After the review its deadlines and events are judged, so they start over.
  task automatic run_corners(input bit after_review);
    int review_errors;
    review_errors = errors;
    cycle_limit = cycle + 450000;
    deadline_count = 0;
    expected_event_count = 0;
    event_count = 0;
    fill_sbox();
    build_core_reset();
    build_live_write();
    build_live_version();
    build_split_type();
    build_busy_request();
    build_held_chain(0, 19, 8'd110, 40, $urandom_range(260, 400), 27);
    build_held_chain(1, 20, 8'd111, 30, 2070, 22);
    build_refused_chain();
    build_false_header(0);
    build_false_header(1);
    build_resume_on_header();
    build_write_back();
    build_count_limit();
    build_late_answer();
    build_relay_pattern(0);
    build_relay_pattern(1);
    note($sformatf("corners: %0d beats", beat_count));

    fork
      firmware_steps();
    join_none
    if (!after_review) begin
      first_reset(4);
      check_slots();
    end
    test_core_reset();
    test_live_write();
    test_live_version();
    test_split_type();
    test_busy_request();
    test_long_count();
    test_false_header();
    test_resume_on_header();
    test_write_back();
    test_count_limit();
    test_late_answer();
    test_relay_pattern();

    drain();
    expect_relays(19, count_anchor[0]);
    expect_relays(20, count_anchor[1]);
    /*verilator unroll_disable*/
    for (int i = 0; i < HEADER_FLOWS; i++) expect_relays(33 + i, header_anchor[i]);
    expect_relays(50, late_anchor);
    check_deadlines();
    check_events();
    check_status_idle();
    if (after_review) $display("verdict review %s", review_errors == 0 ? "PASS" : $sformatf("FAIL (%0d failures)", review_errors));
    for (int t = 1; t < TESTS; t++) begin
      $display("verdict %s %s", test_label[t], test_errors[t] == 0 ? "PASS" : $sformatf("FAIL (%0d failures)", test_errors[t]));
    end
  endtask

  // every per-beat and per-flow mark starts clear, whatever the simulator fills in
  function automatic void clear_marks();
    for (int i = 0; i < MAX_BEATS; i++) begin
      resumed_at[i] = 1'b0;
      accept_edge[i] = 0;
    end
    for (int f = 0; f < 256; f++) begin
      window_resumed[f] = 1'b0;
      flow_test[f] = 0;
      plain_open[f] = 1'b0;
    end
    test_errors = '{default: 0};
  endfunction

  initial begin : main
    int seed_value;
    clear_marks();
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = {"tests/cases/", test_name};
    case (test_name)
      "workload": begin
        print_figures = 1'b1;
      end
      "shorts": out_ready_mode = 1;
      "events": evt_ready_hold = 1'b1;
      default: ;
    endcase
    if ($test$plusargs("out_ready_random")) out_ready_mode = 1;
    if ($test$plusargs("evt_ready_random")) evt_ready_mode = 1;
    fork
      ingress_driver();
      ready_driver();
    join_none
    next_drive();
    case (test_name)
      "": fail("no +test given");
      "resets": run_resets();
      "review", "corners": begin
        if (test_name == "review") run_review();
        run_corners(test_name == "review");
      end
      default: run_case();
    endcase
    finish_run();
  end

endmodule
