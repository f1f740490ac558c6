// the eight-slot derivative is built with TLSRX_S8 and TLSRX_SLOTS=8
`ifndef TLSRX_SLOTS
`define TLSRX_SLOTS 4
`endif
`ifdef TLSRX_S8
`define TLSRX_TOP tlsrx_s8
`else
`define TLSRX_TOP tlsrx
`endif

package tlsrx_pkg;

  // sizing
  parameter int SLOTS = `TLSRX_SLOTS;
  parameter int SLOT_BITS = 80;
  parameter int CONFIRM_DEPTH = 2;
  parameter int HYPOTHESES = 8;
  parameter int MAX_CHECKS = 4;
  parameter int CHECK_TIMEOUT = 4096;
  parameter int FLOWS = 256;
  parameter int EGRESS_DEPTH = 8;
  parameter int EVENT_DEPTH = 4;
  parameter int COUNT_BITS = 11;

  // flow states
  typedef enum logic [1:0] {
    STATE_OFF    = 2'd0,
    STATE_TRACK  = 2'd1,
    STATE_SEARCH = 2'd2,
    STATE_CHECK  = 2'd3
  } flow_state_t;

  // flow context word
  typedef struct packed {
    logic        pending_len;
    logic [14:0] rec_len;
    logic [11:0] straddle;
    logic        skip;
    logic        tls13;
    flow_state_t state;
    logic [63:0] rec_seq;
    logic [31:0] next_hdr;
  } context_t;

  // candidate slot
  typedef struct packed {
    logic                  relay;
    logic [1:0]            retries;
    logic [COUNT_BITS-1:0] count;
    logic [31:0]           anchor;
    logic [31:0]           next_pos;
    logic                  held;
    logic                  valid;
  } slot_t;

  // firmware requests to the front end
  typedef enum logic [1:0] {
    FW_CONTEXT_READ  = 2'd0,
    FW_CONTEXT_WRITE = 2'd1,
    FW_RESUME        = 2'd2
  } fw_op_t;

  // command targets
  parameter logic [2:0] TARGET_CONTEXT = 3'd0;
  parameter logic [2:0] TARGET_KEY_LOW = 3'd1;
  parameter logic [2:0] TARGET_KEY_HIGH = 3'd2;
  parameter logic [2:0] TARGET_IV = 3'd3;
  parameter logic [2:0] TARGET_HASH = 3'd4;
  parameter logic [2:0] TARGET_RESUME = 3'd5;

  // event types
  parameter logic [3:0] EVENT_RESUMED = 4'd1;
  parameter logic [3:0] EVENT_EXHAUSTED = 4'd2;

  // Sums on paths that are short of time are written as parallel-prefix
  // adders (Sklansky), because synthesis builds a plain + there as a carry
  // chain. A narrower sum takes the low bits, and the unused high bits are
  // removed.
  function automatic logic [63:0] prefix_sum(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] propagate_bits;
    logic [63:0] carries;
    logic [63:0] spans;
    int          source;
    propagate_bits = a ^ b;
    carries = a & b;
    carries[0] = carries[0] | (propagate_bits[0] & carry_in);
    spans = propagate_bits;
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < 64; position++) begin
        if (((position >> level) & 1) == 1) begin
          source = ((position >> level) << level) - 1;
          carries[position] = carries[position] | (spans[position] & carries[source]);
          spans[position] = spans[position] & spans[source];
        end
      end
    end
    return propagate_bits ^ {carries[62:0], carry_in};
  endfunction

  // three operands and two carries through one row of full adders into one prefix adder
  function automatic logic [63:0] prefix_sum3(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c,
                                              input logic [1:0] carries_in);
    logic [63:0] bits;
    logic [63:0] majority;
    bits = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return prefix_sum(bits, {majority[62:0], carries_in[1]}, carries_in[0]);
  endfunction

  // The flow's last byte from a straddle. Where bit 1 or 2 is set without
  // bit 3, bits 11:4 hold that partial header's type, and the last byte is
  // a version byte.
  function automatic logic [7:0] straddle_last_byte(input logic [11:0] straddle);
    return (!straddle[3] && (straddle[2] || straddle[1])) ? 8'h03 : straddle[11:4];
  endfunction

  // A chain counts at most 2,046 headers after its anchor, and is freed at
  // the header that would be the 2,047th, where its count would lose the
  // record sequence.
  function automatic logic count_at_limit(input logic [COUNT_BITS-1:0] count);
    return &count[COUNT_BITS-1:1];
  endfunction

endpackage
