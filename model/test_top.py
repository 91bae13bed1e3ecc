# ============================================================================
# test_top.py : steering, credits, apply rules, registers and latency
# ============================================================================
import random
import unittest
from collections import defaultdict, deque

from dpoa_model import (ADAPTERS, CLEAR_MESSAGE, CREDIT_MAX, LinkWord, Top, adapter_base,
                        check_apply, empty_buffer_latencies, slot_owner, slot_word, take_schedule)
from lane import receive

ENABLE = 1 << 16


def read(top, address, step=None):
    for _ in range(2000):
        result = top.apb_read(address)
        if result is not None:
            return result
        (step or top.step)()
    raise AssertionError("read of %03x never completed" % address)


def configure(top, adapter, paths, slots):
    base = adapter_base(adapter)
    for stream in range(4):
        top.apb_write(base + 4 * stream, paths[stream])
        top.apb_write(base + 0x10 + 4 * stream, slots[stream])
    top.apb_write(base + 0x20, 1)


def settle(top, step=None):
    while top.busy:
        (step or top.step)()


class Router:
    """Router side of the link that keeps the credit contract."""

    def __init__(self, rng, idle=0.1):
        self.rng = rng
        self.idle = idle
        self.credits = defaultdict(int)
        self.queues = defaultdict(deque)
        self.packet = None
        self.sent = defaultdict(list)

    def offer(self):
        if self.rng.random() < self.idle:
            return None
        if self.packet is None:
            ready = sorted(hopid for hopid, queue in self.queues.items()
                           if queue and self.credits[hopid] >= len(queue[0]))
            if not ready:
                return None
            hopid = self.rng.choice(ready)
            self.packet = [hopid, self.queues[hopid].popleft(), 0]
        hopid, words, index = self.packet
        return LinkWord(index == 0, index == len(words) - 1, hopid, words[index])

    def accepted(self, word):
        self.credits[word.hdr] -= 1
        assert self.credits[word.hdr] >= 0, "router spent a credit it did not hold"
        self.sent[word.hdr].append(word.data)
        self.packet[2] += 1
        if self.packet[2] == len(self.packet[1]):
            self.packet = None

    def receive(self, message):
        if message.valid and not message.clear:
            self.credits[message.hopid] += message.count
        elif message.valid:
            self.credits[message.hopid] = 0
            if self.packet is not None and self.packet[0] == message.hopid:
                self.packet = None
        elif message.clear:
            self.credits.clear()
            self.packet = None


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
class RegisterMap(unittest.TestCase):
    def test_map(self):
        top = Top()
        self.assertEqual(top.apb_read(0x000), (0x44504F44, False))
        for address in (0x00C, 0x018, 0x0FC, 0x101, 0x128, 0x130, 0x180, 0x500, 0xFFC):
            self.assertEqual(top.apb_read(address), (0, True), "%03x" % address)
            self.assertTrue(top.apb_write(address, 0xFFFFFFFF))
        top.apb_write(0x208, 0xFFFFFFFF)
        top.apb_write(0x21C, 0xFFFFFFFF)
        top.apb_write(0x000, 0)
        self.assertEqual(top.apb_read(0x208), (0x107FF, False))
        self.assertEqual(top.apb_read(0x21C), (0x7F3F3F, False))
        self.assertEqual(top.apb_read(0x000)[0], 0x44504F44)
        self.assertEqual(top.apb_read(0x220), (0, False))
        self.assertEqual(top.apb_read(0x004), (0, False))

    def test_unaligned_and_read_only(self):
        top = Top()
        top.apb_write(0x104, ENABLE | 9)
        for address in (0x002, 0x105, 0x106, 0x107, 0x223):
            self.assertEqual(top.apb_read(address), (0, True), "%03x" % address)
            self.assertTrue(top.apb_write(address, 0xFFFFFFFF))
        self.assertEqual(top.apb_read(0x104), (ENABLE | 9, False))
        for address in (0x000, 0x008, 0x010, 0x014, 0x140, 0x17C):
            self.assertFalse(top.apb_write(address, 0xFFFFFFFF), "%03x" % address)
        self.assertFalse(top.busy)
        self.assertEqual(top.apb_read(0x000)[0], 0x44504F44)
        self.assertEqual(read(top, 0x010), (0, False))
        self.assertEqual(top.apb_read(0x120), (0, False))

    def test_streams_above_sizing_read_zero(self):
        top = Top(streams=2)
        self.assertEqual(top.apb_read(0x000)[0] & 0xFF, 0x42)
        top.apb_write(0x108, ENABLE | 3)
        top.apb_write(0x11C, slot_word(1, 4))
        self.assertEqual(top.apb_read(0x108), (0, False))
        self.assertEqual(top.apb_read(0x11C), (0, False))


