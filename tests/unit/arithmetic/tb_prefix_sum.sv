module tb_prefix_sum;
  import tlsrx_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic check_sum(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c,
                           input logic [1:0] carries);
    logic [63:0] expected;
    logic [63:0] result;
    checks++;
    expected = a + b + 64'(carries[0]);
    result = prefix_sum(a, b, carries[0]);
    if (result !== expected) begin
      errors++;
      $display("FAIL prefix_sum %h + %h + %0d gave %h, not %h", a, b, carries[0], result, expected);
    end
    checks++;
    expected = a + b + c + 64'(carries[0]) + 64'(carries[1]);
    result = prefix_sum3(a, b, c, carries);
    if (result !== expected) begin
      errors++;
      $display("FAIL prefix_sum3 %h + %h + %h + %0d + %0d gave %h, not %h", a, b, c, carries[0], carries[1],
               result, expected);
    end
  endtask

  initial begin
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;

    // a carry through every bit, from the carry input and from each position
    check_sum('1, 64'd0, 64'd0, 2'b01);
    check_sum('1, 64'd0, '1, 2'b11);
    for (int position = 0; position < 64; position++) begin
      a = '1 << position;
      check_sum(a, a, 64'd0, 2'b00);
      check_sum(~a, 64'd1, a, 2'b10);
      check_sum(64'd1 << position, '1, 64'd0, 2'b01);
    end

    // the narrow sums of the tracker: differences that wrap at 17 and 32 bits
    for (int i = 0; i < 2000; i++) begin
      a = 64'($urandom);
      b = 64'($urandom);
      checks++;
      if (32'(prefix_sum3(a, ~b, 64'd5, 2'b00)) !== 32'(a[31:0] - (b[31:0] - 32'd4))) begin
        errors++;
        $display("FAIL a - (b - 4) at 32 bits for %h and %h", a[31:0], b[31:0]);
      end
      checks++;
      if (17'(prefix_sum(a, ~64'(b[4:0]), 1'b1)) !== 17'(a[16:0] - 17'(b[4:0]))) begin
        errors++;
        $display("FAIL a - bytes at 17 bits for %h and %h", a[16:0], b[4:0]);
      end
    end

    // random operands, with long runs of ones to make long carries
    for (int i = 0; i < 20000; i++) begin
      a = {$urandom, $urandom};
      b = {$urandom, $urandom};
      c = {$urandom, $urandom};
      if (i % 4 == 1) begin
        b = ~a;
      end
      if (i % 4 == 2) begin
        a = a | 64'hffff_ffff_0000_ffff;
      end
      check_sum(a, b, c, 2'($urandom));
    end

    if (errors == 0) begin
      $display("PASS tb_prefix_sum: %0d checks", checks);
    end else begin
      $display("FAIL tb_prefix_sum: %0d of %0d checks failed", errors, checks);
      $fatal(1, "prefix sum bench failed");
    end
    $finish;
  end

endmodule
