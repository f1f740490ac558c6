module tlsrx_aes_sbox (
  input  logic [7:0] in,
  output logic [7:0] out
);

  // multiply in GF(2^4) modulo x^4 + x + 1
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] p;
    p[0] = a[0] & b[0];
    p[1] = (a[1] & b[0]) ^ (a[0] & b[1]);
    p[2] = (a[2] & b[0]) ^ (a[1] & b[1]) ^ (a[0] & b[2]);
    p[3] = (a[3] & b[0]) ^ (a[2] & b[1]) ^ (a[1] & b[2]) ^ (a[0] & b[3]);
    p[4] = (a[3] & b[1]) ^ (a[2] & b[2]) ^ (a[1] & b[3]);
    p[5] = (a[3] & b[2]) ^ (a[2] & b[3]);
    p[6] = a[3] & b[3];
    return {p[3] ^ p[6], p[2] ^ p[5] ^ p[6], p[1] ^ p[4] ^ p[5], p[0] ^ p[4]};
  endfunction

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  logic [3:0] square_lambda;
  logic [3:0] delta;
  logic [3:0] delta_inv;
  logic [3:0] inv_high;
  logic [3:0] inv_low;
  logic [7:0] y;

  // map GF(2^8) onto GF((2^4)^2) with Y^2 + Y + {c}
  assign low[0] = in[0] ^ in[4] ^ in[7];
  assign low[1] = in[2] ^ in[3] ^ in[4] ^ in[5] ^ in[7];
  assign low[2] = in[1] ^ in[3] ^ in[6];
  assign low[3] = in[2] ^ in[6] ^ in[7];
  assign high[0] = in[1] ^ in[2] ^ in[3] ^ in[5] ^ in[7];
  assign high[1] = in[1] ^ in[4] ^ in[5] ^ in[6];
  assign high[2] = in[2] ^ in[3];
  assign high[3] = in[5] ^ in[7];

  // norm and its inverse
  assign sum = high ^ low;
  assign square_lambda[0] = high[1] ^ high[2] ^ high[3];
  assign square_lambda[1] = high[2] ^ high[3];
  assign square_lambda[2] = high[0] ^ high[1] ^ high[2] ^ high[3];
  assign square_lambda[3] = high[0] ^ high[3];
  assign delta = square_lambda ^ gf16_mul(sum, low);

  always_comb begin
    case (delta)
      4'h0: delta_inv = 4'h0;
      4'h1: delta_inv = 4'h1;
      4'h2: delta_inv = 4'h9;
      4'h3: delta_inv = 4'he;
      4'h4: delta_inv = 4'hd;
      4'h5: delta_inv = 4'hb;
      4'h6: delta_inv = 4'h7;
      4'h7: delta_inv = 4'h6;
      4'h8: delta_inv = 4'hf;
      4'h9: delta_inv = 4'h2;
      4'ha: delta_inv = 4'hc;
      4'hb: delta_inv = 4'h5;
      4'hc: delta_inv = 4'ha;
      4'hd: delta_inv = 4'h4;
      4'he: delta_inv = 4'h3;
      default: delta_inv = 4'h8;
    endcase
  end

  // inverse in the composite field
  assign inv_high = gf16_mul(high, delta_inv);
  assign inv_low = gf16_mul(sum, delta_inv);
  assign y = {inv_high, inv_low};

  // map back and apply the affine transform
  assign out[0] = y[0] ^ y[1] ^ y[4] ^ y[5] ^ 1'b1;
  assign out[1] = y[0] ^ y[5] ^ 1'b1;
  assign out[2] = y[0] ^ y[1] ^ y[2] ^ y[7];
  assign out[3] = y[0] ^ y[1] ^ y[4] ^ y[6];
  assign out[4] = y[0] ^ y[2] ^ y[3];
  assign out[5] = y[1] ^ y[2] ^ y[3] ^ y[6] ^ 1'b1;
  assign out[6] = y[4] ^ y[5] ^ y[7] ^ 1'b1;
  assign out[7] = y[1] ^ y[2] ^ y[4] ^ y[7];

endmodule
