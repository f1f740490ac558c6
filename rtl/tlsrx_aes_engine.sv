module tlsrx_aes_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] key,
  input  logic         key_256,
  input  logic [127:0] block_in,
  output logic         busy,
  output logic         done,
  output logic [127:0] block_out
);

  function automatic logic [7:0] xtime(input logic [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] a);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = a[7:0];
    a1 = a[15:8];
    a2 = a[23:16];
    a3 = a[31:24];
    return {xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2,
            xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1,
            xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0,
            xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3};
  endfunction

  // row r of column c moves to column c - r
  function automatic logic [127:0] shift_rows(input logic [127:0] s);
    logic [127:0] r;
    for (int c = 0; c < 4; c++) begin
      for (int row = 0; row < 4; row++) begin
        r[32*c+8*row +: 8] = s[32*((c+row)%4)+8*row +: 8];
      end
    end
    return r;
  endfunction

  logic        gated_clk;
  logic        wide;
  logic [5:0]  step;
  logic [31:0] state [4];
  logic [31:0] round_key [8];
  logic [7:0]  rcon;

  // step control
  logic [3:0] round;
  logic [1:0] column;
  logic       first_round;
  logic       last_round;
  logic       last_step;

  assign round = step[5:2];
  assign column = step[1:0];
  assign first_round = round == 4'd0;
  assign last_round = wide ? round == 4'd14 : round == 4'd10;
  assign last_step = last_round && column == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && last_step;
      if (!busy) begin
        busy <= start;
      end else if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // registers below run only from start to done
  tlsrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!busy) begin
      step <= 6'd0;
      wide <= key_256;
    end else begin
      step <= step + 6'd1;
    end
  end

  // data column: SubBytes, MixColumns, AddRoundKey
  logic [31:0] substituted;
  logic [31:0] column_out;
  logic [127:0] shifted;

  for (genvar b = 0; b < 4; b++) begin : g_data_sbox
    tlsrx_aes_sbox u_sbox (
      .in  (state[0][8*b +: 8]),
      .out (substituted[8*b +: 8])
    );
  end

  always_comb begin
    if (first_round) begin
      column_out = state[0] ^ round_key[0];
    end else if (last_round) begin
      column_out = substituted ^ round_key[0];
    end else begin
      column_out = mix_column(substituted) ^ round_key[0];
    end
  end

  assign shifted = {column_out, state[3], state[2], state[1]};

  // ShiftRows of the next round is applied as the last column enters
  always_ff @(posedge gated_clk) begin
    if (!busy) begin
      {state[3], state[2], state[1], state[0]} <= block_in;
    end else if (column == 2'd3 && !last_round) begin
      {state[3], state[2], state[1], state[0]} <= shift_rows(shifted);
    end else begin
      {state[3], state[2], state[1], state[0]} <= shifted;
    end
  end

  assign block_out = {state[3], state[2], state[1], state[0]};

  // key schedule: round_key[0] is the word in use, the newest word is Nk - 1 places on
  //
  // round_key[7] takes every new word at both key lengths, and an AES-128 key
  // loads its last word there as well, so that it always holds the newest word
  // and the key length selects nothing ahead of the S-boxes. AES-128 never
  // reads round_key[4] to round_key[6].
  logic [31:0] newest;
  logic [31:0] newest_sub;
  logic        rotate_step;
  logic        substitute_step;
  logic [31:0] expanded;
  logic [31:0] next_word;

  assign newest = round_key[7];

  for (genvar b = 0; b < 4; b++) begin : g_key_sbox
    tlsrx_aes_sbox u_sbox (
      .in  (newest[8*b +: 8]),
      .out (newest_sub[8*b +: 8])
    );
  end

  assign rotate_step = wide ? {round[0], column} == 3'd0 : column == 2'd0;
  assign substitute_step = wide && {round[0], column} == 3'd4;

  always_comb begin
    if (rotate_step) begin
      expanded = {newest_sub[7:0], newest_sub[31:8]} ^ {24'd0, rcon};
    end else if (substitute_step) begin
      expanded = newest_sub;
    end else begin
      expanded = newest;
    end
  end

  assign next_word = round_key[0] ^ expanded;

  always_ff @(posedge gated_clk) begin
    if (!busy) begin
      for (int w = 0; w < 7; w++) begin
        round_key[w] <= key[32*w +: 32];
      end
      round_key[7] <= key_256 ? key[255:224] : key[127:96];
      rcon <= 8'h01;
    end else begin
      for (int w = 0; w < 7; w++) begin
        round_key[w] <= round_key[w+1];
      end
      round_key[3] <= wide ? round_key[4] : next_word;
      round_key[7] <= next_word;
      if (rotate_step) begin
        rcon <= xtime(rcon);
      end
    end
  end

endmodule