# ----------------------------------------------------------------------------
# Apply check
# ----------------------------------------------------------------------------
class ApplyRules(unittest.TestCase):
    def setUp(self):
        self.top = Top()
        configure(self.top, 1, [ENABLE | 40, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        configure(self.top, 0, [ENABLE | 10, ENABLE | 11, 0, 0],
                  [slot_word(1, 10), slot_word(11, 10), 0, 0])
        settle(self.top)
        self.assertEqual(self.top.apb_read(0x124), (0, False))

    def rejected(self, paths, slots, adapter=0):
        top = self.top
        before = (list(top.enabled), list(top.hopid), list(top.adapters[adapter].active))
        configure(top, adapter, paths, slots)
        settle(top)
        self.assertEqual((list(top.enabled), list(top.hopid), list(top.adapters[adapter].active)),
                         before)
        status, error = top.apb_read(adapter_base(adapter) + 0x24)
        self.assertFalse(error)
        self.assertTrue(status >> 8 & 1, "apply_error")
        return status & 7

    def test_rule_1_duplicate_in_candidate(self):
        self.assertEqual(self.rejected([ENABLE | 10, ENABLE | 10, 0, 0], [0] * 4), 1)

    def test_rule_1_hopid_of_other_adapter(self):
        self.assertEqual(self.rejected([ENABLE | 10, ENABLE | 11, ENABLE | 40, 0], [0] * 4), 1)

    def test_rule_1_hopid_moved_within_adapter(self):
        top = self.top
        self.assertEqual(self.rejected([0, ENABLE | 11, ENABLE | 10, 0], [0] * 4), 1)
        self.assertEqual(self.rejected([ENABLE | 11, ENABLE | 10, 0, 0], [0] * 4), 1)
        top.apb_write(0x124, 0x100)

        configure(top, 0, [ENABLE | 10, ENABLE | 11, 0, 0], [slot_word(1, 10), slot_word(11, 10), 0, 0])
        settle(top)
        self.assertEqual(top.apb_read(0x124), (0, False))
        configure(top, 0, [0, ENABLE | 11, 0, 0], [0] * 4)
        configure(top, 0, [0, ENABLE | 11, ENABLE | 10, 0], [0] * 4)
        settle(top)
        self.assertEqual(top.apb_read(0x124), (0, False))
        self.assertEqual((top.enabled[:3], top.hopid[2]), ([False, True, True], 10))

    def test_rule_2_hopid_change(self):
        self.assertEqual(self.rejected([ENABLE | 12, ENABLE | 11, 0, 0], [0] * 4), 2)

    def test_rule_3_range(self):
        paths = [ENABLE | 10, ENABLE | 11, 0, 0]
        self.assertEqual(self.rejected(paths, [slot_word(0, 4), 0, 0, 0]), 3)
        self.assertEqual(self.rejected(paths, [0, 0, slot_word(60, 5), 0]), 3)

    def test_rule_4_overlap(self):
        paths = [ENABLE | 10, ENABLE | 11, 0, 0]
        self.assertEqual(self.rejected(paths, [slot_word(1, 10), slot_word(10, 5), 0, 0]), 4)

    def test_rule_5_stream_above_sizing(self):
        enabled = [False] * 8
        hopids = [0] * 8
        held = [0] * 8
        self.assertEqual(check_apply(0, [0, 0, ENABLE | 5, 0], [0] * 4, enabled, hopids, held, 2), 5)
        self.assertEqual(check_apply(0, [0] * 4, [0, 0, 0, slot_word(5, 1)], enabled, hopids, held, 2), 5)
        self.assertEqual(check_apply(0, [0] * 4, [0, 0, 0, slot_word(5, 0)], enabled, hopids, held, 2), 0)

    def test_rule_6_words_held(self):
        top = self.top
        for index in range(40):
            top.step(LinkWord(index == 0, index == 39, 10, index + 1))
        for _ in range(4):
            top.step()
        self.assertGreater(top.held[0], 20)

        self.assertEqual(self.rejected([ENABLE | 10, ENABLE | 11, 0, 0], [0, slot_word(11, 10), 0, 0]), 6)
        top.apb_write(0x124, 0x100)
        configure(top, 0, [0, ENABLE | 11, 0, 0], [slot_word(1, 10), slot_word(11, 10), 0, 0])
        settle(top)
        self.assertEqual(top.apb_read(0x124), (0, False))
        self.assertGreater(top.held[0], 0)
        self.assertEqual(self.rejected([ENABLE | 10, ENABLE | 11, 0, 0],
                                       [slot_word(1, 10), slot_word(11, 10), 0, 0]), 6)
        self.assertEqual(self.rejected([0, ENABLE | 11, 0, 0], [0, slot_word(11, 10), 0, 0]), 6)
        top.apb_write(0x124, 0x100)

        while top.held[0]:
            top.step()
        configure(top, 0, [ENABLE | 10, ENABLE | 11, 0, 0], [0, slot_word(11, 10), 0, 0])
        settle(top)
        self.assertEqual(top.apb_read(0x124), (0, False))
        self.assertTrue(top.enabled[0])

    def test_control_apply_then_clear(self):
        top = self.top
        for index in range(60):
            hopid = 10 if index % 2 else 11
            top.step(LinkWord(1, 1, hopid, index + 1))
        while top.held[0] or top.held[1]:
            top.step()
        for stream in range(2):
            status = read(top, 0x140 + 4 * stream)[0]
            self.assertEqual(status >> 8 & 3, 2, "stream %d rate_high" % stream)

        base = adapter_base(0)
        top.apb_write(base + 0x10, slot_word(1, 10, 100))
        top.apb_write(base + 0x14, slot_word(11, 10, 100))
        top.apb_write(base + 0x20, 3)
        self.assertEqual([command[0] for command in top.commands], ["apply", "clear"])
        settle(top)
        self.assertEqual(read(top, 0x164), (slot_word(1, 10, 100), False))
        for stream in range(2):
            self.assertEqual(read(top, 0x140 + 4 * stream)[0] >> 8 & 3, 0)

    def test_first_failing_rule_and_clear(self):
        top = self.top
        self.assertEqual(self.rejected([ENABLE | 40, ENABLE | 12, 0, 0], [slot_word(0, 1), 0, 0, 0]), 1)
        configure(top, 0, [0, 0, ENABLE | 12, ENABLE | 13], [0, 0, slot_word(1, 3), slot_word(5, 60)])
        settle(top)
        self.assertEqual(top.apb_read(0x124), (0x103, False))
        top.apb_write(0x124, 0x100)
        self.assertEqual(top.apb_read(0x124), (0x003, False))
        configure(top, 0, [0, 0, ENABLE | 12, ENABLE | 13], [0, 0, slot_word(1, 3), slot_word(4, 60)])
        settle(top)
        self.assertEqual(top.apb_read(0x124), (0, False))
        self.assertEqual(top.withdrawals, deque())
        self.assertEqual(top.enabled[:4], [False, False, True, True])


# ----------------------------------------------------------------------------
# Steering, drops and stickies
# ----------------------------------------------------------------------------
class Drops(unittest.TestCase):
    def test_unknown_framing_overrun_and_clear_top(self):
        top = Top()
        configure(top, 2, [0, ENABLE | 77, 0, 0], [0] * 4)
        settle(top)
        for _ in range(20):
            top.step()
        self.assertEqual(top.credits[9], CREDIT_MAX)

        for index in range(3):
            top.step(LinkWord(index == 0, index == 2, 99, index))
        self.assertEqual(read(top, 0x010), (3, False))
        self.assertEqual(read(top, 0x014), (1, False))

        top.step(LinkWord(0, 1, 0, 1))
        top.step(LinkWord(1, 0, 77, 2))
        top.step(LinkWord(1, 1, 77, 3))
        self.assertEqual(read(top, 0x010), (4, False))
        self.assertEqual(read(top, 0x014), (5, False))
        self.assertEqual(top.held[9], 2)

        for index in range(CREDIT_MAX):
            top.step(LinkWord(index == 0, index == CREDIT_MAX - 1, 77, index))
        self.assertEqual(top.credits[9], 0)
        self.assertEqual(read(top, 0x014), (7, False))
        self.assertEqual(read(top, 0x010), (6, False))

        top.apb_write(0x004, 1)
        self.assertEqual(read(top, 0x014), (0, False))
        self.assertEqual(read(top, 0x010), (6, False))


    def test_silent_drop_of_disabled_path(self):
        top = Top()
        configure(top, 0, [ENABLE | 77, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        # HopID 5 is known to a disabled path only after it was once enabled
        configure(top, 1, [ENABLE | 5, 0, 0, 0], [0] * 4)
        configure(top, 1, [0, 0, 0, 0], [0] * 4)
        settle(top)
        for _ in range(20):
            top.step()

        top.step(LinkWord(1, 0, 5, 1))
        top.step(LinkWord(0, 1, 5, 2))
        top.step(LinkWord(1, 0, 77, 3))
        self.assertEqual((top.held[0], top.drop_count), (1, 2))

        # Packet stays open up to the edge where the router samples the withdrawal
        configure(top, 0, [77, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        silent = 0
        while not (top.message.valid and top.message.clear):
            top.step(LinkWord(0, 0, 77, 4))
            silent += 1
            self.assertFalse(top.enabled[0])
        self.assertEqual((top.message.hopid, silent), (77, 3))
        self.assertEqual(top.drop_count, 2 + silent)
        self.assertEqual(read(top, 0x014), (0, False))

        top.step(LinkWord(0, 1, 77, 5))
        top.step(LinkWord(1, 1, 77, 6))
        self.assertEqual(read(top, 0x014), (4, False))
        top.step(LinkWord(1, 1, 99, 7))
        self.assertEqual(read(top, 0x014), (5, False))
        self.assertEqual(read(top, 0x010), (2 + silent + 3, False))
        self.assertEqual(top.held[0], 0)

    def test_never_enabled_path_matches_nothing(self):
        top = Top()
        configure(top, 1, [5, 0, 0, 0], [0] * 4)
        settle(top)
        top.step(LinkWord(1, 1, 5, 1))
        self.assertEqual(read(top, 0x014), (1, False))
        self.assertEqual(read(top, 0x010), (1, False))


# ----------------------------------------------------------------------------
# Credit messages
# ----------------------------------------------------------------------------
class Returns(unittest.TestCase):
    def messages(self, top, cycles):
        sent = []
        for _ in range(cycles):
            top.step()
            if top.message.valid:
                sent.append((top.message.clear, top.message.hopid, top.message.count))
        return sent

    def test_round_robin_counted_at_register(self):
        top = Top()
        configure(top, 1, [ENABLE | 1, 0, ENABLE | 2, ENABLE | 3], [0] * 4)
        while not top.message_register.valid:
            top.step()
        self.assertEqual(top.message, CLEAR_MESSAGE)
        self.assertEqual(top.credits[4], 15)

        sent = self.messages(top, 200)
        expected = [(0, hopid, 15) for _ in range(8) for hopid in (1, 2, 3)]
        expected += [(0, hopid, 8) for hopid in (1, 2, 3)]
        self.assertEqual(sent, expected)
        self.assertEqual(top.credits[4:8], [CREDIT_MAX, 0, CREDIT_MAX, CREDIT_MAX])

        settle(top)
        configure(top, 1, [1, ENABLE | 4, ENABLE | 2, ENABLE | 3], [0] * 4)
        sent = self.messages(top, 200)
        self.assertEqual(sent[0], (1, 1, 0))
        self.assertEqual(sent[1:], [(0, 4, 15)] * 8 + [(0, 4, 8)])

    def test_withdrawal_dropped_under_clear(self):
        top = Top()
        top.withdrawals.append((0, 10))
        top.step()
        self.assertEqual((top.message_register, len(top.withdrawals)), (CLEAR_MESSAGE, 0))
        configure(top, 0, [ENABLE | 10, 0, 0, 0], [0] * 4)
        sent = self.messages(top, 20)
        self.assertEqual(sent[0], (0, 10, 15))


# ----------------------------------------------------------------------------
# Credit model against a router, with data through the lanes
# ----------------------------------------------------------------------------
class Credits(unittest.TestCase):
    def test_router_traffic_with_disable_and_move(self):
        rng = random.Random(21)
        top = Top()
        router = Router(rng)
        lanes = [[] for _ in range(ADAPTERS)]
        withdrawn = []
        state = {"traffic": True}

        def cycle():
            word = router.offer() if state["traffic"] else None
            accepted = top.step(word)
            if word is not None and accepted:
                router.accepted(word)
            router.receive(top.message)
            if top.message.valid and top.message.clear:
                withdrawn.append(top.message.hopid)
            for adapter in range(ADAPTERS):
                lanes[adapter].append((top.adapters[adapter].lane_valid,
                                       top.adapters[adapter].lane_sym))
            # The model is ahead of the router by the return still in the register
            register = top.message_register
            for path in range(top.paths):
                self.assertGreaterEqual(top.credits[path], 0)
                self.assertGreaterEqual(top.held[path], 0)
                self.assertLessEqual(top.credits[path] + top.held[path], CREDIT_MAX)
                if top.enabled[path]:
                    ahead = register.count if register.valid and register.hopid == top.hopid[path] else 0
                    self.assertEqual(router.credits[top.hopid[path]], top.credits[path] - ahead)
            if state["traffic"]:
                for hopid in (10, 11, 12, 20, 21):
                    while len(router.queues[hopid]) < 2:
                        length = rng.randint(1, 8)
                        router.queues[hopid].append([rng.getrandbits(128) | 1 for _ in range(length)])

        def run(cycles):
            for _ in range(cycles):
                cycle()

        configure(top, 0, [ENABLE | 10, ENABLE | 11, 0, 0], [slot_word(1, 31), slot_word(32, 32), 0, 0])
        configure(top, 1, [ENABLE | 20, 0, ENABLE | 21, 0], [slot_word(1, 40), 0, slot_word(41, 23), 0])
        settle(top, cycle)
        run(1200)

        # The disabled entry keeps HopID 11, so words still in flight drop silently
        configure(top, 0, [ENABLE | 10, 11, 0, 0], [slot_word(1, 31), slot_word(32, 32), 0, 0])
        settle(top, cycle)
        self.assertEqual(withdrawn, [11])
        run(300)
        while top.held[1]:
            cycle()
        configure(top, 1, [ENABLE | 20, ENABLE | 11, ENABLE | 21, 0],
                  [slot_word(1, 30), slot_word(31, 10), slot_word(41, 23), 0])
        configure(top, 0, [ENABLE | 10, ENABLE | 12, 0, 0], [slot_word(1, 31), slot_word(32, 32), 0, 0])
        settle(top, cycle)
        run(900)

        state["traffic"] = False
        while any(top.held):
            cycle()
        run(400)
        for path in range(top.paths):
            self.assertEqual(top.credits[path], CREDIT_MAX if top.enabled[path] else 0)

        received = defaultdict(list)
        for adapter in range(2):
            for mtp in receive(lanes[adapter]):
                table = [slot_word(start, count) for start, count in mtp.table]
                for slot in range(1, 64):
                    owner = slot_owner(table, slot)
                    if owner is None:
                        self.assertEqual(mtp.words[slot], 0)
                    elif mtp.words[slot]:
                        received[adapter, owner].append(mtp.words[slot])

        hopid_of = {word: hopid for hopid, words in router.sent.items() for word in words}
        per_hopid = defaultdict(list)
        for key in sorted(received):
            for word in received[key]:
                per_hopid[hopid_of[word]].append(word)
        for hopid in (10, 12, 20, 21):
            self.assertEqual(per_hopid[hopid], router.sent[hopid], "hopid %d" % hopid)
        sent = iter(router.sent[11])
        self.assertTrue(all(word in sent for word in per_hopid[11]))
        # Whether words were in flight at the disable depends on the rotation's
        # phase; the silent drop itself has its own test
        dropped = len(router.sent[11]) - len(per_hopid[11])
        self.assertGreaterEqual(dropped, 0)
        self.assertEqual(read(top, 0x010), (dropped, False))
        self.assertEqual(read(top, 0x014), (0, False))


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
class Resets(unittest.TestCase):
    def test_core_reset_clear_and_resend(self):
        top = Top()
        configure(top, 0, [ENABLE | 10, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        configure(top, 2, [0, 0, 0, ENABLE | 30], [0, 0, 0, slot_word(10, 11)])
        settle(top)
        for _ in range(30):
            top.step()
        table = (list(top.enabled), list(top.hopid))
        configure(top, 1, [ENABLE | 10, 0, 0, 0], [0] * 4)
        settle(top)
        self.assertEqual(top.apb_read(0x224), (0x101, False))

        configure(top, 3, [ENABLE | 31, 0, 0, 0], [slot_word(2, 2), 0, 0, 0])
        for _ in range(10):
            top.step()
        self.assertTrue(top.busy)
        top.set_core_reset(True)
        self.assertEqual(read(top, 0x040 + 0x100), (0, True))
        for _ in range(5):
            self.assertFalse(top.step(LinkWord(1, 1, 10, 1)))
            self.assertEqual(top.message, CLEAR_MESSAGE)
        self.assertEqual(top.apb_read(0x008), (0b101, False))
        self.assertEqual(top.apb_read(0x424), (0x200, False))

        top.set_core_reset(False)
        self.assertEqual(top.apb_read(0x008), (0b110, False))
        messages = []
        while not top.message.valid:
            top.step()
            messages.append(top.message)
        self.assertTrue(all(message == CLEAR_MESSAGE for message in messages[:-1]))
        self.assertEqual(messages[-1].clear, 0)
        settle(top)
        self.assertEqual(top.apb_read(0x008), (0, False))
        self.assertEqual(top.apb_read(0x224), (0x101, False))
        self.assertEqual((list(top.enabled), list(top.hopid)), table)
        self.assertEqual(top.adapters[2].active[3], slot_word(10, 11))
        self.assertEqual(top.apb_read(0x100), (ENABLE | 10, False))
        top.apb_write(0x424, 0x200)
        self.assertEqual(top.apb_read(0x424), (0, False))

    def test_apb_reset_keeps_clock_domain(self):
        top = Top()
        configure(top, 0, [ENABLE | 7, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        settle(top)
        configure(top, 1, [0, ENABLE | 8, 0, 0], [0, slot_word(1, 5), 0, 0])
        top.step()
        top.step()
        top.reset_apb()
        settle(top)
        self.assertEqual(top.apb_read(0x100), (0, False))
        self.assertEqual(top.apb_read(0x224), (0, False))
        self.assertTrue(top.enabled[0] and top.enabled[5])
        self.assertEqual(top.applied[1], ([0] * 4, [0] * 4))

        configure(top, 2, [ENABLE | 7, 0, 0, 0], [0] * 4)
        settle(top)
        self.assertEqual(top.apb_read(0x324), (0x101, False))


# ----------------------------------------------------------------------------
# End-to-end latency against the take schedule
# ----------------------------------------------------------------------------
class Latency(unittest.TestCase):
    FIRST_WORST = 11572

    def test_single_words_into_empty_buffers(self):
        # Adapter 1 owns the same slots with no traffic, so its lanes carry
        # fill there and the difference of the two adapters is the word alone.
        top = Top()
        configure(top, 0, [ENABLE | 1, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        configure(top, 1, [0, 0, 0, 0], [slot_word(1, 63), 0, 0, 0])
        settle(top)
        accepts = set(range(self.FIRST_WORST, top_edge(top) + 40, -23))

        ones = (1 << 128) - 1
        difference = {}
        last = self.FIRST_WORST + 30
        while top_edge(top) < last:
            edge = top_edge(top) + 1
            top.step(LinkWord(1, 1, 1, ones) if edge in accepts else None)
            if top.adapters[0].last_step.data:
                difference[edge] = top.adapters[0].lane_sym ^ top.adapters[1].lane_sym

        _, takes = take_schedule(last + 40)
        expected = {accept: latency for latency, accept, _ in empty_buffer_latencies(takes)}
        checked = 0
        worst = 0
        for accept in sorted(accepts):
            exits = [edge for edge in range(accept + 1, accept + 20) if difference.get(edge)]
            bits = sum(difference[edge].bit_count() for edge in exits)
            self.assertEqual(bits, 128, "accept %d" % accept)
            if accept in expected:
                self.assertEqual(exits[-1] - accept, expected[accept], "accept %d" % accept)
                worst = max(worst, exits[-1] - accept)
                checked += 1
        self.assertGreater(checked, 400)
        self.assertEqual(worst, 13)


def top_edge(top):
    """Edges since the lanes left reset, from the lane controller."""
    return top.adapters[0].edges


if __name__ == "__main__":
    unittest.main()
