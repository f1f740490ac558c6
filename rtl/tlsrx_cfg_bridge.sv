module tlsrx_cfg_bridge
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // command from the clk_cfg registers
  input  logic         request,
  input  logic [2:0]   target,
  input  logic         write,
  input  logic [7:0]   flow,
  input  logic [127:0] word,
  output logic         idle,
  output logic         complete,
  output logic         error,
  output logic [127:0] result,

  // flow pipeline
  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [1:0]   fw_op,
  output logic [7:0]   fw_flow,
  output logic [127:0] fw_wdata,
  input  logic         fw_done,
  input  logic         fw_error,
  input  logic [127:0] fw_rdata,

  // key store
  output logic         store_valid,
  input  logic         store_ready,
  output logic         store_write,
  output logic [2:0]   store_target,
  output logic [7:0]   store_flow,
  output logic [127:0] store_wdata,
  input  logic         store_done,
  input  logic [127:0] store_rdata
);

  logic         waiting;
  logic         start;
  logic         finish;
  logic [2:0]   held_target;
  logic         held_write;
  logic [7:0]   held_flow;
  logic [127:0] held_word;

  assign idle = !waiting && !complete;
  assign start = idle && request;
  assign finish = waiting && (fw_done || store_done);

  // request and complete form a four-phase handshake, so either side may see the other late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      complete <= 1'b0;
      fw_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
        fw_valid <= target == TARGET_CONTEXT || target == TARGET_RESUME;
        store_valid <= !(target == TARGET_CONTEXT || target == TARGET_RESUME);
      end
      if (fw_valid && fw_ready) begin
        fw_valid <= 1'b0;
      end
      if (store_valid && store_ready) begin
        store_valid <= 1'b0;
      end
      if (finish) begin
        waiting <= 1'b0;
        complete <= 1'b1;
      end
      if (complete && !request) begin
        complete <= 1'b0;
      end
    end
  end

  // the command is copied at its start, so that rst_cfg_n alone lets it complete unchanged;
  // the same word then takes the read result, valid only with its done pulse
  always_ff @(posedge clk) begin
    if (start) begin
      held_target <= target;
      held_write <= write;
      held_flow <= flow;
      held_word <= word;
    end else if (finish) begin
      held_word <= fw_done ? fw_rdata : store_rdata;
    end
    if (finish) begin
      error <= fw_done && fw_error;
    end
  end

  assign fw_op = held_target == TARGET_RESUME ? FW_RESUME : (held_write ? FW_CONTEXT_WRITE : FW_CONTEXT_READ);
  assign fw_flow = held_flow;
  assign fw_wdata = held_word;
  assign store_write = held_write;
  assign store_target = held_target;
  assign store_flow = held_flow;
  assign store_wdata = held_word;
  assign result = held_word;

endmodule
