# ============================================================================
# test_adapter.py : partition round trips, status and vectors
# ============================================================================
import random
import tempfile
import unittest
from pathlib import Path

import gen_vectors
from dpoa_model import BUFFER_WORDS, Adapter, mtp_header, slot_owner, slot_word
from lane import ReceiveError, receive


class Bench:
    """Drives one adapter at its pins and keeps the lane outputs."""

    def __init__(self, streams=4):
        self.adapter = Adapter(streams)
        self.lanes = []
        self.freed = []

    def step(self, **pins):
        self.adapter.step(**pins)
        self.lanes.append((self.adapter.lane_valid, self.adapter.lane_sym))
        self.freed.append(self.adapter.crd_free)

    def configure(self, table):
        for stream, word in enumerate(table):
            self.step(cfg_valid=True, cfg_addr=stream, cfg_data=word)
        self.step(cfg_apply=True)

    def read(self, address):
        self.step(sts_addr=address)
        self.step(sts_addr=address)
        return self.adapter.sts_data


def stream_words(mtps, streams=4):
    """Non-zero words of every stream in slot order, and the words of unowned slots."""
    words = [[] for _ in range(streams)]
    unowned = []
    for mtp in mtps:
        table = [slot_word(start, count) for start, count in mtp.table]
        for slot in range(1, 64):
            owner = slot_owner(table, slot, streams)
            if owner is None:
                unowned.append(mtp.words[slot])
            elif mtp.words[slot]:
                words[owner].append(mtp.words[slot])
    return words, unowned


# ----------------------------------------------------------------------------
# Round trips through the receiver
# ----------------------------------------------------------------------------
class RoundTrip(unittest.TestCase):
    TABLES = [
        [slot_word(1, 63, 127), 0, 0, 0],
        [slot_word(1, 20, 40), slot_word(21, 10), slot_word(40, 24), 0],
        [slot_word(50, 14), slot_word(1, 5), slot_word(6, 30), slot_word(36, 14)],
    ]

    def test_random_words_across_table_changes(self):
        rng = random.Random(11)
        bench = Bench()
        sent = [[] for _ in range(4)]
        changes = []
        for table in self.TABLES:
            bench.configure(table)
            changes.append(len(bench.lanes))
            for _ in range(700):
                stream = rng.randrange(4)
                if rng.random() < 0.5 and len(bench.adapter.buffers[stream]) < 120:
                    word = rng.getrandbits(128) | 1
                    sent[stream].append(word)
                    bench.step(in_valid=True, in_stream=stream, in_data=word)
                else:
                    bench.step()
                if not bench.adapter.pending:
                    self.assertEqual(bench.adapter.active, table)
        while any(bench.adapter.buffers):
            bench.step()
        for _ in range(500):
            bench.step()

        mtps = receive(bench.lanes)
        self.assertGreater(len(mtps), 16)
        self.assertEqual([mtp.sequence for mtp in mtps], list(range(len(mtps))))
        tables = [[(start, count) for start, count, in mtp.table] for mtp in mtps]
        expected = [[(word & 0x3F, word >> 8 & 0x3F) for word in table] for table in self.TABLES]
        seen = [table for index, table in enumerate(tables) if index == 0 or table != tables[index - 1]]
        self.assertEqual(seen, [[(0, 0)] * 4] + expected)
        for mtp in mtps:
            table = [slot_word(start, count) for start, count in mtp.table]
            self.assertEqual(mtp.words[0], mtp_header(mtp.sequence, table))

        words, unowned = stream_words(mtps)
        self.assertFalse(any(unowned))
        for stream in range(4):
            self.assertTrue(words[stream], "stream %d sent nothing" % stream)
            self.assertEqual(words[stream], sent[stream])

    def test_receiver_rejects_damage(self):
        bench = Bench()
        for _ in range(500):
            bench.step()
        self.assertEqual(len(receive(bench.lanes)), 3)
        for index, flip in ((40, 1 << 3), (300, 1 << 77)):
            damaged = list(bench.lanes)
            valid, symbols = damaged[index]
            damaged[index] = (valid, symbols ^ flip)
            with self.assertRaises(ReceiveError):
                receive(damaged)


