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
  logic [EVENT_DEPTH-1:0]    filled;
  entry_t                    entry [EVENT_DEPTH];
  logic [2:0]                reserved;

  // occupancy
  logic [3:0] taken;
  logic       scan_room;

  always_comb begin
    evt_level = 3'd0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      evt_level = evt_level + 3'(filled[i]);
    end
  end

  assign taken = 4'(evt_level) + 4'(reserved);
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

  // queue, head at entry 0
  entry_t                   incoming;
  logic                     push;
  logic                     pop;
  logic [EVENT_DEPTH-1:0]   kept;
  logic [EVENT_DEPTH-1:0]   below;
  logic [EVENT_DEPTH-1:0]   entry_push;
  logic [EVENT_DEPTH-1:0]   entry_load;
  entry_t [EVENT_DEPTH-1:0] entry_next;

  assign push = evt_post || scan_push;
  assign pop = evt_valid && evt_ready;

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

  assign kept = pop ? filled >> 1 : filled;
  assign below = {kept[EVENT_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= push ? {kept[EVENT_DEPTH-2:0], 1'b1} : kept;
    end
  end

  // the new event goes to the first free entry after the pop, and a pop moves every entry up
  always_comb begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      entry_push[i] = push && !kept[i] && below[i];
      entry_load[i] = entry_push[i];
      entry_next[i] = incoming;
      if (i < EVENT_DEPTH - 1) begin
        entry_load[i] = entry_push[i] || pop;
        if (!entry_push[i]) begin
          entry_next[i] = entry[i+1];
        end
      end
    end
  end

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : queue_entry
    logic   entry_clk;
    entry_t value;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_next[i];
    end

    assign entry[i] = value;
  end

  assign evt_valid = filled[0];
  assign evt_data = {64'd0, entry[0].anchor, 16'd0, entry[0].flow, 4'd0, entry[0].kind};

endmodule
