--- a/tb/failover_tb_pkg.sv
+++ b/tb/failover_tb_pkg.sv
@@ -53,6 +53,7 @@
   localparam int RESTORE_PENDING = 2;
   localparam int SWEEP_ACTIVE = 3;
   localparam int RESTORE_TRIMMED = 4;
+  localparam int UNCORRECTABLE_SEEN = 5;
 
   typedef struct packed {
     logic unknown;
@@ -206,6 +207,15 @@
     int read_variants = 0;
     int ecc_low [PIPES][2];
     int ecc_high [PIPES][2];
+
+    // STATUS.uncorrectable_seen: a result at or after may_from can have set it, and the first
+    // certain one after must_after sets it for every read that starts later
+    longint uncorrectable_possible = -1;
+    longint uncorrectable_unknown = -1;
+    longint uncorrectable_certain = NEVER;
+    longint uncorrectable_may_from = 0;
+    longint uncorrectable_must_after = 0;
+
     int event_latency_max = -1;
     int event_latency_measured = 0;
 
@@ -696,6 +706,7 @@
           ecc_high[pipe][kind] += possible;
         end
       end
+      uncorrectable_result(pipe, entry);
 
       // liveness: every pipe in one cycle on one version, and never back
       cycle_versions &= version_ok;
@@ -734,6 +745,47 @@
       end
     endfunction
 
+    function void uncorrectable_result(input int pipe, input int entry);
+      bit possible;
+      bit certain;
+      possible = 0;
+      certain = 1;
+      for (int index = 0; index < state_count[entry]; index++) begin
+        if (states[entry][index].unknown) begin
+          uncorrectable_unknown = now;
+        end
+        if (states[entry][index].unknown || states[entry][index].status[pipe] == STATUS_UNCORRECTABLE) begin
+          possible = 1;
+        end
+        if (states[entry][index].unknown || states[entry][index].status[pipe] != STATUS_UNCORRECTABLE) begin
+          certain = 0;
+        end
+      end
+      if (possible) begin
+        uncorrectable_possible = now;
+      end
+      if (certain && now > uncorrectable_must_after && uncorrectable_certain == NEVER) begin
+        uncorrectable_certain = now;
+      end
+    endfunction
+
+    function bit uncorrectable_may_be_unknown();
+      return uncorrectable_unknown >= uncorrectable_may_from;
+    endfunction
+
+    // a clear between start_edge and now; pulses a few cycles before it may still land after it
+    function void uncorrectable_clear(input longint start_edge);
+      uncorrectable_may_from = start_edge - 8;
+      uncorrectable_must_after = now;
+      uncorrectable_certain = NEVER;
+    endfunction
+
+    // a clearing write that a reset cut off was carried out once or not at all
+    function void uncorrectable_unsure();
+      uncorrectable_must_after = now;
+      uncorrectable_certain = NEVER;
+    endfunction
+
     // event model
 
     restore_state_t restore_state = RESTORE_IDLE;
@@ -862,6 +914,9 @@
         ecc_low[pipe] = '{0, 0};
         ecc_high[pipe] = '{0, 0};
       end
+      uncorrectable_may_from = now + 12;
+      uncorrectable_must_after = now + 12;
+      uncorrectable_certain = NEVER;
       reset_registers();
     endfunction
     function bit is_mapped(input logic [11:0] address);
@@ -935,6 +990,9 @@
           if (data[RESTORE_TRIMMED]) begin
             restore_trimmed = 0;
           end
+          if (data[UNCORRECTABLE_SEEN]) begin
+            uncorrectable_clear(start_edge);
+          end
         end
         TABLE_COMMAND: begin
           if (data[0]) begin
@@ -1079,7 +1137,13 @@
         if (data[RESTORE_PENDING] && restore_state == RESTORE_IDLE && start_edge > restore_command_end + 16) begin
           fail("STATUS restore_pending with no restore command");
         end
-        if (data[31:12] != 0 || data[7:5] != 0) begin
+        if (data[UNCORRECTABLE_SEEN] && uncorrectable_possible < uncorrectable_may_from) begin
+          fail("STATUS uncorrectable_seen set with no uncorrectable result since its clear");
+        end
+        if (!data[UNCORRECTABLE_SEEN] && uncorrectable_certain < start_edge) begin
+          fail($sformatf("STATUS uncorrectable_seen clear after an uncorrectable result at %0d", uncorrectable_certain));
+        end
+        if (data[31:12] != 0 || data[7:6] != 0) begin
           fail($sformatf("STATUS reserved bits set: %08h", data));
         end
       end else if (address == TABLE_RDATA_LO || address == TABLE_RDATA_HI || address == TABLE_RSTATUS) begin
--- a/tb/failover_tb.sv
+++ b/tb/failover_tb.sv
@@ -635,6 +635,7 @@
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit slverr, output bit completed);
     int waits;
