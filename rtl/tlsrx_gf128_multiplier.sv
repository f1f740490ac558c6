module tlsrx_gf128_multiplier (
  input  logic         clk,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic [127:0] product
);

  // Operands and product are polynomials, bit k the coefficient of x^k.
  // Four Karatsuba levels give 81 products of 8 x 8 bits. The register sits
  // after the 32 x 32 combination, the narrowest cut (567 bits) that leaves
  // the second stage room for the reduction and the accumulator add.

  function automatic logic [14:0] clmul8(input logic [7:0] x, input logic [7:0] y);
    logic [14:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      if (y[i]) begin
        sum = sum ^ (15'(x) << i);
      end
    end
    return sum;
  endfunction

  function automatic logic [127:0] reduce(input logic [254:0] full);
    logic [133:0] fold;
    logic [127:0] result;
    fold = 134'(full[254:128]) ^ (134'(full[254:128]) << 1) ^ (134'(full[254:128]) << 2) ^ (134'(full[254:128]) << 7);
    result = full[127:0] ^ fold[127:0];
    result = result ^ 128'(fold[133:128]) ^ (128'(fold[133:128]) << 1) ^ (128'(fold[133:128]) << 2) ^ (128'(fold[133:128]) << 7);
    return result;
  endfunction

  // operand split: low, high, low xor high
  logic [63:0] a64 [3];
  logic [63:0] b64 [3];
  logic [31:0] a32 [9];
  logic [31:0] b32 [9];
  logic [15:0] a16 [27];
  logic [15:0] b16 [27];
  logic [7:0]  a8 [81];
  logic [7:0]  b8 [81];

  assign a64[0] = a[63:0];
  assign a64[1] = a[127:64];
  assign a64[2] = a[63:0] ^ a[127:64];
  assign b64[0] = b[63:0];
  assign b64[1] = b[127:64];
  assign b64[2] = b[63:0] ^ b[127:64];

  for (genvar i = 0; i < 3; i++) begin : g_split32
    assign a32[3*i]   = a64[i][31:0];
    assign a32[3*i+1] = a64[i][63:32];
    assign a32[3*i+2] = a64[i][31:0] ^ a64[i][63:32];
    assign b32[3*i]   = b64[i][31:0];
    assign b32[3*i+1] = b64[i][63:32];
    assign b32[3*i+2] = b64[i][31:0] ^ b64[i][63:32];
  end

  for (genvar i = 0; i < 9; i++) begin : g_split16
    assign a16[3*i]   = a32[i][15:0];
    assign a16[3*i+1] = a32[i][31:16];
    assign a16[3*i+2] = a32[i][15:0] ^ a32[i][31:16];
    assign b16[3*i]   = b32[i][15:0];
    assign b16[3*i+1] = b32[i][31:16];
    assign b16[3*i+2] = b32[i][15:0] ^ b32[i][31:16];
  end

  for (genvar i = 0; i < 27; i++) begin : g_split8
    assign a8[3*i]   = a16[i][7:0];
    assign a8[3*i+1] = a16[i][15:8];
    assign a8[3*i+2] = a16[i][7:0] ^ a16[i][15:8];
    assign b8[3*i]   = b16[i][7:0];
    assign b8[3*i+1] = b16[i][15:8];
    assign b8[3*i+2] = b16[i][7:0] ^ b16[i][15:8];
  end

  // products and the first two combinations
  logic [14:0] p8 [81];
  logic [30:0] p16 [27];
  logic [62:0] p32 [9];

  for (genvar i = 0; i < 81; i++) begin : g_mul8
    assign p8[i] = clmul8(a8[i], b8[i]);
  end

  for (genvar i = 0; i < 27; i++) begin : g_join16
    logic [14:0] middle;
    assign middle = p8[3*i] ^ p8[3*i+1] ^ p8[3*i+2];
    assign p16[i] = 31'(p8[3*i]) ^ (31'(middle) << 8) ^ (31'(p8[3*i+1]) << 16);
  end

  for (genvar i = 0; i < 9; i++) begin : g_join32
    logic [30:0] middle;
    assign middle = p16[3*i] ^ p16[3*i+1] ^ p16[3*i+2];
    assign p32[i] = 63'(p16[3*i]) ^ (63'(middle) << 16) ^ (63'(p16[3*i+1]) << 32);
  end

  // stage register
  logic [62:0] p32_q [9];

  always_ff @(posedge clk) begin
    p32_q <= p32;
  end

  // remaining combinations and reduction
  logic [126:0] p64 [3];
  logic [254:0] p128;

  for (genvar i = 0; i < 3; i++) begin : g_join64
    logic [62:0] middle;
    assign middle = p32_q[3*i] ^ p32_q[3*i+1] ^ p32_q[3*i+2];
    assign p64[i] = 127'(p32_q[3*i]) ^ (127'(middle) << 32) ^ (127'(p32_q[3*i+1]) << 64);
  end

  logic [126:0] middle128;
  assign middle128 = p64[0] ^ p64[1] ^ p64[2];
  assign p128 = 255'(p64[0]) ^ (255'(middle128) << 64) ^ (255'(p64[1]) << 128);

  assign product = reduce(p128);

endmodule
