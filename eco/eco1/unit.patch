ECO 1: the register file's unit test reads LOOP's new reset value, 0x0000_0602, and
keeps the reset KP (0x02) after a byte write of KI.

--- a/tests/unit/top_ahb_regs_tb.sv
+++ b/tests/unit/top_ahb_regs_tb.sv
@@ -148,7 +148,7 @@
         read_word(16'h0000 + 16'(offset), 3'(size), 32'h4952_5801, 1'b0);
       end
     end
-    read_word(16'h000C, 3'd2, 32'h0000_0A04, 1'b0);
+    read_word(16'h000C, 3'd2, 32'h0000_0602, 1'b0);
 
     // Byte and halfword writes change only their lanes
     write_word(16'h0024, 32'hA1B2_C3D4, 3'd2, 1'b0);
@@ -168,7 +168,7 @@
     write_word(16'h0005, 32'h0000_0100, 3'd0, 1'b0);
     read_word(16'h0004, 3'd2, 32'h0, 1'b0);
     write_word(16'h000D, 32'h0000_1F00, 3'd0, 1'b0);
-    read_word(16'h000C, 3'd2, 32'h0000_1F04, 1'b0);
+    read_word(16'h000C, 3'd2, 32'h0000_1F02, 1'b0);
     write_word(16'h0031, 32'h0000_0100, 3'd0, 1'b0);
     read_word(16'h0030, 3'd2, 32'h0000_0100, 1'b0);
     write_word(16'h0030, 32'hFFFF_FFFF, 3'd2, 1'b0);