# ----------------------------------------------------------------------------
# Pins, status and stickies
# ----------------------------------------------------------------------------
class Status(unittest.TestCase):
    def test_status_two_cycles_after_address(self):
        bench = Bench()
        bench.configure([slot_word(1, 10, 2), 0, 0, slot_word(20, 3)])
        for _ in range(200):
            bench.step()
        bench.step(sts_addr=0x0C)
        self.assertNotEqual(bench.adapter.sts_data, slot_word(20, 3))
        bench.step(sts_addr=0x08)
        self.assertEqual(bench.adapter.sts_data, slot_word(20, 3))
        bench.step()
        self.assertEqual(bench.adapter.sts_data & 0xFFFF, 0)
        self.assertEqual(bench.adapter.sts_data >> 16, bench.adapter.sequence)

    def test_crd_free_in_cycle_after_take(self):
        bench = Bench()
        bench.configure([slot_word(1, 63), 0, 0, 0])
        for _ in range(200):
            bench.step()
        bench.step(in_valid=True, in_stream=0, in_data=5)
        takes = []
        for _ in range(6):
            bench.step()
            step = bench.adapter.last_step
            takes.append(step.take and step.slot != 0)
        leave = takes.index(True)
        pulses = bench.freed[-6:]
        self.assertEqual(pulses, [1 if index == leave else 0 for index in range(6)])

    def test_overflow_rate_high_and_clear(self):
        bench = Bench()
        bench.configure([0, slot_word(1, 1, 10), 0, 0])
        for _ in range(10):
            bench.step()
        for index in range(BUFFER_WORDS + 6):
            bench.step(in_valid=True, in_stream=1, in_data=index + 1)
        for _ in range(130):
            bench.step()
        status = bench.read(1)
        self.assertTrue(status >> 8 & 1, "overflow")
        self.assertTrue(status >> 9 & 1, "rate_high")
        self.assertEqual(status >> 16, 2)
        pulses = sum(pulse >> 1 & 1 for pulse in bench.freed)
        self.assertEqual(pulses, BUFFER_WORDS + 6 - (status & 0xFF))

        bench.step(cfg_valid=True, cfg_addr=0x3F, cfg_data=0b0001)
        self.assertEqual(bench.read(1) >> 8 & 3, 3)
        bench.step(cfg_valid=True, cfg_addr=0x3F, cfg_data=0b0010)
        self.assertEqual(bench.read(1) >> 8 & 1, 0)

    def test_overflow_set_wins_over_clear(self):
        bench = Bench()
        bench.configure([0, slot_word(1, 1), 0, 0])
        # Full buffer with its slot at least two takes away
        index = 0
        while len(bench.adapter.buffers[1]) < BUFFER_WORDS or not 3 <= bench.adapter.control.slot <= 60:
            if len(bench.adapter.buffers[1]) < BUFFER_WORDS:
                index += 1
                bench.step(in_valid=True, in_stream=1, in_data=index)
            else:
                bench.step()
        self.assertFalse(bench.adapter.overflow[1])
        bench.step(in_valid=True, in_stream=1, in_data=index + 1,
                   cfg_valid=True, cfg_addr=0x3F, cfg_data=0b1111)
        bench.step()
        self.assertEqual(len(bench.adapter.buffers[1]), BUFFER_WORDS)
        self.assertTrue(bench.adapter.overflow[1])
        bench.step(cfg_valid=True, cfg_addr=0x3F, cfg_data=0b0010)
        bench.step()
        self.assertFalse(bench.adapter.overflow[1])

    def test_sequence_advances_at_slot_63(self):
        bench = Bench()
        sequence = 0
        for _ in range(600):
            bench.step()
            step = bench.adapter.last_step
            if step.take and step.slot == 63:
                sequence += 1
            self.assertEqual(bench.adapter.sequence, sequence)
        self.assertEqual(sequence, 4)

    def test_pending_until_slot_63(self):
        bench = Bench()
        for _ in range(50):
            bench.step()
        bench.configure([slot_word(1, 63), 0, 0, 0])
        bench.step()
        self.assertTrue(bench.adapter.pending)
        while bench.adapter.pending:
            self.assertEqual(bench.adapter.active[0], 0)
            bench.step()
        step = bench.adapter.last_step
        self.assertEqual((step.take, step.slot), (True, 63))
        self.assertEqual(bench.read(9), slot_word(1, 63))


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------
class Vectors(unittest.TestCase):
    def test_committed_vectors_match_model(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_vectors.write(Path(scratch))
            self.assertEqual(gen_vectors.differences(Path(scratch)), [])

    def test_idle_vectors_decode(self):
        lines = [line for line in gen_vectors.idle_lanes() if not line.startswith("//")]
        cycles = [(int(line, 16) >> 80, int(line, 16) & ((1 << 80) - 1)) for line in lines]
        mtps = receive(cycles)
        self.assertEqual(len(mtps), 18)
        self.assertFalse(any(word for mtp in mtps for word in mtp.words[1:]))


if __name__ == "__main__":
    unittest.main()
