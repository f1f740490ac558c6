`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int SHIFTS_MAX = 16384;
  localparam real PERIOD_NS = 10.0;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `TLSRX_TOP dut (.*);

  always #(PERIOD_NS / 2) clk_core = !clk_core;

  logic [CHAINS-1:0] sent [SHIFTS_MAX];
  logic [CHAINS-1:0] seen [SHIFTS_MAX];

  int flops;
  int short_length;
  int long_chains;
  int pattern_shifts;
  int shifts;
  int errors = 0;

  // the shift at which chain's output starts to follow its input, or -1; polarity 1 for an inverting chain
  function automatic int chain_delay(input int chain, output bit polarity, output int candidates);
    int delay = -1;
    candidates = 0;
    polarity = 1'b0;
    for (int length = 1; length < shifts - pattern_shifts - 32; length++) begin
      bit invert;
      bit match;
      if ($isunknown(seen[length][chain])) begin
        continue;
      end
      invert = seen[length][chain] ^ sent[0][chain];
      match = 1'b1;
      for (int t = length; t < shifts; t++) begin
        if (seen[t][chain] !== (sent[t - length][chain] ^ invert)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        candidates++;
        delay = length;
        polarity = invert;
      end
    end
    return delay;
  endfunction

  initial begin
    int total;
    int long_seen;
    int seed;

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $fatal(1, "SCAN FAIL: +flops=N, the netlist's flip-flop count, is missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    short_length = flops / CHAINS;
    long_chains = flops % CHAINS;

    // 0011 through the whole chain first, then random bits for as long again and a margin
    pattern_shifts = short_length + 1 + 8;
    shifts = 2 * pattern_shifts + 64;
    if (shifts > SHIFTS_MAX) begin
      $fatal(1, "SCAN FAIL: %0d shifts exceed the bench's %0d", shifts, SHIFTS_MAX);
    end
    for (int t = 0; t < shifts; t++) begin
      if (t < pattern_shifts) begin
        sent[t] = (t % 4 >= 2) ? '1 : '0;
      end else begin
        sent[t] = CHAINS'($urandom());
      end
    end

    // sample, then present the next bit, at each falling edge
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk_core);
      seen[t] = scan_out;
      scan_in = sent[t];
    end

    total = 0;
    long_seen = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit polarity;
      int candidates;
      int delay;
      delay = chain_delay(chain, polarity, candidates);
      if (delay < 0) begin
        $display("SCAN FAIL chain %2d: scan_out never follows scan_in", chain);
        errors++;
        continue;
      end
      if (candidates != 1) begin
        $display("SCAN FAIL chain %2d: %0d lengths fit the pattern", chain, candidates);
        errors++;
      end
      $display("chain %2d: %0d flip-flops, %s", chain, delay, polarity ? "inverting" : "not inverting");
      if (delay != short_length && delay != short_length + 1) begin
        $display("SCAN FAIL chain %2d: %0d flip-flops, expected %0d or %0d", chain, delay, short_length,
                 short_length + 1);
        errors++;
      end
      if (delay == short_length + 1) begin
        long_seen++;
      end
      total += delay;
    end
    if (errors == 0 && total != flops) begin
      $display("SCAN FAIL: the chains hold %0d flip-flops, the netlist %0d", total, flops);
      errors++;
    end
    if (errors == 0 && long_seen != long_chains) begin
      $display("SCAN FAIL: %0d chains of %0d, expected %0d", long_seen, short_length + 1, long_chains);
      errors++;
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS: %0d flip-flops in %0d chains, %0d shifts", flops, CHAINS, shifts);
    end
    $finish;
  end

endmodule
