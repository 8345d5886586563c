--- a/rtl/srif.sv
+++ b/rtl/srif.sv
@@ -66,7 +66,7 @@
   logic [31:0] core_req_wdata;
   logic        core_resp_valid;
   logic [31:0] core_resp_rdata;
-  logic        done_pending;
+  logic        done_unmasked;
 
   srif_regs u_regs (
     .cfg_clk        (cfg_clk),
@@ -86,7 +86,7 @@
     .core_req_wdata (core_req_wdata),
     .core_resp_valid(core_resp_valid),
     .core_resp_rdata(core_resp_rdata),
-    .done_pending   (done_pending)
+    .done_pending   (done_unmasked)
   );
 
   // ROOT CLOCK GATES
@@ -192,7 +192,7 @@
     .core_req_wdata (core_req_wdata),
     .core_resp_valid(core_resp_valid),
     .core_resp_rdata(core_resp_rdata),
-    .done_pending   (done_pending),
+    .done_unmasked  (done_unmasked),
     .lane_busy      (lane_busy),
     .reflect_busy   (reflect_busy),
     .datapath_busy  (datapath_busy),
--- a/rtl/srif_seq.sv
+++ b/rtl/srif_seq.sv
@@ -15,7 +15,7 @@
   input  logic [31:0]  core_req_wdata,
   output logic         core_resp_valid,
   output logic [31:0]  core_resp_rdata,
-  output logic         done_pending,
+  output logic         done_unmasked,      // done pending and not masked, to the interrupt crossing
 
   // CLOCK GATE REQUESTS
   output logic         lane_busy,
@@ -123,6 +123,8 @@
   logic [6:0]  stack_rows;
   logic [5:0]  states;
   logic [7:0]  done_count;
+  logic        done_pending;
+  logic        irq_mask;
   logic [31:0] cycles;
   logic [31:0] cycle_count;
 
@@ -190,6 +192,7 @@
   logic        cmd_write;
   logic        map_write;
   logic        irq_clear;
+  logic        mask_write;
   logic        accept;
   logic [3:0]  refuse_code;
   logic [6:0]  rows_after;
@@ -203,6 +206,7 @@
   assign cmd_write = perform && req_write && req_addr == 8'h01;
   assign map_write = perform && req_write && map_address;
   assign irq_clear = perform && req_write && req_addr == 8'h03 && core_req_wdata[0];
+  assign mask_write = perform && req_write && req_addr == 8'h05;
 
   // state as the completing command leaves it, settled in the cycle before completion
   logic [6:0] rows_done;
@@ -301,6 +305,7 @@
         8'h02: read_data = {6'b0, states, 1'b0, stack_rows, refusal, result, 1'b0, factor_valid, 1'b0, busy};
         8'h03: read_data = {16'b0, done_count, 7'b0, done_pending};
         8'h04: read_data = cycles;
+        8'h05: read_data = {31'b0, irq_mask};
         default: read_data = 32'b0;
       endcase
     end
@@ -327,7 +332,6 @@
       refusal      <= 4'd0;
       stack_rows   <= 7'd0;
       states       <= 6'd0;
-      done_pending <= 1'b0;
       done_count   <= 8'd0;
       cycles       <= 32'd0;
     end else begin
@@ -339,10 +343,6 @@
         done_count   <= done_count + 8'd1;
         cycles       <= cycle_count;
       end
-      if (completing)
-        done_pending <= 1'b1;
-      else if (irq_clear)
-        done_pending <= 1'b0;
       if (accept)
         refusal <= 4'd0;
       else if (cmd_write)
@@ -352,6 +352,22 @@
     end
   end
 
+  // INTERRUPT LEVEL
+  // The level that crosses to cfg_clk is a flop of its own, loaded from the next states of done pending and
+  // the mask. A gate after the two flops would glitch when both change on one edge, and the synchronizer
+  // could take the glitch as an interrupt.
+  logic done_pending_next;
+  logic irq_mask_next;
+
+  assign done_pending_next = !rst && (completing || (done_pending && !irq_clear));
+  assign irq_mask_next     = !rst && (mask_write ? core_req_wdata[0] : irq_mask);
+
+  always_ff @(posedge clk) begin
+    done_pending  <= done_pending_next;
+    irq_mask      <= irq_mask_next;
+    done_unmasked <= done_pending_next && !irq_mask_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst || completing)
       cycle_count <= 32'd1;
