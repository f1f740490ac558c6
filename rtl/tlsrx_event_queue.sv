module tlsrx_event_queue
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // resumes from the flow pipeline
  input  logic         resume_valid,
  input  logic [7:0]   resume_flow,

  // checker reservation
  output logic         evt_room,
  input  logic         evt_reserve,
  input  logic         evt_release,
  input  logic         evt_post,
  input  logic [127:0] evt_word,

  // event port
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // queue level for STATUS
  output logic [2:0]   evt_level
);

  localparam int GROUPS = FLOWS / 32;

  typedef struct packed {
    logic [31:0] anchor;
    logic [7:0]  flow;
    logic [3:0]  kind;
  } entry_t;

  logic [FLOWS-1:0]          pending;
  logic [$clog2(GROUPS)-1:0] group;
  logic [2:0]                reserved;

  // occupancy
  logic [2:0] level;
  logic [3:0] taken;
  logic       scan_room;

  assign evt_level = level;
  assign taken = 4'(level) + 4'(reserved);
  assign evt_room = taken < 4'(EVENT_DEPTH);

  // a reservation in this cycle takes the last free entry before the scan does
  assign scan_room = taken + 4'(evt_reserve) < 4'(EVENT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(evt_reserve) - 3'(evt_release) - 3'(evt_post);
    end
  end

  // scan of one 32-flow group a cycle
  logic [31:0] group_pending;
  logic [4:0]  first;
  logic        found;
  logic        scan_push;

  assign group_pending = pending[32*group +: 32];
  assign found = |group_pending;

  always_comb begin
    first = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (group_pending[i]) begin
        first = 5'(i);
      end
    end
  end

  assign scan_push = found && scan_room && !evt_post;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else if (scan_push || !found) begin
      group <= group + 1'b1;
    end
  end

  logic pending_clk;

  tlsrx_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (resume_valid || scan_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // a resume in the cycle that its flow's event is taken sets the bit again
  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (resume_valid && resume_flow == 8'(f)) begin
          pending[f] <= 1'b1;
        end else if (scan_push && {group, first} == 8'(f)) begin
          pending[f] <= 1'b0;
        end
      end
    end
  end

  // The queue is a ring of entries, written at the write pointer, so
  // evt_ready reaches no entry's clock gate. The event port reads a head
  // register, a copy of the oldest entry, which evt_ready reaches only at its
  // data select. The oldest entry lies level entries behind the write
  // pointer, so no read pointer follows evt_ready.
  localparam int POINTER = $clog2(EVENT_DEPTH);

  entry_t                   incoming;
  entry_t                   entry [EVENT_DEPTH];
  entry_t                   head;
  entry_t                   head_stay;
  entry_t                   head_pop;
  entry_t                   head_ready;
  logic [2:0]               level_stay;
  logic [2:0]               level_ready;
  logic [POINTER-1:0]       second_pointer;
  logic [POINTER-1:0]       write_pointer;
  logic                     push;

  assign push = evt_post || scan_push;
  assign second_pointer = write_pointer - POINTER'(level) + 1'b1;

  always_comb begin
    if (evt_post) begin
      incoming.kind = evt_word[3:0];
      incoming.flow = evt_word[15:8];
      incoming.anchor = evt_word[63:32];
    end else begin
      incoming.kind = EVENT_RESUMED;
      incoming.flow = {group, first};
      incoming.anchor = 32'd0;
    end
  end

  // a push always finds room, because the checker's events are reserved and the scan counts the reservations
  assert property (@(posedge clk) disable iff (!rst_n) push |-> level < 3'(EVENT_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 3'd0;
      write_pointer <= '0;
    end else begin
      level <= evt_ready ? level_ready : level_stay;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : queue_entry
    logic   entry_clk;
    entry_t value;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign entry[i] = value;
  end

  // The head after a pop is the second entry, or the event pushed in that
  // cycle. Both outcomes are formed before evt_ready, which selects them.
  always_comb begin
    head_pop = level < 3'd2 ? incoming : entry[second_pointer];
    head_stay = (level == 3'd0 && push) ? incoming : head;
    head_ready = evt_valid ? head_pop : head_stay;
    level_stay = level + 3'(push);
    level_ready = level + 3'(push) - 3'(evt_valid);
  end

  always_ff @(posedge clk) begin
    head <= evt_ready ? head_ready : head_stay;
  end

  // closed from the cycle after the edge that samples rst_core_n low
  assign evt_valid = level != 3'd0 && rst_n;
  assign evt_data = {64'd0, head.anchor, 16'd0, head.flow, 4'd0, head.kind};

endmodule
