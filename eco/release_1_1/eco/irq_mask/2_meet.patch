diff --git a/tb/rsmp_meet_cases.txt b/tb/rsmp_meet_cases.txt
index 1bc8606..41c44f9 100644
--- a/tb/rsmp_meet_cases.txt
+++ b/tb/rsmp_meet_cases.txt
@@ -14,3 +14,6 @@ ctrl_arms
 ctrl_arms_early
 last_count_load
 last_count_zero
+irq_mask_flag_set
+irq_mask_status_clear
+irq_mask_after_reset
diff --git a/tb/rsmp_meet_tb.sv b/tb/rsmp_meet_tb.sv
index a95cf45..ed522b9 100644
--- a/tb/rsmp_meet_tb.sv
+++ b/tb/rsmp_meet_tb.sv
@@ -1,6 +1,8 @@
 module rsmp_meet_tb;
   import rsmp_tb_pkg::*;
 
+  localparam logic [11:0] ADDR_IRQ_MASK = 12'h024;
+
   localparam int CORE_RESET_MIN = 16;
   localparam int LANE_RESET_MIN = 8;
   localparam int AHB_RESET_MIN = 4;
@@ -977,6 +979,328 @@ module rsmp_meet_tb;
     case_end();
   endtask
 
+  // irq after every hclk edge while recorded
+  logic   irq_recording = 1'b0;
+  longint irq_edge_ps [$];
+  logic   irq_after_edge [$];
+
+  always @(posedge hclk)
+    if (irq_recording) begin
+      longint edge_ps;
+      edge_ps = now_ps();
+      #1ns;
+      irq_edge_ps.push_back(edge_ps);
+      irq_after_edge.push_back(irq);
+    end
+
+  task automatic record_irq();
+    irq_edge_ps = {};
+    irq_after_edge = {};
+    irq_recording = 1'b1;
+  endtask
+
+  // The interrupt level register starts at start and toggles on each of the given core edges. irq keeps the
+  // old level after the first hclk edge that follows a change and has the new one after the third, so the
+  // second may show either.
+  task automatic check_irq(input string what, input logic start, input longint changes [$]);
+    logic expected;
+    logic either;
+    int after;
+
+    irq_recording = 1'b0;
+    if (irq_edge_ps.size() == 0 || (changes.size() > 0 && irq_edge_ps[0] > core_edge_ps(changes[0])))
+      report_error($sformatf("%s: irq not recorded from before the first change", what));
+    foreach (irq_edge_ps[i]) begin
+      expected = start;
+      either = 1'b0;
+      foreach (changes[c]) begin
+        after = 0;
+        for (int j = 0; j <= i; j++)
+          if (irq_edge_ps[j] > core_edge_ps(changes[c]))
+            after++;
+        if (after >= 3) begin
+          expected = !expected;
+          either = 1'b0;
+        end else if (after == 2)
+          either = 1'b1;
+      end
+      if (!either && irq_after_edge[i] !== expected)
+        report_error($sformatf("%s: irq %b after the hclk edge at %0d ps, expected %b", what, irq_after_edge[i],
+                               irq_edge_ps[i], expected));
+    end
+    if (changes.size() > 0 && irq_edge_ps.size() > 0
+        && irq_edge_ps[$] < core_edge_ps(changes[$]) + 3 * HCLK_PERIOD_PS)
+      report_error($sformatf("%s: irq recorded for too few hclk edges after the last change", what));
+  endtask
+
+  function automatic logic hclk_edge_in_cycle(input longint cycle);
+    foreach (irq_edge_ps[i])
+      if (irq_edge_ps[i] > core_edge_ps(cycle) && irq_edge_ps[i] < core_edge_ps(cycle + 1))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // the hclk edge that follows the one at after_ps is held until edge_ps
+  task automatic hold_hclk_after(input longint after_ps, input longint edge_ps);
+    wait_until_ps(after_ps + 1000);
+    hclk_hold_ps = edge_ps;
+  endtask
+
+  localparam logic [15:0] MISMATCH_FLAG = 16'h1 << STATUS_STROBE_MISMATCH;
+
+  // an unarmed strobe off the expected count, with EPOCH_LOAD at 300, whose flag is set on the returned edge
+  task automatic mismatch_strobe(output longint flag_edge);
+    longint strobe_edge;
+    map_counter();
+    strobe_edge = core_cycle + 40;
+    if (count_of(strobe_edge) == 299)
+      strobe_edge++;
+    strobe_on_edge(strobe_edge);
+    flag_edge = strobe_edge + 2;
+  endtask
+
+  // An IRQ_MASK write that takes effect on the edge that sets STROBE_MISMATCH. A level register that took the
+  // new flag with the old mask for one cycle shows at irq only if an hclk edge falls in that cycle. The placed
+  // write puts one in the cycle after the flag's edge, and with early_sample the hclk edge after the write's
+  // toggle is held to the middle of the flag's own cycle.
+  task automatic mask_meets_flag(input logic [15:0] mask_before, input logic [15:0] mask_written,
+                                 input logic early_sample);
+    longint flag_edge;
+    longint sampled;
+    longint changes [$];
+    string what;
+
+    what = $sformatf("IRQ_MASK %h to %h, hclk edge in the %s cycle", mask_before, mask_written,
+                     early_sample ? "flag's" : "next");
+    reg_write(ADDR_IRQ_MASK, {16'h0, mask_before});
+    clear_status(16'hffff);
+    mismatch_strobe(flag_edge);
+    if (early_sample)
+      fork
+        hold_hclk_after(core_edge_ps(flag_edge - ACCESS_EDGES) + CORE_PERIOD_PS / 2,
+                        core_edge_ps(flag_edge) + CORE_PERIOD_PS / 2);
+      join_none
+    record_irq();
+    write_on_edge(ADDR_IRQ_MASK, {16'h0, mask_written}, flag_edge);
+    wait_hclk_cycles(4);
+    sampled = early_sample ? flag_edge : flag_edge + 1;
+    if (!hclk_edge_in_cycle(sampled))
+      report_error($sformatf("%s: no hclk edge in cycle %0d", what, sampled));
+    if ((mask_written & MISMATCH_FLAG) != 16'h0)
+      changes.push_back(flag_edge + 1);
+    check_irq(what, 1'b0, changes);
+    expect_status(16'hffff, MISMATCH_FLAG, what);
+    expect_register(ADDR_IRQ_MASK, '1, {16'h0, mask_written}, what);
+
+    // with its bit set the flag must raise irq
+    if ((mask_written & MISMATCH_FLAG) == 16'h0) begin
+      reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
+      wait_hclk_cycles(4);
+      if (irq !== 1'b1)
+        report_error($sformatf("%s: irq low once the mask bit is set again", what));
+    end
+    clear_status(MISMATCH_FLAG);
+    wait_hclk_cycles(4);
+    if (irq !== 1'b0)
+      report_error($sformatf("%s: irq high with every flag clear", what));
+  endtask
+
+  task automatic case_irq_mask_flag_set();
+    case_begin("irq_mask_flag_set");
+    reg_write(ADDR_EPOCH_LOAD, 32'd300);
+    reg_write(ADDR_CTRL, 32'h2);
+    for (int early = 0; early < 2; early++) begin
+      mask_meets_flag(16'hffff, ~MISMATCH_FLAG, early[0]);
+      mask_meets_flag(~MISMATCH_FLAG, 16'hffff, early[0]);
+    end
+    reg_write(ADDR_IRQ_MASK, 32'h0000_ffff);
+    reg_write(ADDR_CTRL, 32'h0);
+    case_end();
+  endtask
+
+  // Two writes back to back, the second address phase in the data phase of the first. The first is placed to
+  // act on edge target. The second address phase ends with the first's data phase and its toggle changes on
+  // the next hclk edge, so it acts on the fourth core edge after that.
+  task automatic write_pair_on_edge(input logic [11:0] first_address, input logic [31:0] first_data,
+                                    input logic [11:0] second_address, input logic [31:0] second_data,
+                                    input longint target, output longint second_target);
+    longint toggle_ps;
+    longint address_ps;
+    logic [31:0] unused;
+    ahb_result_t result;
+
+    toggle_ps = core_edge_ps(target - ACCESS_EDGES) + CORE_PERIOD_PS / 2;
+    address_ps = toggle_ps - HCLK_PERIOD_PS;
+    @(posedge hclk);
+    #1ns;
+    if (address_ps < hclk_rise_ps + HCLK_PERIOD_PS)
+      report_error($sformatf("write pair on core edge %0d placed too late", target));
+    hclk_hold_ps = address_ps;
+
+    u_ahb.reset_seen = 1'b0;
+    u_ahb.address_phase(1'b1, first_address, 3'd2);
+    u_ahb.next_cycle();
+    if (hclk_rise_ps != address_ps)
+      report_error($sformatf("address phase at %0d ps, placed at %0d ps", hclk_rise_ps, address_ps));
+    u_ahb.data_phase = 1'b1;
+    u_ahb.address_phase(1'b1, second_address, 3'd2);
+    u_ahb.hwdata = first_data;
+    u_ahb.data_wait(unused, result);
+    if (result != OKAY)
+      report_error($sformatf("first write of the pair to 0x%03h ended %s", first_address, result.name()));
+
+    u_ahb.next_cycle();
+    toggle_ps = hclk_rise_ps + HCLK_PERIOD_PS;
+    second_target = (toggle_ps - CORE_FIRST_PS) / CORE_PERIOD_PS + ACCESS_EDGES;
+    u_ahb.idle_phase();
+    u_ahb.hwdata = second_data;
+    u_ahb.data_wait(unused, result);
+    if (result != OKAY)
+      report_error($sformatf("second write of the pair to 0x%03h ended %s", second_address, result.name()));
+    u_ahb.next_cycle();
+    u_ahb.data_phase = 1'b0;
+    u_ahb.hwdata = 32'h0;
+  endtask
+
+  // STROBE_MISMATCH set with its mask bit clear, then a STATUS clear and an IRQ_MASK write that sets the bit.
+  // As for the flag's set, each order is run with an hclk edge in the cycle after the first write's edge and
+  // in the cycle of that edge.
+  task automatic pair_meets_flag(input logic mask_first, input logic early_sample);
+    longint flag_edge;
+    longint first;
+    longint second;
+    longint sampled;
+    longint changes [$];
+    string what;
+
+    what = $sformatf("%s, hclk edge in the %s cycle",
+                     mask_first ? "IRQ_MASK write, then STATUS clear" : "STATUS clear, then IRQ_MASK write",
+                     early_sample ? "first write's" : "next");
+    reg_write(ADDR_IRQ_MASK, {16'h0, ~MISMATCH_FLAG});
+    clear_status(16'hffff);
+    mismatch_strobe(flag_edge);
+    wait_core_edge(flag_edge + 10);
+    expect_status(16'hffff, MISMATCH_FLAG, {what, ", before"});
+
+    first = core_cycle + 30;
+    if (early_sample)
+      fork
+        hold_hclk_after(core_edge_ps(first - ACCESS_EDGES) + CORE_PERIOD_PS / 2,
+                        core_edge_ps(first) + CORE_PERIOD_PS / 2);
+      join_none
+    record_irq();
+    if (mask_first)
+      write_pair_on_edge(ADDR_IRQ_MASK, 32'h0000_ffff, ADDR_STATUS, {16'h0, MISMATCH_FLAG}, first, second);
+    else
+      write_pair_on_edge(ADDR_STATUS, {16'h0, MISMATCH_FLAG}, ADDR_IRQ_MASK, 32'h0000_ffff, first, second);
+    wait_hclk_cycles(4);
+    $display("%s: on core edges %0d and %0d", what, first, second);
+    sampled = early_sample ? first : first + 1;
+    if (!hclk_edge_in_cycle(sampled))
+      report_error($sformatf("%s: no hclk edge in cycle %0d", what, sampled));
+    if (mask_first) begin
+      changes.push_back(first + 1);
+      changes.push_back(second + 1);
+    end
+    check_irq(what, 1'b0, changes);
+    expect_status(16'hffff, 16'h0, {what, ", after"});
+    expect_register(ADDR_IRQ_MASK, '1, 32'h0000_ffff, {what, ", after"});
+  endtask
+
+  task automatic case_irq_mask_status_clear();
+    case_begin("irq_mask_status_clear");
+    reg_write(ADDR_EPOCH_LOAD, 32'd300);
+    reg_write(ADDR_CTRL, 32'h2);
+    for (int early = 0; early < 2; early++) begin
+      pair_meets_flag(1'b0, early[0]);
+      pair_meets_flag(1'b1, early[0]);
+    end
+    reg_write(ADDR_CTRL, 32'h0);
+    case_end();
+  endtask
+
+  // resets asserted 1 ns after an edge of their clock and released 1 ns after the last edge of their minimum
+  localparam int RESET_AHB = 0;
+  localparam int RESET_LANE = 1;
+  localparam int RESET_CORE = 2;
+  localparam int RESET_LANE_INDEX = 2;
+
+  task automatic pulse_reset(input int kind);
+    case (kind)
+      RESET_AHB: begin
+        @(posedge hclk);
+        #1ns;
+        hresetn = 1'b0;
+        repeat (AHB_RESET_MIN)
+          @(posedge hclk);
+        #1ns;
+        hresetn = 1'b1;
+      end
+      RESET_LANE: begin
+        lane_edge(RESET_LANE_INDEX);
+        #1ns;
+        lane_rst_n[RESET_LANE_INDEX] = 1'b0;
+        repeat (LANE_RESET_MIN)
+          lane_edge(RESET_LANE_INDEX);
+        #1ns;
+        lane_rst_n[RESET_LANE_INDEX] = 1'b1;
+      end
+      default: begin
+        @(posedge core_clk);
+        #1ns;
+        core_rst_n = 1'b0;
+        repeat (CORE_RESET_MIN)
+          @(posedge core_clk);
+        #1ns;
+        core_rst_n = 1'b1;
+      end
+    endcase
+  endtask
+
+  // A read or a write of IRQ_MASK in the first hclk cycle after each reset ends. The core reset comes last,
+  // because it returns every register to its reset value.
+  task automatic case_irq_mask_after_reset();
+    string reset_names [3] = '{"hresetn", "lane 2 reset", "core_rst_n"};
+    logic [31:0] kept;
+    logic [31:0] written;
+    logic [31:0] data;
+    logic [31:0] expected;
+    ahb_result_t result;
+    string what;
+
+    case_begin("irq_mask_after_reset");
+    for (int kind = RESET_AHB; kind <= RESET_CORE; kind++)
+      for (int write = 0; write < 2; write++) begin
+        what = $sformatf("%s in the first cycle after %s", write ? "IRQ_MASK write" : "IRQ_MASK read",
+                         reset_names[kind]);
+        kept = 32'h0000_5a3c ^ (32'h0000_0101 * (2 * kind + write));
+        written = kept ^ 32'h0000_ffff;
+        reg_write(ADDR_IRQ_MASK, kept);
+        expect_register(ADDR_IRQ_MASK, '1, kept, {what, ", before"});
+
+        pulse_reset(kind);
+        u_ahb.access(write[0], ADDR_IRQ_MASK, 3'd2, written, data, result, 1'b1);
+        if (kind == RESET_LANE) begin
+          if (result != OKAY)
+            report_error($sformatf("%s: ended %s, expected OKAY", what, result.name()));
+          else if (!write && data !== kept)
+            report_error($sformatf("%s: read %h, expected %h from before the reset", what, data, kept));
+        end else if (result != ERROR)
+          report_error($sformatf("%s: ended %s, expected ERROR", what, result.name()));
+
+        // core-ready crosses back within four hclk cycles
+        wait_hclk_cycles(8);
+        if (kind == RESET_CORE)
+          expected = 32'h0000_ffff;
+        else if (kind == RESET_LANE && write)
+          expected = written;
+        else
+          expected = kept;
+        expect_register(ADDR_IRQ_MASK, '1, expected, {what, ", after"});
+      end
+    case_end();
+  endtask
+
   initial begin
     logic [11:0] loads [3];
 
@@ -1025,6 +1349,11 @@ module rsmp_meet_tb;
     case_last_count("last_count_load", 12'd300);
     case_last_count("last_count_zero", 12'd0);
 
+    // IRQ_MASK against flags, clears and resets
+    case_irq_mask_flag_set();
+    case_irq_mask_status_clear();
+    case_irq_mask_after_reset();
+
     run_over = 1'b1;
     $display("CASES %0d in %0d core cycles", cases, core_cycle);
     if (error_count == 0)
