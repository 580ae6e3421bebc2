diff --git a/tb/rsmp_meet_cases.txt b/tb/rsmp_meet_cases.txt
index 1377141..76aa346 100644
--- a/tb/rsmp_meet_cases.txt
+++ b/tb/rsmp_meet_cases.txt
@@ -24,3 +24,6 @@ irq_mask_sync
 irq_latency
 irq_mask_status_clear
 irq_mask_after_reset
+lock_resync_clear
+lock_next_transfer
+lock_after_reset
diff --git a/tb/rsmp_meet_tb.sv b/tb/rsmp_meet_tb.sv
index 45e7b96..4f69ab6 100644
--- a/tb/rsmp_meet_tb.sv
+++ b/tb/rsmp_meet_tb.sv
@@ -1751,6 +1751,125 @@ module rsmp_meet_tb;
     case_end();
   endtask
 
+  // release 2.1: LOCK in CTRL bit 2, which only the core reset clears, so each case ends with one
+  localparam logic [11:0] LOCKED_ADDRESS [3] = '{ADDR_EPOCH_LEN, ADDR_EPOCH_LOAD, ADDR_SKEW_LIMIT};
+  localparam logic [31:0] LOCKED_MASK [3] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0003_ffff};
+  localparam logic [31:0] LOCKED_WRITTEN [3] = '{32'h0000_05a5, 32'h0000_0155, 32'h0000_0155};
+  localparam string LOCKED_NAME [3] = '{"EPOCH_LEN", "EPOCH_LOAD", "SKEW_LIMIT"};
+
+  task automatic clear_lock(input string what);
+    pulse_reset(RESET_CORE);
+    wait_hclk_cycles(8);
+    expect_register(ADDR_CTRL, '1, 32'h0, {what, ", CTRL after the core reset"});
+  endtask
+
+  // A CTRL write that sets LOCK in the cycle in which a resync clears RESYNC_ARM. The write wins over the
+  // self-clear, so RESYNC_ARM takes the written bit, and LOCK is set either way.
+  task automatic case_lock_resync_clear();
+    longint strobe_edge;
+    logic [31:0] written;
+    string what;
+
+    case_begin("lock_resync_clear");
+    for (int arm = 1; arm >= 0; arm--) begin
+      written = CTRL_LOCK | 32'(arm);
+      what = $sformatf("CTRL write of %h in the cycle of the resync", written);
+      reg_write(ADDR_EPOCH_LOAD, 32'd300);
+      reg_write(ADDR_CTRL, CTRL_RESYNC_ARM);
+      clear_status(16'h7000);
+      map_counter();
+      strobe_edge = core_cycle + 40;
+      if (count_of(strobe_edge) == 299)
+        strobe_edge++;
+      strobe_on_edge(strobe_edge);
+      write_on_edge(ADDR_CTRL, written, strobe_edge + 1);
+      expect_status(16'h7000, 16'h3000, {what, ", the strobe"});
+      expect_register(ADDR_CTRL, '1, written, what);
+
+      // the next strobe follows RESYNC_ARM as written, and EPOCH_LOAD is locked
+      clear_status(16'h7000);
+      map_counter();
+      strobe_edge = core_cycle + 40;
+      if (count_of(strobe_edge) == 299)
+        strobe_edge++;
+      strobe_on_edge(strobe_edge);
+      wait_core_edge(strobe_edge + 10);
+      expect_status(16'h7000, arm ? 16'h3000 : 16'h4000, {what, ", the next strobe"});
+      expect_register(ADDR_CTRL, '1, CTRL_LOCK, {what, ", after the next strobe"});
+      reg_write(ADDR_EPOCH_LOAD, 32'h0000_0155);
+      expect_register(ADDR_EPOCH_LOAD, '1, 32'd300, {what, ", EPOCH_LOAD written while locked"});
+      clear_status(16'h7000);
+      clear_lock(what);
+    end
+    case_end();
+  endtask
+
+  // A write to a locked register in the transfer right after the CTRL write that sets LOCK, the second
+  // address phase in the data phase of the first, is refused. In the opposite order the write is taken, and a
+  // read of CTRL right after the write that sets LOCK returns it.
+  task automatic case_lock_next_transfer();
+    logic [31:0] kept;
+    logic [31:0] data;
+    longint first;
+    longint second;
+    ahb_result_t result;
+    string what;
+
+    case_begin("lock_next_transfer");
+    for (int n = 0; n < 3; n++) begin
+      what = $sformatf("%s written in the transfer after the lock", LOCKED_NAME[n]);
+      reg_read(LOCKED_ADDRESS[n], kept);
+      first = core_cycle + 30;
+      write_pair_on_edge(ADDR_CTRL, CTRL_LOCK, LOCKED_ADDRESS[n], LOCKED_WRITTEN[n], first, second);
+      $display("%s: on core edges %0d and %0d", what, first, second);
+      expect_register(LOCKED_ADDRESS[n], '1, kept, what);
+      expect_register(ADDR_CTRL, '1, CTRL_LOCK, what);
+      clear_lock(what);
+
+      what = $sformatf("%s written in the transfer before the lock", LOCKED_NAME[n]);
+      first = core_cycle + 30;
+      write_pair_on_edge(LOCKED_ADDRESS[n], LOCKED_WRITTEN[n], ADDR_CTRL, CTRL_LOCK, first, second);
+      $display("%s: on core edges %0d and %0d", what, first, second);
+      expect_register(LOCKED_ADDRESS[n], '1, LOCKED_WRITTEN[n] & LOCKED_MASK[n], what);
+      expect_register(ADDR_CTRL, '1, CTRL_LOCK, what);
+      clear_lock(what);
+    end
+    u_ahb.write_read(ADDR_CTRL, CTRL_LOCK | CTRL_IRQ_EN, data, result);
+    if (result != OKAY || data !== (CTRL_LOCK | CTRL_IRQ_EN))
+      report_error($sformatf("CTRL read in the data phase of the write that sets LOCK: %s, %h", result.name(), data));
+    reg_write(ADDR_CTRL, 32'h0);
+    clear_lock("CTRL read right after the lock");
+    case_end();
+  endtask
+
+  // A write to a locked register in the first hclk cycle after each reset, with LOCK set. After hresetn the
+  // access ends with ERROR and LOCK is kept, after the lane reset it ends OKAY and is refused, and the core
+  // reset clears LOCK, so a write after it is taken.
+  task automatic case_lock_after_reset();
+    string reset_names [3] = '{"hresetn", "lane 2 reset", "core_rst_n"};
+    logic [31:0] data;
+    ahb_result_t result;
+    string what;
+
+    case_begin("lock_after_reset");
+    reg_write(ADDR_EPOCH_LOAD, 32'h0000_00aa);
+    reg_write(ADDR_CTRL, CTRL_LOCK);
+    for (int kind = RESET_AHB; kind <= RESET_CORE; kind++) begin
+      what = $sformatf("EPOCH_LOAD write in the first cycle after %s with LOCK set", reset_names[kind]);
+      pulse_reset(kind);
+      u_ahb.access(1'b1, ADDR_EPOCH_LOAD, 3'd2, 32'h0000_00bb, data, result, 1'b1);
+      if (result != (kind == RESET_LANE ? OKAY : ERROR))
+        report_error($sformatf("%s: ended %s, expected %s", what, result.name(), kind == RESET_LANE ? "OKAY" : "ERROR"));
+      wait_hclk_cycles(8);
+      expect_register(ADDR_CTRL, '1, kind == RESET_CORE ? 32'h0 : CTRL_LOCK, {what, ", CTRL"});
+      expect_register(ADDR_EPOCH_LOAD, '1, kind == RESET_CORE ? 32'h0 : 32'h0000_00aa, {what, ", EPOCH_LOAD"});
+    end
+    reg_write(ADDR_EPOCH_LOAD, 32'h0000_00cc);
+    expect_register(ADDR_EPOCH_LOAD, '1, 32'h0000_00cc, "EPOCH_LOAD written after the core reset");
+    reg_write(ADDR_EPOCH_LOAD, 32'h0);
+    case_end();
+  endtask
+
   initial begin
     logic [11:0] loads [3];
 
@@ -1812,6 +1931,11 @@ module rsmp_meet_tb;
     case_irq_mask_status_clear();
     case_irq_mask_after_reset();
 
+    // LOCK against a resync, the next transfer and the resets
+    case_lock_resync_clear();
+    case_lock_next_transfer();
+    case_lock_after_reset();
+
     run_over = 1'b1;
     $display("CASES %0d in %0d core cycles", cases, core_cycle);
     if (error_count == 0)
