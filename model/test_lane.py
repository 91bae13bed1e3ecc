# ============================================================================
# test_lane.py : RS code, scrambler, gearbox and latency checks
# ============================================================================
import random
import unittest

from dpoa_model import empty_buffer_latencies, take_schedule
from lane import (ALPHA, CADENCE, RS_DATA, RS_FRAME, RS_GENERATOR, SEEDS, SLOTS,
                  SCRAMBLER_BITS, SCRAMBLER_MASK, LaneControl, Scrambler, gf_mul, gf_pow,
                  poly_eval, rs_encode, syndromes)

# The lane state repeats every 58806 edges: 485 MTPs, 264 RS frames and 6534
# cadence periods. The first edge is not part of the cycle (fill 0 after reset).
FULL_PERIOD = 58806


def poly_mod(dividend, divisor):
    """Remainder of GF(2^10) polynomials, highest degree first, monic divisor."""
    remainder = list(dividend)
    for index in range(len(remainder) - len(divisor) + 1):
        factor = remainder[index]
        if factor:
            for offset, coefficient in enumerate(divisor):
                remainder[index + offset] ^= gf_mul(factor, coefficient)
    return remainder[-(len(divisor) - 1):]


# ----------------------------------------------------------------------------
# RS(198,194)
# ----------------------------------------------------------------------------
class RsCode(unittest.TestCase):
    def test_alpha_is_primitive(self):
        self.assertEqual(gf_pow(ALPHA, 1023), 1)
        for factor in (3, 11, 31):
            self.assertNotEqual(gf_pow(ALPHA, 1023 // factor), 1)

    def test_generator_roots(self):
        generator = [1] + list(reversed(RS_GENERATOR))
        for j in range(4):
            self.assertEqual(poly_eval(generator, gf_pow(ALPHA, j)), 0, "root alpha^%d" % j)
        self.assertNotEqual(poly_eval(generator, gf_pow(ALPHA, 4)), 0)

        product = [1]
        for j in range(4):
            root = gf_pow(ALPHA, j)
            product = ([product[0]]
                       + [product[i] ^ gf_mul(root, product[i - 1]) for i in range(1, len(product))]
                       + [gf_mul(root, product[-1])])
        self.assertEqual(product, generator)

    def test_codewords_divisible(self):
        rng = random.Random(7)
        generator = [1] + list(reversed(RS_GENERATOR))
        for _ in range(12):
            codeword = rs_encode([rng.getrandbits(10) for _ in range(RS_DATA)])
            self.assertEqual(len(codeword), RS_FRAME)
            self.assertEqual(syndromes(codeword), [0, 0, 0, 0])
            self.assertEqual(poly_mod(codeword, generator), [0, 0, 0, 0])

    def test_symbol_error_detected(self):
        rng = random.Random(8)
        codeword = rs_encode([rng.getrandbits(10) for _ in range(RS_DATA)])
        for position in (0, 100, RS_FRAME - 1):
            damaged = list(codeword)
            damaged[position] ^= 1 << rng.randrange(10)
            self.assertNotEqual(syndromes(damaged), [0, 0, 0, 0])


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------
def compose(outer, inner):
    """Linear maps on the state as images of the basis vectors."""
    result = []
    for image in inner:
        value = 0
        for bit in range(SCRAMBLER_BITS):
            if image >> bit & 1:
                value ^= outer[bit]
        result.append(value)
    return result


def power(step_map, exponent):
    result = [1 << bit for bit in range(SCRAMBLER_BITS)]
    while exponent:
        if exponent & 1:
            result = compose(step_map, result)
        step_map = compose(step_map, step_map)
        exponent >>= 1
    return result


class ScramblerTest(unittest.TestCase):
    def test_period(self):
        step_map = []
        for bit in range(SCRAMBLER_BITS):
            scrambler = Scrambler(1 << bit)
            scrambler.key(1)
            step_map.append(scrambler.state)
        identity = [1 << bit for bit in range(SCRAMBLER_BITS)]
        period = (1 << SCRAMBLER_BITS) - 1
        self.assertEqual(power(step_map, period), identity)
        for factor in (47, 178481):
            self.assertNotEqual(power(step_map, period // factor), identity)

    def test_first_bits(self):
        # Output o(i) obeys o(i+23) = o(i) ^ o(i+2) ^ o(i+7) ^ o(i+15) ^ o(i+18) ^ o(i+21)
        # and starts with the seed from bit 22 down.
        for seed in SEEDS:
            scrambler = Scrambler(seed)
            bits = [scrambler.key(1) for _ in range(400)]
            self.assertEqual(bits[:23], [seed >> (22 - i) & 1 for i in range(23)])
            for i in range(len(bits) - 23):
                expected = (bits[i] ^ bits[i + 2] ^ bits[i + 7] ^ bits[i + 15]
                            ^ bits[i + 18] ^ bits[i + 21])
                self.assertEqual(bits[i + 23], expected, "seed %06x bit %d" % (seed, i + 23))

            word = Scrambler(seed)
            self.assertEqual(word.key(), sum(bit << i for i, bit in enumerate(bits[:32])))
            self.assertEqual(word.state & SCRAMBLER_MASK, word.state)


# ----------------------------------------------------------------------------
# Gearbox and take schedule
# ----------------------------------------------------------------------------
class Gearbox(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        control = LaneControl()
        cls.before = [None]
        cls.steps = [None]
        cls.after = [None]
        for _ in range(FULL_PERIOD + 2):
            cls.before.append((control.cadence, control.fec, control.fill, control.slot))
            cls.steps.append(control.edge())
            cls.after.append((control.cadence, control.fec, control.fill, control.slot))

    def test_state_repeats_after_full_period(self):
        self.assertEqual(self.after[1], self.after[1 + FULL_PERIOD])
        self.assertEqual(self.after[1], (0, 0, 36, 1))

    def test_fill_at_data_cycles(self):
        for edge in range(1, len(self.steps)):
            fill = self.before[edge][2]
            if self.steps[edge].data:
                self.assertGreaterEqual(fill, 20, "edge %d" % edge)
            self.assertLessEqual(self.after[edge][2], 55)

    def test_valid_eight_of_nine(self):
        valid = [step.valid for step in self.steps[1:]]
        self.assertFalse(valid[0])
        for start in range(len(valid) - CADENCE):
            self.assertEqual(sum(valid[start:start + CADENCE]), CADENCE - 1)

    def test_parity_four_of_198(self):
        kinds = [step.data for step in self.steps[1:] if step.valid]
        for frame in range(len(kinds) // RS_FRAME):
            chunk = kinds[frame * RS_FRAME:(frame + 1) * RS_FRAME]
            self.assertEqual(chunk, [True] * RS_DATA + [False] * (RS_FRAME - RS_DATA))

    def test_takes_at_least_every_second_data_cycle(self):
        since = 0
        for step in self.steps[2:]:
            if step.take:
                since = 0
            elif step.data:
                since += 1
                self.assertLess(since, 2)
            self.assertFalse(step.take and not step.data)

    def test_mtp_duration(self):
        starts = [edge for edge in range(1, len(self.steps))
                  if self.steps[edge].take and self.steps[edge].slot == 0]
        average = (starts[-1] - starts[0]) / (len(starts) - 1)
        self.assertEqual(len(starts), 486)
        self.assertAlmostEqual(average, 121.2, delta=0.1)

        slots = [self.steps[edge].slot for edge in range(1, len(self.steps)) if self.steps[edge].take]
        self.assertEqual(slots[:SLOTS], list(range(SLOTS)))


# ----------------------------------------------------------------------------
# Empty-buffer latency
# ----------------------------------------------------------------------------
class Latency(unittest.TestCase):
    def test_worst_case_over_all_phases(self):
        steps, takes = take_schedule(FULL_PERIOD + 400)
        results = empty_buffer_latencies(takes)
        self.assertGreater(results[-1][1] - results[0][1], FULL_PERIOD)

        worst, accept, take = max(results)
        gaps = sum(1 for edge in range(accept + 1, take.exit + 1) if not steps[edge].valid)
        parity = sum(1 for edge in range(accept + 1, take.exit + 1)
                     if steps[edge].valid and not steps[edge].data)
        print("\nworst empty-buffer latency %d edges (accept edge %d, take of slot %d at +%d, "
              "%d cadence gaps, %d parity cycles), over %d phases"
              % (worst, accept, take.slot, take.edge - accept, gaps, parity, len(results)))
        self.assertLessEqual(worst, 15)
        self.assertEqual(worst, 13)


if __name__ == "__main__":
    unittest.main()
