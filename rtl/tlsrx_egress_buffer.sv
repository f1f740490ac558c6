module tlsrx_egress_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  assign head_open = !head_valid || head_ready;
  assign bypass = head_open && count == '0;
  assign store_write = push && !bypass;
  assign store_read = head_open && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_open) begin
        head_valid <= store_read || push;
        if (store_read) begin
          head_data <= store[read_pointer];
        end else if (push) begin
          head_data <= push_data;
        end
      end
      if (store_write) begin
        write_pointer <= write_pointer == POINTER'(STORE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= read_pointer == POINTER'(STORE - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(store_write) - (POINTER+1)'(store_read);
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_data;
    end
  end

endmodule
