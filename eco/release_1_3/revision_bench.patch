--- a/tb/tb_mulloway_acq.sv
+++ b/tb/tb_mulloway_acq.sv
@@ -27,13 +27,17 @@
   localparam logic [15:0] ADDR_BEST = 16'h0006;
   localparam logic [15:0] ADDR_BEST_METRIC = 16'h0007;
   localparam logic [15:0] ADDR_RIVAL_METRIC = 16'h0008;
+  localparam logic [15:0] ADDR_REVISION = 16'h0009;
   localparam logic [15:0] ADDR_F_CENTER = 16'h0014;
   localparam logic [15:0] ADDR_TIMEOUT = 16'h0016;
+  localparam logic [15:0] ADDR_MARGIN = 16'h0019;
   localparam logic [15:0] ADDR_SEPARATION = 16'h001A;
   localparam logic [15:0] ADDR_LOCK_BATCHES = 16'h001B;
 
   localparam logic [31:0] ID_VALUE = 32'h4D41_4351;
   localparam logic [31:0] F_CENTER_RESET = 32'h0041_8937;
+  localparam logic [31:0] MARGIN_RESET = 32'h0100_0000;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   // writable registers from KP_SHIFT up: reset value and width
   localparam int WRITABLE_COUNT = 12;
@@ -460,6 +464,7 @@
     reg_expect(ADDR_BEST, 32'h0, '1, context_text);
     reg_expect(ADDR_BEST_METRIC, 32'h0, '1, context_text);
     reg_expect(ADDR_RIVAL_METRIC, 32'h0, '1, context_text);
