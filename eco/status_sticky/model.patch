--- a/model/failover_model.py
+++ b/model/failover_model.py
@@ -232,6 +232,7 @@
 STATUS_RESTORE_PENDING = 1 << 2
 STATUS_SWEEP_ACTIVE = 1 << 3
 STATUS_RESTORE_TRIMMED = 1 << 4
+STATUS_UNCORRECTABLE_SEEN = 1 << 5
 
 RW_MASKS = {
     CONTROL: 0x3, TABLE_INDEX: 0x3FF, TABLE_DATA_LO: 0xFFFFFFFF, TABLE_DATA_HI: 0xFFFFFF,
@@ -269,6 +270,7 @@
     events: EventPath = None
     registers: dict = None
     counters: dict = None
+    uncorrectable_seen: bool = False
     last_read: tuple = (0, 0)
 
     def __post_init__(self):
@@ -280,6 +282,7 @@
         self.registers = {address: 0 for address in RW_MASKS}
         self.registers[CONTROL] = 1
         self.counters = {address: 0 for address in counter_addresses()}
+        self.uncorrectable_seen = False
         self.last_read = (0, 0)
 
     # table operations
@@ -312,11 +315,15 @@
 
     def lookup(self, pipe, index):
         adjacency, no_live, status = choose(self.table[index][pipe], self.events.live, self.paths)
+        self.count_result(pipe, status)
+        return adjacency, no_live
+
+    def count_result(self, pipe, status):
         if status == CORRECTED:
             self.counters[ECC_CORRECTED + 8 * pipe] += 1
         elif status == UNCORRECTABLE:
             self.counters[ECC_UNCORRECTABLE + 8 * pipe] += 1
-        return adjacency, no_live
+            self.uncorrectable_seen = True
 
     def beat(self, mask, last):
         outcome = self.events.beat(mask, last)
@@ -330,6 +337,8 @@
             value |= STATUS_RESTORE_PENDING
         if self.events.restore_trimmed:
             value |= STATUS_RESTORE_TRIMMED
+        if self.uncorrectable_seen:
+            value |= STATUS_UNCORRECTABLE_SEEN
         return value
 
     def read(self, address):
@@ -378,6 +387,8 @@
         elif address == STATUS:
             if data & STATUS_RESTORE_TRIMMED:
                 self.events.restore_trimmed = False
+            if data & STATUS_UNCORRECTABLE_SEEN:
+                self.uncorrectable_seen = False
         elif address in self.counters:
             self.counters[address] = 0
         elif address == TABLE_COMMAND:
--- a/model/failover_cases.py
+++ b/model/failover_cases.py
@@ -250,10 +250,7 @@
                 if codeword is None:
                     raise ValueError(f"{program.name} line {line}: entry {index} never written")
                 adjacency, no_live, status = fm.choose(codeword, live, program.paths)
-                if status == fm.CORRECTED:
-                    engine.counters[fm.ECC_CORRECTED + 8 * pipe] += 1
-                elif status == fm.UNCORRECTABLE:
-                    engine.counters[fm.ECC_UNCORRECTABLE + 8 * pipe] += 1
+                engine.count_result(pipe, status)
                 care = 1
                 if unsure_after is not None and line >= unsure_after:
                     others = []
--- a/model/test_failover_model.py
+++ b/model/test_failover_model.py
@@ -87,6 +87,77 @@
         self.assertEqual(events.restore.mask, 0b1101)
 
 
+class UncorrectableSeen(unittest.TestCase):
+    entry = fm.Entry(0x1111, 0x2222, 10, 20, True, True)
+
+    def engine(self, inject_mask, pattern):
+        engine = fm.Engine(1024)
+        engine.write_entry(5, self.entry.pack(), inject_mask, pattern)
+        return engine
+
+    def seen(self, engine):
+        data, slverr = engine.read(fm.STATUS)
+        self.assertEqual(slverr, 0)
+        return bool(data & fm.STATUS_UNCORRECTABLE_SEEN)
+
+    def test_set_by_each_pipe_alone(self):
+        for pipe in range(fm.PIPES):
+            engine = self.engine(1 << pipe, 0b11)
+            for other in range(fm.PIPES):
+                if other != pipe:
+                    engine.lookup(other, 5)
+            self.assertFalse(self.seen(engine))
+            self.assertEqual(engine.lookup(pipe, 5), (0, 1))
+            self.assertTrue(self.seen(engine))
+            self.assertEqual(engine.read(fm.ECC_UNCORRECTABLE + 8 * pipe), (1, 0))
+
+    def test_corrected_result_leaves_it(self):
+        engine = self.engine(0xFF, 0b1)
+        for pipe in range(fm.PIPES):
+            self.assertEqual(engine.lookup(pipe, 5), (0x1111, 0))
+        self.assertFalse(self.seen(engine))
+        self.assertEqual(engine.read(fm.ECC_CORRECTED + 8 * 7), (1, 0))
+
+    def test_set_with_the_counter_saturated(self):
+        engine = self.engine(0x01, 0b11)
+        engine.counters[fm.ECC_UNCORRECTABLE] = 0xFFFF
+        engine.lookup(0, 5)
+        self.assertEqual(engine.read(fm.ECC_UNCORRECTABLE), (0xFFFF, 0))
+        self.assertTrue(self.seen(engine))
+
+    def trim(self, engine):
+        engine.events.post_restore(engine.events.count, 0b1)
+        engine.events.beat(0b1, False)
+
+    def test_each_clear_leaves_the_other_bit(self):
+        both = fm.STATUS_RESTORE_TRIMMED | fm.STATUS_UNCORRECTABLE_SEEN
+        engine = self.engine(0x01, 0b11)
+        engine.lookup(0, 5)
+        self.trim(engine)
+        self.assertEqual(engine.status() & both, both)
+        self.assertEqual(engine.write(fm.STATUS, fm.STATUS_RESTORE_TRIMMED), 0)
+        self.assertEqual(engine.status() & both, fm.STATUS_UNCORRECTABLE_SEEN)
+        self.trim(engine)
+        self.assertEqual(engine.write(fm.STATUS, fm.STATUS_UNCORRECTABLE_SEEN), 0)
+        self.assertEqual(engine.status() & both, fm.STATUS_RESTORE_TRIMMED)
+
+    def test_other_writes_leave_it(self):
+        engine = self.engine(0x01, 0b11)
+        engine.lookup(0, 5)
+        for address in (fm.ECC_UNCORRECTABLE, fm.TABLE_INDEX, fm.CONTROL):
+            engine.write(address, fm.STATUS_UNCORRECTABLE_SEEN)
+        engine.read(fm.STATUS)
+        self.assertTrue(self.seen(engine))
+
+    def test_core_reset_clears_it(self):
+        engine = self.engine(0x01, 0b11)
+        engine.lookup(0, 5)
+        engine.reset_registers()
+        self.assertFalse(self.seen(engine))
+        engine.lookup(0, 5)
+        self.assertTrue(self.seen(engine))
+
+
 class Coverage(unittest.TestCase):
     cases = failover_cases.coverage_entries(1536)
 
