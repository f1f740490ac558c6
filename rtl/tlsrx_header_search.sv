module tlsrx_header_search (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              s2_valid,
  input  logic [127:0]      s2_data,
  input  logic [4:0]        s2_bytes,
  input  logic              s2_first,
  input  logic              s2_loss,
  input  logic              s2_tls13,
  input  logic [11:0]       s2_straddle_in,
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

  logic [15:0][7:0] lanes;
  logic [11:0]      straddle;
  logic [7:0]       last_byte;
  logic [15:0]      type_ok;
  logic [15:0]      version_ok;
  logic [19:0]      prefix1;
  logic [18:0]      prefix2;
  logic [17:0]      prefix3;
  logic [15:0][15:0] length;
  logic [15:0][7:0] content_type;
  logic [15:0]      length_ok;
  logic [15:0]      complete;
  logic [15:0]      match;
  logic [3:0]       straddle_match_next;
  logic [7:0]       last_byte_next;

  assign lanes = s2_data;

  // straddle source
  always_comb begin
    if (s2_loss) begin
      straddle = '0;
    end else if (s2_first) begin
      straddle = s2_straddle_in;
    end else begin
      straddle = s3_straddle;
    end
  end

  assign last_byte = straddle[11:4];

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
        prefix1[j] = straddle[3 - j];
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
      if (j == 0) begin
        length[j] = {last_byte, lanes[0]};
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

  // The straddle keeps only the last byte, so the type of a header that
  // started two to four bytes before the beat is gone. Application data is
  // reported, which is exact for TLS 1.3 and the usual type for TLS 1.2.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (j < 3) begin
        content_type[j] = TYPE_APPLICATION_DATA;
      end else if (j == 3) begin
        content_type[j] = last_byte;
      end else begin
        content_type[j] = lanes[j - 4];
      end
    end
  end

  // straddle after the beat
  always_comb begin
    straddle_match_next = '0;
    last_byte_next = lanes[0];
    for (int count = 1; count <= 16; count++) begin
      if (s2_bytes == 5'(count)) begin
        straddle_match_next[0] = prefix1[count + 3];
        straddle_match_next[1] = prefix2[count + 2];
        straddle_match_next[2] = prefix3[count + 1];
        straddle_match_next[3] = prefix3[count];
        last_byte_next = lanes[count - 1];
      end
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
        s3_straddle <= {last_byte_next, straddle_match_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_length[15:0] <= length;
    s3_type[15:0] <= content_type;
  end

  // A header that starts at lane 12 or later ends in a later beat, where it
  // is reported at a negative position, so the top four positions stay clear.
  assign s3_match[19:16] = '0;
  assign s3_complete[19:16] = '0;
  assign s3_length[19:16] = '0;
  assign s3_type[19:16] = '0;

endmodule
