diff --git a/tb/irx_tb.sv b/tb/irx_tb.sv
index 9b47bff..109cfb2 100644
--- a/tb/irx_tb.sv
+++ b/tb/irx_tb.sv
@@ -35,7 +35,7 @@ module irx_tb;
   localparam logic [15:0] WEIGHT_DATA0 = 16'h040;
   localparam logic [15:0] WEIGHT_DATA5 = 16'h054;
   localparam logic [31:0] ID_VALUE = 32'h4952_5801;
-  localparam logic [31:0] LOOP_RESET = 32'h0000_0A04;
+  localparam logic [31:0] LOOP_RESET = 32'h0000_0602;
   localparam logic [31:0] LOOP_NOMINAL = 32'h0000_0602;
 
   localparam int RX_ACTIVE = 0;
diff --git a/tb/irx_tb_checks.svh b/tb/irx_tb_checks.svh
index 9cf1f47..0e8e09c 100644
--- a/tb/irx_tb_checks.svh
+++ b/tb/irx_tb_checks.svh
@@ -120,8 +120,8 @@
     new_set_values = 0;
     choice_symbol = -1;
     taken_line = -1;
-    loop_kp = 4;
-    loop_ki = 10;
+    loop_kp = int'(LOOP_RESET[4:0]);
+    loop_ki = int'(LOOP_RESET[12:8]);
     loop_clear();
     for (int k = 0; k < 512; k++) begin
       weight_old_until_ns[k] = 1.0e30;
diff --git a/tb/irx_tb_runs.svh b/tb/irx_tb_runs.svh
index c295868..8e7bbe5 100644
--- a/tb/irx_tb_runs.svh
+++ b/tb/irx_tb_runs.svh
@@ -45,13 +45,26 @@
     fail($sformatf("%s: STATUS[%0d] not %0b after %0d reads", what, index, value, limit));
   endtask
 
+  // LOOP is written only when it does not hold the case's gains already,
+  // so a case at the reset gains runs on the reset value
   task automatic set_loop_gains();
+    if (case_kp != loop_kp || case_ki != loop_ki)
+      reg_write(LOOP, 32'((case_ki << 8) | case_kp));
     loop_kp = case_kp;
     loop_ki = case_ki;
-    if (case_kp != 4 || case_ki != 10)
-      reg_write(LOOP, 32'((case_ki << 8) | case_kp));
   endtask
 
+  // LOOP writes seen on the bus
+  int loop_writes;
+
+  initial
+    loop_writes = 0;
+
+  always @(posedge hclk) begin
+    if (hresetn && hsel && hready && htrans[1] && hwrite && haddr[15:2] == LOOP[15:2])
+      loop_writes++;
+  end
+
   // Memory loading
   task automatic load_prototype();
     ahb.clear();
@@ -195,6 +208,8 @@
     rst_adc_n = 1'b1;
     #1.9;
     rst_core_n = 1'b1;
+    loop_kp = int'(LOOP_RESET[4:0]);
+    loop_ki = int'(LOOP_RESET[12:8]);
     if (verbose)
       $display("%s: resets released at %0.3f ns", run_name, $realtime);
     repeat (4) @(posedge hclk);
@@ -1427,6 +1442,19 @@
     check(ahb.op_rdata[1] == 32'h0000_0305, $sformatf("LOOP written in the first cycle after hresetn reads %08h",
                                                       ahb.op_rdata[1]));
     reg_expect(LOOP, 32'hFFFF_FFFF, 32'h0000_0305, "LOOP after the first-cycle write");
+
+    // Once more from the written value, with LOOP read in the first cycle
+    bus_reset_in_traffic();
+    ahb.clear();
+    ahb.add(1'b0, LOOP, 3'd2, 32'd0);
+    ahb.add(1'b0, ID, 3'd2, 32'd0);
+    run_after_bus_release();
+    check_bus("read of LOOP after hresetn");
+    $display("%s: LOOP %08h in the first hclk cycle after hresetn", run_name, ahb.op_rdata[0]);
+    check(!ahb.op_error[0] && ahb.op_rdata[0] == LOOP_RESET,
+          $sformatf("read of LOOP in the first cycle after hresetn: %08h%s", ahb.op_rdata[0],
+                    ahb.op_error[0] ? ", ERROR" : ""));
+    check(!ahb.op_error[1] && ahb.op_rdata[1] == ID_VALUE, $sformatf("ID after hresetn %08h", ahb.op_rdata[1]));
     reg_write(LOOP, LOOP_RESET);
   endtask
 
@@ -1849,9 +1877,15 @@
     start_watchdog(adc.line_count * 16.0 + 250_000.0);
     bring_up();
 
+    // LOOP resets to the nominal gains, so a case at them runs with no write of LOOP
+    reg_read(LOOP, data);
+    $display("%s: LOOP %08h after reset", run_name, data);
+    check(data == LOOP_RESET, $sformatf("LOOP after reset %08h, expected %08h", data, LOOP_RESET));
+    loop_writes = 0;
+
     // A case at other gains fails, and the design is still compared with it at its gains
     check(params[3] == LOOP_NOMINAL, $sformatf("case %s: LOOP %04h, not the nominal gains", run_name, params[3]));
-    reg_write(LOOP, params[3]);
+    set_loop_gains();
     reg_expect(LOOP, 32'hFFFF_FFFF, params[3], "LOOP");
     load_prototype();
     load_weights(FIRST_ACTIVE, LAST_ACTIVE);
@@ -1892,6 +1926,10 @@
     if (drift_sign < 0)
       check(up > down, "fe_corr did not wrap upward under a negative clock offset");
     reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the case");
+    $display("%s: %0d writes of LOOP", run_name, loop_writes);
+    if (params[3] == LOOP_RESET)
+      check(loop_writes == 0, $sformatf("case %s at the reset gains, but LOOP was written %0d times", run_name,
+                                        loop_writes));
   endtask
 
   // Between two scenarios of one run the bench is cleared and every input
