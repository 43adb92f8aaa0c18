#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ----------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dfc_model import (  # noqa: E402
    DfcModel, ModelError, log_fixed, event_word, mark_word, packet_word, table_address,
    OPERATION_REGISTER_WRITE, OPERATION_REGISTER_READ,
    OPERATION_TABLE_WRITE, OPERATION_TABLE_READ,
    REGISTER_TIME_GATE, REGISTER_POSITION_GATE, REGISTER_AGE_LIMIT,
    REGISTER_THRESHOLD, REGISTER_IDENTITY,
)


def load_sign_trees(model, left_score=-5, right_score=7):
    """Every decision on feature 7 against zero, so a walk ends at leaf 127 or 254."""
    for engine in range(model.engines):
        for node in range(127):
            model.packet(packet_word(OPERATION_TABLE_WRITE, table_address(engine, node),
                                     (7 << 16) | 0))
        for node in range(127, 256):
            model.packet(packet_word(OPERATION_TABLE_WRITE, table_address(engine, node), 0))
        model.packet(packet_word(OPERATION_TABLE_WRITE, table_address(engine, 127),
                                 left_score & 0xFFFF))
        model.packet(packet_word(OPERATION_TABLE_WRITE, table_address(engine, 254),
                                 right_score & 0xFFFF))


def write_register(model, index, value):
    model.normal_word(packet_word(OPERATION_REGISTER_WRITE, index, value))


class LogarithmTest(unittest.TestCase):

    def test_hand_values(self):
        # 3 = 1.1000b, so p = 1 and m = 8; 1023 has p = 9 and m = 15
        cases = {0: 0, 1: 0, 2: 256, 3: 406, 5: 594, 16: 1024, 17: 1046,
                 1023: 2548, 4095: 3060}
        for value, expected in cases.items():
            self.assertEqual(log_fixed(value), expected, "L(%d)" % value)


class PairingTest(unittest.TestCase):

    def setUp(self):
        self.model = DfcModel(engines=2)
        load_sign_trees(self.model)
        write_register(self.model, REGISTER_TIME_GATE, 100)
        write_register(self.model, REGISTER_POSITION_GATE, 16)

    def test_tie_goes_to_lowest_slot(self):
        # Both obliques lie at distance 10 + 5 from the normal event
        model = self.model
        model.oblique_word(event_word(1000, 500, (100, 100, 100)))
        model.oblique_word(event_word(1020, 510, (400, 400, 400)))
        model.normal_word(event_word(1010, 505, (200, 200, 200)))
        scan = model.scans[-1]
        self.assertEqual((scan.slot, scan.distance, scan.ties), (0, 15, 2))

        # The winner has the smaller sum, so feature 7 is positive: leaf 254
        # in both engines, score 14, particle against threshold 0
        time_bits = 1010 & 0x1FF
        self.assertEqual(model.results[-1], (1 << 30) | (1 << 29) | (time_bits << 20) | 14)

    def test_tie_across_ring_wrap(self):
        model = self.model
        model.ring = 63
        model.oblique_word(event_word(1000, 500, (100, 100, 100)))
        model.oblique_word(event_word(1020, 510, (400, 400, 400)))
        model.normal_word(event_word(1010, 505, (200, 200, 200)))
        self.assertEqual(model.scans[-1].slot, 0)

    def test_candidate_not_consumed(self):
        model = self.model
        model.oblique_word(event_word(2000, 100, (50, 60, 70)))
        for shift in (0, 30, 60):
            model.normal_word(event_word(2000 + shift, 102, (10, 10, 10)))
        self.assertEqual([scan.slot for scan in model.scans], [0, 0, 0])

    def test_unpaired_event(self):
        # Position difference 17 is one beyond the gate; feature 7 is then
        # L(30) - L(0) > 0, so the walk still ends at leaf 254
        model = self.model
        model.oblique_word(event_word(3000, 100, (50, 60, 70)))
        model.normal_word(event_word(3000, 117, (10, 10, 10)))
        self.assertFalse(model.scans[-1].paired)
        self.assertEqual(model.results[-1] >> 30, 0)


