`timescale 1ns / 1ps

module tb;
  import tlsrx_pkg::*;

  localparam int SWEEP = 256;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h544c5303;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t %s", $time, what);
  endtask

  task automatic expect_equal(input string what, input logic [127:0] got, input logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s: got %h expected %h", what, got, expected));
    end
  endtask

  // clocks and resets
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic clk_cfg;
  logic cfg_phase;

  always #0.5 clk_core = !clk_core;

  tlsrx_clock_divider u_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (1'b0),
    .clk_cfg    (clk_cfg),
    .cfg_phase  (cfg_phase)
  );

  // axi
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

  // clk_core side
  logic         core_ready;
  logic [2:0]   evt_level;
  logic         fw_valid;
  logic         fw_ready;
  logic [1:0]   fw_op;
  logic [7:0]   fw_flow;
  logic [127:0] fw_wdata;
  logic         fw_done;
  logic         fw_error;
  logic [127:0] fw_rdata;
  logic         store_valid;
  logic         store_ready;
  logic         store_write;
  logic [2:0]   store_target;
  logic [7:0]   store_flow;
  logic [127:0] store_wdata;
  logic         store_done;
  logic [127:0] store_rdata;
  logic         key_req = 1'b0;
  logic [7:0]   key_flow = '0;
  logic         key_valid;
  logic [255:0] key_data;
  logic [127:0] iv_data;
  logic [127:0] hash_data;
  logic         resume_valid = 1'b0;
  logic [7:0]   resume_flow = '0;
  logic         evt_room;
  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic [127:0] evt_data;

  tlsrx_cfg_regs u_regs (.*);

  tlsrx_key_store u_store (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .*
  );

  tlsrx_event_queue u_queue (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .evt_reserve (1'b0),
    .evt_release (1'b0),
    .evt_post    (1'b0),
    .evt_word    (128'd0),
    .*
  );

  // cycle count and the resets as sampled at each clk_core edge
  longint cycle = 0;
  logic   core_reset_seen = 1'b0;
  logic   cfg_reset_seen = 1'b0;
  int     cfg_epoch = 0;
  int     core_epoch = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_cfg_n && !cfg_reset_seen) begin
      cfg_epoch <= cfg_epoch + 1;
    end
    if (!rst_core_n && !core_reset_seen) begin
      core_epoch <= core_epoch + 1;
    end
    cfg_reset_seen <= !rst_cfg_n;
    core_reset_seen <= !rst_core_n;
  end

  // flow pipeline stand-in: context memory, sweep, fw handshake with set delays
  logic [127:0] context_mem [FLOWS];
  int           sweep_count;
  int           ready_delay = 0;
  int           done_delay = 1;
  bit           random_delays = 1'b1;
  int           stub_wait;
  int           stub_state;
  logic [1:0]   stub_op;
  logic [7:0]   stub_flow;
  logic [127:0] stub_wdata;
  logic [7:0]   last_resume_flow;
  logic [127:0] last_resume_word;
  int           resumes_taken = 0;

  always @(posedge clk_core) begin
    fw_done <= 1'b0;
    fw_error <= 1'bx;
    fw_rdata <= 'x;
    if (!rst_core_n) begin
      core_ready <= 1'b0;
      sweep_count <= 0;
      fw_ready <= 1'b0;
      stub_state <= 0;
      stub_wait <= ready_delay;
      for (int f = 0; f < FLOWS; f++) begin
        context_mem[f] <= '0;
      end
    end else begin
      if (!core_ready) begin
        sweep_count <= sweep_count + 1;
        if (sweep_count == SWEEP - 1) begin
          core_ready <= 1'b1;
        end
      end
      case (stub_state)
        0: begin
          if (fw_valid) begin
            if (!core_ready) begin
              fail("fw_valid during the sweep");
            end
            if (stub_wait <= 0) begin
              fw_ready <= 1'b1;
              stub_state <= 1;
            end else begin
              stub_wait <= stub_wait - 1;
            end
          end
        end
        1: begin
          fw_ready <= 1'b0;
          if (!fw_valid) begin
            fail("fw_valid dropped before fw_ready");
            stub_state <= 0;
          end else begin
            stub_op <= fw_op;
            stub_flow <= fw_flow;
            stub_wdata <= fw_wdata;
            stub_wait <= random_delays ? $urandom_range(0, 6) : done_delay;
            stub_state <= 2;
          end
        end
        default: begin
          if (fw_valid) begin
            fail("second fw request before fw_done");
          end
          if (stub_wait <= 0) begin
            fw_done <= 1'b1;
            fw_error <= 1'b0;
            case (stub_op)
              FW_CONTEXT_READ: fw_rdata <= context_mem[stub_flow];
              FW_CONTEXT_WRITE: context_mem[stub_flow] <= stub_wdata;
              default: begin
                // refused unless the flow searches (2, or 3 under check); a position ending in f
                // stands for one that matches no held chain
                fw_rdata <= context_mem[stub_flow];
                fw_error <= context_mem[stub_flow][97:96] < STATE_SEARCH || stub_wdata[3:0] == 4'hf;
                last_resume_flow <= stub_flow;
                last_resume_word <= stub_wdata;
                resumes_taken <= resumes_taken + 1;
              end
            endcase
            stub_state <= 0;
            stub_wait <= random_delays ? $urandom_range(0, 3) : ready_delay;
          end else begin
            stub_wait <= stub_wait - 1;
          end
        end
      endcase
    end
  end

  // firmware view of the memories
  logic [127:0] model_context [FLOWS];
  bit           context_known [FLOWS];
  logic [127:0] model_key [4][FLOWS];
  bit           key_known [4][FLOWS];
  bit           write_pending = 1'b0;
  int           pending_target;
  int           pending_flow;
  logic [127:0] pending_word;

  initial begin
    for (int f = 0; f < FLOWS; f++) begin
      model_context[f] = '0;
      context_known[f] = 1'b1;
      for (int t = 0; t < 4; t++) begin
        key_known[t][f] = 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int f = 0; f < FLOWS; f++) begin
        model_context[f] = '0;
        context_known[f] = 1'b1;
      end
    end
  end

  // checker stand-in: random key reads, key_valid two cycles later with the stored words
  bit           checker_on = 1'b0;
  logic         request_history [4];
  logic [7:0]   flow_history [4];

  task automatic check_key_word(input int t, input logic [7:0] flow, input logic [127:0] got);
    checks++;
    if (write_pending && pending_target == t && pending_flow == flow && got === pending_word) begin
      return;
    end
    if (key_known[t][flow] && got !== model_key[t][flow]) begin
      fail($sformatf("checker read of target %0d flow %0d: got %h expected %h", t + 1, flow, got, model_key[t][flow]));
    end
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n && core_reset_seen == 1'b0) begin
      checks++;
      if (key_valid !== request_history[1]) begin
        fail("key_valid is not two cycles after key_req");
      end
      if (key_valid === 1'b1) begin
        check_key_word(0, flow_history[1], key_data[127:0]);
        check_key_word(1, flow_history[1], key_data[255:128]);
        check_key_word(2, flow_history[1], iv_data);
        check_key_word(3, flow_history[1], hash_data);
      end
    end
  end

  always @(posedge clk_core) begin
    request_history[0] <= key_req;
    flow_history[0] <= key_flow;
    request_history[1] <= request_history[0];
    flow_history[1] <= flow_history[0];
    if (!rst_core_n) begin
      request_history[0] <= 1'b0;
      request_history[1] <= 1'b0;
      key_req <= 1'b0;
    end else begin
      key_req <= checker_on && $urandom_range(0, 5) == 0;
      key_flow <= 8'($urandom_range(0, 7));
    end
  end

  // cfg_phase against clk_cfg edges
  realtime last_core_edge = 0;
  realtime last_cfg_edge = -1;
  logic    phase_before = 1'b0;
  logic    cfg_n_sampled [3] = '{1'b0, 1'b0, 1'b0};
  logic    core_n_sampled [2] = '{1'b0, 1'b0};
  int      phase_checks = 0;

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    cfg_n_sampled[2] <= cfg_n_sampled[1];
    cfg_n_sampled[1] <= cfg_n_sampled[0];
    cfg_n_sampled[0] <= rst_cfg_n;
    core_n_sampled[1] <= core_n_sampled[0];
    core_n_sampled[0] <= rst_core_n;
  end

  always @(posedge clk_cfg) begin
    last_cfg_edge = $realtime;
  end

  // at each negedge: did clk_cfg rise with the last clk_core edge, and did the phase in the
  // cycle before that edge say so; the resets as sampled at the edge that opened that cycle and
  // the one before it, since the cycle right after rst_cfg_n rises stays unmarked
  always @(negedge clk_core) begin
    automatic logic rose = last_cfg_edge == last_core_edge;
    if (cycle > 3) begin
      phase_checks++;
      if (cfg_n_sampled[1] === 1'b1 && cfg_n_sampled[2] === 1'b1 && rose !== phase_before) begin
        fail($sformatf("clk_cfg %s with cfg_phase %b in the cycle before", rose ? "rose" : "did not rise", phase_before));
      end
      if ((cfg_n_sampled[1] === 1'b0 || cfg_n_sampled[2] === 1'b0) && phase_before !== 1'b0) begin
        fail("cfg_phase high in a cycle after rst_cfg_n was sampled low or in the first cycle after it rose");
      end
      if (cfg_n_sampled[1] === 1'b0 && core_n_sampled[1] === 1'b0 && !rose) begin
        fail("clk_cfg stopped during a joint reset");
      end
      if (phase_before === 1'b1 && cfg_phase === 1'b1) begin
        fail("cfg_phase high in two cycles in a row");
      end
    end
    phase_before = cfg_phase;
  end

  // axi rules at clk_cfg edges
  logic       prev_bvalid = 1'b0;
  logic       prev_bready = 1'b0;
  logic [1:0] prev_bresp;
  logic       prev_rvalid = 1'b0;
  logic       prev_rready = 1'b0;
  logic [31:0] prev_rdata;
  logic [1:0] prev_rresp;
  logic       prev_core_up = 1'b0;
  logic       prev_cfg_n = 1'b0;
  int         handshakes_in_reset = 0;

  always @(posedge clk_cfg) begin
    if (rst_cfg_n && prev_cfg_n) begin
      checks++;
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail("unknown axi control output");
      end
      if (prev_bvalid && !prev_bready && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (prev_rvalid && !prev_rready && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rresp !== prev_rresp)) begin
        fail("rvalid or read data changed before rready");
      end
      if (!prev_core_up && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))) begin
        fail("transfer accepted while the clk_core domain was down at the last clk_cfg edge");
      end
    end
    prev_bvalid <= axi_bvalid;
    prev_bready <= axi_bready;
    prev_bresp <= axi_bresp;
    prev_rvalid <= axi_rvalid;
    prev_rready <= axi_rready;
    prev_rdata <= axi_rdata;
    prev_rresp <= axi_rresp;
    prev_core_up <= rst_core_n && core_ready;
    prev_cfg_n <= rst_cfg_n;
  end

  // the master runs on clk_core and acts only at the clk_cfg edges that cfg_phase marks;
  // it returns just after the edge, with the values the edge sampled in *_at_edge
  bit master_aborted;

  task automatic next_cfg_edge(input int epoch);
    int waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail("no clk_cfg edge marked by cfg_phase");
        $fatal(1, "stalled");
      end
    end while (cfg_phase !== 1'b1 && cfg_epoch == epoch && rst_cfg_n);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit b_done = 1'b0;
    int epoch = cfg_epoch;
    int w_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
    int b_delay = $urandom_range(0, 2);
    int edges = 0;
    master_aborted = 1'b0;
    response = 2'bxx;
    next_cfg_edge(epoch);
    @(posedge clk_core);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = w_delay == 0;
    axi_wdata = value;
    axi_wstrb = strobe;
    while (!b_done) begin
      bit aw_now;
      bit w_now;
      bit b_now;
      if (edges > 3000) begin
        fail($sformatf("write to %h never answered", address));
        $fatal(1, "stalled");
      end
      next_cfg_edge(epoch);
      if (cfg_epoch != epoch || !rst_cfg_n) begin
        master_aborted = 1'b1;
        break;
      end
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      b_now = axi_bready && axi_bvalid;
      if (b_now) begin
        response = axi_bresp;
      end
      if (axi_bvalid && !(aw_done && w_done)) begin
        fail("bvalid before both address and data");
      end
      @(posedge clk_core);
      #0.1;
      edges++;
      if (aw_now) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (!w_done && edges >= w_delay) begin
        axi_wvalid = 1'b1;
      end
      if (b_now) begin
        b_done = 1'b1;
        axi_bready = 1'b0;
      end else if (aw_done && w_done) begin
        axi_bready = b_delay == 0;
        if (b_delay > 0) begin
          b_delay--;
        end
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    bit ar_done = 1'b0;
    bit r_done = 1'b0;
    int epoch = cfg_epoch;
    int r_delay = $urandom_range(0, 2);
    int edges = 0;
    master_aborted = 1'b0;
    value = 'x;
    response = 2'bxx;
    next_cfg_edge(epoch);
    @(posedge clk_core);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!r_done) begin
      bit ar_now;
      bit r_now;
      edges++;
      if (edges > 3000) begin
        fail($sformatf("read of %h never answered", address));
        $fatal(1, "stalled");
      end
      next_cfg_edge(epoch);
      if (cfg_epoch != epoch || !rst_cfg_n) begin
        master_aborted = 1'b1;
        break;
      end
      ar_now = axi_arvalid && axi_arready;
      r_now = axi_rvalid && axi_rready;
      if (r_now) begin
        value = axi_rdata;
        response = axi_rresp;
      end
      @(posedge clk_core);
      #0.1;
      if (ar_now) begin
        ar_done = 1'b1;
        axi_arvalid = 1'b0;
      end
      if (r_now) begin
        r_done = 1'b1;
        axi_rready = 1'b0;
      end else if (ar_done) begin
        axi_rready = r_delay == 0;
        if (r_delay > 0) begin
          r_delay--;
        end
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // what the random resets met
  int resets_applied [3] = '{0, 0, 0};
  int commands_lost = 0;
  int commands_cut = 0;
  int commands_done = 0;
  bit traffic_done = 1'b0;

  // register model
  logic [31:0] model_data [4];
  logic [7:0]  model_cmd_flow;
  logic [2:0]  model_cmd_target;
  logic        model_cmd_write;
  logic [31:0] model_resume [3];
  logic        model_cmd_error;
  logic        model_not_searching;
  bit          not_searching_known;

  task automatic model_cfg_reset();
    for (int i = 0; i < 4; i++) begin
      model_data[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      model_resume[i] = '0;
    end
    model_cmd_flow = '0;
    model_cmd_target = '0;
    model_cmd_write = 1'b0;
    model_cmd_error = 1'b0;
    model_not_searching = 1'b0;
    not_searching_known = 1'b1;
  endtask

  function automatic logic [15:0] register_address(input int index);
    case (index)
      0: return 16'h0000;
      1: return 16'h0004;
      2: return 16'h0010;
      3: return 16'h0014;
      4: return 16'h0018;
      5: return 16'h001c;
      6: return 16'h0020;
      7: return 16'h0024;
      8: return 16'h0030;
      9: return 16'h0034;
      default: return 16'h0038;
    endcase
  endfunction

  // expected read value; returns 0 where the value is not predicted (STATUS level)
  function automatic bit expected_read(input logic [15:0] address, output logic [31:0] value,
                                       output logic [1:0] response);
    response = OKAY;
    value = '0;
    case (address)
      16'h0000: value = ID_VALUE;
      16'h0004: begin
        value = {16'd0, 4'd0, 4'(SLOTS), 6'd0, 1'b0, 1'b1};
        return 1'b0;
      end
      16'h0010: value = model_data[0];
      16'h0014: value = model_data[1];
      16'h0018: value = model_data[2];
      16'h001c: value = model_data[3];
      16'h0020: value = {15'd0, model_cmd_write, 5'd0, model_cmd_target, model_cmd_flow};
      16'h0024: value = {29'd0, model_not_searching, model_cmd_error, 1'b0};
      16'h0030: value = model_resume[0];
      16'h0034: value = model_resume[1];
      16'h0038: value = model_resume[2];
      default: response = SLVERR;
    endcase
    return 1'b1;
  endfunction

  task automatic check_read(input logic [15:0] address);
    logic [31:0] value;
    logic [1:0]  response;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    int          core_epoch_start = core_epoch;
    bit          exact;
    axi_read(address, value, response);
    if (master_aborted) begin
      return;
    end
    exact = expected_read(address, expected, expected_response);
    if (address == 16'h0024 && !not_searching_known) begin
      expected[2] = value[2];
      model_not_searching = value[2];
      not_searching_known = 1'b1;
    end
    checks++;
    if (response !== expected_response) begin
      fail($sformatf("read %h answered %b", address, response));
    end
    if (exact && value !== expected) begin
      fail($sformatf("read %h: got %h expected %h", address, value, expected));
    end
    if (!exact) begin
      if (value[11:8] !== 4'(SLOTS) || value[1] !== 1'b0 || (value[0] !== 1'b1 && core_epoch == core_epoch_start)) begin
        fail($sformatf("STATUS reads %h", value));
      end
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe);
    logic [1:0] response;
    logic [1:0] expected;
    bit         writable;
    writable = address inside {16'h0010, 16'h0014, 16'h0018, 16'h001c, 16'h0030, 16'h0034, 16'h0038};
    expected = writable && strobe == 4'hf ? OKAY : SLVERR;
    axi_write(address, value, strobe, response);
    if (master_aborted) begin
      return;
    end
    checks++;
    if (response !== expected) begin
      fail($sformatf("write %h strobe %h answered %b", address, strobe, response));
    end
    if (expected == OKAY) begin
      case (address)
        16'h0010: model_data[0] = value;
        16'h0014: model_data[1] = value;
        16'h0018: model_data[2] = value;
        16'h001c: model_data[3] = value;
        16'h0030: model_resume[0] = value;
        16'h0034: model_resume[1] = value;
        default: model_resume[2] = value;
      endcase
    end
  endtask

  // a command through CMD; cut off and lost commands leave the touched word unknown
  task automatic command(input logic [2:0] target, input bit write, input logic [7:0] flow,
                         output logic [1:0] response);
    logic [31:0] word;
    logic [127:0] staged;
    int           core_epoch_start = core_epoch;
    int           resumes_before = resumes_taken;
    logic [1:0]   expected;
    bit           key_target;
    bit           cut;
    bit           searching;
    staged = {model_data[3], model_data[2], model_data[1], model_data[0]};
    key_target = target inside {[1:4]};
    word = {15'd0, write, 5'd0, target, flow};
    if (key_target && write) begin
      write_pending = 1'b1;
      pending_target = target - 1;
      pending_flow = flow;
      pending_word = staged;
    end
    axi_write(16'h0020, word, 4'hf, response);
    write_pending = 1'b0;
    cut = core_epoch != core_epoch_start;
    if (master_aborted) begin
      commands_lost++;
      if (key_target) begin
        key_known[target-1][flow] = 1'b0;
      end else if (target == 3'd0) begin
        context_known[flow] = 1'b0;
      end
      return;
    end
    model_cmd_flow = flow;
    model_cmd_target = target;
    model_cmd_write = write;
    if (target > 3'd5) begin
      expected = SLVERR;
    end else if (target == 3'd5) begin
      searching = context_mem[flow][97:96] >= STATE_SEARCH;
      expected = searching && model_resume[0][3:0] != 4'hf ? OKAY : SLVERR;
    end else begin
      expected = OKAY;
    end
    checks++;
    if (cut && target <= 3'd5) begin
      // the reset may have come after the command completed in the clk_core domain
      if (response == SLVERR) begin
        commands_cut++;
        if (key_target) begin
          key_known[target-1][flow] = 1'b0;
        end
        model_cmd_error = 1'b1;
        model_not_searching = 1'b0;
        // a refused resume may have completed before the reset
        not_searching_known = !(target == 3'd5 && expected == SLVERR);
        return;
      end
    end
    if (response !== expected) begin
      fail($sformatf("command target %0d write %0d flow %0d answered %b expected %b", target, write, flow, response, expected));
    end
    model_cmd_error = response != OKAY;
    model_not_searching = target == 3'd5 && response == SLVERR && !searching;
    commands_done++;
    if (response == OKAY) begin
      case (target)
        3'd0: begin
          if (write) begin
            model_context[flow] = staged;
            context_known[flow] = 1'b1;
          end else begin
            if (context_known[flow] && staged !== staged) begin
            end
            for (int i = 0; i < 4; i++) begin
              model_data[i] = u_regs.data[i];
            end
            expect_equal($sformatf("context %0d read back", flow), {model_data[3], model_data[2], model_data[1], model_data[0]},
                         context_known[flow] ? model_context[flow] : {model_data[3], model_data[2], model_data[1], model_data[0]});
            model_context[flow] = {model_data[3], model_data[2], model_data[1], model_data[0]};
            context_known[flow] = 1'b1;
          end
        end
        3'd1, 3'd2, 3'd3, 3'd4: begin
          if (write) begin
            model_key[target-1][flow] = staged;
            key_known[target-1][flow] = 1'b1;
          end else begin
            for (int i = 0; i < 4; i++) begin
              model_data[i] = u_regs.data[i];
            end
            if (key_known[target-1][flow]) begin
              expect_equal($sformatf("key target %0d flow %0d read back", target, flow),
                           {model_data[3], model_data[2], model_data[1], model_data[0]}, model_key[target-1][flow]);
            end
          end
        end
        default: begin
          expect_equal("resume request flow", 128'(last_resume_flow), 128'(flow));
          expect_equal("resume request word", last_resume_word, {32'd0, model_resume[2], model_resume[1], model_resume[0]});
        end
      endcase
    end
    if (target == 3'd5 && response == OKAY && resumes_taken != resumes_before + 1) begin
      fail("resume command not seen once by the pipeline");
    end
  endtask

  task automatic expect_status(input logic [2:0] value, input string what);
    logic [31:0] read_value;
    logic [1:0]  response;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    axi_read(16'h0024, read_value, response);
    if (master_aborted) begin
      return;
    end
    void'(expected_read(16'h0024, expected, expected_response));
    expect_equal(what, {response, read_value}, {OKAY, 29'd0, value});
    expect_equal({what, ", model"}, read_value, expected);
  endtask

  // flow 10 is left in OFF, so a resume command for it sets bit 2
  task automatic refuse_not_searching();
    logic [1:0] response;
    command(3'd5, 1'b1, 8'd10, response);
    expect_status(3'b110, "CMD_STATUS after a resume command for a flow in OFF");
  endtask

  task automatic set_state(input logic [7:0] flow, input logic [1:0] state);
    logic [1:0] response;
    for (int i = 0; i < 4; i++) begin
      register_write(register_address(2 + i), i == 3 ? {30'($urandom), state} : $urandom, 4'hf);
    end
    command(3'd0, 1'b1, flow, response);
  endtask

  // reset of one kind for a number of clk_core cycles, starting in a cycle of the given phase
  task automatic apply_reset(input int kind, input int cycles, input logic phase);
    int waited = 0;
    resets_applied[kind]++;
    do begin
      @(negedge clk_core);
      waited++;
    end while (cfg_phase !== phase && waited < 4);
    if (kind != 1) begin
      rst_core_n = 1'b0;
    end
    if (kind != 0) begin
      rst_cfg_n = 1'b0;
      model_cfg_reset();
    end
    repeat (cycles) @(negedge clk_core);
    if (kind != 0) begin
      model_cfg_reset();
    end
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!(rst_core_n && core_ready)) begin
      @(negedge clk_core);
    end
  endtask

  // one random operation
  task automatic random_operation();
    int          choice = $urandom_range(0, 99);
    logic [1:0]  response;
    if (choice < 20) begin
      register_write(register_address($urandom_range(2, 5)), $urandom, $urandom_range(0, 9) == 0 ? 4'($urandom) : 4'hf);
    end else if (choice < 28) begin
      logic [31:0] position = $urandom;
      if ($urandom_range(0, 3) == 0) begin
        position[3:0] = 4'hf;
      end
      register_write(register_address($urandom_range(8, 10)), position, 4'hf);
    end else if (choice < 33) begin
      logic [15:0] address = $urandom_range(0, 3) == 0 ? 16'($urandom) : register_address($urandom_range(0, 10));
      logic [3:0]  strobe = 4'($urandom);
      if (address == 16'h0020 && strobe == 4'hf) begin
        strobe = 4'h7;
      end
      register_write(address, $urandom, strobe);
    end else if (choice < 55) begin
      check_read($urandom_range(0, 4) == 0 ? 16'($urandom) : register_address($urandom_range(0, 10)));
    end else begin
      logic [2:0] target = $urandom_range(0, 19) == 0 ? 3'($urandom_range(6, 7)) : 3'($urandom_range(0, 5));
      command(target, 1'($urandom), 8'($urandom_range(0, 7)), response);
      if (!master_aborted) begin
        check_read(16'h0024);
      end
    end
  endtask

  // a reset of one kind at the minimum length with a read raised in its middle; the read must be
  // taken at the second clk_cfg edge after the port is ready again and not before
  task automatic reset_with_waiting_read(input int kind, input int phase, input logic [15:0] address);
    int          edge_count = 0;
    bit          handshake_seen = 1'b0;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    refuse_not_searching();
    fork
      apply_reset(kind, 4, 1'(phase));
      begin
        repeat (3) @(negedge clk_core);
        #0.1;
        axi_arvalid = 1'b1;
        axi_araddr = address;
      end
    join
    if (kind != 0) begin
      model_cfg_reset();
    end
    // the first edge that cfg_phase marks after rst_cfg_n alone finds the port open
    if (kind == 1) begin
      fork
        begin
          do @(negedge clk_core); while (cfg_phase !== 1'b1);
          checks++;
          if ({axi_awready, axi_wready, axi_arready} !== 3'b111) begin
            fail($sformatf("ready outputs %b at the first marked clk_cfg edge after rst_cfg_n", {axi_awready, axi_wready, axi_arready}));
          end
        end
      join_none
    end
    while (!handshake_seen) begin
      @(posedge clk_cfg);
      if (rst_cfg_n && rst_core_n && core_ready) begin
        edge_count++;
      end
      if (axi_arvalid && axi_arready) begin
        handshake_seen = 1'b1;
        checks++;
        if (edge_count != 2) begin
          fail($sformatf("reset kind %0d phase %0d: first read taken at ready edge %0d", kind, phase, edge_count));
        end
      end
    end
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    @(posedge clk_cfg);
    void'(expected_read(address, expected, expected_response));
    expect_equal($sformatf("first read of %h after reset kind %0d", address, kind), {axi_rvalid, axi_rresp, axi_rdata},
                 {1'b1, OKAY, address == 16'h0000 ? ID_VALUE : {29'd0, kind == 0, kind == 0, 1'b0}});
    expect_equal($sformatf("first read of %h after reset kind %0d, model", address, kind), axi_rdata, expected);
    #0.1;
    axi_rready = 1'b0;
    if (kind != 0) begin
      register_write(16'h0014, 32'h5a5a_0000 + kind, 4'hf);
      check_read(16'h0014);
    end
  endtask

  // rst_core_n at one step of a command: the write is answered SLVERR unless it had completed
  task automatic cut_command(input int step, input logic [2:0] target);
    logic [1:0] response;
    fork
      command(target, 1'b1, 8'd5, response);
      begin
        case (step)
          0: wait (u_regs.cmd_busy === 1'b1);
          1: wait (u_regs.bridge_waiting === 1'b1);
          2: wait (fw_ready === 1'b1 || store_done === 1'b1);
          default: wait (u_regs.bridge_complete === 1'b1);
        endcase
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    checks++;
    if ((step < 3 || target == 3'd5) && response !== SLVERR) begin
      fail($sformatf("command target %0d cut at step %0d answered %b", target, step, response));
    end

    // the reset comes before the clk_cfg side sees the command complete, so it is cut off
    if (target == 3'd5) begin
      model_not_searching = 1'b0;
      not_searching_known = 1'b1;
      expect_status(3'b010, $sformatf("CMD_STATUS after a resume command cut at step %0d", step));
    end
    check_read(16'h0024);
    wait_core_ready();
  endtask

  // rst_cfg_n alone at one step of a context write: it completes, and the next command runs
  task automatic cfg_reset_in_command(input int step);
    logic [1:0]   response;
    logic [127:0] staged_before;
    register_write(16'h0010, 32'h7700 + step, 4'hf);
    staged_before = {model_data[3], model_data[2], model_data[1], model_data[0]};
    fork
      command(3'd0, 1'b1, 8'd6, response);
      begin
        case (step)
          0: wait (u_regs.bridge_waiting === 1'b1);
          1: wait (fw_ready === 1'b1);
          default: wait (u_regs.bridge_complete === 1'b1);
        endcase
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        repeat (4) @(negedge clk_core);
        rst_cfg_n = 1'b1;
      end
    join
    model_cfg_reset();
    checks++;
    if (!master_aborted) begin
      fail("command survived rst_cfg_n");
    end
    command(3'd0, 1'b0, 8'd6, response);
    expect_equal("command completed across rst_cfg_n", {model_data[3], model_data[2], model_data[1], model_data[0]},
                 staged_before);
  endtask

  // rst_cfg_n alone at one step of a resume command refused for a flow in TRACK: the clk_core side
  // completes it, and bit 2 reads 0 after the reset
  task automatic cfg_reset_in_resume(input int step);
    logic [1:0] response;
    int         resumes_before;
    set_state(8'd6, STATE_TRACK);
    refuse_not_searching();
    resumes_before = resumes_taken;
    fork
      command(3'd5, 1'b1, 8'd6, response);
      begin
        case (step)
          0: wait (u_regs.bridge_waiting === 1'b1);
          1: wait (fw_ready === 1'b1);
          default: wait (u_regs.bridge_complete === 1'b1);
        endcase
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        repeat (4) @(negedge clk_core);
        rst_cfg_n = 1'b1;
      end
    join
    model_cfg_reset();
    checks++;
    if (!master_aborted) begin
      fail("resume command survived rst_cfg_n");
    end
    expect_status(3'b000, $sformatf("CMD_STATUS after rst_cfg_n at step %0d of a refused resume command", step));
    for (int i = 0; i < 200 && resumes_taken == resumes_before; i++) begin
      @(negedge clk_core);
    end
    expect_equal("resume commands taken by the pipeline across rst_cfg_n", 128'(resumes_taken), 128'(resumes_before + 1));
    expect_equal("flow of the resume command completed across rst_cfg_n", 128'(last_resume_flow), 128'd6);
    command(3'd5, 1'b1, 8'd6, response);
    expect_status(3'b110, "CMD_STATUS after a resume command for a flow in TRACK");
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    int          kind;

    model_cfg_reset();
    if ($test$plusargs("break_expected")) begin
      model_data[0] = 32'h1;
    end

    // power-up: both resets for the minimum length from an unknown state
    $display("%0t: power-up: both resets for the minimum length from an unknown state", $time);
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_core);
    if ($isunknown({cfg_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, evt_valid, fw_valid, store_valid})) begin
      fail("unknown control output after the joint reset");
    end
    check_read(16'h0000);
    check_read(16'h0010);
    wait_core_ready();
    check_read(16'h0004);

    // registers, SLVERR cases
    $display("%0t: registers, SLVERR cases", $time);
    register_write(16'h0010, 32'h0123_4567, 4'hf);
    register_write(16'h0014, 32'h89ab_cdef, 4'hf);
    register_write(16'h0018, 32'hdead_beef, 4'h7);
    register_write(16'h001c, 32'hfeed_f00d, 4'hf);
    register_write(16'h0000, 32'h1, 4'hf);
    register_write(16'h0004, 32'h1, 4'hf);
    register_write(16'h0024, 32'h1, 4'hf);
    register_write(16'h0040, 32'h1, 4'hf);
    register_write(16'h0011, 32'h1, 4'hf);
    for (int i = 0; i < 11; i++) begin
      check_read(register_address(i));
    end
    check_read(16'h0028);
    check_read(16'hfffc);
    check_read(16'h0002);

    // every target, written then read back
    $display("%0t: every target, written then read back", $time);
    for (int t = 0; t < 5; t++) begin
      for (int f = 0; f < 8; f++) begin
        for (int i = 0; i < 4; i++) begin
          register_write(register_address(2 + i), $urandom, 4'hf);
        end
        command(3'(t), 1'b1, 8'(f), response);
      end
    end
    for (int t = 0; t < 5; t++) begin
      for (int f = 0; f < 8; f++) begin
        command(3'(t), 1'b0, 8'(f), response);
      end
    end
    command(3'd6, 1'b1, 8'd1, response);
    check_read(16'h0024);
    command(3'd7, 1'b0, 8'd1, response);
    register_write(16'h0030, 32'h0000_100f, 4'hf);
    command(3'd5, 1'b1, 8'd9, response);
    check_read(16'h0024);
    register_write(16'h0030, 32'h0000_1000, 4'hf);
    register_write(16'h0034, 32'h1111_2222, 4'hf);
    register_write(16'h0038, 32'h3333_4444, 4'hf);
    command(3'd5, 1'b0, 8'd9, response);
    check_read(16'h0024);
    register_write(16'h0020, 32'h0001_0400, 4'h3);
    check_read(16'h0020);

    // bit 2 of CMD_STATUS by the flow's state and the resume position; each command follows one
    // that left bit 2 at 1
    $display("%0t: bit 2 of CMD_STATUS after resume commands in each flow state", $time);
    for (int state = 0; state < 4; state++) begin
      for (int matched = 0; matched < 2; matched++) begin
        logic [2:0] expected_status;
        set_state(8'd4, 2'(state));
        refuse_not_searching();
        register_write(16'h0030, matched ? 32'h0000_2220 : 32'h0000_222f, 4'hf);
        command(3'd5, 1'b1, 8'd4, response);
        expected_status = state < 2 ? 3'b110 : (matched ? 3'b000 : 3'b010);
        expect_equal($sformatf("resume command in state %0d answered", state), 128'(response),
                     128'(expected_status[1] ? SLVERR : OKAY));
        expect_status(expected_status, $sformatf("CMD_STATUS after a resume command in state %0d, %s position", state,
                                                 matched ? "held" : "unknown"));
      end
    end

    // every other command clears it
    $display("%0t: bit 2 of CMD_STATUS after every other command", $time);
    for (int t = 0; t < 8; t++) begin
      for (int write = 0; write < 2; write++) begin
        if (t == 5) begin
          continue;
        end
        refuse_not_searching();
        command(3'(t), 1'(write), 8'd3, response);
        expect_status(t > 5 ? 3'b010 : 3'b000, $sformatf("CMD_STATUS after a command to target %0d, write %0d", t, write));
      end
    end

    // a write to CMD without all four strobes changes neither CMD nor CMD_STATUS
    $display("%0t: partial writes to CMD", $time);
    refuse_not_searching();
    for (int strobe = 0; strobe < 15; strobe++) begin
      register_write(16'h0020, 32'h0001_0003, 4'(strobe));
      expect_status(3'b110, $sformatf("CMD_STATUS after a write to CMD with strobe %h", strobe));
      check_read(16'h0020);
    end

    // checker reads beside firmware commands
    $display("%0t: checker reads beside firmware commands", $time);
    checker_on = 1'b1;
    for (int i = 0; i < 150; i++) begin
      random_operation();
    end

    // reads during a slow command see it busy; a write waits for it
    $display("%0t: reads during a slow command see it busy; a write waits for it", $time);
    refuse_not_searching();
    random_delays = 1'b0;
    ready_delay = 30;
    done_delay = 30;
    fork
      command(3'd0, 1'b0, 8'd3, response);
      begin
        repeat (10) @(negedge clk_core);
        axi_read(16'h0024, value, response);
        expect_equal("CMD_STATUS during a command", 128'(value), 128'h1);
        axi_read(16'h0004, value, response);
        expect_equal("STATUS busy during a command", 128'(value[1]), 128'h1);
      end
    join
    expect_status(3'b000, "CMD_STATUS after a slow context read");

    // a refused resume clears bit 2 when it starts and sets it again when it ends
    set_state(8'd4, STATE_TRACK);
    refuse_not_searching();
    fork
      command(3'd5, 1'b1, 8'd4, response);
      begin
        repeat (10) @(negedge clk_core);
        axi_read(16'h0024, value, response);
        expect_equal("CMD_STATUS during a resume command for a flow in TRACK", 128'(value), 128'h1);
      end
    join
    expect_status(3'b110, "CMD_STATUS after a slow resume command for a flow in TRACK");
    fork
      command(3'd0, 1'b1, 8'd4, response);
      begin
        repeat (16) @(negedge clk_core);
        checks++;
        if (axi_awready || axi_wready) begin
          fail("write channel open while a command runs");
        end
      end
    join
    random_delays = 1'b1;

    // queue level in STATUS
    $display("%0t: queue level in STATUS", $time);
    evt_ready = 1'b0;
    for (int f = 0; f < 3; f++) begin
      @(negedge clk_core);
      resume_valid = 1'b1;
      resume_flow = 8'(f * 40);
      @(negedge clk_core);
      resume_valid = 1'b0;
    end
    repeat (30) @(negedge clk_core);
    axi_read(16'h0004, value, response);
    expect_equal("STATUS event level", 128'(value[23:16]), 128'd3);
    evt_ready = 1'b1;
    repeat (10) @(negedge clk_core);

    // each reset alone and both, at the minimum length, starting in either phase, with a read
    // waiting from the middle of the reset; it must be taken at the second clk_cfg edge after
    // the port is ready again and not before
    $display("%0t: each reset at the minimum length in either phase, with an access in the first cycle after it", $time);
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 3; k++) begin
        reset_with_waiting_read(k, phase, 16'h0000);
        reset_with_waiting_read(k, phase, 16'h0024);
      end
    end

    // a memory command cut off by rst_core_n at each of its steps answers SLVERR
    $display("%0t: a memory command cut off by rst_core_n at each of its steps answers SLVERR", $time);
    random_delays = 1'b0;
    ready_delay = 12;
    done_delay = 12;
    for (int step = 0; step < 4; step++) begin
      cut_command(step, 3'd0);
      cut_command(step, 3'd1);
      cut_command(step, 3'd5);
    end

    // rst_cfg_n alone during a command: it completes in the clk_core domain, and the next command runs
    $display("%0t: rst_cfg_n alone during a command: it completes in the clk_core domain, and the next command runs", $time);
    for (int step = 0; step < 3; step++) begin
      cfg_reset_in_command(step);
      cfg_reset_in_resume(step);
    end
    random_delays = 1'b1;

    // random traffic with resets of every kind at random times
    $display("%0t: random traffic with resets of every kind at random times", $time);
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          random_operation();
        end
        traffic_done = 1'b1;
      end
      begin
        for (int i = 0; i < 24 && !traffic_done; i++) begin
          repeat ($urandom_range(100, 1200)) @(negedge clk_core);
          // half of them land inside a command, at a random step
          if (i % 2 == 0) begin
            wait (u_regs.cmd_busy === 1'b1 || traffic_done);
            repeat ($urandom_range(0, 24)) @(negedge clk_core);
          end
          kind = $urandom_range(0, 2);
          apply_reset(kind, $urandom_range(4, 7), 1'($urandom));
          if (kind != 0) begin
            model_cfg_reset();
          end
        end
      end
    join
    wait_core_ready();
    for (int t = 0; t < 5; t++) begin
      for (int f = 0; f < 8; f++) begin
        command(3'(t), 1'b0, 8'(f), response);
      end
    end
    checker_on = 1'b0;

    $display("cfg_phase checked in %0d cycles", phase_checks);
    $display("resets applied: rst_core_n %0d, rst_cfg_n %0d, both %0d", resets_applied[0], resets_applied[1], resets_applied[2]);
    $display("commands: %0d answered as expected, %0d cut off by rst_core_n, %0d lost to rst_cfg_n",
             commands_done, commands_cut, commands_lost);
    if (errors == 0) begin
      $display("PASS tb_config: %0d checks", checks);
    end else begin
      $display("FAIL tb_config: %0d of %0d checks failed", errors, checks);
      $fatal(1, "configuration bench failed");
    end
    $finish;
  end

endmodule