+    reg_expect(ADDR_REVISION, REVISION_VALUE, '1, context_text);
     for (int index = 0; index < WRITABLE_COUNT; index++) begin
       if (!(skip_f_center && 16'h0010 + 16'(index) == ADDR_F_CENTER)) begin
         reg_expect(16'h0010 + 16'(index), WRITABLE_RESET[index], '1, context_text);
@@ -1103,7 +1108,7 @@
       fail("ho_valid high after the first reset");
     end
     expect_reset_values("first reset", 1'b0);
-    for (logic [15:0] address = 16'h0009; address <= 16'h000F; address++) begin
+    for (logic [15:0] address = 16'h000A; address <= 16'h000F; address++) begin
       reg_expect(address, 32'h0, '1, "unused address");
     end
     reg_expect(16'h001C, 32'h0, '1, "unused address");
@@ -1129,12 +1134,11 @@
     end
     reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
     reg_expect(ADDR_CTRL, 32'h0, '1, "write and read back");
-    for (logic [15:0] address = ADDR_ID; address <= ADDR_RIVAL_METRIC; address++) begin
+    for (logic [15:0] address = ADDR_ID; address <= ADDR_REVISION; address++) begin
       if (address != ADDR_CTRL) begin
         reg_write(address, $urandom);
       end
     end
-    reg_write(16'h0009, $urandom);
     reg_write(16'h001C, $urandom);
     reg_write(16'h0300, $urandom);
     reg_expect(ADDR_ID, ID_VALUE, '1, "write to a read-only register");
@@ -1142,7 +1146,7 @@
     reg_expect(ADDR_BATCHES, 32'h0, '1, "write to a read-only register");
     reg_expect(ADDR_EVENTS, 32'h0, '1, "write to a read-only register");
     reg_expect(ADDR_RIVAL_METRIC, 32'h0, '1, "write to a read-only register");
-    reg_expect(16'h0009, 32'h0, '1, "write to an unused address");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, '1, "write to a read-only register");
     reg_expect(16'h001C, 32'h0, '1, "write to an unused address");
     reg_expect(16'h0300, 32'h0, '1, "write to an unused address");
     for (int index = 0; index < WRITABLE_COUNT; index++) begin
@@ -1217,6 +1221,121 @@
     $display("reset run: %0d handover records compared in full", records_compared);
   endtask
 
+  // REVISION across resets, after the registers case
+  // a read raised in the reset is held there for longer than one handshake, so that an access
+  // which the reset failed to hold off would be acknowledged inside it
+  localparam realtime HELD_RESET_NS = 600.0;
+
+  task automatic revision_read_in_reset(input int kind);
+    realtime release_time;
+    realtime deadline;
+    bit acked_in_reset;
+    string label;
+    label = $sformatf("read of REVISION raised in the %s reset", reset_name(kind));
+    port_acquire(1'b1);
+    wait_until(clear_of_edges($realtime));
+    assert_reset(kind);
+    release_time = clear_of_edges($realtime + HELD_RESET_NS);
+    @(negedge clk_hk);
+    hk_we = 1'b0;
+    hk_addr = ADDR_REVISION;
+    hk_req = 1'b1;
+
+    acked_in_reset = 1'b0;
+    while ($realtime + 2.0 * HK_HALF_NS < release_time) begin
+      @(negedge clk_hk);
+      acked_in_reset |= hk_ack !== 1'b0;
+    end
+    wait_until(release_time);
+    acked_in_reset |= hk_ack !== 1'b0;
+    if (acked_in_reset) begin
+      fail($sformatf("%s: hk_ack rose during the reset", label));
+    end
+    release_reset();
+
+    deadline = $realtime + 2.0 * HK_HALF_NS * real'(HK_TIMEOUT_CYCLES);
+    while (hk_ack !== 1'b1 && $realtime < deadline) begin
+      @(negedge clk_hk);
+    end
+    if (hk_ack !== 1'b1) begin
+      fail($sformatf("%s: the request still raised was not performed after the reset", label));
+    end else if (hk_rdata !== REVISION_VALUE) begin
+      fail($sformatf("%s: register 0x%04h reads 0x%08h after the reset, expected 0x%08h", label,
+                     ADDR_REVISION, hk_rdata, REVISION_VALUE));
+    end
+    hk_req = 1'b0;
+    while (hk_ack !== 1'b0 && $realtime < deadline) begin
+      @(negedge clk_hk);
+    end
+    if (hk_ack !== 1'b0) begin
+      fail($sformatf("%s: hk_ack stays high after hk_req fell", label));
+    end
+    port_release();
+  endtask
+
+  // the reset lasts a whole number of clk_hk cycles, so it ends in the clk_hk phase in which
+  // it began
+  task automatic revision_read_after_reset(input int kind, input bit release_high);
+    realtime start;
+    logic [31:0] value;
+    bit acked;
+    bit again;
+    realtime ack_time;
+    string level;
+    string label;
+    level = "low";
+    if (release_high) begin
+      level = "high";
+    end
+    label = $sformatf("first access after the %s reset, released with clk_hk %s", reset_name(kind), level);
+    port_acquire(1'b1);
+    if (release_high) begin
+      @(posedge clk_hk);
+    end else begin
+      @(negedge clk_hk);
+    end
+    start = clear_of_edges($realtime + 5.0);
+    wait_until(start);
+    assert_reset(kind);
+    wait_until(clear_of_edges(start + RESET_MIN_NS));
+    release_reset();
+    hk_transfer(1'b0, ADDR_REVISION, '0, 1'b0, value, acked, ack_time, again);
+    port_release();
+    if (!acked) begin
+      fail($sformatf("%s: the read of REVISION is not acknowledged", label));
+    end else if (value !== REVISION_VALUE) begin
+      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", label, ADDR_REVISION, value,
+                     REVISION_VALUE));
+    end
+  endtask
+
+  // the hk reset comes first, while MARGIN and RIVAL_METRIC still differ from their defaults
+  task automatic revision_resets();
+    int kinds [3];
+    logic [31:0] margin;
+    logic [31:0] rival;
+    string label;
+    kinds = '{RESET_HK, RESET_CORE, RESET_BOTH};
+    reg_read(ADDR_MARGIN, margin);
+    reg_read(ADDR_RIVAL_METRIC, rival);
+    foreach (kinds[index]) begin
+      revision_read_in_reset(kinds[index]);
+      revision_read_after_reset(kinds[index], 1'b1);
+      revision_read_after_reset(kinds[index], 1'b0);
+
+      label = $sformatf("after the %s resets", reset_name(kinds[index]));
+      if (kinds[index] == RESET_HK) begin
+        reg_expect(ADDR_MARGIN, margin, '1, label);
+        reg_expect(ADDR_RIVAL_METRIC, rival, '1, label);
+      end else begin
+        reg_expect(ADDR_MARGIN, MARGIN_RESET, '1, label);
+        reg_expect(ADDR_RIVAL_METRIC, 32'h0, '1, label);
+      end
+      reg_expect(ADDR_REVISION, REVISION_VALUE, '1, label);
+    end
+    $display("registers run: REVISION read in and after %0d resets", 3 * $size(kinds));
+  endtask
+
   // watchdog and main sequence
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -1252,6 +1371,9 @@
       run_resets();
     end else begin
       run_case(test_name);
+      if (test_name == "registers") begin
+        revision_resets();
+      end
     end
     finish_bench();
   end
