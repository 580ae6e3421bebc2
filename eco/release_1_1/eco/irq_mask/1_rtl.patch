diff --git a/rtl/top/top_register_file.sv b/rtl/top/top_register_file.sv
index d67464b..66cb1ba 100644
--- a/rtl/top/top_register_file.sv
+++ b/rtl/top/top_register_file.sv
@@ -39,6 +39,7 @@ module top_register_file (
   localparam logic [9:0] WORD_SKEW_NOW = 10'h006;
   localparam logic [9:0] WORD_SKEW_MAX = 10'h007;
   localparam logic [9:0] WORD_TIME = 10'h008;
+  localparam logic [9:0] WORD_IRQ_MASK = 10'h009;
   localparam logic [9:0] WORD_COUNT_TIME = 10'h00C;
   localparam logic [9:0] WORD_SYNC_TIME = 10'h010;
   localparam logic [9:0] WORD_NOROLL_TIME = 10'h011;
@@ -49,6 +50,7 @@ module top_register_file (
   localparam logic [11:0] EPOCH_LEN_MINIMUM = 12'd511;
 
   logic              irq_enable_q;
+  logic [15:0]       irq_mask_q;
   logic [15:0]       status_q;
   logic [17:0]       skew_limit_q;
   logic [17:0]       skew_max_q;
@@ -74,6 +76,7 @@ module top_register_file (
       epoch_len <= 12'd999;
       epoch_load <= 12'd0;
       skew_limit_q <= '1;
+      irq_mask_q <= '1;
     end else begin
       if (access_write && access_address == WORD_CTRL) begin
         resync_arm <= access_wdata[0];
@@ -90,6 +93,9 @@ module top_register_file (
       if (access_write && access_address == WORD_SKEW_LIMIT) begin
         skew_limit_q <= access_wdata[17:0];
       end
+      if (access_write && access_address == WORD_IRQ_MASK) begin
+        irq_mask_q <= access_wdata[15:0];
+      end
     end
   end
 
@@ -132,7 +138,7 @@ module top_register_file (
       if (mismatch_event) begin
         strobe_time_q <= time_stamp;
       end
-      irq_level <= irq_enable_q && status_q != '0;
+      irq_level <= irq_enable_q && (status_q & irq_mask_q) != '0;
     end
   end
 
@@ -149,6 +155,7 @@ module top_register_file (
       WORD_SKEW_NOW: read_data = {14'd0, skew_now};
       WORD_SKEW_MAX: read_data = {14'd0, skew_max_q};
       WORD_TIME: read_data = time_stamp;
+      WORD_IRQ_MASK: read_data = {16'd0, irq_mask_q};
       WORD_COUNT_TIME: read_data = count_time_q[0];
       WORD_COUNT_TIME + 10'd1: read_data = count_time_q[1];
       WORD_COUNT_TIME + 10'd2: read_data = count_time_q[2];
