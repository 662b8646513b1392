import unittest

import failover_cases
import failover_model as fm


class SecDed(unittest.TestCase):
    def test_columns(self):
        self.assertEqual(fm.COLUMNS[:6], (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15))
        self.assertEqual(fm.COLUMNS[55], 0xE0)

    def test_encode(self):
        self.assertEqual(fm.encode(0), 0)
        self.assertEqual(fm.encode(1), 0x07 << 56 | 1)
        self.assertEqual(fm.encode(0b11), 0x0C << 56 | 0b11)
        self.assertEqual(fm.encode(0xFF), 0x06 << 56 | 0xFF)
        self.assertEqual(fm.encode(1 << 55), 0xE0 << 56 | 1 << 55)

    def test_single_data_error(self):
        self.assertEqual(fm.decode(1 << 4), (fm.CORRECTED, 0))
        self.assertEqual(fm.decode(fm.encode(0xFF) ^ 1 << 7), (fm.CORRECTED, 0xFF))

    def test_check_bit_error(self):
        self.assertEqual(fm.decode(1 << 60), (fm.CORRECTED, 0))
        self.assertEqual(fm.decode(fm.encode(0xFF) ^ 1 << 63), (fm.CORRECTED, 0xFF))

    def test_double_error(self):
        self.assertEqual(fm.decode(0b11)[0], fm.UNCORRECTABLE)
        self.assertEqual(fm.decode(1 << 0 | 1 << 56)[0], fm.UNCORRECTABLE)

    def test_triple_error_is_taken_for_a_check_bit(self):
        # syndrome 0x07 ^ 0x0B ^ 0x0D = 0x01 has weight one
        self.assertEqual(fm.decode(0b111), (fm.CORRECTED, 0b111))


class Walker(unittest.TestCase):
    entry = fm.Entry(0x1111, 0x2222, 10, 20, True, True)

    def test_choice(self):
        word = fm.encode(self.entry.pack())
        everything = (1 << 1024) - 1
        self.assertEqual(fm.choose(word, everything, 1024)[:2], (0x1111, 0))
        self.assertEqual(fm.choose(word, everything & ~(1 << 10), 1024)[:2], (0x2222, 0))
        self.assertEqual(fm.choose(word, everything & ~(1 << 10 | 1 << 20), 1024)[:2], (0, 1))
        self.assertEqual(fm.choose(word ^ 0b11, everything, 1024)[:2], (0, 1))

    def test_pipe_zero_alone_differs(self):
        other = fm.encode(self.entry.pack() ^ 1 << 40)
        words = [other] + [fm.encode(self.entry.pack())] * 7
        good, statuses, repair = fm.vote(words)
        self.assertEqual((good, repair), (self.entry.pack(), True))
        self.assertEqual(statuses, [fm.CLEAN] * 8)

    def test_tie_goes_to_lowest_pipe(self):
        other = self.entry.pack() ^ 1 << 40
        words = [fm.encode(other)] * 4 + [fm.encode(self.entry.pack())] * 4
        self.assertEqual(fm.vote(words)[0], other)

    def test_no_readable_replica(self):
        words = [fm.encode(self.entry.pack()) ^ 0b11] * 8
        self.assertIsNone(fm.walker_decision(words, 0, 1024))

    def test_promotion(self):
        words = [fm.encode(self.entry.pack())] * 8
        live = ((1 << 1024) - 1) & ~(1 << 10)
        kind, payload = fm.walker_decision(words, live, 1024)
        self.assertEqual(kind, "promote")
        self.assertEqual(fm.Entry.unpack(payload), fm.Entry(0x2222, 0x2222, 20, 20, False, True))


class Events(unittest.TestCase):
    def test_abort_after_partial_clear(self):
        events = fm.EventPath(1024)
        self.assertEqual(events.beat(1 << 5, False), None)
        self.assertEqual(events.beat(0, True), "abort")
        for _ in range(3):
            events.beat(0, False)
        self.assertEqual(events.beat(0, True), "commit")
        self.assertTrue(events.live >> 5 & 1)
        self.assertEqual(events.framing_errors, 1)

    def test_restore_trimmed(self):
        events = fm.EventPath(1024)
        events.post_restore(0, 0b1111)
        self.assertEqual(events.beat(0b0010, False), None)
        self.assertTrue(events.restore_trimmed)
        self.assertEqual(events.restore.mask, 0b1101)


