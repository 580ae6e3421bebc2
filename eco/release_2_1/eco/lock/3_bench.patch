diff --git a/designs/rsmp_top.json b/designs/rsmp_top.json
index 89917ae..d5aae31 100644
--- a/designs/rsmp_top.json
+++ b/designs/rsmp_top.json
@@ -123,7 +123,7 @@
    "+test=offsets +verilator+rand+reset+2 +verilator+seed+18",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
    "+test=ahb +verilator+rand+reset+2 +verilator+seed+19",
-   "+test=crossing +verilator+rand+reset+2 +verilator+seed+2",
+   "+test=crossing +then=lock +verilator+rand+reset+2 +verilator+seed+2",
    "+test=irqmask +verilator+rand+reset+2 +verilator+seed+20"
   ],
   "timescale": "1ns/1ps"
diff --git a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
index ed37db0..d6f7247 100644
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -2176,6 +2176,182 @@ module rsmp_tb;
     wait_core_edge(run_cycles);
   endtask
 
+  // release 2.1: CTRL.LOCK keeps EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT from being written until the core reset
+  localparam int LOCK_RUN_CYCLES = 9000;
+  localparam int LOCKED_COUNT = 3;
+  localparam logic [11:0] LOCKED_ADDRESS [LOCKED_COUNT] = '{ADDR_EPOCH_LEN, ADDR_EPOCH_LOAD, ADDR_SKEW_LIMIT};
+  localparam logic [31:0] LOCKED_MASK [LOCKED_COUNT] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0003_ffff};
+  localparam logic [31:0] LOCKED_RESET [LOCKED_COUNT] = '{32'd999, 32'd0, 32'h0003_ffff};
+
+  // Values before the lock, writes while locked and writes after the core reset. EPOCH_LEN stays 999 while
+  // the lanes track. A locked write of 600 taken would keep TIME below 600, and a SKEW_LIMIT of 0 taken would
+  // set SKEW.
+  localparam logic [31:0] LOCKED_BEFORE [LOCKED_COUNT] = '{32'd999, 32'h0000_0123, 32'h0003_f00f};
+  localparam logic [31:0] LOCKED_WRITTEN [LOCKED_COUNT] = '{32'd600, 32'h0000_0456, 32'h0000_0000};
+  localparam logic [31:0] LOCKED_AFTER [LOCKED_COUNT] = '{32'h0000_05a5, 32'h0000_00ab, 32'h0000_1234};
+  localparam string LOCKED_NAME [LOCKED_COUNT] = '{"EPOCH_LEN", "EPOCH_LOAD", "SKEW_LIMIT"};
+
+  // CTRL writes while locked, every value of bits 2:0, ending with IRQ_EN alone
+  localparam logic [31:0] LOCKED_CTRL [8] = '{32'h0, 32'h1, 32'h3, 32'h7, 32'h5, 32'h6, 32'h4, 32'h2};
+
+  longint first_release_cycle = -1;
+
+  always @(posedge core_rst_n)
+    if ($realtime > 0 && first_release_cycle < 0)
+      first_release_cycle = core_cycle;
+
+  task automatic expect_locked(input logic [31:0] values [LOCKED_COUNT], input string what);
+    for (int n = 0; n < LOCKED_COUNT; n++)
+      expect_register(LOCKED_ADDRESS[n], '1, values[n] & LOCKED_MASK[n], {LOCKED_NAME[n], " ", what});
+  endtask
+
+  task automatic write_locked(input logic [31:0] values [LOCKED_COUNT]);
+    for (int n = 0; n < LOCKED_COUNT; n++)
+      reg_write(LOCKED_ADDRESS[n], values[n]);
+  endtask
+
+  // after another test, a core reset released where the first one was, modulo the epoch, keeps the markers'
+  // lead on the rollovers, so the lanes acquire again
+  task automatic lock_core_reset();
+    longint release_edge;
+    release_edge = core_cycle + CORE_RESET_MIN + 1;
+    release_edge += ((first_release_cycle - release_edge) % epoch_length + epoch_length) % epoch_length;
+    wait_core_edge(release_edge - CORE_RESET_MIN);
+    #1ns;
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_hclk_cycles(8);
+  endtask
+
+  task automatic test_lock();
+    logic [31:0] data;
+    logic [31:0] peak;
+    logic [31:0] now;
+    logic [31:0] unused;
+    longint start;
+    longint wait_start;
+    ahb_result_t result;
+
+    if (core_clock_on !== 1'b1) begin
+      u_monitor.stop_compare();
+      run_cycles = LOCK_RUN_CYCLES;
+      start_case(core_edge_ps(run_cycles));
+      wait_ready();
+    end else begin
+      run_cycles = int'(core_cycle) + LOCK_RUN_CYCLES;
+      lock_core_reset();
+    end
+    start = core_cycle;
+
+    // reset value, a write with bit 2 at 0 that leaves LOCK clear, and the three registers writable
+    expect_register(ADDR_CTRL, '1, 32'h0, "CTRL after the core reset, LOCK clear");
+    reg_write(ADDR_CTRL, CTRL_IRQ_EN | CTRL_RESYNC_ARM);
+    expect_register(ADDR_CTRL, '1, CTRL_IRQ_EN | CTRL_RESYNC_ARM, "CTRL written with bit 2 at 0 before the lock");
+    reg_write(ADDR_CTRL, 32'h0);
+    write_locked(LOCKED_BEFORE);
+    expect_locked(LOCKED_BEFORE, "written before the lock");
+    wait_vectors(4000, "lock: tracking before the lock");
+
+    // the write that sets LOCK writes RESYNC_ARM and IRQ_EN as well
+    reg_write(ADDR_CTRL, CTRL_LOCK | CTRL_IRQ_EN | CTRL_RESYNC_ARM);
+    expect_register(ADDR_CTRL, '1, CTRL_LOCK | CTRL_IRQ_EN | CTRL_RESYNC_ARM,
+                    "CTRL written with LOCK, IRQ_EN and RESYNC_ARM");
+
+    // CTRL writes while locked keep LOCK whatever bit 2 is, and still write RESYNC_ARM and IRQ_EN
+    foreach (LOCKED_CTRL[i]) begin
+      reg_write(ADDR_CTRL, LOCKED_CTRL[i]);
+      expect_register(ADDR_CTRL, '1, LOCKED_CTRL[i] | CTRL_LOCK,
+                      $sformatf("CTRL written with %h while locked", LOCKED_CTRL[i]));
+    end
+
+    // writes to the locked registers end OKAY and change nothing, and reads are unchanged
+    reg_read(ADDR_SKEW_NOW, now);
+    if (now[17:0] == 18'h0)
+      report_error("SKEW_NOW is 0 with the lanes tracking, so a SKEW_LIMIT of 0 would not show");
+    for (int n = 0; n < LOCKED_COUNT; n++) begin
+      reg_access(1'b1, LOCKED_ADDRESS[n], 3'd2, LOCKED_WRITTEN[n], unused, result);
+      if (result != OKAY)
+        report_error($sformatf("%s written while locked ended %s", LOCKED_NAME[n], result.name()));
+    end
+    expect_locked(LOCKED_BEFORE, "written while locked");
+    wait_core_cycles(20);
+    expect_status_flags(16'h0, "SKEW_LIMIT written with 0 while locked");
+    wait_start = core_cycle;
+    do begin
+      wait_core_cycles(40);
+      reg_read(ADDR_TIME, data);
+    end while (data[11:0] <= 12'(LOCKED_WRITTEN[0]) + 12'd10 && core_cycle < wait_start + 1100);
+    if (data[11:0] <= 12'(LOCKED_WRITTEN[0]) + 12'd10)
+      report_error($sformatf("TIME count stays below %0d after EPOCH_LEN was written while locked",
+                             LOCKED_WRITTEN[0] + 10));
+
+    // every other register takes its writes
+    reg_write(ADDR_IRQ_MASK, 32'h0000_1234);
+    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_1234, "IRQ_MASK written while locked");
+    reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
+    reg_write(lane_address(1, LANE_LOOP), 32'h0000_0c05);
+    expect_register(lane_address(1, LANE_LOOP), 32'h1f0f, 32'h0000_0c05, "lane 1 LOOP written while locked");
+    reg_write(lane_address(1, LANE_LOOP), 32'h0000_0e04);
+
+    // SKEW_MAX keeps its peak once no two lanes track, and a write clears it
+    rx_window = 1'b0;
+    wait_core_cycles(20);
+    reg_read(ADDR_SKEW_NOW, now);
+    reg_read(ADDR_SKEW_MAX, peak);
+    if (now[17:0] != 18'h0 || peak[17:0] == 18'h0)
+      report_error($sformatf("SKEW_NOW %0d and SKEW_MAX %0d with the window closed", now[17:0], peak[17:0]));
+    reg_write(ADDR_SKEW_MAX, 32'h0);
+    expect_register(ADDR_SKEW_MAX, '1, 32'h0, "SKEW_MAX written while locked");
+
+    // a STATUS clear with IRQ_EN set
+    reg_write(ADDR_CTRL, CTRL_IRQ_EN);
+    strobe_off_count();
+    wait_status_flags(16'h1 << STATUS_STROBE_MISMATCH, 100, "unarmed strobe while locked");
+    expect_status_flags(16'h1 << STATUS_STROBE_MISMATCH, "unarmed strobe while locked");
+    expect_irq(1'b1, "STROBE_MISMATCH with IRQ_EN set while locked");
+
+    // CTRL writes with bit 2 set clear and set IRQ_EN, and irq follows
+    reg_write(ADDR_CTRL, CTRL_LOCK);
+    expect_irq(1'b0, "STROBE_MISMATCH, CTRL written with LOCK alone");
+    reg_write(ADDR_CTRL, CTRL_LOCK | CTRL_IRQ_EN);
+    expect_irq(1'b1, "STROBE_MISMATCH, CTRL written with LOCK and IRQ_EN");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_STROBE_MISMATCH);
+    expect_status_flags(16'h0, "STROBE_MISMATCH cleared while locked");
+    expect_irq(1'b0, "STROBE_MISMATCH cleared while locked");
+
+    // an armed strobe loads EPOCH_LOAD as it was before the lock, and the resync clears RESYNC_ARM alone
+    reg_write(ADDR_CTRL, CTRL_IRQ_EN | CTRL_RESYNC_ARM);
+    strobe_off_count();
+    wait_status_flags(16'h1 << STATUS_SYNC_GEN, 100, "armed strobe while locked");
+    reg_read(ADDR_SYNC_TIME, data);
+    if (data[11:0] !== LOCKED_BEFORE[1][11:0])
+      report_error($sformatf("SYNC_TIME count %h after an armed strobe, expected EPOCH_LOAD %h from before the lock",
+                             data[11:0], LOCKED_BEFORE[1][11:0]));
+    expect_register(ADDR_CTRL, '1, CTRL_LOCK | CTRL_IRQ_EN, "CTRL after the resync");
+    reg_write(ADDR_STATUS, 32'h3 << STATUS_SYNC_GEN);
+    expect_status_flags(16'h0, "resync flags cleared while locked");
+
+    // hresetn keeps LOCK, which still holds the three registers
+    pulse_ahb_reset(AHB_RESET_MIN);
+    wait_hclk_cycles(8);
+    expect_register(ADDR_CTRL, '1, CTRL_LOCK | CTRL_IRQ_EN, "CTRL through hresetn");
+    write_locked(LOCKED_AFTER);
+    expect_locked(LOCKED_BEFORE, "written while locked after hresetn");
+
+    // the core reset clears LOCK with the rest of the register file, and the registers take writes again
+    reg_write(ADDR_CTRL, CTRL_LOCK);
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_hclk_cycles(8);
+    expect_register(ADDR_CTRL, '1, 32'h0, "CTRL after the core reset");
+    expect_locked(LOCKED_RESET, "after the core reset");
+    write_locked(LOCKED_AFTER);
+    expect_locked(LOCKED_AFTER, "written after the core reset");
+    write_locked(LOCKED_RESET);
+
+    $display("[%0t] lock checks done in %0d core cycles", $realtime, core_cycle - start);
+    run_cycles = int'(core_cycle) + 10;
+    wait_core_edge(run_cycles);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -2190,6 +2366,7 @@ module rsmp_tb;
       "crossing": test_crossing();
       "xcheck": test_xcheck();
       "irqmask": test_irqmask();
+      "lock": test_lock();
       default: report_error($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2224,6 +2401,12 @@ module rsmp_tb;
 
     run_test(test);
 
+    // a test that follows in the same run, from the state that the first leaves
+    if ($value$plusargs("then=%s", test)) begin
+      $display("then test %s", test);
+      run_test(test);
+    end
+
     u_monitor.finish();
     $display("vectors %0d, mismatches %0d, gaps %0d in %0d cycles, stretches %0d", u_monitor.vectors,
              u_monitor.mismatches, u_monitor.gaps, u_monitor.cycle, u_monitor.stretches_seen);
diff --git a/tb/rsmp_tb_pkg.sv b/tb/rsmp_tb_pkg.sv
index 0467197..84a2ab2 100644
--- a/tb/rsmp_tb_pkg.sv
+++ b/tb/rsmp_tb_pkg.sv
@@ -34,6 +34,7 @@ package rsmp_tb_pkg;
   // CTRL fields
   localparam logic [31:0] CTRL_RESYNC_ARM = 32'h1;
   localparam logic [31:0] CTRL_IRQ_EN     = 32'h2;
+  localparam logic [31:0] CTRL_LOCK       = 32'h4;
 
   // STATUS fields
   localparam int STATUS_COUNT_FLAG      = 0;
