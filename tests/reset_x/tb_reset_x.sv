`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_LIMIT = 256 + 64;
  localparam int AXI_LIMIT = 2 * SWEEP_LIMIT;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_DATA0 = 16'h0010;
  localparam logic [15:0] ADDRESS_CMD = 16'h0020;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [4:0]   in_bytes = 5'd16;
  logic [7:0]   in_flow = '0;
  logic [31:0]  in_seq = '0;
  logic         in_loss = 1'b0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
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
  logic         evt_ready = 1'b1;
  logic [127:0] evt_data;
  logic         cfg_phase;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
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

  real period_ns = 0.943;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk_core = !clk_core;
    end
  end

  // inputs change a quarter period after the rising edge, outputs are read at the falling edge
  task automatic next_drive();
    @(posedge clk_core);
    #(period_ns / 4);
  endtask

  int cycle = 0;
  int errors = 0;
  int samples = 0;
  int marked = 0;
  bit armed = 1'b0;
  string phase = "power-up reset";

  function automatic void fail(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("RESET X FAIL cycle %0d (%s): %s", cycle, phase, what);
    end
  endfunction

  function automatic void known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %0h", name, value));
    end
  endfunction

  // control outputs always, data outputs behind their valid
  task automatic check_outputs();
    known("in_ready", in_ready);
    known("out_valid", out_valid);
    known("evt_valid", evt_valid);
    known("cfg_phase", cfg_phase);
    known("axi_awready", axi_awready);
    known("axi_wready", axi_wready);
    known("axi_bvalid", axi_bvalid);
    known("axi_arready", axi_arready);
    known("axi_rvalid", axi_rvalid);
    if (axi_bvalid === 1'b1) begin
      known("axi_bresp", axi_bresp);
    end
    if (axi_rvalid === 1'b1) begin
      known("axi_rresp", axi_rresp);
      known("axi_rdata", axi_rdata);
    end
    if (out_valid === 1'b1) begin
      known("out_data", out_data);
      known("out_bytes", out_bytes);
      known("out_flow", out_flow);
      known("out_last", out_last);
      known("out_rec_offset", out_rec_offset);
      known("out_decrypt", out_decrypt);
      known("out_split", out_split);
      known("out_split_lane", out_split_lane);
      known("out_split_decrypt", out_split_decrypt);
      known("out_rec_seq", out_rec_seq);
      known("out_resume", out_resume);
    end
    if (evt_valid === 1'b1) begin
      known("evt_data", evt_data);
    end
  endtask

  // handshakes seen at the falling edge take place at the next rising edge
  bit cfg_edge;
  bit in_fire;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;

  // what the outputs carry after the first reset, which must not depend on the start state
  logic [31:0] digest = 32'h811C_9DC5;

  function automatic void mix(input logic [127:0] value);
    for (int i = 0; i < 4; i++) begin
      digest = (digest ^ value[32*i+:32]) * 32'h0100_0193;
    end
  endfunction

  always @(negedge clk_core) begin
    cycle++;
    cfg_edge = (cfg_phase === 1'b1);
    in_fire = in_valid && in_ready === 1'b1;
    aw_fire = cfg_edge && axi_awvalid && axi_awready === 1'b1;
    w_fire = cfg_edge && axi_wvalid && axi_wready === 1'b1;
    b_fire = cfg_edge && axi_bready && axi_bvalid === 1'b1;
    ar_fire = cfg_edge && axi_arvalid && axi_arready === 1'b1;
    r_fire = cfg_edge && axi_rready && axi_rvalid === 1'b1;
    if (armed) begin
      samples++;
      check_outputs();
      if (out_valid === 1'b1 && out_ready) begin
        mix(128'(cycle));
        mix(out_data);
        mix({out_bytes, out_flow, out_last, out_rec_offset, out_decrypt, out_split, out_split_lane,
             out_split_decrypt, out_rec_seq, out_resume});
        if (out_decrypt === 1'b1) begin
          marked++;
        end
      end
      if (evt_valid === 1'b1 && evt_ready) begin
        mix(128'(cycle));
        mix(evt_data);
      end
      if (b_fire) begin
        mix({96'(cycle), 30'd0, axi_bresp});
      end
      if (r_fire) begin
        mix({64'(cycle), axi_rdata, 30'd0, axi_rresp});
      end
    end
  end

  // ingress traffic: 64-byte segments of four flows in turn, with a loss on flow 2 now and then
  bit traffic = 1'b0;
  int beats = 0;
  int taken = 0;
  logic [31:0] position [4] = '{32'h0000_1000, 32'h0010_0000, 32'h2000_0000, 32'hFFFF_F000};

  always begin
    int flow;
    next_drive();
    if (in_fire) begin
      taken++;
    end
    if (in_fire || !in_valid) begin
      flow = (beats / 4) % 4;
      in_loss = 1'b0;
      if (flow == 2 && beats % 128 == 8) begin
        position[flow] += 32'd3000;
        in_loss = 1'b1;
      end
      in_valid = traffic;
      in_data = {4{32'(beats) * 32'h9E37_79B9}};
      in_flow = 8'(flow);
      in_seq = position[flow];
      in_last = beats % 4 == 3;
      position[flow] += 32'd16;
      beats++;
    end
    out_ready = (cycle % 5) != 0;
  end

  // a reset of its minimum length, asserted in a cycle of the given cfg_phase
  task automatic pulse_reset(input bit core, input bit cfg, input bit cfg_phase_wanted);
    string name;
    name = $sformatf("%s%s%s reset", core ? "rst_core_n" : "", (core && cfg) ? " and " : "", cfg ? "rst_cfg_n" : "");
    phase = name;
    do begin
      next_drive();
    end while (cfg_edge != cfg_phase_wanted);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
    end
    repeat (RESET_CYCLES) begin
      next_drive();
    end

    // what the reset holds low by its last cycle
    if (core && (in_ready !== 1'b0 || out_valid !== 1'b0 || evt_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b out_valid %b evt_valid %b at the end of the reset", in_ready, out_valid, evt_valid));
    end
    if (core && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      fail($sformatf("AXI ready %b%b%b at the end of the reset", axi_awready, axi_wready, axi_arready));
    end
    if (cfg && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || cfg_phase !== 1'b0)) begin
      fail($sformatf("axi_bvalid %b axi_rvalid %b cfg_phase %b at the end of the reset", axi_bvalid, axi_rvalid,
                     cfg_phase));
    end
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    armed = 1'b1;
    phase = {"after the ", name};
    if (core) begin
      wait_sweep();
    end
  endtask

  task automatic wait_sweep();
    int cycles = 0;
    while (in_ready !== 1'b1) begin
      if (out_valid !== 1'b0 || evt_valid !== 1'b0) begin
        fail($sformatf("out_valid %b evt_valid %b during the sweep", out_valid, evt_valid));
      end
      if (cycles == SWEEP_LIMIT) begin
        fail($sformatf("in_ready still low %0d cycles after the reset", SWEEP_LIMIT));
        return;
      end
      next_drive();
      cycles++;
    end
    $display("cycle %0d: in_ready high %0d cycles %s", cycle, cycles, phase);
  endtask

  // axi4-lite, one transfer at a time; a cfg reset ends it
  task automatic axi_wait(ref bit fire, input string what, output bit cut);
    int cycles = 0;
    cut = 1'b0;
    do begin
      next_drive();
      cycles++;
      if (!rst_cfg_n) begin
        cut = 1'b1;
        return;
      end
      if (cycles == AXI_LIMIT) begin
        fail($sformatf("%s not taken after %0d cycles", what, AXI_LIMIT));
        cut = 1'b1;
        return;
      end
    end while (!fire);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit cut;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!address_done || !data_done) begin
      next_drive();
      cycles++;
      address_done |= aw_fire;
      data_done |= w_fire;
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      if (!rst_cfg_n || cycles == AXI_LIMIT) begin
        if (rst_cfg_n) begin
          fail($sformatf("write of %h not taken after %0d cycles", address, AXI_LIMIT));
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    axi_bready = 1'b1;
    axi_wait(b_fire, $sformatf("write response of %h", address), cut);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address);
    bit cut;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_wait(ar_fire, $sformatf("read of %h", address), cut);
    axi_arvalid = 1'b0;
    if (cut) begin
      return;
    end
    axi_rready = 1'b1;
    axi_wait(r_fire, $sformatf("read data of %h", address), cut);
    axi_rready = 1'b0;
  endtask

  // a flow into TRACK, its next header a few beats ahead
  task automatic program_flow(input logic [7:0] flow, input bit tls13);
    axi_write(ADDRESS_DATA0, position[flow] + 32'd48);
    axi_write(ADDRESS_DATA0 + 16'd4, 32'd7);
    axi_write(ADDRESS_DATA0 + 16'd8, 32'd0);
    axi_write(ADDRESS_DATA0 + 16'd12, {1'b0, 15'd100, 12'd0, 1'b0, tls13, 2'd1});
    axi_write(ADDRESS_CMD, {15'd0, 1'b1, 5'd0, 3'd0, flow});
  endtask

  // register traffic after a reset, two flows programmed and a context read back
  task automatic exercise();
    traffic = 1'b1;
    axi_read(ADDRESS_ID);
    program_flow(8'd1, 1'b1);
    program_flow(8'd2, 1'b0);
    axi_read(ADDRESS_STATUS);
    axi_write(ADDRESS_CMD, 32'h0000_0001);
    axi_read(ADDRESS_DATA0);
    repeat (32) begin
      next_drive();
    end
  endtask

  // a reset that falls in the middle of a register access and of ingress traffic
  task automatic reset_during_access(input bit core, input bit cfg, input bit cfg_phase_wanted,
                                     input logic [15:0] address, input bit write);
    fork
      begin
        if (write) begin
          axi_write(address, 32'h0000_0105);
        end else begin
          axi_read(address);
        end
      end
      begin
        repeat (3) begin
          next_drive();
        end
        pulse_reset(core, cfg, cfg_phase_wanted);
      end
    join
    exercise();
  endtask

  initial begin
    // power-up: both resets from the start, every input known
    repeat (RESET_CYCLES) begin
      next_drive();
    end
    if (cfg_phase !== 1'b0) begin
      fail($sformatf("cfg_phase %b at the end of the power-up reset", cfg_phase));
    end
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    armed = 1'b1;
    phase = "after the power-up reset";
    wait_sweep();
    exercise();

    // each reset alone and both, at either clk_cfg phase, in mid-traffic
    for (int phase_wanted = 0; phase_wanted < 2; phase_wanted++) begin
      reset_during_access(1'b1, 1'b0, phase_wanted[0], ADDRESS_CMD, 1'b1);
      reset_during_access(1'b0, 1'b1, phase_wanted[0], ADDRESS_STATUS, 1'b0);
      reset_during_access(1'b1, 1'b1, phase_wanted[0], ADDRESS_DATA0, 1'b1);
    end
    traffic = 1'b0;
    repeat (8) begin
      next_drive();
    end

    if (taken == 0) begin
      fail("no ingress beat was taken");
    end
    if (errors != 0) begin
      $error("RESET X FAIL: %0d errors in %0d samples", errors, samples);
    end else begin
      $display("%0d samples, %0d beats taken, %0d marked for decryption, digest %h", samples, taken, marked, digest);
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #(200000 * period_ns);
    $fatal(1, "RESET X FAIL: watchdog");
  end

endmodule