+    logic [31:0] known;
     completed = 0;
     read_data = '0;
     slverr = 0;
@@ -691,7 +692,13 @@
     if (completed && slverr && read_data !== 32'h0 && !write) begin
       fail($sformatf("APB error response to %03h with prdata %08h", address, read_data));
     end
-    if (completed && (^read_data === 1'bx || ^slverr === 1'bx)) begin
+    // A lookup of an entry that was never written leaves uncorrectable_seen unknown in a
+    // four-state simulation, until the next clear or core reset.
+    known = read_data;
+    if (!write && address == STATUS && model.uncorrectable_may_be_unknown()) begin
+      known[UNCORRECTABLE_SEEN] = 1'b0;
+    end
+    if (completed && (^known === 1'bx || ^slverr === 1'bx)) begin
       fail($sformatf("APB response to %03h is unknown", address));
     end
   endtask
@@ -728,6 +735,9 @@
     end
     apb_access(1, address, data, read_data, slverr, completed);
     start_edge = apb_start_edge;
+    if (address == STATUS && data[UNCORRECTABLE_SEEN] && (!completed || slverr)) begin
+      model.uncorrectable_unsure();
+    end
     if (!completed) begin
       if (address == RESTORE_COMMAND && model.restore_state == RESTORE_FLIGHT) begin
         model.bench_error("a restore command was cut off by a reset");
@@ -1073,6 +1083,11 @@
         0: break;
         1: apb_write(address, data, slverr);
         2: begin
+          // The programs read STATUS bit 5 as a reserved bit, as it was before release 1.2, so
+          // the reference model alone judges it.
+          if (address == STATUS) begin
+            mask[UNCORRECTABLE_SEEN] = 1'b0;
+          end
           if (slverr) begin
             apb_read(address, value);
           end else begin
@@ -1894,6 +1909,124 @@
     wait_cycles(8);
   endtask
 
+  // STATUS.uncorrectable_seen from the APB ports
+  localparam logic [31:0] SEEN = 32'h1 << UNCORRECTABLE_SEEN;
+  localparam logic [31:0] TRIMMED = 32'h1 << RESTORE_TRIMMED;
+
+  task automatic run_uncorrectable_status();
+    logic [31:0] value;
+    max_cycles = 60000;
+    apb_write(CONTROL, 0);
+    apb_read_expect(STATUS, 32'h0, SEEN);
+
+    // entry 0 clean, entry 8 corrected in every pipe, entry 16 + p uncorrectable in pipe p alone
+    table_write(0, make_entry(16'h0A0A, 16'h0B0B, 3, 4, 1, 1));
+    table_write(8, make_entry(16'h0C0C, 16'h0D0D, 5, 6, 1, 1), 8'hFF, 64'h1);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      table_write(16 + pipe, make_entry(16'h1000 + pipe, 16'h2000 + pipe, 7, 8, 1, 1), 8'h1 << pipe, 64'h3);
+    end
+
+    $display("phase: each pipe in turn at cycle %0d", cycle);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      look_up(0, 4);
+      look_up(8, 6);
+      apb_read_expect(STATUS, 32'h0, SEEN);
+      apb_read(ECC_CORRECTED + 8 * pipe, value);
+      look_up(16 + pipe, 4);
+      apb_read_expect(STATUS, SEEN, SEEN);
+      apb_read(ECC_UNCORRECTABLE + 8 * pipe, value);
+      apb_read_expect(STATUS, SEEN, SEEN);
+      apb_write(STATUS, TRIMMED);
+      apb_read_expect(STATUS, SEEN, SEEN);
+      apb_write(STATUS, SEEN);
+      apb_read_expect(STATUS, 32'h0, SEEN);
+    end
+
+    // only a STATUS write with bit 5 clears it, not a read with apb_pwdata bit 5
+    $display("phase: writes that leave the bit at cycle %0d", cycle);
+    look_up(16 + 2, 4);
+    apb_write(STATUS, ~SEEN);
+    apb_write(TABLE_INDEX, SEEN);
+    apb_write(INJECT_PATTERN_LO, 32'hFFFF_FFFF);
+    apb_write(ECC_UNCORRECTABLE + 8 * 2, SEEN);
+    apb_access(0, STATUS, SEEN, value, slverr_seen, completed_seen);
+    if (!completed_seen || slverr_seen || !value[UNCORRECTABLE_SEEN]) begin
+      fail($sformatf("STATUS read with apb_pwdata bit 5: completed %b slverr %b prdata %08h",
+                     completed_seen, slverr_seen, value));
+    end
+    apb_read_expect(STATUS, SEEN, SEEN);
+    apb_write(INJECT_PATTERN_LO, 0);
+
+    // a clear among uncorrectable results: those after it set the bit again
+    $display("phase: a clear under uncorrectable results at cycle %0d", cycle);
+    fork
+      look_up(16 + 5, 160);
+      begin
+        wait_cycles(20);
+        apb_write(STATUS, SEEN);
+      end
+    join
+    apb_read_expect(STATUS, SEEN, SEEN);
+
+    // each clear leaves the other bit
+    $display("phase: restore_trimmed beside it at cycle %0d", cycle);
+    trimmed_restore(BEAT_BITS + 5);
+    apb_read_expect(STATUS, SEEN | TRIMMED, SEEN | TRIMMED);
+    apb_write(STATUS, SEEN);
+    apb_read_expect(STATUS, TRIMMED, SEEN | TRIMMED);
+    look_up(16 + 6, 4);
+    apb_write(STATUS, TRIMMED);
+    apb_read_expect(STATUS, SEEN, SEEN | TRIMMED);
+
+    $display("phase: APB reset at cycle %0d", cycle);
+    apb_reset_idle(4);
+    apb_read_retry(STATUS, value);
+    if (!value[UNCORRECTABLE_SEEN]) begin
+      fail($sformatf("STATUS reads %08h after an APB reset, uncorrectable_seen lost", value));
+    end
+
+    $display("phase: core reset at cycle %0d", cycle);
+    core_reset_pulse(20 * period_ns);
+    wait_core_ready();
+    apb_read_retry(STATUS, value);
+    if (value[UNCORRECTABLE_SEEN]) begin
+      fail($sformatf("STATUS reads %08h after a core reset, uncorrectable_seen kept", value));
+    end
+    look_up(8, 6);
+    apb_read_expect(STATUS, 32'h0, SEEN);
+    look_up(16 + 7, 4);
+    apb_read_expect(STATUS, SEEN, SEEN);
+  endtask
+
+  // lookups of one entry in every pipe, then the results drain
+  task automatic look_up(input int index, input int cycles);
+    lookup_list = '{index};
+    lookup_mode = LOOKUP_SPREAD;
+    wait_cycles(cycles);
+    lookup_mode = LOOKUP_OFF;
+    wait_cycles(12);
+  endtask
+
+  // a restore of one path, trimmed by a beat of the event that is open when it is posted
+  task automatic trimmed_restore(input int path);
+    int segment;
+    segment = path / BEAT_BITS;
+    apb_write(RESTORE_SEGMENT, segment);
+    apb_write(RESTORE_MASK + 4 * ((path % BEAT_BITS) / 32), 32'h1 << (path % 32));
+    event_mode = EVENTS_SCHEDULED;
+    scheduled_beats.push_back('{cycle + 4, '0, 1'b0});
+    wait (scheduled_beats.size() == 0);
+    apb_write(RESTORE_COMMAND, 1);
+    for (int beat = 1; beat < BEATS; beat++) begin
+      scheduled_beats.push_back('{cycle + 2 + beat, beat == segment ? BEAT_BITS'(1) << (path % BEAT_BITS) : '0,
+                                  beat == BEATS - 1});
+    end
+    wait (scheduled_beats.size() == 0);
+    wait_cycles(2);
+    event_mode = EVENTS_OFF;
+    apb_poll(STATUS, 32'h4, 32'h0);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "virus_workload";
@@ -1907,6 +2040,7 @@
       "apb_reset": run_apb_reset();
       "walker": run_walker();
       "liveness_reads": run_liveness_reads();
+      "uncorrectable_status": run_uncorrectable_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/designs/failover_top.json
+++ b/designs/failover_top.json
@@ -71,7 +71,8 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=walker",
-      "+test=liveness_reads"
+      "+test=liveness_reads",
+      "+test=uncorrectable_status"
     ]
   },
   "spec": "doc/spec.rst",
