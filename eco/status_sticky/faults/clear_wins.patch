deliberate test bug (release 1.2, STATUS.uncorrectable_seen): a STATUS write that clears bit 5 wins over an uncorrectable pulse counted in the same clk_core cycle, which the APB ports cannot show
--- a/build/eco/src/rtl/status_registers.sv
+++ b/build/eco/src/rtl/status_registers.sv
@@ -276,7 +276,7 @@
     if (!reset_n) begin
       uncorrectable_sticky <= 1'b0;
     end else begin
-      uncorrectable_sticky <= (|uncorrectable_seen) | (uncorrectable_sticky & ~(write_access & status_selected & bus_wdata[5]));
+      uncorrectable_sticky <= ((|uncorrectable_seen) | uncorrectable_sticky) & ~(write_access & status_selected & bus_wdata[5]);
     end
   end
 