--- a/tb/srif_tb.sv
+++ b/tb/srif_tb.sv
@@ -20,6 +20,8 @@
   localparam int ID_LATENCY = 2;            // cfg_clk cycles from request to acknowledge
   localparam int CORE_LATENCY = 7;
   localparam int ERROR_LIMIT = 10;
+  localparam int MASK_EARLY = -12;          // mask sweep: clk cycles of the write against the completion
+  localparam int MASK_LATE = 24;
 
   // REGISTERS
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -27,6 +29,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_IRQ = 8'h03;
   localparam logic [7:0] ADDR_CYCLES = 8'h04;
+  localparam logic [7:0] ADDR_IRQ_MASK = 8'h05;
   localparam logic [7:0] ADDR_MAP = 8'h40;
   localparam logic [31:0] ID_VALUE = 32'h5352_4946;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0004;
@@ -403,6 +406,13 @@
   longint  req_clk = 0;
   int      req_core_count = 0;
   bit      req_settled = 1'b0;            // no reset or zeroing can hold the access
+  int      ack_edges = 1000000;           // cfg_clk rising edges since the last reg_ack
+
+  // MASK as the host last wrote it. It is not known while a write of it is in flight, or after one that a
+  // reset cut short, until the next acknowledged write or core reset.
+  bit      mask_known = 1'b1;
+  bit      mask_set = 1'b0;
+  int      mask_edges = 1000000;          // cfg_clk rising edges since the write of MASK was acknowledged
 
   // Raise a request at the next cfg_clk falling edge and finish the four phases.
   task automatic host_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit watch_fall,
@@ -425,6 +435,8 @@
     req_clk = clk_count;
     req_core_count = core_reset_count;
     req_settled = rst_n && release_edges > ZEROING + 16;
+    if (host_write && host_addr == ADDR_IRQ_MASK)
+      mask_known = 1'b0;
     if (access_cmd) begin
       if (rst_n)
         cmd_after_release = 1'b1;
@@ -488,11 +500,17 @@
             host_acked = 1'b1;
             host_rdata = reg_rdata;
             ack_time = $realtime;
