module tlsrx_key_store
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // checker reads
  input  logic         key_req,
  input  logic [7:0]   key_flow,
  output logic         key_valid,
  output logic [255:0] key_data,
  output logic [127:0] iv_data,
  output logic [127:0] hash_data,

  // firmware commands, targets 1 to 4
  input  logic         store_valid,
  output logic         store_ready,
  input  logic         store_write,
  input  logic [2:0]   store_target,
  input  logic [7:0]   store_flow,
  input  logic [127:0] store_wdata,
  output logic         store_done,
  output logic [127:0] store_rdata
);

  // one access a cycle, the checker first
  logic       check_access;
  logic       command_access;
  logic       command_write;
  logic [2:0] command_target;
  logic [2:0] done_target;
  logic [7:0] address;

  assign store_ready = !key_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_access <= 1'b0;
      command_access <= 1'b0;
      key_valid <= 1'b0;
      store_done <= 1'b0;
    end else begin
      check_access <= key_req;
      command_access <= store_valid && !key_req;
      key_valid <= check_access;
      store_done <= command_access;
    end
  end

  always_ff @(posedge clk) begin
    address <= key_req ? key_flow : store_flow;
    command_write <= store_write;
    command_target <= store_target;
    done_target <= command_target;
  end

  // memories
  logic [3:0]   enable;
  logic         write;
  logic [127:0] key_low;
  logic [127:0] key_high;

  assign write = command_access && command_write;

  always_comb begin
    enable[0] = check_access || (command_access && command_target == TARGET_KEY_LOW);
    enable[1] = check_access || (command_access && command_target == TARGET_KEY_HIGH);
    enable[2] = check_access || (command_access && command_target == TARGET_IV);
    enable[3] = check_access || (command_access && command_target == TARGET_HASH);
  end

  tlsrx_sram_256x128 u_key_low (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[0]),
    .write       (write),
    .address     (address),
    .write_data  (store_wdata),
    .read_data   (key_low)
  );

  tlsrx_sram_256x128 u_key_high (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[1]),
    .write       (write),
    .address     (address),
    .write_data  (store_wdata),
    .read_data   (key_high)
  );

  tlsrx_sram_256x128 u_iv (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[2]),
    .write       (write),
    .address     (address),
    .write_data  (store_wdata),
    .read_data   (iv_data)
  );

  tlsrx_sram_256x128 u_hash (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable[3]),
    .write       (write),
    .address     (address),
    .write_data  (store_wdata),
    .read_data   (hash_data)
  );

  // read data is valid only in the cycle after the access
  assign key_data = {key_high, key_low};

  always_comb begin
    case (done_target)
      TARGET_KEY_LOW: store_rdata = key_low;
      TARGET_KEY_HIGH: store_rdata = key_high;
      TARGET_IV: store_rdata = iv_data;
      default: store_rdata = hash_data;
    endcase
  end

endmodule
