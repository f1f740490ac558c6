diff --git a/model/gen_cases.py b/model/gen_cases.py
index d0d25ca..e11e5f1 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -251,6 +251,10 @@ class Program:
         for index, word in words:
             self.step(model.OP_READ, model.REG_DATA[index], word)
 
+    def read_memory(self, flow, target):
+        self.command(flow, target, write=False)
+        self.staged = [None] * 4
+
     def resume_command(self, flow, position, seq, error=False):
         for index, (address, value) in enumerate(((model.REG_RESUME_POS, position & MASK32),
                                                   (model.REG_RESUME_SEQ_LO, seq & MASK32),
@@ -495,22 +499,25 @@ def case_nomatch():
     search_word = search_context(lost, pause.position + 60, known_seq)
     program.read_context(7, [(i, (search_word >> (32 * i)) & MASK32) for i in range(4)])
     program.resume_command(7, anchor.position + 1, anchor.seq, error=True)
+    program.read(model.REG_CMD_STATUS, 2)
     program.resume_command(7, anchor.position, anchor.seq)
+    program.read(model.REG_CMD_STATUS, 0)
     schedule.run([7, 200])
     program.end()
     return plans, schedule, program, {7: lambda index: lost.wrong_seq if index < barrier else 0}
 
 
-def search_context(plan, stop, known_seq):
-    """Context word of a flow in SEARCH once its chain is used up, as the interface maps it."""
+def search_context(plan, stop, known_seq, boundary_record=7, state=model.SEARCH):
+    """Context word of a searching flow that last sent up to `stop`, as the interface maps it.
+    state is 3 for a flow whose chain is under check."""
     tail = plan.data[stop - plan.start - 4:stop - plan.start]
     matches = 0
     for back in range(1, 5):
         if model.partial_match(plan.tls13, tail[-back:]):
             matches |= 1 << (back - 1)
-    boundary = plan.records[7].position
-    length = plan.records[6].end - plan.records[6].position
-    value = (boundary & MASK32) | (known_seq & MASK64) << 32 | model.SEARCH << 96
+    boundary = plan.records[boundary_record].position
+    length = plan.records[boundary_record - 1].end - plan.records[boundary_record - 1].position
+    value = (boundary & MASK32) | (known_seq & MASK64) << 32 | state << 96
     value |= int(plan.tls13) << 98 | matches << 100 | tail[-1] << 104 | length << 112
     return value
 
@@ -830,7 +837,7 @@ def case_protocol():
     anchor = rewritten.records[rewritten.records.index(anchor) + 1]
     program.memory_word(62, model.TARGET_CONTEXT, track_context(rewritten, rewrite_at))
     program.resume_command(62, anchor.position, anchor.seq, error=True)
-    program.read(model.REG_CMD_STATUS, 2)
+    program.read(model.REG_CMD_STATUS, 6)
     word = track_context(rewritten, rewrite_at)
     program.read_context(62, [(i, (word >> (32 * i)) & MASK32) for i in range(4)])
     anchor = resumed.record_at(resumed.holes[0][1])
@@ -998,6 +1005,33 @@ def case_resumes():
     program = Program()
     program.opening(plans)
 
+    # A resume command for a flow in OFF or TRACK sets bit 2 of CMD_STATUS, and every other command
+    # clears it. Flow 95 is never programmed and sends nothing.
+    spare = 95
+
+    def refused_off():
+        program.resume_command(spare, 0x1000, 0, error=True)
+        program.read(model.REG_CMD_STATUS, 6)
+
+    refused_off()
+    program.read_context(spare, [(i, 0) for i in range(4)])
+    program.read(model.REG_CMD_STATUS, 0)
+    program.resume_command(90, *held_anchor(held), error=True)
+    program.read(model.REG_CMD_STATUS, 6)
+    program.memory_word(spare, model.TARGET_CONTEXT, 0)
+    program.read(model.REG_CMD_STATUS, 0)
+    for target in (model.TARGET_KEY_LOW, model.TARGET_KEY_HIGH, model.TARGET_IV, model.TARGET_HASH):
+        refused_off()
+        program.memory_word(spare, target, rng.getrandbits(96 if target == model.TARGET_IV else 128))
+        program.read(model.REG_CMD_STATUS, 0)
+        refused_off()
+        program.read_memory(spare, target)
+        program.read(model.REG_CMD_STATUS, 0)
+    for target, write in ((6, True), (7, False)):
+        refused_off()
+        program.command(spare, target, write=write, error=True)
+        program.read(model.REG_CMD_STATUS, 2)
+
     schedule.run([90, 91, 92, 93, 94], until={90: held.holes[0][0], 91: searching.holes[0][0],
                                               92: other.holes[0][0], 93: fetched.holes[0][0],
                                               94: between.segments[4].start})
@@ -1007,7 +1041,16 @@ def case_resumes():
     schedule.emit(between, 0, 0)
     fetched_barrier = schedule.count()
     program.barrier(fetched_barrier)
-    program.resume_command(93, *held_anchor(fetched))
+
+    # refused while the flow's check runs, which counts as SEARCH
+    checking = search_context(fetched, fetched_checked + 30, fetched.first_seq + fetched.wrong_seq + 6, 6, 3)
+    program.read_context(93, [(i, (checking >> (32 * i)) & MASK32) for i in range(4)])
+    refused_off()
+    position, seq = held_anchor(fetched)
+    program.resume_command(93, position + 1, seq, error=True)
+    program.read(model.REG_CMD_STATUS, 2)
+    refused_off()
+    program.resume_command(93, position, seq)
     program.read(model.REG_CMD_STATUS, 0)
     program.wait(2000)
 
@@ -1018,6 +1061,11 @@ def case_resumes():
     program.barrier(first_barrier)
     program.resume_command(90, *held_anchor(held))
     program.read(model.REG_CMD_STATUS, 0)
+    position, seq = held_anchor(other)
+    program.resume_command(92, position + 1, seq, error=True)
+    program.read(model.REG_CMD_STATUS, 2)
+    program.resume_command(93, *held_anchor(fetched), error=True)
+    program.read(model.REG_CMD_STATUS, 6)
     program.wait(2000)
 
     schedule.run([91], until={91: r[10].position + 20}, beat_gap=10)
diff --git a/model/tlsrx_model.py b/model/tlsrx_model.py
index 9ae6c2e..2ae82fa 100644
--- a/model/tlsrx_model.py
+++ b/model/tlsrx_model.py
@@ -26,7 +26,7 @@ MASK64 = (1 << 64) - 1
 EXACT, FREE, DARK = 0, 1, 2
 OFF, TRACK, SEARCH = 0, 1, 2
 
-ID_VALUE = 0x544C5302
+ID_VALUE = 0x544C5303
 
 # register map
 REG_ID = 0x0000
@@ -487,6 +487,7 @@ class Simulation:
         self.events_low = case.events_low
         self.context_reads = {}
         self.outcomes = {}
+        self.not_searching = {}
         self.tallies = {}
         self.timeouts = 0
 
@@ -547,7 +548,7 @@ class Simulation:
         if command.target in (TARGET_KEY_LOW, TARGET_KEY_HIGH, TARGET_IV, TARGET_HASH):
             return True
         if command.target == TARGET_RESUME and command.write:
-            return self.resume_command(flow, command.data)
+            return self.resume_command(flow, command.data, command.line)
         return False
 
     def write_context(self, flow, words):
@@ -570,10 +571,11 @@ class Simulation:
                          (value >> 32) & MASK64, (value >> 112) & 0x7FFF, None)
         flow.resume_pending = False
 
-    def resume_command(self, flow, words):
+    def resume_command(self, flow, words, line):
         position, low, high = words
         sequence = high << 32 | low
         if flow.state != SEARCH:
+            self.not_searching[line] = True
             return False
         for slot in flow.slots:
             if slot.held and (slot.anchor & MASK32) == position:
@@ -1448,8 +1450,15 @@ def check_reads(case, runs):
         if read.address == REG_ID:
             expected = ID_VALUE
         elif read.address == REG_CMD_STATUS:
+            # bit 1 error, bit 2 a resume refused because the flow was not in SEARCH
             last = [c for c in case.commands if c.line < read.line]
-            expected = 2 if last and last[-1].op == OP_WRITE_ERROR else 0
+            expected = 0
+            if last:
+                refused = {run.not_searching.get(last[-1].line, False) for run in runs}
+                if len(refused) != 1:
+                    errors.append(f"program line {read.line}: the cause of the refusal depends on timing")
+                    continue
+                expected = int(last[-1].op == OP_WRITE_ERROR) << 1 | int(refused.pop()) << 2
         elif read.address in REG_DATA:
             source = [c for c in case.commands if c.line < read.line and c.target == TARGET_CONTEXT]
             if source and not source[-1].write:
diff --git a/rtl/tlsrx_cfg_regs.sv b/rtl/tlsrx_cfg_regs.sv
index 8a3b2c8..6f9bf12 100644
--- a/rtl/tlsrx_cfg_regs.sv
+++ b/rtl/tlsrx_cfg_regs.sv
@@ -70,7 +70,7 @@ module tlsrx_cfg_regs
   logic [7:0] revision;
 
   tlsrx_revision #(
-    .VALUE (8'h02)
+    .VALUE (8'h03)
   ) u_revision (
     .revision (revision)
   );
@@ -85,6 +85,7 @@ module tlsrx_cfg_regs
   logic [31:0] resume_seq_hi;
   logic        cmd_busy;
   logic        cmd_error;
+  logic        cmd_not_searching;
   logic        request;
 
   // clk_core side of the command handshake
@@ -98,6 +99,7 @@ module tlsrx_cfg_regs
   logic         held_write;
   logic [7:0]   held_flow;
   logic [127:0] held_word;
+  context_t     held_context;
 
   assign bridge_idle = !bridge_waiting && !bridge_complete;
   assign bridge_start = bridge_idle && request;
@@ -172,6 +174,8 @@ module tlsrx_cfg_regs
     end
   end
 
+  assign held_context = held_word;
+
   assign fw_op = held_target == TARGET_RESUME ? FW_RESUME : (held_write ? FW_CONTEXT_WRITE : FW_CONTEXT_READ);
   assign fw_flow = held_flow;
   assign fw_wdata = held_word;
@@ -261,6 +265,7 @@ module tlsrx_cfg_regs
       axi_bresp <= OKAY;
       cmd_busy <= 1'b0;
       cmd_error <= 1'b0;
+      cmd_not_searching <= 1'b0;
       request <= 1'b0;
       for (int i = 0; i < 4; i++) begin
         data[i] <= 32'd0;
@@ -296,6 +301,7 @@ module tlsrx_cfg_regs
               cmd_target <= write_data[10:8];
               cmd_write <= write_data[16];
               cmd_error <= !command_known;
+              cmd_not_searching <= 1'b0;
             end
             default: ;
           endcase
@@ -309,6 +315,7 @@ module tlsrx_cfg_regs
       if (command_end) begin
         request <= 1'b0;
         cmd_error <= bridge_error;
+        cmd_not_searching <= bridge_error && (held_context.state == STATE_OFF || held_context.state == STATE_TRACK);
         axi_bresp <= bridge_error ? SLVERR : OKAY;
         if (command_read && !bridge_error) begin
           for (int i = 0; i < 4; i++) begin
@@ -319,6 +326,7 @@ module tlsrx_cfg_regs
       if (command_cut) begin
         request <= 1'b0;
         cmd_error <= 1'b1;
+        cmd_not_searching <= 1'b0;
         axi_bresp <= SLVERR;
       end
     end
@@ -338,7 +346,7 @@ module tlsrx_cfg_regs
       ADDRESS_DATA2: read_value = data[2];
       ADDRESS_DATA3: read_value = data[3];
       ADDRESS_CMD: read_value = {15'd0, cmd_write, 5'd0, cmd_target, cmd_flow};
-      ADDRESS_CMD_STATUS: read_value = {30'd0, cmd_error, cmd_busy};
+      ADDRESS_CMD_STATUS: read_value = {29'd0, cmd_not_searching, cmd_error, cmd_busy};
       ADDRESS_RESUME_POS: read_value = resume_pos;
       ADDRESS_RESUME_SEQ_LO: read_value = resume_seq_lo;
       ADDRESS_RESUME_SEQ_HI: read_value = resume_seq_hi;
diff --git a/tb/tlsrx_tb.sv b/tb/tlsrx_tb.sv
index a9c9f58..e8fc8cc 100644
--- a/tb/tlsrx_tb.sv
+++ b/tb/tlsrx_tb.sv
@@ -19,6 +19,8 @@ module tlsrx_tb;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  localparam logic [31:0] ID_VALUE = 32'h544C5303;
+
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_STATUS = 16'h0004;
   localparam logic [15:0] REG_DATA0 = 16'h0010;
@@ -28,6 +30,10 @@ module tlsrx_tb;
   localparam logic [15:0] REG_RESUME_SEQ_LO = 16'h0034;
   localparam logic [15:0] REG_RESUME_SEQ_HI = 16'h0038;
 
+  // flows that no run sends on: 250 stays in OFF, 251 is written by firmware alone
+  localparam logic [7:0] SPARE_FLOW = 8'd250;
+  localparam logic [7:0] FIRMWARE_FLOW = 8'd251;
+
   // ports
   logic         clk_core = 1'b0;
   logic         rst_core_n = 1'b0;
@@ -1151,7 +1157,7 @@ module tlsrx_tb;
     rst_core_n = 1'b1;
     rst_cfg_n = 1'b1;
     wait_core_ready();
-    axi_read_check(REG_ID, 32'h544C5302);
+    axi_read_check(REG_ID, ID_VALUE);
     axi_read_check(REG_STATUS, 32'h00000001, 32'h00FF0003);
   endtask
 
@@ -1280,7 +1286,8 @@ module tlsrx_tb;
   endtask
 
   // a write and a read presented in the first cycle after a reset, or held through it
-  task automatic first_access(input logic [15:0] address, input logic [31:0] data, input bit after_cfg_reset);
+  task automatic first_access(input logic [15:0] address, input logic [31:0] data, input bit after_cfg_reset,
+                              input logic [15:0] read_address = REG_ID, input logic [31:0] read_expected = ID_VALUE);
     bit aw_done;
     bit w_done;
     bit ar_done;
@@ -1297,7 +1304,7 @@ module tlsrx_tb;
     axi_awaddr = address;
     axi_wdata = data;
     axi_wstrb = 4'hF;
-    axi_araddr = REG_ID;
+    axi_araddr = read_address;
     while (!(aw_done && w_done && ar_done)) begin
       bit aw_fire;
       bit w_fire;
@@ -1335,13 +1342,21 @@ module tlsrx_tb;
     axi_write_response(response, aborted);
     if (response !== RESP_OKAY) fail($sformatf("first write after a reset answered %0d", response));
     axi_read_response(read_data, response, aborted);
-    if (response !== RESP_OKAY || read_data !== 32'h544C5302) fail($sformatf("first read after a reset answered %0d with %h", response, read_data));
+    if (response !== RESP_OKAY || read_data !== read_expected) begin
+      fail($sformatf("first read of %h after a reset answered %0d with %h, expected %h", read_address, response, read_data, read_expected));
+    end
   endtask
 
-  task automatic reset_case(input bit core, input bit cfg, input bit parity, input int length = 4);
+  task automatic reset_case(input bit core, input bit cfg, input bit parity, input int length = 4,
+                            input logic [15:0] read_address = REG_ID);
     logic [31:0] value;
     logic [31:0] read_data;
+    logic [31:0] read_expected;
     value = $urandom;
+
+    // bit 2 of CMD_STATUS is set before the reset, and only rst_cfg_n clears it
+    refuse_not_searching(SPARE_FLOW);
+    read_expected = read_address == REG_CMD_STATUS ? (cfg ? 32'd0 : 32'd6) : ID_VALUE;
     if (cfg) begin
       bit aborted;
       // a read left waiting on rready is cleared by rst_cfg_n
@@ -1352,15 +1367,15 @@ module tlsrx_tb;
       if (axi_rvalid !== 1'b0) fail("axi_rvalid survived rst_cfg_n");
       if (core) begin
         // the clk_core domain is sweeping: the access waits
-        first_access(REG_DATA0 + 16'd4, value, 1'b0);
+        first_access(REG_DATA0 + 16'd4, value, 1'b0, read_address, read_expected);
       end else begin
-        first_access(REG_DATA0 + 16'd4, value, 1'b1);
+        first_access(REG_DATA0 + 16'd4, value, 1'b1, read_address, read_expected);
       end
     end else begin
       // the access waits from the second reset edge on, when the reset has surely acted
       reset_background(core, cfg, parity);
       wait_cycles(2);
-      first_access(REG_DATA0 + 16'd4, value, 1'b0);
+      first_access(REG_DATA0 + 16'd4, value, 1'b0, read_address, read_expected);
     end
     axi_read(REG_DATA0 + 16'd4, read_data);
     if (read_data !== value) fail($sformatf("DATA1 reads %h, written %h", read_data, value));
@@ -1401,8 +1416,11 @@ module tlsrx_tb;
   task automatic command_cut_off(input logic [2:0] target, input int delay);
     bit aborted;
     bit answered_before;
+    bit completed;
     logic [1:0] response;
+    logic [1:0] normal;
     logic [31:0] command_status;
+    normal = (target == TARGET_RESUME) ? RESP_SLVERR : RESP_OKAY;
     for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), (target == TARGET_CONTEXT) ? 32'd0 : $urandom);
     taken_in_reset = 1'b0;
     axi_write_request(REG_CMD, {15'd0, 1'b1, 5'd0, target, 8'd200}, 4'hF, aborted, delay == 0);
@@ -1416,15 +1434,158 @@ module tlsrx_tb;
       hold_reset(1'b1, 1'b0, 4);
     end
     axi_write_response(response, aborted);
-    note($sformatf("command to target %0d with rst_core_n low %0d edges after it was taken: response %0d", target, delay, response));
+    if (answered_before) note($sformatf("command to target %0d answered before rst_core_n fell %0d edges after it was taken: response %0d",
+                                        target, delay, response));
+    else note($sformatf("command to target %0d with rst_core_n low %0d edges after it was taken: response %0d", target, delay, response));
     if (delay == 0 && taken_in_reset && response !== RESP_SLVERR) fail($sformatf("command taken on the edge that sampled rst_core_n low answered %0d, not SLVERR", response));
-    if (answered_before && response !== RESP_OKAY) fail("command answered before the reset changed its response");
-    if (delay == 0 && !taken_in_reset && response !== RESP_OKAY) fail($sformatf("command taken after the sweep answered %0d", response));
+    if (answered_before && response !== normal) fail("command answered before the reset changed its response");
+    if (delay == 0 && !taken_in_reset && response !== normal) fail($sformatf("command taken after the sweep answered %0d", response));
     if (response !== RESP_OKAY && response !== RESP_SLVERR) fail($sformatf("command answered %0d", response));
     wait_core_ready();
     axi_read(REG_CMD_STATUS, command_status);
     if (command_status[0] !== 1'b0) fail("CMD_STATUS busy after the command answered");
     if (command_status[1] !== (response == RESP_SLVERR)) fail($sformatf("CMD_STATUS error %0d after response %0d", command_status[1], response));
+
+    // a resume command for a flow in OFF sets bit 2 only if it was answered before the reset
+    completed = answered_before || (delay == 0 && !taken_in_reset);
+    if (command_status[31:2] !== 30'(completed && target == TARGET_RESUME)) begin
+      fail($sformatf("CMD_STATUS %h after a command to target %0d %s", command_status, target,
+                     completed ? "that completed before the reset" : "cut off by the reset"));
+    end
+  endtask
+
+  // a resume command for a flow in OFF or TRACK is refused and sets bit 2 of CMD_STATUS
+  task automatic refuse_not_searching(input logic [7:0] flow);
+    axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_RESUME, flow}, RESP_SLVERR);
+    axi_read_check(REG_CMD_STATUS, 32'd6);
+  endtask
+
+  // rst_cfg_n alone from the first busy read of CMD_STATUS: the clk_core domain completes the
+  // command, and CMD_STATUS reads 0 in the first clk_cfg cycle after the reset
+  task automatic cfg_reset_in_command(input logic [31:0] command_word);
+    bit aborted;
+    bit busy;
+    bit write_done;
+    logic [1:0] response;
+    busy = 1'b0;
+    write_done = 1'b0;
+    fork
+      begin
+        bit write_aborted;
+        axi_write_request(REG_CMD, command_word, 4'hF, write_aborted);
+        if (!write_aborted) axi_write_response(response, write_aborted);
+        if (!write_aborted) fail($sformatf("command %h answered before rst_cfg_n", command_word));
+        write_done = 1'b1;
+      end
+      begin
+        axi_araddr = REG_CMD_STATUS;
+        axi_arvalid = 1'b1;
+        axi_rready = 1'b1;
+        while (!busy && !write_done) begin
+          bit ar_fire;
+          bit r_fire;
+          cfg_sample(aborted);
+          ar_fire = axi_arvalid && axi_arready === 1'b1;
+          r_fire = axi_rvalid === 1'b1 && axi_rready;
+          if (r_fire && axi_rdata[0] === 1'b1) begin
+            busy = 1'b1;
+            if (axi_rdata !== 32'd1) fail($sformatf("CMD_STATUS reads %h while a command is busy", axi_rdata));
+          end
+          next_drive();
+        end
+        axi_arvalid = 1'b0;
+        axi_rready = 1'b0;
+        if (axi_bvalid === 1'b1) fail("the command completed before rst_cfg_n");
+        hold_reset(1'b0, 1'b1, 4);
+      end
+    join
+  endtask
+
+  // CMD_STATUS read back to back from before a command is taken to its response: each read gives
+  // the value before, busy alone or the value after, in that order, and one read at least is busy
+  task automatic status_around_command(input logic [31:0] command_word, input logic [1:0] expected_response,
+                                       input logic [2:0] old_status, input logic [2:0] new_status);
+    bit answered;
+    int stage;
+    int busy_reads;
+    int outstanding;
+    logic [1:0] response;
+    answered = 1'b0;
+    stage = 0;
+    busy_reads = 0;
+    outstanding = 0;
+    fork
+      begin
+        bit aborted;
+        axi_write_request(REG_CMD, command_word, 4'hF, aborted);
+        axi_write_response(response, aborted);
+        answered = 1'b1;
+      end
+      begin
+        axi_araddr = REG_CMD_STATUS;
+        axi_arvalid = 1'b1;
+        axi_rready = 1'b1;
+        while (axi_arvalid || outstanding > 0) begin
+          bit aborted;
+          bit ar_fire;
+          bit r_fire;
+          logic [2:0] status;
+          cfg_sample(aborted);
+          ar_fire = axi_arvalid && axi_arready === 1'b1;
+          r_fire = axi_rvalid === 1'b1 && axi_rready;
+          status = axi_rdata[2:0];
+          if (r_fire) begin
+            if (axi_rresp !== RESP_OKAY || axi_rdata[31:3] !== 29'd0) begin
+              fail($sformatf("CMD_STATUS reads %h with response %0d", axi_rdata, axi_rresp));
+            end else if (status == old_status && stage == 0) begin
+            end else if (status == 3'b001 && stage <= 1) begin
+              stage = 1;
+              busy_reads++;
+            end else if (status == new_status && status != 3'b001) begin
+              stage = 2;
+            end else begin
+              fail($sformatf("CMD_STATUS reads %b around a command, from %b to %b", status, old_status, new_status));
+            end
+          end
+          next_drive();
+          if (ar_fire) begin
+            outstanding++;
+            if (answered) axi_arvalid = 1'b0;
+          end
+          if (r_fire) outstanding--;
+        end
+        axi_rready = 1'b0;
+      end
+    join
+    if (response !== expected_response) fail($sformatf("command %h answered %0d, expected %0d", command_word, response, expected_response));
+    if (busy_reads == 0) fail($sformatf("no read of CMD_STATUS found command %h busy", command_word));
+    if (stage != 2) fail($sformatf("CMD_STATUS never read %b after command %h", new_status, command_word));
+  endtask
+
+  task automatic cfg_resets_in_commands();
+    logic [127:0] word;
+    logic [127:0] back;
+    word = '0;
+    word[31:0] = $urandom;
+    word[95:32] = {$urandom, $urandom};
+    word[97:96] = STATE_TRACK;
+    word[98] = $urandom_range(0, 1);
+    word[126:112] = 15'($urandom_range(22, 16645));
+
+    // a context write
+    refuse_not_searching(SPARE_FLOW);
+    for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), word[32 * i +: 32]);
+    cfg_reset_in_command({15'd0, 1'b1, 5'd0, TARGET_CONTEXT, FIRMWARE_FLOW});
+    first_access(REG_DATA0 + 16'd4, $urandom, 1'b1, REG_CMD_STATUS, 32'd0);
+    read_word(FIRMWARE_FLOW, TARGET_CONTEXT, back);
+    if (back !== word) fail($sformatf("context reads %h after rst_cfg_n during its write, written %h", back, word));
+
+    // a resume command for the flow, now in TRACK, which would set bit 2
+    cfg_reset_in_command({15'd0, 1'b1, 5'd0, TARGET_RESUME, FIRMWARE_FLOW});
+    first_access(REG_DATA0 + 16'd4, $urandom, 1'b1, REG_CMD_STATUS, 32'd0);
+    read_word(FIRMWARE_FLOW, TARGET_CONTEXT, back);
+    if (back !== word) fail($sformatf("context reads %h after rst_cfg_n during a refused resume command, written %h", back, word));
+    refuse_not_searching(FIRMWARE_FLOW);
   endtask
 
   task automatic run_resets();
@@ -1435,9 +1596,13 @@ module tlsrx_tb;
     full_rate_window = (out_ready_mode == 0);
     wait_cycles(50);
     for (int parity = 0; parity < 2; parity++) begin
-      reset_case(1'b1, 1'b0, parity[0]);
-      reset_case(1'b0, 1'b1, parity[0]);
-      reset_case(1'b1, 1'b1, parity[0]);
+      for (int read = 0; read < 2; read++) begin
+        logic [15:0] address;
+        address = read ? REG_CMD_STATUS : REG_ID;
+        reset_case(1'b1, 1'b0, parity[0], 4, address);
+        reset_case(1'b0, 1'b1, parity[0], 4, address);
+        reset_case(1'b1, 1'b1, parity[0], 4, address);
+      end
     end
     reset_case(1'b0, 1'b1, 1'b0, 7);
     for (int parity = 0; parity < 2; parity++) begin
@@ -1448,6 +1613,10 @@ module tlsrx_tb;
       command_cut_off(TARGET_KEY_LOW, delay);
       command_cut_off(TARGET_CONTEXT, delay);
     end
+
+    // later cuts let some resume commands complete first, which then leave bit 2 set
+    for (int delay = 0; delay <= 24; delay += (delay < 12) ? 1 : 4) command_cut_off(TARGET_RESUME, delay);
+    cfg_resets_in_commands();
     driver_stop = 1'b1;
     wait_cycles(40);
     full_rate_window = 1'b0;
@@ -1660,10 +1829,11 @@ module tlsrx_tb;
     if (data !== 32'd0) fail($sformatf("unlisted register reads %h", data));
     axi_write(16'h0040, value, RESP_SLVERR);
     axi_read(16'h0002, data, RESP_SLVERR);
+    refuse_not_searching(8'd3);
     axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, 3'd6, 8'd3}, RESP_SLVERR);
     axi_read_check(REG_CMD, {15'd0, 1'b1, 5'd0, 3'd6, 8'd3});
     axi_read(REG_CMD_STATUS, command_status);
-    if (command_status[1:0] !== 2'b10) fail($sformatf("CMD_STATUS %h after a command to an unknown target", command_status));
+    if (command_status !== 32'd2) fail($sformatf("CMD_STATUS %h after a command to an unknown target", command_status));
 
     // resume registers read back as written
     for (int i = 0; i < 3; i++) begin
@@ -1673,9 +1843,24 @@ module tlsrx_tb;
     end
     axi_write(REG_RESUME_SEQ_HI, 32'd0);
     axi_write(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_RESUME, 8'd3}, RESP_SLVERR);
+    axi_read_check(REG_CMD_STATUS, 32'd6);
+
+    // a write to CMD without all four strobes changes neither CMD nor CMD_STATUS
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axi_write(REG_CMD, {15'd0, 1'b0, 5'd0, TARGET_CONTEXT, 8'd9}, RESP_SLVERR, 4'(strobe));
+      axi_read_check(REG_CMD, {15'd0, 1'b1, 5'd0, TARGET_RESUME, 8'd3});
+      axi_read_check(REG_CMD_STATUS, 32'd6);
+    end
+
+    // bit 2 reads 0 while a command is busy, and after it unless the command is a refused resume
+    for (int i = 0; i < 4; i++) axi_write(REG_DATA0 + 16'(4 * i), 32'd0);
+    status_around_command({15'd0, 1'b1, 5'd0, TARGET_CONTEXT, 8'd3}, RESP_OKAY, 3'b110, 3'b000);
+    refuse_not_searching(8'd3);
+    status_around_command({15'd0, 1'b1, 5'd0, TARGET_RESUME, 8'd3}, RESP_SLVERR, 3'b110, 3'b110);
+    status_around_command({15'd0, 1'b0, 5'd0, TARGET_HASH, 8'd3}, RESP_OKAY, 3'b110, 3'b000);
     command(8'd3, TARGET_CONTEXT, 1'b1, 128'd0);
     axi_read(REG_CMD_STATUS, command_status);
-    if (command_status[1:0] !== 2'b00) fail($sformatf("CMD_STATUS %h after a command that answered OKAY", command_status));
+    if (command_status !== 32'd0) fail($sformatf("CMD_STATUS %h after a command that answered OKAY", command_status));
   endtask
 
   // a write issued while a command runs waits for it, and the memory words read back
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 3ba1b28..b4df356 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -351,8 +351,9 @@ the configuration short against the traffic.
    * - ``nomatch``
      - A flow programmed with a base sequence 1,000 too high, so its checks
        are used up and post a type 2 event. After a barrier its context word
-       is read back, a resume command at a wrong position answers SLVERR, and
-       one at the event's anchor with the right sequence resumes it
+       is read back, a resume command at a wrong position answers SLVERR with
+       bit 2 of ``CMD_STATUS`` at 0, and one at the event's anchor with the
+       right sequence resumes it
    * - ``shorts``
      - Segments of 1 to 63 bytes over six flows and one flow in ``OFF``, with
        a loss inside a record and one ending on the next header
@@ -379,7 +380,7 @@ the configuration short against the traffic.
        Flows 62 and 63 have base sequences 1,000 too high and hold their
        chains, which take slot 3 behind three single imitation headers. A
        context write then puts 62 in ``TRACK``, and a resume command with
-       its held anchor answers SLVERR, sets the error bit of ``CMD_STATUS``
+       its held anchor answers SLVERR, sets bits 1 and 2 of ``CMD_STATUS``
        and changes nothing (the context reads back as written). A resume
        command with 63's anchor answers OKAY and resumes 63 at the chain's
        next header. Flows 64 and 65 then send one-beat runs in the orders
@@ -409,7 +410,15 @@ the configuration short against the traffic.
        the live registers. Each command abandons the check of its own flow.
        Flow 91 then sends the third header of its true chain and is checked
        at once. While that check runs, a resume command resumes flow 92, and
-       91 resumes on its own result
+       91 resumes on its own result. ``CMD_STATUS`` is read after every
+       resume command: before any beat, commands for flow 95 (never
+       programmed) and 90 (in ``TRACK``) set bit 2, and a context read and
+       write, a write and a read of each key, IV and hash subkey target, and
+       commands to targets 6 and 7, each after such a refusal, clear it.
+       Flow 93's word is read back with state 3 while its check runs, and a
+       resume command at a wrong position is refused with bit 2 at 0, as is
+       one for flow 92 in ``SEARCH``. A resume command for flow 93 after its
+       resume sets the bit again
 
 Readings of the interface
 -------------------------
diff --git a/tests/cases/events/program.mem b/tests/cases/events/program.mem
index 051c5b9..f54e9d4 100644
--- a/tests/cases/events/program.mem
+++ b/tests/cases/events/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010f80385ed
 10014bd8ec9a1
 1001831e5554e
diff --git a/tests/cases/nomatch/program.mem b/tests/cases/nomatch/program.mem
index 9c28685..f7168b9 100644
--- a/tests/cases/nomatch/program.mem
+++ b/tests/cases/nomatch/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 100101662e2ce
 10014ee7335a0
 1001867e523c9
@@ -56,6 +56,8 @@
 1003400000008
 1003800000001
 2002000010507
+3002400000002
 10030fffff7c2
 1002000010507
+3002400000000
 0000000000000
diff --git a/tests/cases/protocol/program.mem b/tests/cases/protocol/program.mem
index e0ed96a..1ea8056 100644
--- a/tests/cases/protocol/program.mem
+++ b/tests/cases/protocol/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 1001062c522bb
 100149c8a3e5c
 10018dfc64228
@@ -204,7 +204,7 @@
 1003403baa6ef
 10038000000ac
 200200001053e
-3002400000002
+3002400000006
 100200000003e
 30010c56b0266
 3001403baa70e
diff --git a/tests/cases/recovery12/program.mem b/tests/cases/recovery12/program.mem
index 842c838..7c1b8fd 100644
--- a/tests/cases/recovery12/program.mem
+++ b/tests/cases/recovery12/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010dc390b7a
 1001449c33583
 1001897caf3c3
diff --git a/tests/cases/recovery13/program.mem b/tests/cases/recovery13/program.mem
index 562ef5c..7f595c9 100644
--- a/tests/cases/recovery13/program.mem
+++ b/tests/cases/recovery13/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010f1bc0f0c
 100146c3583b4
 10018359961e5
diff --git a/tests/cases/resumes/program.mem b/tests/cases/resumes/program.mem
index 846cb18..b55f926 100644
--- a/tests/cases/resumes/program.mem
+++ b/tests/cases/resumes/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010a6336d8f
 10014d0a283d5
 100183683f69a
@@ -95,7 +95,105 @@
 100180000005b
 1001c007c0001
 100200001005e
+1003000001000
+1003400000000
+1003800000000
+200200001055f
+3002400000006
+100200000005f
+3001000000000
+3001400000000
+3001800000000
+3001c00000000
+3002400000000
+1003034b9fa42
+10034a9fa98e8
+1003800000065
+200200001055a
+3002400000006
+1001000000000
+1001400000000
+1001800000000
+1001c00000000
+100200001005f
+3002400000000
+1003000001000
+1003400000000
+1003800000000
+200200001055f
+3002400000006
+10010673c1845
+10014fbe44aeb
+100184792e1f0
+1001c37743b8e
+100200001015f
+3002400000000
+200200001055f
+3002400000006
+100200000015f
+3002400000000
+200200001055f
+3002400000006
+100108a196af5
+100146befe020
+100182f031646
+1001c9a94ab1b
+100200001025f
+3002400000000
+200200001055f
+3002400000006
+100200000025f
+3002400000000
+200200001055f
+3002400000006
+100101d8c941a
+1001496b16655
+10018dfa7e649
+1001c00000000
+100200001035f
+3002400000000
+200200001055f
+3002400000006
+100200000035f
+3002400000000
+200200001055f
+3002400000006
+10010327aedce
+100140592acf5
+1001862d8147e
+1001c1b130325
+100200001045f
+3002400000000
+200200001055f
+3002400000006
+100200000045f
+3002400000000
+200200001055f
+3002400000006
+200200001065f
+3002400000002
+200200001055f
+3002400000006
+200200000075f
+3002400000002
 5000000000c76
+100200000005d
+3001037de2fc4
+300142e922fbc
+3001800000094
+3001c00cead07
+200200001055f
+3002400000006
+1003037de321d
+100342e922bd7
+1003800000094
+200200001055d
+3002400000002
+1003000001000
+1003400000000
+1003800000000
+200200001055f
+3002400000006
 1003037de321c
 100342e922bd7
 1003800000094
@@ -108,6 +206,16 @@
 1003800000065
 100200001055a
 3002400000000
+1003001c1a860
+100341db2bb56
+10038000000b3
+200200001055c
+3002400000002
+1003037de321c
+100342e922bd7
+1003800000094
+200200001055d
+3002400000006
 40000000007d0
 5000000000ccb
 1003001c1a85f
diff --git a/tests/cases/shorts/program.mem b/tests/cases/shorts/program.mem
index 9f0bc17..b4caf5c 100644
--- a/tests/cases/shorts/program.mem
+++ b/tests/cases/shorts/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010780c4b16
 1001468d0ef1c
 10018df814753
diff --git a/tests/cases/timeout/program.mem b/tests/cases/timeout/program.mem
index 0182099..d2a6768 100644
--- a/tests/cases/timeout/program.mem
+++ b/tests/cases/timeout/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010e1297842
 100140e704378
 100185ccec58f
diff --git a/tests/cases/tracker/program.mem b/tests/cases/tracker/program.mem
index 0c101f6..cbc97b7 100644
--- a/tests/cases/tracker/program.mem
+++ b/tests/cases/tracker/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 1001048c4c7a8
 10014b88197ed
 100182126ced2
diff --git a/tests/cases/workload/program.mem b/tests/cases/workload/program.mem
index 56e5c80..5da3aa2 100644
--- a/tests/cases/workload/program.mem
+++ b/tests/cases/workload/program.mem
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-30000544c5302
+30000544c5303
 10010fffff2cc
 1001431db6e32
 100187445bac8
diff --git a/tests/unit/config/tb_config.sv b/tests/unit/config/tb_config.sv
index de45a10..7d7eb47 100644
--- a/tests/unit/config/tb_config.sv
+++ b/tests/unit/config/tb_config.sv
@@ -6,6 +6,7 @@ module tb;
   localparam int SWEEP = 256;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [31:0] ID_VALUE = 32'h544c5303;
 
   int errors = 0;
   int checks = 0;
@@ -202,8 +203,10 @@ module tb;
               FW_CONTEXT_READ: fw_rdata <= context_mem[stub_flow];
               FW_CONTEXT_WRITE: context_mem[stub_flow] <= stub_wdata;
               default: begin
-                // a position ending in f stands for one that matches no held chain
-                fw_error <= stub_wdata[3:0] == 4'hf;
+                // refused unless the flow searches (2, or 3 under check); a position ending in f
+                // stands for one that matches no held chain
+                fw_rdata <= context_mem[stub_flow];
+                fw_error <= context_mem[stub_flow][97:96] < STATE_SEARCH || stub_wdata[3:0] == 4'hf;
                 last_resume_flow <= stub_flow;
                 last_resume_word <= stub_wdata;
                 resumes_taken <= resumes_taken + 1;
@@ -529,6 +532,8 @@ module tb;
   logic        model_cmd_write;
   logic [31:0] model_resume [3];
   logic        model_cmd_error;
+  logic        model_not_searching;
+  bit          not_searching_known;
 
   task automatic model_cfg_reset();
     for (int i = 0; i < 4; i++) begin
@@ -541,6 +546,8 @@ module tb;
     model_cmd_target = '0;
     model_cmd_write = 1'b0;
     model_cmd_error = 1'b0;
+    model_not_searching = 1'b0;
+    not_searching_known = 1'b1;
   endtask
 
   function automatic logic [15:0] register_address(input int index);
@@ -565,7 +572,7 @@ module tb;
     response = OKAY;
     value = '0;
     case (address)
-      16'h0000: value = 32'h544c5302;
+      16'h0000: value = ID_VALUE;
       16'h0004: begin
         value = {16'd0, 4'd0, 4'(SLOTS), 6'd0, 1'b0, 1'b1};
         return 1'b0;
@@ -575,7 +582,7 @@ module tb;
       16'h0018: value = model_data[2];
       16'h001c: value = model_data[3];
       16'h0020: value = {15'd0, model_cmd_write, 5'd0, model_cmd_target, model_cmd_flow};
-      16'h0024: value = {30'd0, model_cmd_error, 1'b0};
+      16'h0024: value = {29'd0, model_not_searching, model_cmd_error, 1'b0};
       16'h0030: value = model_resume[0];
       16'h0034: value = model_resume[1];
       16'h0038: value = model_resume[2];
@@ -596,6 +603,11 @@ module tb;
       return;
     end
     exact = expected_read(address, expected, expected_response);
+    if (address == 16'h0024 && !not_searching_known) begin
+      expected[2] = value[2];
+      model_not_searching = value[2];
+      not_searching_known = 1'b1;
+    end
     checks++;
     if (response !== expected_response) begin
       fail($sformatf("read %h answered %b", address, response));
@@ -647,6 +659,7 @@ module tb;
     logic [1:0]   expected;
     bit           key_target;
     bit           cut;
+    bit           searching;
     staged = {model_data[3], model_data[2], model_data[1], model_data[0]};
     key_target = target inside {[1:4]};
     word = {15'd0, write, 5'd0, target, flow};
@@ -674,7 +687,8 @@ module tb;
     if (target > 3'd5) begin
       expected = SLVERR;
     end else if (target == 3'd5) begin
-      expected = model_resume[0][3:0] == 4'hf ? SLVERR : OKAY;
+      searching = context_mem[flow][97:96] >= STATE_SEARCH;
+      expected = searching && model_resume[0][3:0] != 4'hf ? OKAY : SLVERR;
     end else begin
       expected = OKAY;
     end
@@ -687,6 +701,9 @@ module tb;
           key_known[target-1][flow] = 1'b0;
         end
         model_cmd_error = 1'b1;
+        model_not_searching = 1'b0;
+        // a refused resume may have completed before the reset
+        not_searching_known = !(target == 3'd5 && expected == SLVERR);
         return;
       end
     end
@@ -694,6 +711,7 @@ module tb;
       fail($sformatf("command target %0d write %0d flow %0d answered %b expected %b", target, write, flow, response, expected));
     end
     model_cmd_error = response != OKAY;
+    model_not_searching = target == 3'd5 && response == SLVERR && !searching;
     commands_done++;
     if (response == OKAY) begin
       case (target)
@@ -738,6 +756,35 @@ module tb;
     end
   endtask
 
+  task automatic expect_status(input logic [2:0] value, input string what);
+    logic [31:0] read_value;
+    logic [1:0]  response;
+    logic [31:0] expected;
+    logic [1:0]  expected_response;
+    axi_read(16'h0024, read_value, response);
+    if (master_aborted) begin
+      return;
+    end
+    void'(expected_read(16'h0024, expected, expected_response));
+    expect_equal(what, {response, read_value}, {OKAY, 29'd0, value});
+    expect_equal({what, ", model"}, read_value, expected);
+  endtask
+
+  // flow 10 is left in OFF, so a resume command for it sets bit 2
+  task automatic refuse_not_searching();
+    logic [1:0] response;
+    command(3'd5, 1'b1, 8'd10, response);
+    expect_status(3'b110, "CMD_STATUS after a resume command for a flow in OFF");
+  endtask
+
+  task automatic set_state(input logic [7:0] flow, input logic [1:0] state);
+    logic [1:0] response;
+    for (int i = 0; i < 4; i++) begin
+      register_write(register_address(2 + i), i == 3 ? {30'($urandom), state} : $urandom, 4'hf);
+    end
+    command(3'd0, 1'b1, flow, response);
+  endtask
+
   // reset of one kind for a number of clk_core cycles, starting in a cycle of the given phase
   task automatic apply_reset(input int kind, input int cycles, input logic phase);
     int waited = 0;
@@ -781,7 +828,11 @@ module tb;
       register_write(register_address($urandom_range(8, 10)), position, 4'hf);
     end else if (choice < 33) begin
       logic [15:0] address = $urandom_range(0, 3) == 0 ? 16'($urandom) : register_address($urandom_range(0, 10));
-      register_write(address, $urandom, 4'($urandom));
+      logic [3:0]  strobe = 4'($urandom);
+      if (address == 16'h0020 && strobe == 4'hf) begin
+        strobe = 4'h7;
+      end
+      register_write(address, $urandom, strobe);
     end else if (choice < 55) begin
       check_read($urandom_range(0, 4) == 0 ? 16'($urandom) : register_address($urandom_range(0, 10)));
     end else begin
@@ -795,16 +846,19 @@ module tb;
 
   // a reset of one kind at the minimum length with a read raised in its middle; the read must be
   // taken at the second clk_cfg edge after the port is ready again and not before
-  task automatic reset_with_waiting_read(input int kind, input int phase);
-    int edge_count = 0;
-    bit handshake_seen = 1'b0;
+  task automatic reset_with_waiting_read(input int kind, input int phase, input logic [15:0] address);
+    int          edge_count = 0;
+    bit          handshake_seen = 1'b0;
+    logic [31:0] expected;
+    logic [1:0]  expected_response;
+    refuse_not_searching();
     fork
       apply_reset(kind, 4, 1'(phase));
       begin
         repeat (3) @(negedge clk_core);
         #0.1;
         axi_arvalid = 1'b1;
-        axi_araddr = 16'h0000;
+        axi_araddr = address;
       end
     join
     if (kind != 0) begin
@@ -839,7 +893,10 @@ module tb;
     axi_arvalid = 1'b0;
     axi_rready = 1'b1;
     @(posedge clk_cfg);
-    expect_equal($sformatf("first read after reset kind %0d", kind), {axi_rvalid, axi_rresp, axi_rdata}, {1'b1, OKAY, 32'h544c5302});
+    void'(expected_read(address, expected, expected_response));
+    expect_equal($sformatf("first read of %h after reset kind %0d", address, kind), {axi_rvalid, axi_rresp, axi_rdata},
+                 {1'b1, OKAY, address == 16'h0000 ? ID_VALUE : {29'd0, kind == 0, kind == 0, 1'b0}});
+    expect_equal($sformatf("first read of %h after reset kind %0d, model", address, kind), axi_rdata, expected);
     #0.1;
     axi_rready = 1'b0;
     if (kind != 0) begin
@@ -867,9 +924,16 @@ module tb;
       end
     join
     checks++;
-    if (step < 3 && response !== SLVERR) begin
+    if ((step < 3 || target == 3'd5) && response !== SLVERR) begin
       fail($sformatf("command target %0d cut at step %0d answered %b", target, step, response));
     end
+
+    // the reset comes before the clk_cfg side sees the command complete, so it is cut off
+    if (target == 3'd5) begin
+      model_not_searching = 1'b0;
+      not_searching_known = 1'b1;
+      expect_status(3'b010, $sformatf("CMD_STATUS after a resume command cut at step %0d", step));
+    end
     check_read(16'h0024);
     wait_core_ready();
   endtask
@@ -904,6 +968,43 @@ module tb;
                  staged_before);
   endtask
 
+  // rst_cfg_n alone at one step of a resume command refused for a flow in TRACK: the clk_core side
+  // completes it, and bit 2 reads 0 after the reset
+  task automatic cfg_reset_in_resume(input int step);
+    logic [1:0] response;
+    int         resumes_before;
+    set_state(8'd6, STATE_TRACK);
+    refuse_not_searching();
+    resumes_before = resumes_taken;
+    fork
+      command(3'd5, 1'b1, 8'd6, response);
+      begin
+        case (step)
+          0: wait (u_regs.bridge_waiting === 1'b1);
+          1: wait (fw_ready === 1'b1);
+          default: wait (u_regs.bridge_complete === 1'b1);
+        endcase
+        @(negedge clk_core);
+        rst_cfg_n = 1'b0;
+        repeat (4) @(negedge clk_core);
+        rst_cfg_n = 1'b1;
+      end
+    join
+    model_cfg_reset();
+    checks++;
+    if (!master_aborted) begin
+      fail("resume command survived rst_cfg_n");
+    end
+    expect_status(3'b000, $sformatf("CMD_STATUS after rst_cfg_n at step %0d of a refused resume command", step));
+    for (int i = 0; i < 200 && resumes_taken == resumes_before; i++) begin
+      @(negedge clk_core);
+    end
+    expect_equal("resume commands taken by the pipeline across rst_cfg_n", 128'(resumes_taken), 128'(resumes_before + 1));
+    expect_equal("flow of the resume command completed across rst_cfg_n", 128'(last_resume_flow), 128'd6);
+    command(3'd5, 1'b1, 8'd6, response);
+    expect_status(3'b110, "CMD_STATUS after a resume command for a flow in TRACK");
+  endtask
+
   initial begin
     logic [31:0] value;
     logic [1:0]  response;
@@ -975,6 +1076,46 @@ module tb;
     register_write(16'h0020, 32'h0001_0400, 4'h3);
     check_read(16'h0020);
 
+    // bit 2 of CMD_STATUS by the flow's state and the resume position; each command follows one
+    // that left bit 2 at 1
+    $display("%0t: bit 2 of CMD_STATUS after resume commands in each flow state", $time);
+    for (int state = 0; state < 4; state++) begin
+      for (int matched = 0; matched < 2; matched++) begin
+        logic [2:0] expected_status;
+        set_state(8'd4, 2'(state));
+        refuse_not_searching();
+        register_write(16'h0030, matched ? 32'h0000_2220 : 32'h0000_222f, 4'hf);
+        command(3'd5, 1'b1, 8'd4, response);
+        expected_status = state < 2 ? 3'b110 : (matched ? 3'b000 : 3'b010);
+        expect_equal($sformatf("resume command in state %0d answered", state), 128'(response),
+                     128'(expected_status[1] ? SLVERR : OKAY));
+        expect_status(expected_status, $sformatf("CMD_STATUS after a resume command in state %0d, %s position", state,
+                                                 matched ? "held" : "unknown"));
+      end
+    end
+
+    // every other command clears it
+    $display("%0t: bit 2 of CMD_STATUS after every other command", $time);
+    for (int t = 0; t < 8; t++) begin
+      for (int write = 0; write < 2; write++) begin
+        if (t == 5) begin
+          continue;
+        end
+        refuse_not_searching();
+        command(3'(t), 1'(write), 8'd3, response);
+        expect_status(t > 5 ? 3'b010 : 3'b000, $sformatf("CMD_STATUS after a command to target %0d, write %0d", t, write));
+      end
+    end
+
+    // a write to CMD without all four strobes changes neither CMD nor CMD_STATUS
+    $display("%0t: partial writes to CMD", $time);
+    refuse_not_searching();
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      register_write(16'h0020, 32'h0001_0003, 4'(strobe));
+      expect_status(3'b110, $sformatf("CMD_STATUS after a write to CMD with strobe %h", strobe));
+      check_read(16'h0020);
+    end
+
     // checker reads beside firmware commands
     $display("%0t: checker reads beside firmware commands", $time);
     checker_on = 1'b1;
@@ -984,6 +1125,7 @@ module tb;
 
     // reads during a slow command see it busy; a write waits for it
     $display("%0t: reads during a slow command see it busy; a write waits for it", $time);
+    refuse_not_searching();
     random_delays = 1'b0;
     ready_delay = 30;
     done_delay = 30;
@@ -997,6 +1139,20 @@ module tb;
         expect_equal("STATUS busy during a command", 128'(value[1]), 128'h1);
       end
     join
+    expect_status(3'b000, "CMD_STATUS after a slow context read");
+
+    // a refused resume clears bit 2 when it starts and sets it again when it ends
+    set_state(8'd4, STATE_TRACK);
+    refuse_not_searching();
+    fork
+      command(3'd5, 1'b1, 8'd4, response);
+      begin
+        repeat (10) @(negedge clk_core);
+        axi_read(16'h0024, value, response);
+        expect_equal("CMD_STATUS during a resume command for a flow in TRACK", 128'(value), 128'h1);
+      end
+    join
+    expect_status(3'b110, "CMD_STATUS after a slow resume command for a flow in TRACK");
     fork
       command(3'd0, 1'b1, 8'd4, response);
       begin
@@ -1031,7 +1187,8 @@ module tb;
     $display("%0t: each reset at the minimum length in either phase, with an access in the first cycle after it", $time);
     for (int phase = 0; phase < 2; phase++) begin
       for (int k = 0; k < 3; k++) begin
-        reset_with_waiting_read(k, phase);
+        reset_with_waiting_read(k, phase, 16'h0000);
+        reset_with_waiting_read(k, phase, 16'h0024);
       end
     end
 
@@ -1043,12 +1200,14 @@ module tb;
     for (int step = 0; step < 4; step++) begin
       cut_command(step, 3'd0);
       cut_command(step, 3'd1);
+      cut_command(step, 3'd5);
     end
 
     // rst_cfg_n alone during a command: it completes in the clk_core domain, and the next command runs
     $display("%0t: rst_cfg_n alone during a command: it completes in the clk_core domain, and the next command runs", $time);
     for (int step = 0; step < 3; step++) begin
       cfg_reset_in_command(step);
+      cfg_reset_in_resume(step);
     end
     random_delays = 1'b1;
 
