`ifndef TLSRX_TOP
`define TLSRX_TOP tlsrx
`endif

module tlsrx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tlsrx_pkg::*;

  localparam int MAX_BEATS = 32768;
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

  function automatic void fail(input string message);
    errors++;
    if (printed < print_limit) $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    else if (printed == print_limit) $display("BENCH FAIL further failures of this phase not printed");
    printed++;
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
    if (reset_acted && (core_held || sweep_active)) begin
      if (in_ready !== 1'b0) fail("in_ready high while the clk_core domain is in reset or sweeping");
      if (out_valid !== 1'b0) fail("out_valid high while the clk_core domain is in reset or sweeping");
      if (evt_valid !== 1'b0) fail("evt_valid high while the clk_core domain is in reset or sweeping");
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
          check_record(index);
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
  task automatic ready_driver();
    forever begin
      case (out_ready_mode)
        0: out_ready = 1'b1;
        default: out_ready = ($urandom_range(0, 99) < 60);
      endcase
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
                                   output bit aborted, input bit reset_at_handshake = 1'b0);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    aw_wait = $urandom_range(0, 2);
    w_wait = $urandom_range(0, 2);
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
                           input logic [3:0] strobe = 4'hF);
    bit aborted;
    logic [1:0] response;
    axi_write_request(address, data, strobe, aborted);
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
      if (seen < least || seen > most) begin
        fail($sformatf("%0d events of type %0d flow %0d anchor %0d, expected %0d to %0d", seen, kind, flow, anchor, least, most));
      end
    end
    for (int e = 0; e < event_count; e++) begin
      if (!used[e]) fail($sformatf("unexpected event type %0d flow %0d anchor %0d", event_type[e], event_flow[e], event_anchor[e]));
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
  localparam int STREAMS = 8;
  localparam int RACES = 24;
  localparam int STREAM_BYTES = 16384;
  localparam int STREAM_RECORDS = 1024;
  localparam int MODE_OFF = 0;
  localparam int MODE_TRACK = 1;
  localparam int MODE_DAMAGED = 2;
  localparam int MODE_SEARCH = 3;

  logic [7:0]  stream_byte [STREAMS][STREAM_BYTES];
  int          record_start [STREAMS][STREAM_RECORDS];
  int          record_count [STREAMS];
  logic [7:0]  stream_flow [STREAMS];
  logic [31:0] stream_base [STREAMS];
  logic [63:0] stream_first_seq [STREAMS];
  bit          stream_tls13 [STREAMS];
  int          stream_mode [STREAMS];
  int          stream_resume_record [STREAMS];

  // records of random length, the last one ending the stream
  function automatic void build_stream(input int slot, input logic [7:0] flow, input bit tls13, input int records,
                                       input int shortest, input int longest);
    int offset;
    offset = 0;
    stream_flow[slot] = flow;
    stream_tls13[slot] = tls13;
    stream_base[slot] = $urandom;
    stream_first_seq[slot] = {32'($urandom_range(0, 3)), 32'($urandom)};
    stream_mode[slot] = MODE_OFF;
    for (int r = 0; r < records; r++) begin
      int length;
      length = $urandom_range(shortest, longest);
      record_start[slot][r] = offset;
      stream_byte[slot][offset] = 8'h17;
      stream_byte[slot][offset + 1] = 8'h03;
      stream_byte[slot][offset + 2] = 8'h03;
      stream_byte[slot][offset + 3] = 8'(length >> 8);
      stream_byte[slot][offset + 4] = 8'(length);
      for (int b = 5; b < length + 5; b++) stream_byte[slot][offset + b] = 8'($urandom);
      offset += length + 5;
    end
    record_start[slot][records] = offset;
    record_count[slot] = records;
  endfunction

  function automatic int record_of(input int slot, input int offset);
    int r;
    r = 0;
    while (r + 1 <= record_count[slot] && record_start[slot][r + 1] <= offset) r++;
    return r;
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
    // the relay chain behind the held one may use up its checks too, from a header that depends on timing
    for (int record = 21; record < 80; record++) begin
      expect_event(EVENT_EXHAUSTED, 8'd5, stream_base[1] + 32'(record_start[1][record]), 0, 1);
    end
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
      word = '0;
      word[31:0] = $urandom;
      word[95:32] = {$urandom, $urandom};
      word[97:96] = STATE_TRACK;
      word[98] = $urandom_range(0, 1);
      word[111:104] = $urandom;
      word[126:112] = 15'($urandom_range(22, 16645));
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

    drain();
    check_deadlines();
    check_events();
    check_status_idle();
  endtask

  // every per-beat and per-flow mark starts clear, whatever the simulator fills in
  function automatic void clear_marks();
    for (int i = 0; i < MAX_BEATS; i++) begin
      resumed_at[i] = 1'b0;
      accept_edge[i] = 0;
    end
    for (int f = 0; f < 256; f++) window_resumed[f] = 1'b0;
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
      "review": run_review();
      default: run_case();
    endcase
    finish_run();
  end

endmodule
