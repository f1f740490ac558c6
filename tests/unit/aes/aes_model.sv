package aes_model;

  // byte i of a word sits at bits 8i+7:8i
  function automatic logic [7:0] gmul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;
    logic [7:0] x;
    p = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        p = p ^ x;
      end
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return p;
  endfunction

  // s-box from its definition: inverse in GF(2^8), then the affine map
  function automatic logic [7:0] sbox(input logic [7:0] a);
    logic [7:0] inv;
    logic [7:0] r;
    inv = 8'h00;
    for (int b = 1; b < 256; b++) begin
      if (gmul(a, 8'(b)) == 8'h01) begin
        inv = 8'(b);
      end
    end
    for (int i = 0; i < 8; i++) begin
      r[i] = inv[i] ^ inv[(i+4)%8] ^ inv[(i+5)%8] ^ inv[(i+6)%8] ^ inv[(i+7)%8];
    end
    return r ^ 8'h63;
  endfunction

  function automatic logic [127:0] encrypt(input logic [255:0] key, input logic key_256,
                                           input logic [127:0] block);
    logic [31:0] w [60];
    logic [7:0]  s [16];
    logic [7:0]  t [16];
    logic [31:0] temp;
    logic [7:0]  rc;
    logic [127:0] out;
    int nk;
    int nr;
    nk = key_256 ? 8 : 4;
    nr = key_256 ? 14 : 10;
    rc = 8'h01;
    for (int i = 0; i < nk; i++) begin
      w[i] = key[32*i +: 32];
    end
    for (int i = nk; i < 4 * (nr + 1); i++) begin
      temp = w[i-1];
      if (i % nk == 0) begin
        temp = {temp[7:0], temp[31:8]};
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
        temp[7:0] = temp[7:0] ^ rc;
        rc = gmul(rc, 8'h02);
      end else if (nk == 8 && i % nk == 4) begin
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
      end
      w[i] = w[i-nk] ^ temp;
    end
    for (int i = 0; i < 16; i++) begin
      s[i] = block[8*i +: 8] ^ w[i/4][8*(i%4) +: 8];
    end
    for (int round = 1; round <= nr; round++) begin
      for (int i = 0; i < 16; i++) begin
        t[i] = sbox(s[i]);
      end
      // byte r + 4c takes row r from column c + r
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          s[4*c+r] = t[4*((c+r)%4)+r];
        end
      end
      if (round != nr) begin
        for (int c = 0; c < 4; c++) begin
          t[4*c+0] = gmul(s[4*c], 2) ^ gmul(s[4*c+1], 3) ^ s[4*c+2] ^ s[4*c+3];
          t[4*c+1] = s[4*c] ^ gmul(s[4*c+1], 2) ^ gmul(s[4*c+2], 3) ^ s[4*c+3];
          t[4*c+2] = s[4*c] ^ s[4*c+1] ^ gmul(s[4*c+2], 2) ^ gmul(s[4*c+3], 3);
          t[4*c+3] = gmul(s[4*c], 3) ^ s[4*c+1] ^ s[4*c+2] ^ gmul(s[4*c+3], 2);
        end
        for (int i = 0; i < 16; i++) begin
          s[i] = t[i];
        end
      end
      for (int i = 0; i < 16; i++) begin
        s[i] = s[i] ^ w[4*round + i/4][8*(i%4) +: 8];
      end
    end
    for (int i = 0; i < 16; i++) begin
      out[8*i +: 8] = s[i];
    end
    return out;
  endfunction

  // the standard writes byte 0 first; the datapath keeps it at bits 7:0
  function automatic logic [127:0] bytes128(input logic [127:0] written);
    logic [127:0] r;
    for (int i = 0; i < 16; i++) begin
      r[8*i +: 8] = written[8*(15-i) +: 8];
    end
    return r;
  endfunction

  function automatic logic [255:0] bytes256(input logic [255:0] written);
    logic [255:0] r;
    for (int i = 0; i < 32; i++) begin
      r[8*i +: 8] = written[8*(31-i) +: 8];
    end
    return r;
  endfunction

endpackage
