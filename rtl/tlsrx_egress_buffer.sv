module tlsrx_egress_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER = $clog2(STORE);

  // The head register is the egress port register; the other entries form a
  // circular store behind it.
  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER:0]            count;
  logic                        head_open;
  logic                        bypass;
  logic                        store_write;
  logic                        store_read;
  logic                        head_load;
  logic                        head_clk;

  assign head_open = !head_valid || head_ready;
  assign bypass = head_open && count == '0;
  assign store_write = push && !bypass;
  assign store_read = head_open && count != '0;
  assign head_load = head_open && (store_read || push);

  // head_ready reaches the head's valid bit at one input of one gate, and
  // the pointers and the count only at their clock gates' enables.
  logic write_clk;
  logic read_clk;
  logic count_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      // an open head loads a beat from the store or from push; a closed one
      // (valid and not taken) stays valid
      head_valid <= count != '0 || push || (head_valid && !head_ready);
    end
  end

  tlsrx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer == POINTER'(STORE - 1) ? '0 : write_pointer + 1'b1;
    end
  end

  tlsrx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (store_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer == POINTER'(STORE - 1) ? '0 : read_pointer + 1'b1;
    end
  end

  // The count changes where a beat enters the store or leaves it but not
  // both. A beat enters only with push, and leaves with push low then, so
  // push alone tells the two apart.
  tlsrx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (store_write != store_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= push ? count + 1'b1 : count - 1'b1;
    end
  end

  tlsrx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head loads from the store whenever the store holds a beat, so the
  // select of its wide multiplexer waits for the count and not for head_ready.
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (count != '0) begin
      head_data <= store[read_pointer];
    end else begin
      head_data <= push_data;
    end
  end

  for (genvar entry = 0; entry < STORE; entry++) begin : store_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && write_pointer == POINTER'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign store[entry] = data;
  end

endmodule
