module tlsrx_cfg_regs
  import tlsrx_pkg::*;
(
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // axi4-lite slave on clk_cfg
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // status from the clk_core domain
  input  logic         core_ready,
  input  logic [2:0]   evt_level,

  // flow pipeline requests, targets 0 and 5
  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [1:0]   fw_op,
  output logic [7:0]   fw_flow,
  output logic [127:0] fw_wdata,
  input  logic         fw_done,
  input  logic         fw_error,
  input  logic [127:0] fw_rdata,

  // key store requests, targets 1 to 4
  output logic         store_valid,
  input  logic         store_ready,
  output logic         store_write,
  output logic [2:0]   store_target,
  output logic [7:0]   store_flow,
  output logic [127:0] store_wdata,
  input  logic         store_done,
  input  logic [127:0] store_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_DATA0 = 16'h0010;
  localparam logic [15:0] ADDRESS_DATA1 = 16'h0014;
  localparam logic [15:0] ADDRESS_DATA2 = 16'h0018;
  localparam logic [15:0] ADDRESS_DATA3 = 16'h001c;
  localparam logic [15:0] ADDRESS_CMD = 16'h0020;
  localparam logic [15:0] ADDRESS_CMD_STATUS = 16'h0024;
  localparam logic [15:0] ADDRESS_RESUME_POS = 16'h0030;
  localparam logic [15:0] ADDRESS_RESUME_SEQ_LO = 16'h0034;
  localparam logic [15:0] ADDRESS_RESUME_SEQ_HI = 16'h0038;

  // the low byte of ID is the metal revision
  logic [7:0] revision;

  tlsrx_revision #(
    .VALUE (8'h03)
  ) u_revision (
    .revision (revision)
  );

  // registers
  logic [31:0] data [4];
  logic [7:0]  cmd_flow;
  logic [2:0]  cmd_target;
  logic        cmd_write;
  logic [31:0] resume_pos;
  logic [31:0] resume_seq_lo;
  logic [31:0] resume_seq_hi;
  logic        cmd_busy;
  logic        cmd_error;
  logic        cmd_not_searching;
  logic        request;

  // clk_core side of the command handshake
  logic         bridge_idle;
  logic         bridge_waiting;
  logic         bridge_complete;
  logic         bridge_start;
  logic         bridge_finish;
  logic         bridge_error;
  logic [2:0]   held_target;
  logic         held_write;
  logic [7:0]   held_flow;
  logic [127:0] held_word;
  context_t     held_context;

  assign bridge_idle = !bridge_waiting && !bridge_complete;
  assign bridge_start = bridge_idle && request;
  assign bridge_finish = bridge_waiting && (fw_done || store_done);

  // request and complete form a four-phase handshake, so either side may see the other late
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bridge_waiting <= 1'b0;
      bridge_complete <= 1'b0;
      fw_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      if (bridge_start) begin
        bridge_waiting <= 1'b1;
        fw_valid <= cmd_target == TARGET_CONTEXT || cmd_target == TARGET_RESUME;
        store_valid <= !(cmd_target == TARGET_CONTEXT || cmd_target == TARGET_RESUME);
      end
      if (fw_valid && fw_ready) begin
        fw_valid <= 1'b0;
      end
      if (store_valid && store_ready) begin
        store_valid <= 1'b0;
      end
      if (bridge_finish) begin
        bridge_waiting <= 1'b0;
        bridge_complete <= 1'b1;
      end
      if (bridge_complete && !request) begin
        bridge_complete <= 1'b0;
      end
    end
  end

  // the command is copied at its start, so that rst_cfg_n alone lets it complete unchanged;
  // the same word then takes the read result, valid only with its done pulse
  logic held_clk;
  logic held_word_clk;

  tlsrx_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (bridge_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  tlsrx_clock_gate u_held_word_gate (
    .clk         (clk_core),
    .enable      (bridge_start || bridge_finish),
    .test_enable (scan_en),
    .gated_clk   (held_word_clk)
  );

  always_ff @(posedge held_clk) begin
    held_target <= cmd_target;
    held_write <= cmd_write;
    held_flow <= cmd_flow;
  end

  always_ff @(posedge held_word_clk) begin
    if (bridge_start) begin
      held_word <= cmd_target == TARGET_RESUME ? {32'd0, resume_seq_hi, resume_seq_lo, resume_pos}
                                               : {data[3], data[2], data[1], data[0]};
    end else begin
      held_word <= fw_done ? fw_rdata : store_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bridge_finish) begin
      bridge_error <= fw_done && fw_error;
    end
  end

  assign held_context = held_word;

  assign fw_op = held_target == TARGET_RESUME ? FW_RESUME : (held_write ? FW_CONTEXT_WRITE : FW_CONTEXT_READ);
  assign fw_flow = held_flow;
  assign fw_wdata = held_word;
  assign store_write = held_write;
  assign store_target = held_target;
  assign store_flow = held_flow;
  assign store_wdata = held_word;

  // rst_core_n is read beside core_ready so that the ready outputs close one clk_cfg cycle sooner
  logic core_up;

  assign core_up = rst_core_n && core_ready;

  // write channel
  logic        aw_held;
  logic        w_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        write_full;

  logic        write_go;
  logic        writable;
  logic        command_known;
  logic        command_read;
  logic        command_end;
  logic        command_cut;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        busy_next;

  assign write_go = aw_held && w_held && !axi_bvalid && !cmd_busy;

  always_comb begin
    case (write_address)
      ADDRESS_DATA0, ADDRESS_DATA1, ADDRESS_DATA2, ADDRESS_DATA3: writable = 1'b1;
      ADDRESS_CMD, ADDRESS_RESUME_POS, ADDRESS_RESUME_SEQ_LO, ADDRESS_RESUME_SEQ_HI: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  assign command_known = write_data[10:8] <= TARGET_RESUME;
  assign command_read = !cmd_write && cmd_target != TARGET_RESUME;
  assign command_end = request && bridge_complete && core_up;
  assign command_cut = cmd_busy && !core_up;

  assign aw_held_next = write_go ? 1'b0 : aw_held || (axi_awvalid && axi_awready);
  assign w_held_next = write_go ? 1'b0 : w_held || (axi_wvalid && axi_wready);
  assign busy_next = write_go ? (write_full && write_address == ADDRESS_CMD && command_known)
                              : cmd_busy && !command_end && !command_cut;
  assign bvalid_next = (write_go && !busy_next) || command_end || command_cut || (axi_bvalid && !axi_bready);

  // address and data of a write, held until both are in
  logic address_clk;
  logic data_clk;

  tlsrx_clock_gate u_address_gate (
    .clk         (clk_cfg),
    .enable      (rst_cfg_n && axi_awvalid && axi_awready),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  tlsrx_clock_gate u_data_gate (
    .clk         (clk_cfg),
    .enable      (rst_cfg_n && axi_wvalid && axi_wready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= axi_awaddr;
  end

  always_ff @(posedge data_clk) begin
    write_data <= axi_wdata;
    write_full <= axi_wstrb == 4'hf;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      cmd_busy <= 1'b0;
      cmd_error <= 1'b0;
      cmd_not_searching <= 1'b0;
      request <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        data[i] <= 32'd0;
      end
      cmd_flow <= 8'd0;
      cmd_target <= 3'd0;
      cmd_write <= 1'b0;
      resume_pos <= 32'd0;
      resume_seq_lo <= 32'd0;
      resume_seq_hi <= 32'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= core_up && !aw_held_next && !bvalid_next && !busy_next;
      axi_wready <= core_up && !w_held_next && !bvalid_next && !busy_next;
      axi_bvalid <= bvalid_next;
      cmd_busy <= busy_next;

      // register writes
      if (write_go) begin
        axi_bresp <= write_full && writable && (write_address != ADDRESS_CMD || command_known) ? OKAY : SLVERR;
        if (write_full) begin
          case (write_address)
            ADDRESS_DATA0: data[0] <= write_data;
            ADDRESS_DATA1: data[1] <= write_data;
            ADDRESS_DATA2: data[2] <= write_data;
            ADDRESS_DATA3: data[3] <= write_data;
            ADDRESS_RESUME_POS: resume_pos <= write_data;
            ADDRESS_RESUME_SEQ_LO: resume_seq_lo <= write_data;
            ADDRESS_RESUME_SEQ_HI: resume_seq_hi <= write_data;
            ADDRESS_CMD: begin
              cmd_flow <= write_data[7:0];
              cmd_target <= write_data[10:8];
              cmd_write <= write_data[16];
              cmd_error <= !command_known;
              cmd_not_searching <= 1'b0;
            end
            default: ;
          endcase
        end
      end

      // command in the clk_core domain; a new one waits until the bridge is back in idle
      if (cmd_busy && !request && bridge_idle && core_up) begin
        request <= 1'b1;
      end
      if (command_end) begin
        request <= 1'b0;
        cmd_error <= bridge_error;
        cmd_not_searching <= bridge_error && (held_context.state == STATE_OFF || held_context.state == STATE_TRACK);
        axi_bresp <= bridge_error ? SLVERR : OKAY;
        if (command_read && !bridge_error) begin
          for (int i = 0; i < 4; i++) begin
            data[i] <= held_word[32*i +: 32];
          end
        end
      end
      if (command_cut) begin
        request <= 1'b0;
        cmd_error <= 1'b1;
        cmd_not_searching <= 1'b0;
        axi_bresp <= SLVERR;
      end
    end
  end

  // read channel
  logic [31:0] read_value;
  logic        read_listed;

  always_comb begin
    read_listed = 1'b1;
    case (axi_araddr)
      ADDRESS_ID: read_value = {24'h544c53, revision};
      ADDRESS_STATUS: read_value = {8'd0, 5'd0, evt_level, 4'd0, 4'(SLOTS), 6'd0, cmd_busy, core_ready};
      ADDRESS_DATA0: read_value = data[0];
      ADDRESS_DATA1: read_value = data[1];
      ADDRESS_DATA2: read_value = data[2];
      ADDRESS_DATA3: read_value = data[3];
      ADDRESS_CMD: read_value = {15'd0, cmd_write, 5'd0, cmd_target, cmd_flow};
      ADDRESS_CMD_STATUS: read_value = {29'd0, cmd_not_searching, cmd_error, cmd_busy};
      ADDRESS_RESUME_POS: read_value = resume_pos;
      ADDRESS_RESUME_SEQ_LO: read_value = resume_seq_lo;
      ADDRESS_RESUME_SEQ_HI: read_value = resume_seq_hi;
      default: begin
        read_value = 32'd0;
        read_listed = 1'b0;
      end
    endcase
  end

  logic rvalid_next;

  assign rvalid_next = (axi_arvalid && axi_arready) || (axi_rvalid && !axi_rready);

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= OKAY;
    end else begin
      axi_arready <= core_up && !rvalid_next;
      axi_rvalid <= rvalid_next;
      if (axi_arvalid && axi_arready) begin
        axi_rdata <= read_value;
        axi_rresp <= read_listed ? OKAY : SLVERR;
      end
    end
  end

endmodule