class DelayLineTest(unittest.TestCase):

    def test_forced_release(self):
        # The 512th entry fills the line. Releases into the 64 empty slots
        # keep it full, and the 65th overwrites slot 0 and frees one entry.
        model = DfcModel()
        for index in range(512):
            model.oblique_word(event_word(10 * index, 0, (1, 1, 1)))
        self.assertEqual(model.forced_releases, 65)
        self.assertEqual(len(model.delay_line), 447)
        self.assertEqual(model.in_use(), 511)
        model.oblique_word(event_word(6000, 0, (1, 1, 1)))
        self.assertEqual(model.forced_releases, 66)

    def test_no_release_before_full(self):
        model = DfcModel()
        for index in range(511):
            model.oblique_word(event_word(10 * index, 0, (1, 1, 1)))
        self.assertEqual(model.forced_releases, 0)
        self.assertEqual(model.ring, 0)

    def test_window_clear_after_freed_head(self):
        model = DfcModel(engines=1)
        load_sign_trees(model)
        write_register(model, REGISTER_TIME_GATE, 20)
        model.oblique_word(event_word(100, 40, (5, 5, 5)))
        model.normal_word(event_word(100, 40, (5, 5, 5)))
        self.assertEqual(model.scans[-1].slot, 0)

        # The head at 150 is older than 1000 - 20, so it is freed and the
        # window is cleared before the event at 1000 is released to slot 1
        model.oblique_word(event_word(150, 40, (5, 5, 5)))
        model.oblique_word(event_word(1000, 40, (5, 5, 5)))
        model.normal_word(event_word(1000, 40, (5, 5, 5)))
        self.assertEqual(model.window_clears, 1)
        self.assertIsNone(model.window[0])
        self.assertIsNotNone(model.window[1])
        self.assertEqual(model.scans[-1].slot, 1)

    def test_aged_slot_cleared_by_marks(self):
        # A slot exactly one wrap old would alias to dt = 0 if it were kept
        model = DfcModel(engines=1)
        load_sign_trees(model)
        model.oblique_word(event_word(500, 40, (5, 5, 5)))
        model.normal_word(event_word(500, 40, (5, 5, 5)))
        for step in range(1, 17):
            model.normal_word(mark_word(500 + step * 65536))
        self.assertTrue(all(slot is None for slot in model.window))
        model.normal_word(event_word(500, 40, (5, 5, 5)))
        self.assertFalse(model.scans[-1].paired)


class PacketTest(unittest.TestCase):

    def test_readback_words(self):
        model = DfcModel()
        load_sign_trees(model)
        model.normal_word(packet_word(OPERATION_REGISTER_READ, REGISTER_IDENTITY))
        model.normal_word(packet_word(OPERATION_REGISTER_WRITE, REGISTER_AGE_LIMIT, 500000))
        model.normal_word(packet_word(OPERATION_REGISTER_READ, 0xA50 | REGISTER_AGE_LIMIT))
        model.normal_word(packet_word(OPERATION_TABLE_WRITE, table_address(1, 5), 0xFFF9ABCD))
        model.normal_word(packet_word(OPERATION_TABLE_READ, table_address(1, 5)))
        model.normal_word(packet_word(OPERATION_TABLE_READ, table_address(9, 5)))
        model.normal_word(packet_word(OPERATION_REGISTER_READ, 9))
        self.assertEqual(model.results, [
            0x8068DFC1,
            0x80000000 | (0x253 << 20) | 0x3FFFF,
            0xC0000000 | (0x105 << 20) | 0x9ABCD,
            0xC0000000 | (0x105 << 20),
            0x80000000 | (9 << 20),
        ])

    def test_threshold_is_signed(self):
        # Score -5 reads as 0xFFFFB, which an unsigned compare would pass
        model = DfcModel(engines=1)
        load_sign_trees(model, left_score=-5, right_score=-5)
        write_register(model, REGISTER_THRESHOLD, 3)
        model.normal_word(event_word(10, 0, (0, 0, 0)))
        self.assertEqual(model.results[-1] & 0xFFFFF, (-5) & 0xFFFFF)
        self.assertEqual((model.results[-1] >> 29) & 1, 0)


class CapacityTest(unittest.TestCase):

    def test_forced_release_at_1024(self):
        # As at 512: 64 releases into empty slots keep the line full, and
        # the 65th overwrites slot 0 and gives its entry back
        model = DfcModel(capacity=1024)
        for index in range(1023):
            model.oblique_word(event_word(10 * index, 0, (1, 1, 1)))
        self.assertEqual(model.forced_releases, 0)
        model.oblique_word(event_word(10230, 0, (1, 1, 1)))
        self.assertEqual(model.forced_releases, 65)
        self.assertEqual(len(model.delay_line), 959)
        self.assertEqual(model.in_use(), 1023)

    def test_capacity_register(self):
        model = DfcModel(engines=10, capacity=1024, identity=0xDFC1, capacity_register=8)
        model.normal_word(packet_word(OPERATION_REGISTER_WRITE, 8, 5))
        for index in (REGISTER_IDENTITY, 8, 7):
            model.normal_word(packet_word(OPERATION_REGISTER_READ, index))
        self.assertEqual(model.results, [0x806ADFC1, 0x80800400, 0x80700000])

        # The block leaves index 8 unassigned
        block = DfcModel(engines=10, identity=0xDFD1)
        for index in (REGISTER_IDENTITY, 8):
            block.normal_word(packet_word(OPERATION_REGISTER_READ, index))
        self.assertEqual(block.results, [0x806ADFD1, 0x80800000])

    def test_parameter_limits(self):
        for settings in ({"capacity": 64}, {"identity": 0x1DFC1}, {"capacity_register": 6}):
            with self.assertRaises(ModelError):
                DfcModel(**settings)


if __name__ == "__main__":
    unittest.main()