+            ack_edges = 0;
+            if (host_write && host_addr == ADDR_IRQ_MASK) begin
+              mask_known = req_core_count == core_reset_count;
+              mask_set = host_wdata[0];
+              mask_edges = 0;
+            end
             if (host_watch_fall)
               fork
                 irq_watch(1'b0, IRQ_FALL, $sformatf("irq_done still high %0d cfg_clk cycles after reg_ack of the clear", IRQ_FALL));
               join_none
-            if (!host_write && host_addr == ADDR_IRQ && host_rdata[0])
+            if (!host_write && host_addr == ADDR_IRQ && host_rdata[0] && mask_known && !mask_set)
               fork
                 irq_watch(1'b1, IRQ_RISE, $sformatf("irq_done low %0d cfg_clk cycles after an IRQ read showed done pending", IRQ_RISE));
               join_none
@@ -558,6 +576,9 @@
     core_reset_count++;
     held_cmd = access_open && access_cmd;
     cmd_after_release = 1'b0;
+    mask_set = 1'b0;
+    if (!(access_open && host_write && host_addr == ADDR_IRQ_MASK))
+      mask_known = 1'b1;
   end
 
   always @(posedge rst_n) begin
@@ -643,6 +664,12 @@
       cfg_reset_edges++;
     if (core_reset_cfg_edges < 1000000)
       core_reset_cfg_edges++;
+
+    // The host resets these counters at the edge that shows reg_ack, which this block may see first.
+    if ($realtime > ack_time && ack_edges < 1000000)
+      ack_edges++;
+    if ($realtime > ack_time && mask_edges < 1000000)
+      mask_edges++;
     if (!cfg_rst_n && cfg_reset_edges == 4)
       cfg_port_checks = 1'b1;
 
@@ -663,6 +690,10 @@
       if (reg_ack && reg_ack_q && !reg_write_q && reg_rdata !== reg_rdata_q)
         fail("reg_rdata changed while reg_ack was high");
 
+      // masked interrupt, from the edge by which a clear must have lowered irq_done
+      if (irq_done && mask_known && mask_set && mask_edges >= IRQ_FALL)
+        fail("irq_done high while IRQ_MASK is 1");
+
       // interrupt
       if (irq_done && !irq_q) begin
         irq_rises++;
@@ -698,7 +729,7 @@
   endtask
 
   task automatic cfg_reset_fall();
-    cfg_pending_at_reset = irq_done && rst_n && !(access_open && host_watch_fall);
+    cfg_pending_at_reset = irq_done && rst_n && !(access_open && host_watch_fall) && mask_known && !mask_set;
     cfg_reset_core_count = core_reset_count;
     cfg_rst_n = 1'b0;
     if (access_open)
@@ -885,6 +916,17 @@
           if (irq_rises != data)
             fail($sformatf("%0d rising edges of irq_done so far, expected %0d", irq_rises, data));
 
+        8'h0D: begin
+          while (ack_edges < IRQ_FALL)
+            @(posedge cfg_clk);
+          for (int i = 0; i <= int'(arg); i++) begin
+            if (i != 0)
+              @(posedge cfg_clk);
+            if (irq_done !== data[0])
+              fail($sformatf("irq_done is %b at cfg_clk edge %0d after reg_ack, expected %0d", irq_done, ack_edges, data[0]));
+          end
+        end
+
         default:
           fatal($sformatf("op code 0x%02h is not defined%s", code, code == 8'hFF ? " (scenario without END)" : ""));
       endcase
@@ -1429,6 +1471,144 @@
     finish_run();
   endtask
 
+  // MASK SWEEP
+  // A write of IRQ_MASK is raised at every clk cycle from MASK_EARLY before to MASK_LATE after the completion
+  // of a CLEAR. The write and the completion reach irq_done through the same crossing, so their distance is
+  // measured at the ports: the delay from a CMD write to the interrupt, less the delay from a write that
+  // clears MASK to the interrupt. Either delay ends on a cfg_clk edge, so the distance is known to 4 cycles.
+  //
+  // Two cfg_clk edges after the write is raised, one low phase is stretched by a shift that stays the same
+  // over a pass, so each pass samples the interrupt at its own phase. Within a pass the cfg_clk edges stand in
+  // the same place against the write, and a later write leaves done pending unmasked for longer, so once
+  // irq_done has risen for one write it must rise for every later one.
+  localparam int MASK_SURE = 4;             // clk cycles inside the ends, beyond which the order is certain
+  localparam int MASK_SHIFTS = 4;           // sampling shifts, one clk period apart
+  localparam int CLEAR_WAIT = ZEROING + 64; // clk cycles from a CLEAR's write to its completion, at least
+
+  int      mask_iterations = 0;
+  int      mask_raised = 0;
+  bit      mask_rose [MASK_SHIFTS];
+
+  task automatic clear_command(input int n);
+    write_reg(ADDR_CMD, {18'd0, 6'(n), 4'd0, OP_CLEAR});
+  endtask
+
+  // A write raised at the cfg_clk falling edge at `target`, which keeps the phase of the edges against clk
+  // when target lies a whole number of clk cycles after an earlier falling edge. `shift` stretches the low
+  // phase that follows the second rising edge after the request.
+  task automatic write_at(input realtime target, input realtime shift, input logic [7:0] addr, input logic [31:0] value);
+    realtime fall;
+    realtime ahead;
+    @(posedge cfg_clk);
+    fall = $realtime + CFG_PERIOD / 2.0;
+    ahead = target - fall;
+    if (ahead < CFG_PERIOD)
+      fatal($sformatf("write wanted %0.3f ns ahead, less than a cfg_clk cycle", ahead));
+    cfg_extra = ahead - CFG_PERIOD * $floor(ahead / CFG_PERIOD);
+    #(target - CFG_PERIOD + 0.1 - $realtime);
+    fork
+      begin
+        #(target - $realtime);
+        repeat (2) @(posedge cfg_clk);
+        cfg_extra = shift;
+      end
+    join_none
+    write_reg(addr, value);
+    if (req_time - target > 0.001 || target - req_time > 0.001)
+      fatal($sformatf("write raised at %0.3f ns for %0.3f ns", req_time, target));
+  endtask
+
+  task automatic mask_calibrate(output int center);
+    int complete_cycles;
+    int unmask_cycles;
+    step = "mask sweep, calibration";
+    write_reg(ADDR_IRQ_MASK, 32'd0);
+    clear_command(1);
+    wait_irq(1'b1, "completion");
+    complete_cycles = int'(irq_rise_clk - req_clk);
+    clear_done();
+    write_reg(ADDR_IRQ_MASK, 32'd1);
+    clear_command(2);
+    repeat (CLEAR_WAIT) @(posedge clk);
+    check_reg(ADDR_IRQ, 32'h0000_0001, 32'h0000_0001, "masked completion");
+    write_reg(ADDR_IRQ_MASK, 32'd0);
+    wait_irq(1'b1, "write that clears MASK");
+    unmask_cycles = int'(irq_rise_clk - req_clk);
+    clear_done();
+    center = complete_cycles - unmask_cycles;
+    $display("mask sweep: %0d clk cycles from a CMD write to irq_done, %0d from a write that clears MASK", complete_cycles,
+             unmask_cycles);
+  endtask
+
+  task automatic mask_iteration(input bit value, input int offset, input int shift, input int center);
+    logic [31:0] irq_before;
+    logic [31:0] irq_after;
+    realtime target;
+    int rises;
+    bit raised;
+    string where = $sformatf("mask sweep, MASK written %0d at %0d cycles from the completion, shift %0d", value, offset,
+                             shift);
+    step = where;
+
+    // nothing pending, MASK at the other value
+    write_reg(ADDR_IRQ_MASK, 32'd1);
+    write_reg(ADDR_IRQ, 32'd1);
+    write_reg(ADDR_IRQ_MASK, {31'd0, !value});
+    read_reg(ADDR_IRQ, irq_before);
+    if (irq_before[0])
+      fail("done pending after the clear");
+    rises = irq_rises;
+
+    // completion and write
+    clear_command(offset & 7);
+    target = req_time + (center + offset) * clk_period;
+    write_at(target, shift * clk_period, ADDR_IRQ_MASK, {31'd0, value});
+    repeat (CLEAR_WAIT) @(posedge clk);
+    mask_iterations++;
+
+    // both took effect
+    read_reg(ADDR_IRQ, irq_after);
+    reads_checked++;
+    if ((irq_after & 32'hFF01) !== {16'd0, 8'(irq_before[15:8] + 1), 8'd1})
+      fail($sformatf("IRQ reads 0x%08h, before the command 0x%08h", irq_after, irq_before));
+    check_reg(ADDR_IRQ_MASK, {31'd0, value}, 32'hFFFF_FFFF, "IRQ_MASK after the write");
+    raised = irq_rises != rises;
+    mask_raised += raised;
+    if (value) begin
+      if (irq_rises - rises > 1)
+        fail($sformatf("%0d rising edges of irq_done", irq_rises - rises));
+      if (raised && offset <= MASK_EARLY + MASK_SURE)
+        fail("irq_done rose though MASK was written before the completion");
+      if (!raised && offset >= MASK_LATE - MASK_SURE)
+        fail("irq_done did not rise though the completion came first");
+      if (!raised && mask_rose[shift])
+        fail("irq_done did not rise, but did for an earlier write");
+      mask_rose[shift] |= raised;
+    end else begin
+      if (irq_rises - rises != 1)
+        fail($sformatf("%0d rising edges of irq_done", irq_rises - rises));
+      if (!irq_done)
+        fail("irq_done low with done pending and MASK 0");
+      clear_done();
+    end
+    if (trace && raised)
+      $display("%s: irq_done rose", where);
+    else if (trace)
+      $display("%s: irq_done stayed low", where);
+  endtask
+
+  task automatic run_mask_sweep();
+    int center;
+    power_up();
+    mask_calibrate(center);
+    for (int value = 1; value >= 0; value--)
+      for (int shift = 0; shift < MASK_SHIFTS; shift++)
+        for (int offset = MASK_EARLY; offset <= MASK_LATE; offset++)
+          mask_iteration(value[0], offset, shift, center);
+    $display("mask sweep: %0d iterations, irq_done rose in %0d", mask_iterations, mask_raised);
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     rst_n = 1'b0;
@@ -1460,6 +1640,8 @@
       fatal("no +test=NAME given");
     else if (test_name == "reset_sweep")
       run_sweep();
+    else if (test_name == "mask_sweep")
+      run_mask_sweep();
     else
       run_case();
   end
