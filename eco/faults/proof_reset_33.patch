deliberate test bug: the MIN_LENGTH register of ECO 1 resets to 33, not 32, so a record of
length 32 is no longer pushed and the ECO RTL differs from the 1.2 RTL with index 9 never
accessed; applied on top of the ECO copy, make equiv-eco1 must fail with a counterexample.

--- a/rtl/lmf_regs.sv
+++ b/rtl/lmf_regs.sv
@@ -326,7 +326,7 @@
             enable <= 1'b0;
             flush_start <= 1'b0;
             table_size <= 5'd10;
-            min_length <= 7'd32;
+            min_length <= 7'd33;
         end else begin
             flush_start <= write_ctrl & command_wdata[1];
             if (write_ctrl & ~command_wdata[1]) begin
