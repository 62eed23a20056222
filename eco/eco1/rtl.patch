diff --git a/rtl/top/top_ahb_regs.sv b/rtl/top/top_ahb_regs.sv
index 8d0a7f5..86977eb 100644
--- a/rtl/top/top_ahb_regs.sv
+++ b/rtl/top/top_ahb_regs.sv
@@ -234,8 +234,8 @@ module top_ahb_regs (
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       rx_en <= 1'b0;
-      kp_shift <= 5'd4;
-      ki_shift <= 5'd10;
+      kp_shift <= 5'd2;
+      ki_shift <= 5'd6;
       proto_addr <= '0;
       proto_lo <= '0;
       proto_hi <= '0;
diff --git a/rtl/top/top_timing_loop.sv b/rtl/top/top_timing_loop.sv
index 9390ee6..4c16e63 100644
--- a/rtl/top/top_timing_loop.sv
+++ b/rtl/top/top_timing_loop.sv
@@ -105,7 +105,7 @@ module top_timing_loop
 
   // Loop gains from the register file. A new value is used only once two
   // synchronized samples agree, so a change never mixes old and new bits.
-  irx_sync #(.WIDTH(10), .RESET_VALUE(10'h144)) u_gain_sync (
+  irx_sync #(.WIDTH(10), .RESET_VALUE(10'h0C2)) u_gain_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (loop_gains),
@@ -114,9 +114,9 @@ module top_timing_loop
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      gains_previous <= 10'h144;
-      kp_shift <= 5'd4;
-      ki_shift <= 5'd10;
+      gains_previous <= 10'h0C2;
+      kp_shift <= 5'd2;
+      ki_shift <= 5'd6;
     end else begin
       gains_previous <= gains_sync;
       if (gains_sync == gains_previous) begin