class UncorrectableSeen(unittest.TestCase):
    entry = fm.Entry(0x1111, 0x2222, 10, 20, True, True)

    def engine(self, inject_mask, pattern):
        engine = fm.Engine(1024)
        engine.write_entry(5, self.entry.pack(), inject_mask, pattern)
        return engine

    def seen(self, engine):
        data, slverr = engine.read(fm.STATUS)
        self.assertEqual(slverr, 0)
        return bool(data & fm.STATUS_UNCORRECTABLE_SEEN)

    def test_set_by_each_pipe_alone(self):
        for pipe in range(fm.PIPES):
            engine = self.engine(1 << pipe, 0b11)
            for other in range(fm.PIPES):
                if other != pipe:
                    engine.lookup(other, 5)
            self.assertFalse(self.seen(engine))
            self.assertEqual(engine.lookup(pipe, 5), (0, 1))
            self.assertTrue(self.seen(engine))
            self.assertEqual(engine.read(fm.ECC_UNCORRECTABLE + 8 * pipe), (1, 0))

    def test_corrected_result_leaves_it(self):
        engine = self.engine(0xFF, 0b1)
        for pipe in range(fm.PIPES):
            self.assertEqual(engine.lookup(pipe, 5), (0x1111, 0))
        self.assertFalse(self.seen(engine))
        self.assertEqual(engine.read(fm.ECC_CORRECTED + 8 * 7), (1, 0))

    def test_set_with_the_counter_saturated(self):
        engine = self.engine(0x01, 0b11)
        engine.counters[fm.ECC_UNCORRECTABLE] = 0xFFFF
        engine.lookup(0, 5)
        self.assertEqual(engine.read(fm.ECC_UNCORRECTABLE), (0xFFFF, 0))
        self.assertTrue(self.seen(engine))

    def trim(self, engine):
        engine.events.post_restore(engine.events.count, 0b1)
        engine.events.beat(0b1, False)

    def test_each_clear_leaves_the_other_bit(self):
        both = fm.STATUS_RESTORE_TRIMMED | fm.STATUS_UNCORRECTABLE_SEEN
        engine = self.engine(0x01, 0b11)
        engine.lookup(0, 5)
        self.trim(engine)
        self.assertEqual(engine.status() & both, both)
        self.assertEqual(engine.write(fm.STATUS, fm.STATUS_RESTORE_TRIMMED), 0)
        self.assertEqual(engine.status() & both, fm.STATUS_UNCORRECTABLE_SEEN)
        self.trim(engine)
        self.assertEqual(engine.write(fm.STATUS, fm.STATUS_UNCORRECTABLE_SEEN), 0)
        self.assertEqual(engine.status() & both, fm.STATUS_RESTORE_TRIMMED)

    def test_other_writes_leave_it(self):
        engine = self.engine(0x01, 0b11)
        engine.lookup(0, 5)
        for address in (fm.ECC_UNCORRECTABLE, fm.TABLE_INDEX, fm.CONTROL):
            engine.write(address, fm.STATUS_UNCORRECTABLE_SEEN)
        engine.read(fm.STATUS)
        self.assertTrue(self.seen(engine))

    def test_core_reset_clears_it(self):
        engine = self.engine(0x01, 0b11)
        engine.lookup(0, 5)
        engine.reset_registers()
        self.assertFalse(self.seen(engine))
        engine.lookup(0, 5)
        self.assertTrue(self.seen(engine))


class Coverage(unittest.TestCase):
    cases = failover_cases.coverage_entries(1536)

    def test_single_error_on_every_codeword_bit(self):
        singles = {pattern for _, _, mask, pattern in self.cases if mask == 0xFF}
        self.assertEqual(singles, {1 << bit for bit in range(64)})

    def test_every_row_bit_both_ways_in_every_bank(self):
        indices = {index for index, _, _, _ in self.cases}
        for bank in range(4):
            rows = {index >> 2 for index in indices if index & 3 == bank}
            for bit in range(8):
                self.assertTrue(any(row ^ 1 << bit in rows for row in rows))

    def test_every_offset_bit_both_ways_in_every_group(self):
        for role in ("primary_path", "backup_path"):
            paths = [getattr(entry, role) for _, entry, _, _ in self.cases]
            for group in range(1536 // 32):
                offsets = [path % 32 for path in paths if path // 32 == group]
                for bit in range(5):
                    self.assertEqual({offset >> bit & 1 for offset in offsets}, {0, 1})


if __name__ == "__main__":
    unittest.main()
