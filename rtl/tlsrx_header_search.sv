module tlsrx_header_search
  import tlsrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              s2_valid,
  input  logic [127:0]      s2_data,
  input  logic [4:0]        s2_bytes,
  input  logic              s2_first,
  input  logic              s2_loss,
  input  logic              s2_tls13,
  input  logic [11:0]       s2_straddle_in,
  input  logic              req_issue,
  input  logic [2:0]        req_op,
  input  logic [127:0]      req_word,
  output logic [19:0]       s3_match,
  output logic [19:0]       s3_complete,
  output logic [19:0][15:0] s3_length,
  output logic [19:0][7:0]  s3_type,
  output logic [11:0]       s3_straddle
);

  // record header rule
  localparam logic [7:0] TYPE_APPLICATION_DATA = 8'h17;
  localparam logic [5:0] TLS12_TYPE_HIGH = 6'b000101;
  localparam logic [7:0] VERSION_BYTE = 8'h03;
  localparam logic [15:0] TLS13_LENGTH_MIN = 16'd17;
  localparam logic [15:0] TLS13_LENGTH_MAX = 16'd16640;
  localparam logic [15:0] TLS12_LENGTH_MIN = 16'd24;
  localparam logic [15:0] TLS12_LENGTH_MAX = 16'd18432;
  localparam logic [2:0] REQUEST_WRITE = 3'b001;

  logic [15:0][7:0] lanes;
  context_t         written;
  logic             rewrite;
  logic [11:0]      rewrite_straddle;
  logic [11:0]      straddle;
  logic [3:0]       started;
  logic [7:0]       last_byte;
  logic [15:0]      type_ok;
  logic [15:0]      version_ok;
  logic [19:0]      prefix1;
  logic [18:0]      prefix2;
  logic [17:0]      prefix3;
  logic [15:0][15:0] length;
  logic [18:0][7:0] content_type;
  logic [15:0]      length_ok;
  logic [15:0]      complete;
  logic [15:0]      match;
  logic [3:0]       straddle_match_next;
  logic [7:0]       last_byte_next;
  logic [1:0]       oldest_type_next;
  logic [1:0]       partial_type_next;
  logic [11:0]      straddle_next;
  logic             hit;
  logic [3:0]       starts;
  logic             holds_type_next;

  assign lanes = s2_data;

  // A context write issued to the live flow is applied before the flow's
  // beat at S2, which can only continue the run, or else goes into the
  // straddle register for the flow's next beat. In TRACK its bits 3:0 are
  // unused.
  assign written = req_word;
  assign rewrite = req_issue && req_op == REQUEST_WRITE;
  assign rewrite_straddle = written.state == STATE_TRACK ? {written.straddle[11:4], 4'd0} : written.straddle;

  // straddle source; the request settles late, so it selects last
  always_comb begin
    if (rewrite) begin
      straddle = rewrite_straddle;
    end else if (s2_loss) begin
      straddle = '0;
    end else if (s2_first) begin
      straddle = s2_straddle_in;
    end else begin
      straddle = s3_straddle;
    end
  end

  // with bit 3 set, bits 2:1 hold the low type bits of that start and match nothing
  assign started = {straddle[3], straddle[2:1] & ~{2{straddle[3]}}, straddle[0]};
  assign last_byte = straddle_last_byte(straddle);

  // per-lane byte rules
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (s2_tls13) begin
        type_ok[lane] = lanes[lane] == TYPE_APPLICATION_DATA;
      end else begin
        type_ok[lane] = lanes[lane][7:2] == TLS12_TYPE_HIGH;
      end
      version_ok[lane] = lanes[lane] == VERSION_BYTE;
    end
  end

  // type and version prefixes, index j starts at byte j - 4
  // Starts before lane 0 take their earlier bytes from the straddle bit for
  // that start (bit i for a start i + 1 bytes before lane 0).
  always_comb begin
    for (int j = 0; j < 20; j++) begin
      if (j < 4) begin
        prefix1[j] = started[3 - j];
      end else begin
        prefix1[j] = type_ok[j - 4];
      end
    end

    for (int j = 0; j < 19; j++) begin
      if (j < 3) begin
        prefix2[j] = prefix1[j];
      end else begin
        prefix2[j] = prefix1[j] & version_ok[j - 3];
      end
    end

    for (int j = 0; j < 18; j++) begin
      if (j < 2) begin
        prefix3[j] = prefix2[j];
      end else begin
        prefix3[j] = prefix2[j] & version_ok[j - 2];
      end
    end
  end

  // headers whose fifth byte is in this beat
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      // a start 4 bytes back has bit 3 set, so bits 11:4 are its length's high byte
      if (j == 0) begin
        length[j] = {straddle[11:4], lanes[0]};
      end else begin
        length[j] = {lanes[j - 1], lanes[j]};
      end

      if (s2_tls13) begin
        length_ok[j] = length[j] >= TLS13_LENGTH_MIN && length[j] <= TLS13_LENGTH_MAX;
      end else begin
        length_ok[j] = length[j] >= TLS12_LENGTH_MIN && length[j] <= TLS12_LENGTH_MAX;
      end

      complete[j] = 5'(j) < s2_bytes;
      match[j] = complete[j] & prefix3[j] & length_ok[j];
    end
  end

  // content type of a start at j - 4, where its type byte matched
  always_comb begin
    for (int j = 0; j < 19; j++) begin
      if (j == 0) begin
        content_type[j] = {TLS12_TYPE_HIGH, straddle[2:1]};
      end else if (j < 3) begin
        content_type[j] = straddle[11:4];
      end else if (j == 3) begin
        content_type[j] = last_byte;
      end else begin
        content_type[j] = lanes[j - 4];
      end
    end
  end

  // straddle after the beat, an AND-OR select on the byte count rather than a
  // priority chain, which the straddle would enter at its far end
  always_comb begin
    straddle_match_next = '0;
    holds_type_next = 1'b0;
    last_byte_next = '0;
    oldest_type_next = '0;
    partial_type_next = '0;
    for (int count = 1; count <= 16; count++) begin
      hit = s2_bytes == 5'(count);
      starts = {prefix3[count], prefix3[count + 1], prefix2[count + 2], prefix1[count + 3]};
      straddle_match_next = straddle_match_next | ({4{hit}} & starts);
      holds_type_next = holds_type_next | (hit && !starts[3] && (starts[2] || starts[1]));
      last_byte_next = last_byte_next | ({8{hit}} & lanes[count - 1]);
      oldest_type_next = oldest_type_next | ({2{hit}} & content_type[count][1:0]);
      partial_type_next = partial_type_next
                          | ({2{hit}} & (starts[2] ? content_type[count + 1][1:0] : content_type[count + 2][1:0]));
    end

    straddle_next = {last_byte_next, straddle_match_next};
    if (straddle_match_next[3]) begin
      straddle_next[2:1] = oldest_type_next;
    end
    if (holds_type_next) begin
      straddle_next[11:4] = {TLS12_TYPE_HIGH, partial_type_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_match[15:0] <= '0;
      s3_complete[15:0] <= '0;
      s3_straddle <= '0;
    end else begin
      s3_match[15:0] <= s2_valid ? match : '0;
      s3_complete[15:0] <= s2_valid ? complete : '0;
      if (s2_valid) begin
        s3_straddle <= straddle_next;
      end else if (rewrite) begin
        s3_straddle <= rewrite_straddle;
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_length[15:0] <= {length[15:1], last_byte, lanes[0]};
    s3_type[15:0] <= content_type[15:0];
  end

  // A header that starts at lane 12 or later ends in a later beat, where it
  // is reported at a negative position, so the top four positions stay clear.
  assign s3_match[19:16] = '0;
  assign s3_complete[19:16] = '0;
  assign s3_length[19:16] = '0;
  assign s3_type[19:16] = '0;

endmodule
