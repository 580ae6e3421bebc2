--- a/rtl/top/top_register_file.sv
+++ b/rtl/top/top_register_file.sv
@@ -50,6 +50,7 @@
   localparam logic [11:0] EPOCH_LEN_MINIMUM = 12'd511;
 
   logic              irq_enable_q;
+  logic              lock_q;
   logic [15:0]       irq_mask_q;
   logic [15:0]       status_q;
   logic [17:0]       skew_limit_q;
@@ -73,6 +74,7 @@
     if (!reset_n) begin
       resync_arm <= 1'b0;
       irq_enable_q <= 1'b0;
+      lock_q <= 1'b0;
       epoch_len <= 12'd999;
       epoch_load <= 12'd0;
       skew_limit_q <= '1;
@@ -84,13 +86,16 @@
       end else if (resync) begin
         resync_arm <= 1'b0;
       end
-      if (access_write && access_address == WORD_EPOCH_LEN) begin
+      if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin
+        lock_q <= 1'b1;
+      end
+      if (access_write && access_address == WORD_EPOCH_LEN && !lock_q) begin
         epoch_len <= access_wdata[11:0] < EPOCH_LEN_MINIMUM ? EPOCH_LEN_MINIMUM : access_wdata[11:0];
       end
-      if (access_write && access_address == WORD_EPOCH_LOAD) begin
+      if (access_write && access_address == WORD_EPOCH_LOAD && !lock_q) begin
         epoch_load <= access_wdata[11:0];
       end
-      if (access_write && access_address == WORD_SKEW_LIMIT) begin
+      if (access_write && access_address == WORD_SKEW_LIMIT && !lock_q) begin
         skew_limit_q <= access_wdata[17:0];
       end
       if (access_write && access_address == WORD_IRQ_MASK) begin
@@ -147,7 +152,7 @@
     read_data = '0;
     case (access_address)
       WORD_ID: read_data = IDENTITY;
-      WORD_CTRL: read_data = {30'd0, irq_enable_q, resync_arm};
+      WORD_CTRL: read_data = {29'd0, lock_q, irq_enable_q, resync_arm};
       WORD_EPOCH_LEN: read_data = {20'd0, epoch_len};
       WORD_EPOCH_LOAD: read_data = {20'd0, epoch_load};
       WORD_STATUS: read_data = {12'd0, tracking, status_q};
