package tlsrx_gate_check_pkg;

  bit     core_reset_done = 1'b0;
  bit     scan_shift;
  longint core_cycles = 0;

endpackage

module tlsrx_core_reset_watch (
  input logic clk_core,
  input logic rst_core_n,
  input logic scan_en
);

  int low_edges = 0;

  always_comb tlsrx_gate_check_pkg::scan_shift = (scan_en !== 1'b0);

  // the units take rst_core_n through one register, so their own reset acts
  // on the second edge that samples it low; checks start on the edge after
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if (low_edges < 2) low_edges <= low_edges + 1;
      if (low_edges >= 1) tlsrx_gate_check_pkg::core_reset_done <= 1'b1;
    end else begin
      low_edges <= 0;
    end

    if (tlsrx_gate_check_pkg::core_reset_done && !tlsrx_gate_check_pkg::scan_shift) begin
      tlsrx_gate_check_pkg::core_cycles <= tlsrx_gate_check_pkg::core_cycles + 1;
    end
  end

endmodule

module tlsrx_macro_clock_check (
  input logic clk,
  input logic ce_in
);

  string  macro;
  longint clock_edges = 0;
  longint accesses = 0;
  longint idle_edges = 0;

  initial begin
    macro = $sformatf("%m");
    for (int i = macro.len() - 1; i > 0; i--) begin
      if (macro[i] == ".") begin
        macro = macro.substr(0, i - 1);
        break;
      end
    end
  end

  always @(posedge clk) begin
    if (tlsrx_gate_check_pkg::core_reset_done && !tlsrx_gate_check_pkg::scan_shift) begin
      clock_edges <= clock_edges + 1;
      if (ce_in === 1'b1) begin
        accesses <= accesses + 1;
      end else begin
        idle_edges <= idle_edges + 1;
        if (idle_edges < 3) begin
          $error("memory clock %s rose with ce_in %b at core cycle %0d", macro, ce_in, tlsrx_gate_check_pkg::core_cycles);
        end
      end
    end
  end

  // printed after BENCH PASS, so the lines start with "- " as the simulator's own closing lines do
  final begin
    $display("- memory clock %s: %0d clock edges, %0d accesses, %0d idle edges, %0d clk_core cycles",
             macro, clock_edges, accesses, idle_edges, tlsrx_gate_check_pkg::core_cycles);
  end

endmodule

bind tlsrx tlsrx_core_reset_watch u_core_reset_watch (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .scan_en    (scan_en)
);

bind fakeram_256x128 tlsrx_macro_clock_check u_clock_check (
  .clk   (clk),
  .ce_in (ce_in)
);

bind fakeram_256x64 tlsrx_macro_clock_check u_clock_check (
  .clk   (clk),
  .ce_in (ce_in)
);
