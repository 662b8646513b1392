deliberate test bug: the ECO sets STATUS.uncorrectable_seen from pipe 0's pulse alone
(a wrong metal-only patch, which equivalence with the resynthesized RTL must refuse)

--- a/eco/status_sticky/patch.v
+++ b/eco/status_sticky/patch.v
@@ -21,7 +21,7 @@
   logic read_term;
 
   assign clear = write_access & selected & ~wdata_n;
-  assign sticky_d = ~in_reset & (~&pulse_n | (~sticky_n & ~clear));
+  assign sticky_d = ~in_reset & (~pulse_n[0] | (~sticky_n & ~clear));
   assign read_term = valid & write_n & ~selected_n & ~sticky_n;
 
   // word_d is the late input, so the OR into it is one gate
