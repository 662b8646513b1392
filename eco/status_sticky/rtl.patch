--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -92,6 +92,8 @@
   logic                      inject_high_clk;
   logic [PIPES-1:0]          corrected_seen;
   logic [PIPES-1:0]          uncorrectable_seen;
+  logic                      status_selected;
+  logic                      uncorrectable_sticky;
   logic                      dropped_seen;
   logic                      framing_seen;
   logic [15:0]               corrected_count [PIPES];
@@ -139,6 +141,7 @@
   assign counter_pipe = bus_address[5:3];
   assign live_selected = (bus_address[11:10] == 2'b01) & (bus_address[1:0] == 2'b00) & (bus_address[9:2] < 8'(LIVE_WORDS));
   assign live_word = bus_address[2 +: LIVE_WORD_BITS];
+  assign status_selected = bus_address == STATUS_ADDRESS;
 
   // commands
   assign table_write_start = table_command & (bus_wdata[1:0] == 2'b01) & ~table_busy;
@@ -266,6 +269,17 @@
     end
   end
 
+  // STATUS.uncorrectable_seen is set by any pipe's registered uncorrectable
+  // pulse, the one that its counter counts, and cleared by a STATUS write
+  // with bit 5 at 1. A pulse in the cycle of the clearing write wins.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      uncorrectable_sticky <= 1'b0;
+    end else begin
+      uncorrectable_sticky <= (|uncorrectable_seen) | (uncorrectable_sticky & ~(write_access & status_selected & bus_wdata[5]));
+    end
+  end
+
   // Counter clears are registered from the decode, so that the decode and
   // the saturating increment do not share a cycle.
   always_ff @(posedge clk) begin
@@ -341,7 +355,7 @@
     case (bus_address)
       ID_ADDRESS: register_value = {IDENTITY, 16'(PATHS)};
       CONTROL_ADDRESS: register_value = {30'b0, scrub, sweep_enable};
-      STATUS_ADDRESS: register_value = {20'b0, master_epoch, 3'b0, restore_trimmed, sweep_active, restore_pending, fill_busy, table_busy};
+      STATUS_ADDRESS: register_value = {20'b0, master_epoch, 2'b0, uncorrectable_sticky, restore_trimmed, sweep_active, restore_pending, fill_busy, table_busy};
       TABLE_INDEX_ADDRESS: register_value = 32'(table_index);
       TABLE_DATA_LOW_ADDRESS: register_value = table_data[31:0];
       TABLE_DATA_HIGH_ADDRESS: register_value = 32'(table_data[PAYLOAD_BITS-1:32]);
