module tlsrx_tag_checker
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // check request from the tracker
  input  logic         chk_start,
  input  logic [7:0]   chk_flow,
  input  logic [3:0]   chk_slot,
  input  logic [31:0]  chk_hdr_pos,
  input  logic [7:0]   chk_type,
  input  logic [15:0]  chk_length,
  input  logic         chk_tls13,
  input  logic [63:0]  chk_base_seq,
  input  logic [31:0]  chk_boundary,
  input  logic [14:0]  chk_last_len,
  input  logic [COUNT_BITS-1:0] chk_count,
  input  logic [1:0]   chk_retry,
  input  logic [31:0]  chk_anchor,
  output logic         chk_ready,
  output logic         chk_busy,
  output logic [7:0]   chk_owner,
  input  logic         chk_cancel,
  input  logic         chk_refused,

  // beats at S4
  input  logic         tap_valid,
  input  logic [7:0]   tap_flow,
  input  logic [31:0]  tap_seq,
  input  logic [4:0]   tap_bytes,
  input  logic [127:0] tap_data,

  // result
  output logic         res_valid,
  output logic         res_match,
  output logic [7:0]   res_flow,
  output logic [3:0]   res_slot,
  output logic [63:0]  res_seq,
  output logic [COUNT_BITS-1:0] res_count,
  output logic [1:0]   res_retry,
  input  logic         res_take,

  // key store
  output logic         key_req,
  output logic [7:0]   key_flow,
  input  logic         key_valid,
  input  logic [255:0] key_data,
  input  logic [127:0] iv_data,
  input  logic [127:0] hash_data,

  // aes engine
  output logic         aes_start,
  output logic [255:0] aes_key,
  output logic         aes_key_256,
  output logic [127:0] aes_block,
  input  logic         aes_busy,
  input  logic         aes_done,
  input  logic [127:0] aes_result,

  // event queue
  input  logic         evt_room,
  output logic         evt_reserve,
  output logic         evt_release,
  output logic         evt_post,
  output logic [127:0] evt_word
);

  typedef enum logic [3:0] {
    PHASE_IDLE    = 4'd0,
    PHASE_STREAM  = 4'd1,
    PHASE_LENGTH  = 4'd2,
    PHASE_WAIT    = 4'd3,
    PHASE_LOAD_H  = 4'd4,
    PHASE_FOLD    = 4'd5,
    PHASE_FINISH  = 4'd6,
    PHASE_POWER   = 4'd7,
    PHASE_HASH    = 4'd8,
    PHASE_MASK    = 4'd9,
    PHASE_COMPARE = 4'd10,
    PHASE_DECIDE  = 4'd11
  } phase_t;

  typedef enum logic [1:0] {
    DEST_ACC0 = 2'd0,
    DEST_ACC1 = 2'd1,
    DEST_OPB  = 2'd2
  } dest_t;

  typedef enum logic [1:0] {
    XSEL_ZERO = 2'd0,
    XSEL_BLOCK = 2'd1,
    XSEL_ACC0 = 2'd2,
    XSEL_ACC1 = 2'd3
  } xsel_t;

  // GCM numbers bit 0 of a block as the most significant bit of byte 0, so
  // the polynomial form reverses the bits of every byte of the bus form.
  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++) begin
        result[8*i+j] = value[8*i+7-j];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] square(input logic [127:0] value);
    logic [254:0] full;
    logic [133:0] fold;
    logic [127:0] result;
    full = '0;
    for (int i = 0; i < 128; i++) begin
      full[2*i] = value[i];
    end
    fold = 134'(full[254:128]) ^ (134'(full[254:128]) << 1) ^ (134'(full[254:128]) << 2) ^ (134'(full[254:128]) << 7);
    result = full[127:0] ^ fold[127:0];
    result = result ^ 128'(fold[133:128]) ^ (128'(fold[133:128]) << 1) ^ (128'(fold[133:128]) << 2) ^ (128'(fold[133:128]) << 7);
    return result;
  endfunction

  function automatic logic [63:0] byte_swap(input logic [63:0] value);
    logic [63:0] result;
    for (int i = 0; i < 8; i++) begin
      result[8*i +: 8] = value[8*(7-i) +: 8];
    end
    return result;
  endfunction

  // control state
  phase_t      phase;
  logic        running;
  logic        start;
  logic        abandon;
  logic        finish;
  logic        reserved;
  logic        result_valid;
  logic        result_match;
  logic [7:0]  owner;
  logic        owner_beat;
  logic        key_loaded;
  logic        key_squared;
  logic        key_request;

  assign running = (phase != PHASE_IDLE);
  assign chk_ready = !running && !result_valid && reserved;
  assign start = chk_start && chk_ready;
  assign chk_busy = running || result_valid;
  assign chk_owner = owner;
  assign owner_beat = running && tap_valid && (tap_flow == owner);

  // clock gates: the datapath while a check runs, and registers that load
  // rarely, to save their hold multiplexers
  logic datapath_clk;
  logic key_clk;
  logic field_clk;

  tlsrx_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running || start),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  tlsrx_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  tlsrx_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  // fields of the check
  logic        tls13;
  logic [7:0]  rec_type;
  logic [15:0] rec_length;
  logic [14:0] cipher_len;
  logic [4:0]  payload_lane;
  logic [3:0]  slot;
  logic [COUNT_BITS-1:0] count;
  logic [1:0]  retry;
  logic [31:0] anchor;
  logic [31:0] boundary;
  logic [14:0] divisor;
  logic [10:0] last_block;
  logic [3:0]  tail_bytes;
  logic        partial;
  logic [10:0] exponent;
  logic [4:0]  start_cipher_low;

  assign start_cipher_low = chk_length[4:0] - (chk_tls13 ? 5'd16 : 5'd24);

  always_ff @(posedge field_clk) begin
    tls13 <= chk_tls13;
    rec_type <= chk_type;
    rec_length <= chk_length;
    payload_lane <= chk_hdr_pos[4:0] + 5'd5;
    slot <= chk_slot;
    count <= chk_count;
    retry <= chk_retry;
    anchor <= chk_anchor;
    boundary <= chk_boundary;
    divisor <= chk_last_len;
  end

  // The cipher length follows from the registered length and version, so
  // that the check's start does not wait for the subtraction.
  assign cipher_len = rec_length[14:0] - (tls13 ? 15'd16 : 15'd24);
  assign last_block = cipher_len[14:4];
  assign tail_bytes = cipher_len[3:0];
  assign partial = (tail_bytes != 4'd0);
  assign exponent = last_block + 11'(partial) + 11'd2;

  // hash subkey; the key and IV are read again for every AES start
  logic [127:0] hash_key;

  always_ff @(posedge key_clk) begin
    hash_key <= reflect(hash_data);
  end

  // tap input stage
  logic        first_beat;
  logic [15:0] remaining;
  logic        take;
  logic [4:0]  start_lane;
  logic [4:0]  available;
  logic [16:0] leftover;
  logic [4:0]  take_bytes;
  logic        beat_valid;
  logic [3:0]  beat_start;
  logic [4:0]  beat_bytes;
  logic [127:0] beat_data;

  assign take = owner_beat && (phase == PHASE_STREAM) && (remaining != 16'd0);
  assign start_lane = first_beat ? (payload_lane - tap_seq[4:0]) : 5'd0;
  assign available = tap_bytes - start_lane;
  assign leftover = {1'b0, remaining} - {12'd0, available};
  assign take_bytes = leftover[16] ? remaining[4:0] : available;

  always_ff @(posedge datapath_clk) begin
    beat_data <= tap_data;
    beat_start <= start_lane[3:0];
    beat_bytes <= take_bytes;
    if (start) begin
      remaining <= chk_length;
    end else if (take) begin
      remaining <= leftover[16] ? 16'd0 : leftover[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      first_beat <= 1'b0;
    end else begin
      beat_valid <= take && (take_bytes != 5'd0) && !abandon;
      if (start) begin
        first_beat <= 1'b1;
      end else if (take) begin
        first_beat <= 1'b0;
      end
    end
  end

  // realignment into blocks
  logic [3:0]   fill;
  logic [127:0] buffer;
  logic [3:0]   shift;
  logic [127:0] rotated;
  logic [15:0]  below_fill;
  logic [127:0] merged;
  logic [4:0]   total;
  logic         emit;

  assign shift = fill - beat_start;

  // byte rotation as one barrel of four levels
  always_comb begin
    rotated = beat_data;
    for (int level = 0; level < 4; level++) begin
      if (shift[level]) begin
        rotated = (rotated << (8 << level)) | (rotated >> (128 - (8 << level)));
      end
    end
  end
  assign total = {1'b0, fill} + beat_bytes;
  assign emit = beat_valid && total[4];

  assign below_fill = ~(16'hffff << fill);

  for (genvar p = 0; p < 16; p++) begin : g_merge
    assign merged[8*p +: 8] = below_fill[p] ? buffer[8*p +: 8] : rotated[8*p +: 8];
  end

  always_ff @(posedge datapath_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (beat_valid && (total[4] || !below_fill[p])) begin
        buffer[8*p +: 8] <= rotated[8*p +: 8];
      end
    end
    if (start) begin
      fill <= chk_tls13 ? 4'd0 : 4'd8;
    end else if (beat_valid) begin
      fill <= total[3:0];
    end
  end

  // block classification
  logic        nonce_pending;
  logic [10:0] block_index;
  logic [10:0] ghash_count;
  logic        chain;
  logic        length_emit;
  logic        data_emit;
  logic        ghash_emit;
  logic        tag_emit;
  logic [127:0] block;
  logic        block_tag;
  logic        block_nonce;
  logic        block_masked;
  logic [15:0] tail_low;
  logic [15:0] tail_mask;
  logic [127:0] block_x;

  assign length_emit = (phase == PHASE_LENGTH);
  assign data_emit = emit && !nonce_pending;
  assign tag_emit = data_emit && (block_index == last_block);
  assign ghash_emit = length_emit || (data_emit && ((block_index != last_block) || partial));

  assign tail_low = ~(16'hffff << tail_bytes);
  assign tail_mask = block_masked ? tail_low : 16'hffff;

  for (genvar p = 0; p < 16; p++) begin : g_tail
    assign block_x[8*p +: 8] = tail_mask[p] ? block[8*p +: 8] : 8'd0;
  end

  always_ff @(posedge datapath_clk) begin
    if (length_emit) begin
      block <= {byte_swap(64'({cipher_len, 3'b000})), byte_swap(tls13 ? 64'd40 : 64'd104)};
    end else begin
      block <= merged;
    end
    block_masked <= data_emit && (block_index == last_block);
    if (start) begin
      nonce_pending <= !chk_tls13;
      block_index <= 11'd0;
      ghash_count <= 11'd0;
    end else begin
      if (emit && nonce_pending) begin
        nonce_pending <= 1'b0;
      end
      if (data_emit) begin
        block_index <= block_index + 11'd1;
      end
      if (ghash_emit) begin
        ghash_count <= ghash_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_tag <= 1'b0;
      block_nonce <= 1'b0;
    end else begin
      block_tag <= running && tag_emit;
      block_nonce <= running && emit && nonce_pending;
    end
  end

  // the length block lands in acc0, so the first block goes to the chain of
  // the parity of the block count
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      chain <= start_cipher_low[4] ^ (start_cipher_low[3:0] != 4'd0);
    end else if (ghash_emit) begin
      chain <= !chain;
    end
  end

  // explicit nonce of TLS 1.2
  logic [63:0] nonce;
  logic        nonce_ready;

  always_ff @(posedge datapath_clk) begin
    if (block_nonce) begin
      nonce <= block[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonce_ready <= 1'b0;
    end else if (start) begin
      nonce_ready <= 1'b0;
    end else if (block_nonce) begin
      nonce_ready <= 1'b1;
    end
  end

  // tag: the final bytes are rotated into place after the record
  logic [127:0] tag;
  logic [3:0]   rotate_left;

  always_ff @(posedge datapath_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (length_emit && tail_low[p]) begin
        tag[8*p +: 8] <= buffer[8*p +: 8];
      end else if (block_tag) begin
        tag[8*p +: 8] <= block[8*p +: 8];
      end else if (rotate_left != 4'd0) begin
        tag[8*p +: 8] <= tag[8*((p+1)%16) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_left <= 4'd0;
    end else if (start) begin
      rotate_left <= 4'd0;
    end else if (length_emit) begin
      rotate_left <= tail_bytes;
    end else if (rotate_left != 4'd0) begin
      rotate_left <= rotate_left - 4'd1;
    end
  end

  // multiplier operands
  logic [127:0] acc0;
  logic [127:0] acc1;
  logic [127:0] opb;
  logic [63:0]  record_seq;
  logic [127:0] aad;
  logic [127:0] operand;
  logic [127:0] product;
  logic [15:0]  plain_len;

  assign plain_len = rec_length - 16'd24;
  assign aad = tls13 ? {88'd0, rec_length[7:0], rec_length[15:8], 16'h0303, rec_type}
                     : {24'd0, plain_len[7:0], plain_len[15:8], 16'h0303, rec_type, byte_swap(record_seq)};

  always_comb begin
    case (phase)
      PHASE_STREAM,
      PHASE_LENGTH: operand = chain ? acc1 : acc0;
      PHASE_POWER:  operand = hash_key;
      PHASE_HASH:   operand = reflect(aad);
      default:      operand = acc1;
    endcase
  end

  tlsrx_gf128_multiplier u_multiplier (
    .clk     (datapath_clk),
    .a       (operand),
    .b       (opb),
    .product (product)
  );

  // second multiplier stage: add and write back
  logic         stage_valid;
  dest_t        stage_dest;
  xsel_t        stage_xsel;
  logic         stage_product;
  logic         launch;
  dest_t        launch_dest;
  xsel_t        launch_xsel;
  logic         launch_product;
  logic [127:0] addend;
  logic [127:0] result;
  logic         acc1_used;

  always_comb begin
    case (stage_xsel)
      XSEL_BLOCK: addend = reflect(block_x);
      XSEL_ACC0:  addend = acc0;
      XSEL_ACC1:  addend = acc1;
      default:    addend = '0;
    endcase
  end

  assign result = (stage_product ? product : '0) ^ addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= launch && !abandon;
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage_dest <= launch_dest;
    stage_xsel <= launch_xsel;
    stage_product <= launch_product;
    if (start) begin
      acc1_used <= 1'b0;
    end else if (ghash_emit && chain) begin
      acc1_used <= 1'b1;
    end
  end

  // Blocks from the third on are multiplied by opb, which holds H squared
  // only from five cycles after the start. The key store's fixed two-cycle
  // answer guarantees it, since a full beat can complete the third block no
  // earlier.
  assert property (@(posedge clk) disable iff (!rst_n) (ghash_emit && (ghash_count >= 11'd2)) |-> key_squared);

  // power of H
  logic [3:0] power_bit;
  logic       power_started;
  logic       power_squared;

  // hypotheses
  logic [2:0] hypothesis;
  logic       match;
  logic       matched;

  assign match = (reflect(acc0) ^ aes_result ^ tag) == 128'd0;

  always_ff @(posedge datapath_clk) begin
    if (phase == PHASE_COMPARE) begin
      matched <= match;
    end
  end

  // window estimate
  logic [32:0] quotient;
  logic [14:0] remainder;
  logic [5:0]  divide_step;
  logic [16:0] trial;
  logic [1:0]  window_step;
  logic [33:0] window_sum;
  logic        window_ready;

  // The lost bytes are formed from the registered anchor and boundary in the
  // first divide step, which takes only their top bit, so that no subtraction
  // follows the tracker's slot select into the check's start.
  logic [31:0] lost_bytes;
  logic [31:0] dividend;

  assign lost_bytes = anchor - boundary;
  assign dividend = (divide_step == 6'd0) ? lost_bytes : quotient[31:0];
  assign trial = {1'b0, remainder, dividend[31]} - {2'b00, divisor};

  logic [63:0] window_offset;

  always_comb begin
    case (retry)
      2'd0:    window_offset = -64'd3;
      2'd1:    window_offset = 64'd5;
      2'd2:    window_offset = -64'd11;
      default: window_offset = 64'd13;
    endcase
    window_sum = 34'(prefix_sum3(64'(quotient), 64'(count), window_offset, 2'b00));
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= 15'd0;
    end else if (divide_step != 6'd32) begin
      quotient <= {1'b0, dividend[30:0], !trial[16]};
      remainder <= trial[16] ? {remainder[13:0], dividend[31]} : trial[14:0];
    end else if (window_step == 2'd0) begin
      quotient <= window_sum[33] ? 33'd0 : window_sum[32:0];
    end
  end

  // one adder for the window step and the next hypothesis, an increment above the quotient
  logic [32:0] seq_step;
  logic [33:0] seq_low;
  logic [30:0] seq_high;

  assign seq_step = (window_step == 2'd1) ? quotient : 33'd1;
  assign seq_low = {1'b0, record_seq[32:0]} + {1'b0, seq_step};
  assign seq_high = record_seq[63:33] + 31'(seq_low[33]);

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      record_seq <= chk_base_seq;
    end else if ((window_step == 2'd1) || ((phase == PHASE_DECIDE) && !finish)) begin
      record_seq <= {seq_high, seq_low[32:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_step <= 6'd32;
      window_step <= 2'd2;
    end else if (start) begin
      divide_step <= 6'd0;
      window_step <= 2'd0;
    end else if (divide_step != 6'd32) begin
      divide_step <= divide_step + 6'd1;
    end else if (window_step != 2'd2) begin
      window_step <= window_step + 2'd1;
    end
  end

  assign window_ready = (window_step == 2'd2);

  // aes requests: the engine starts on the key store's answer
  logic aes_own;
  logic aes_request;
  logic key_busy;
  logic mask_ready;
  logic mask_wanted;
  logic mask_request;

  assign mask_wanted = tls13 ? (phase == PHASE_MASK) : nonce_ready;
  assign mask_request = running && !abandon && key_loaded && mask_wanted && !mask_ready && !aes_own && !aes_request
                        && !key_busy && !aes_busy;
  assign aes_start = key_valid && aes_request;
  assign aes_key = key_data;
  assign aes_key_256 = iv_data[97];
  assign aes_block = {32'h0100_0000, tls13 ? (iv_data[95:32] ^ byte_swap(record_seq)) : nonce, iv_data[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aes_request <= 1'b0;
      key_busy <= 1'b0;
    end else begin
      if (start || abandon || key_valid) begin
        aes_request <= 1'b0;
      end else if (mask_request) begin
        aes_request <= 1'b1;
      end
      if (start || mask_request) begin
        key_busy <= 1'b1;
      end else if (key_valid) begin
        key_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aes_own <= 1'b0;
      mask_ready <= 1'b0;
    end else begin
      if (start || abandon) begin
        aes_own <= 1'b0;
      end else if (aes_start) begin
        aes_own <= 1'b1;
      end else if (aes_done) begin
        aes_own <= 1'b0;
      end
      if (start || abandon) begin
        mask_ready <= 1'b0;
      end else if (aes_done && aes_own) begin
        mask_ready <= 1'b1;
      end else if ((phase == PHASE_DECIDE) && tls13) begin
        mask_ready <= 1'b0;
      end
    end
  end

  // time-out after a refusal
  logic        refused;
  logic [11:0] quiet;
  logic        timeout;

  assign timeout = refused && (quiet == 12'(CHECK_TIMEOUT - 1)) && !owner_beat;
  assign abandon = running && (chk_cancel || timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      quiet <= 12'd0;
    end else if (start || owner_beat || !running) begin
      refused <= 1'b0;
      quiet <= 12'd0;
    end else if (refused) begin
      quiet <= quiet + 12'd1;
    end else if (chk_refused && running) begin
      refused <= 1'b1;
    end
  end

  // sequencer
  logic stage_idle;

  assign stage_idle = !stage_valid;

  always_comb begin
    launch = 1'b0;
    launch_dest = DEST_ACC0;
    launch_xsel = XSEL_ZERO;
    launch_product = 1'b1;
    if (ghash_emit) begin
      launch = 1'b1;
      launch_dest = chain ? DEST_ACC1 : DEST_ACC0;
      launch_xsel = XSEL_BLOCK;
      launch_product = (ghash_count >= 11'd2);
    end else if (stage_idle) begin
      case (phase)
        PHASE_FOLD: begin
          launch = 1'b1;
          launch_dest = DEST_ACC1;
          launch_xsel = XSEL_ACC0;
          launch_product = acc1_used;
        end
        PHASE_FINISH: begin
          launch = 1'b1;
          launch_dest = DEST_ACC1;
        end
        PHASE_POWER: begin
          launch = power_started && power_squared;
          launch_dest = DEST_OPB;
        end
        PHASE_HASH: begin
          launch = 1'b1;
          launch_xsel = XSEL_ACC1;
        end
        default: begin
          launch = 1'b0;
        end
      endcase
    end
  end

  assign finish = (phase == PHASE_DECIDE) && (matched || (hypothesis == 3'(HYPOTHESES - 1))) && !abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      power_bit <= 4'd0;
      power_started <= 1'b0;
      power_squared <= 1'b0;
      hypothesis <= 3'd0;
      key_loaded <= 1'b0;
      key_squared <= 1'b0;
      key_request <= 1'b0;
    end else begin
      key_request <= start || mask_request;
      if (start) begin
        key_loaded <= 1'b0;
        key_squared <= 1'b0;
      end else begin
        if (running && key_valid) begin
          key_loaded <= 1'b1;
        end
        key_squared <= key_loaded;
      end
      if (start) begin
        phase <= PHASE_STREAM;
        power_bit <= 4'd10;
        power_started <= 1'b0;
        power_squared <= 1'b0;
        hypothesis <= 3'd0;
      end else if (abandon || finish) begin
        phase <= PHASE_IDLE;
      end else begin
        case (phase)
          PHASE_STREAM: begin
            if ((remaining == 16'd0) && !beat_valid) begin
              phase <= PHASE_LENGTH;
            end
          end
          PHASE_LENGTH: begin
            phase <= PHASE_WAIT;
          end
          PHASE_WAIT: begin
            if (stage_idle && key_squared && window_ready) begin
              phase <= PHASE_LOAD_H;
            end
          end
          PHASE_LOAD_H: begin
            phase <= PHASE_FOLD;
          end
          PHASE_FOLD: begin
            phase <= PHASE_FINISH;
          end
          PHASE_FINISH: begin
            if (stage_idle) begin
              phase <= PHASE_POWER;
            end
          end
          PHASE_POWER: begin
            if (stage_idle) begin
              if (!power_started) begin
                power_started <= exponent[power_bit];
              end else if (!power_squared) begin
                power_squared <= exponent[power_bit];
              end else begin
                power_squared <= 1'b0;
              end
              if (!power_started || power_squared || !exponent[power_bit]) begin
                power_bit <= power_bit - 4'd1;
                if (power_bit == 4'd0) begin
                  phase <= PHASE_HASH;
                end
              end
            end
          end
          PHASE_HASH: begin
            if (stage_idle) begin
              phase <= PHASE_MASK;
            end
          end
          PHASE_MASK: begin
            if (stage_idle && mask_ready && (rotate_left == 4'd0)) begin
              phase <= PHASE_COMPARE;
            end
          end
          PHASE_COMPARE: begin
            phase <= PHASE_DECIDE;
          end
          PHASE_DECIDE: begin
            hypothesis <= hypothesis + 3'd1;
            phase <= PHASE_HASH;
          end
          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  assign key_req = key_request;
  assign key_flow = owner;

  // opb holds H squared while blocks stream, then H and its powers
  // The product reaches opb through the last select only, since it comes
  // from the multiplier's second stage.
  logic         opb_load;
  logic         opb_product;
  logic [127:0] opb_next;

  always_comb begin
    opb_load = 1'b1;
    opb_product = 1'b0;
    opb_next = opb;
    if (running && key_valid && !key_loaded) begin
      opb_next = reflect(hash_data);
    end else if (key_loaded && !key_squared) begin
      opb_next = square(opb);
    end else if (phase == PHASE_LOAD_H) begin
      opb_next = hash_key;
    end else if ((phase == PHASE_POWER) && stage_idle && !power_started && exponent[power_bit]) begin
      opb_next = hash_key;
    end else if ((phase == PHASE_POWER) && stage_idle && power_started && !power_squared) begin
      opb_next = square(opb);
    end else if (stage_valid && (stage_dest == DEST_OPB)) begin
      opb_product = 1'b1;
    end else begin
      opb_load = 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (opb_load) begin
      opb <= opb_product ? result : opb_next;
    end
  end

  logic acc0_clk;
  logic acc1_clk;

  tlsrx_clock_gate u_acc0_gate (
    .clk         (clk),
    .enable      (stage_valid && (stage_dest == DEST_ACC0)),
    .test_enable (scan_en),
    .gated_clk   (acc0_clk)
  );

  tlsrx_clock_gate u_acc1_gate (
    .clk         (clk),
    .enable      (stage_valid && (stage_dest == DEST_ACC1)),
    .test_enable (scan_en),
    .gated_clk   (acc1_clk)
  );

  always_ff @(posedge acc0_clk) begin
    acc0 <= result;
  end

  always_ff @(posedge acc1_clk) begin
    acc1 <= result;
  end

  // owner, result and event entry
  logic exhausted;
  logic post;
  logic release_entry;

  assign exhausted = finish && !matched && (retry == 2'(MAX_CHECKS - 1));

  // The entry is given up at once, and the event queue is told a cycle
  // later, to keep the cancel input off the queue's counter path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 8'd0;
      result_valid <= 1'b0;
      result_match <= 1'b0;
      reserved <= 1'b0;
      post <= 1'b0;
      release_entry <= 1'b0;
    end else begin
      if (start) begin
        owner <= chk_flow;
      end
      if (finish) begin
        result_valid <= 1'b1;
        result_match <= matched;
      end else if (res_take) begin
        result_valid <= 1'b0;
      end
      if (evt_reserve) begin
        reserved <= 1'b1;
      end else if (abandon || finish) begin
        reserved <= 1'b0;
      end
      post <= exhausted;
      release_entry <= abandon || (finish && !exhausted);
    end
  end

  assign evt_reserve = !running && !reserved && evt_room;
  assign evt_post = post;
  assign evt_release = release_entry;
  assign evt_word = {64'd0, anchor, 16'd0, owner, 4'd0, EVENT_EXHAUSTED};

  assign res_valid = result_valid;
  assign res_match = result_match;
  assign res_flow = owner;
  assign res_slot = slot;
  assign res_seq = record_seq;
  assign res_count = count;
  assign res_retry = retry;

endmodule
