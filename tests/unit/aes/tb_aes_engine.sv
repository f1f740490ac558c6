`timescale 1ns / 1ps

module tb;
  import aes_model::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [255:0] key = '0;
  logic         key_256 = 1'b0;
  logic [127:0] block_in = '0;
  logic         busy;
  logic         done;
  logic [127:0] block_out;

  int errors = 0;
  int checks = 0;
  bit break_expected = 1'b0;

  always #0.5 clk = !clk;

  tlsrx_aes_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .key       (key),
    .key_256   (key_256),
    .block_in  (block_in),
    .busy      (busy),
    .done      (done),
    .block_out (block_out)
  );

  // every s-box input
  logic [7:0] sbox_in;
  logic [7:0] sbox_out;

  tlsrx_aes_sbox u_sbox (
    .in  (sbox_in),
    .out (sbox_out)
  );

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %h expected %h", what, got, expected);
    end
  endtask

  // clock edges reaching the datapath while the engine is idle
  int idle_edges = 0;
  always @(posedge dut.gated_clk) begin
    if (rst_n && !busy && !start) begin
      idle_edges++;
    end
  end

  // one block on its own; returns cycles from the start edge to done
  task automatic run_one(input logic [255:0] k, input logic wide, input logic [127:0] plain,
                         input logic [127:0] expected, input string what, output int cycles);
    @(negedge clk);
    key = k;
    key_256 = wide;
    block_in = plain;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    key = '0;
    block_in = '0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        $display("FAIL %s: no done", what);
        errors++;
        return;
      end
    end
    check(what, block_out, expected);
    repeat (3) @(negedge clk);
    check({what, " held"}, block_out, expected);
  endtask

  typedef struct {
    logic [255:0] key;
    logic         wide;
    logic [127:0] plain;
  } job_t;

  initial begin
    int cycles;
    logic [127:0] expected;
    job_t jobs[$];
    job_t current;
    int taken;
    int finished;
    int ignored_starts;

    break_expected = $test$plusargs("break_expected");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0) begin
      errors++;
      $display("FAIL reset: busy %b done %b", busy, done);
    end

    // s-box against its definition
    for (int a = 0; a < 256; a++) begin
      sbox_in = 8'(a);
      #0.1;
      checks++;
      if (sbox_out !== sbox(8'(a))) begin
        errors++;
        $display("FAIL sbox %h: got %h expected %h", a, sbox_out, sbox(8'(a)));
      end
    end

    // FIPS-197 appendix B and C.1, C.3 on the model and on the engine
    expected = bytes128(128'h3925841d02dc09fbdc118597196a0b32);
    if (break_expected) begin
      expected[0] = !expected[0];
    end
    check("model B", encrypt({128'd0, bytes128(128'h2b7e151628aed2a6abf7158809cf4f3c)}, 1'b0,
                             bytes128(128'h3243f6a8885a308d313198a2e0370734)), expected);
    run_one({128'd0, bytes128(128'h2b7e151628aed2a6abf7158809cf4f3c)}, 1'b0,
            bytes128(128'h3243f6a8885a308d313198a2e0370734), expected, "engine B", cycles);
    $display("aes-128 cycles from start to done: %0d", cycles);
    if (cycles != 45) begin
      errors++;
      $display("FAIL aes-128 took %0d cycles", cycles);
    end

    expected = bytes128(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    check("model C.1", encrypt({128'd0, bytes128(128'h000102030405060708090a0b0c0d0e0f)}, 1'b0,
                               bytes128(128'h00112233445566778899aabbccddeeff)), expected);
    run_one({128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff, bytes128(128'h000102030405060708090a0b0c0d0e0f)},
            1'b0, bytes128(128'h00112233445566778899aabbccddeeff), expected, "engine C.1", cycles);

    expected = bytes128(128'h8ea2b7ca516745bfeafc49904b496089);
    check("model C.3", encrypt(bytes256(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f), 1'b1,
                               bytes128(128'h00112233445566778899aabbccddeeff)), expected);
    run_one(bytes256(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f), 1'b1,
            bytes128(128'h00112233445566778899aabbccddeeff), expected, "engine C.3", cycles);
    $display("aes-256 cycles from start to done: %0d", cycles);
    if (cycles != 61) begin
      errors++;
      $display("FAIL aes-256 took %0d cycles", cycles);
    end

    // back to back: each start in the cycle of the previous done, with starts while busy ignored
    for (int i = 0; i < 40; i++) begin
      job_t j;
      j.key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      j.wide = 1'($urandom);
      j.plain = {$urandom, $urandom, $urandom, $urandom};
      jobs.push_back(j);
    end
    taken = 0;
    finished = 0;
    ignored_starts = 0;
    @(negedge clk);
    current = jobs[0];
    key = current.key;
    key_256 = current.wide;
    block_in = current.plain;
    start = 1'b1;
    taken = 1;
    while (finished < jobs.size()) begin
      @(negedge clk);
      start = 1'b0;
      if (done) begin
        check($sformatf("back to back %0d", finished), block_out,
              encrypt(current.key, current.wide, current.plain));
        finished++;
        if (taken < jobs.size()) begin
          current = jobs[taken];
          key = current.key;
          key_256 = current.wide;
          block_in = current.plain;
          start = 1'b1;
          taken++;
        end
      end else if (busy && $urandom_range(0, 7) == 0) begin
        key = {8{$urandom}};
        key_256 = 1'($urandom);
        block_in = {4{$urandom}};
        start = 1'b1;
        ignored_starts++;
      end
    end
    $display("back to back blocks: %0d, starts ignored while busy: %0d", finished, ignored_starts);

    // the gate stays shut while idle
    repeat (20) @(negedge clk);
    if (idle_edges != 0) begin
      errors++;
      $display("FAIL %0d datapath clock edges while idle", idle_edges);
    end

    if (errors == 0) begin
      $display("PASS tb_aes_engine: %0d checks", checks);
    end else begin
      $display("FAIL tb_aes_engine: %0d of %0d checks failed", errors, checks);
      $fatal(1, "aes engine bench failed");
    end
    $finish;
  end

endmodule
