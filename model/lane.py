# ============================================================================
# lane.py : lane controller, encoder and receiver
# ============================================================================
from collections import namedtuple

LANES = 4
SLOTS = 64
HEADER_STREAMS = 4
SHARE_BITS = 32
SYM_BITS = 10
LANE_BITS = 2 * SYM_BITS
GEAR_BITS = 56
CADENCE = 9
RS_DATA = 194
RS_PARITY = 4
RS_FRAME = RS_DATA + RS_PARITY
SYNC_MTP = 0xA
SYNC_DATA = 0x5
SYNC_BITS = 4
BLOCK_SLOTS = 4
BLOCK_BITS = SYNC_BITS + BLOCK_SLOTS * SHARE_BITS
BLOCK_MASK = (1 << BLOCK_BITS) - 1
MTP_MARK = 0x4D545048

# GF(2^10), x^10 + x^3 + 1, alpha = x
FIELD_POLY = 0x409
FIELD_SIZE = 1 << SYM_BITS
ALPHA = 0x002

# Generator coefficients g0 to g3, monic
RS_GENERATOR = (0x040, 0x078, 0x036, 0x00F)

# Scrambler x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1
SCRAMBLER_BITS = 23
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1
SCRAMBLER_TAPS = (22, 20, 15, 7, 4, 1)
SCRAMBLER_TAP_MASK = sum(1 << tap for tap in SCRAMBLER_TAPS)
SEEDS = (0x7FFFFF, 0x5A5A5A, 0x3C3C3C, 0x0F0F0F)

SHARE_MASK = (1 << SHARE_BITS) - 1
SYM_MASK = (1 << SYM_BITS) - 1
LANE_MASK = (1 << LANE_BITS) - 1


# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------
def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & FIELD_SIZE:
            a ^= FIELD_POLY
    return product


def gf_pow(a, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, a)
    return result


def poly_eval(coefficients, x):
    """Horner evaluation, highest degree first."""
    value = 0
    for coefficient in coefficients:
        value = gf_mul(value, x) ^ coefficient
    return value


def syndromes(codeword):
    """Codeword in transmission order, d_0 first and p0 last."""
    return [poly_eval(codeword, gf_pow(ALPHA, j)) for j in range(RS_PARITY)]


# ----------------------------------------------------------------------------
# RS(198,194) encoder, one interleave
# ----------------------------------------------------------------------------
_PRODUCTS = [[gf_mul(g, x) for x in range(FIELD_SIZE)] for g in RS_GENERATOR]


class RsEncoder:
    def __init__(self):
        self.parity = [0, 0, 0, 0]

    def push(self, symbol):
        p0, p1, p2, p3 = self.parity
        feedback = symbol ^ p3
        self.parity = [_PRODUCTS[0][feedback],
                       p0 ^ _PRODUCTS[1][feedback],
                       p1 ^ _PRODUCTS[2][feedback],
                       p2 ^ _PRODUCTS[3][feedback]]

    def pop(self):
        p0, p1, p2, p3 = self.parity
        self.parity = [0, p0, p1, p2]
        return p3


def rs_encode(data):
    """194 data symbols in, 198 symbols out in transmission order."""
    encoder = RsEncoder()
    for symbol in data:
        encoder.push(symbol)
    return list(data) + [encoder.pop() for _ in range(RS_PARITY)]


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------
class Scrambler:
    # Keys are a pure function of the state and the state returns to the seed
    # at every slot 0, so a share's key and next state are looked up after the
    # first MTP instead of stepping 32 times.
    _shares = {}

    def __init__(self, seed):
        self.seed = seed
        self.state = seed

    def reload(self):
        self.state = self.seed

    def key(self, bits=SHARE_BITS):
        if bits == SHARE_BITS and self.state in Scrambler._shares:
            key, self.state = Scrambler._shares[self.state]
            return key
        start = self.state
        state = start
        key = 0
        for i in range(bits):
            key |= ((state >> 22) & 1) << i
            feedback = (state & SCRAMBLER_TAP_MASK).bit_count() & 1
            state = ((state << 1) & SCRAMBLER_MASK) | feedback
        self.state = state
        if bits == SHARE_BITS:
            Scrambler._shares[start] = (key, state)
        return key


# ----------------------------------------------------------------------------
# Lane controller
# ----------------------------------------------------------------------------
LaneStep = namedtuple("LaneStep", "valid data take slot position")


class LaneControl:
    """Cadence, FEC position, gearbox fill and slot number, shared by the lanes."""

    def __init__(self):
        self.cadence = CADENCE - 1
        self.fec = 0
        self.fill = 0
        self.slot = 0

    def edge(self):
        valid = self.cadence != CADENCE - 1
        data = valid and self.fec < RS_DATA
        if data:
            self.fill -= LANE_BITS
        if valid:
            self.fec = (self.fec + 1) % RS_FRAME

        take = self.fill < LANE_BITS
        slot = self.slot
        position = self.fill
        if take:
            self.fill += SHARE_BITS + (SYNC_BITS if slot % BLOCK_SLOTS == 0 else 0)
            self.slot = (slot + 1) % SLOTS

        self.cadence = (self.cadence + 1) % CADENCE
        return LaneStep(valid, data, take, slot, position)


# ----------------------------------------------------------------------------
# Lane encoder, four lanes
# ----------------------------------------------------------------------------
class LaneEncoder:
    def __init__(self):
        self.gear = [0] * LANES
        self.scramblers = [Scrambler(seed) for seed in SEEDS]
        self.encoders = [(RsEncoder(), RsEncoder()) for _ in range(LANES)]

    def edge(self, step, word):
        """Return the lane output register (valid, sym) loaded at this edge."""
        symbols = 0
        if step.data:
            for lane in range(LANES):
                low = self.gear[lane] & LANE_MASK
                encoder_a, encoder_b = self.encoders[lane]
                encoder_a.push(low & SYM_MASK)
                encoder_b.push(low >> SYM_BITS)
                self.gear[lane] >>= LANE_BITS
                symbols |= low << (LANE_BITS * lane)
        elif step.valid:
            for lane in range(LANES):
                encoder_a, encoder_b = self.encoders[lane]
                parity = encoder_a.pop() | (encoder_b.pop() << SYM_BITS)
                symbols |= parity << (LANE_BITS * lane)

        if step.take:
            opens_block = step.slot % BLOCK_SLOTS == 0
            for lane in range(LANES):
                scrambler = self.scramblers[lane]
                if step.slot == 0:
                    scrambler.reload()
                share = ((word >> (SHARE_BITS * lane)) & SHARE_MASK) ^ scrambler.key()
                if opens_block:
                    sync = SYNC_MTP if step.slot == 0 else SYNC_DATA
                    unit = sync | (share << SYNC_BITS)
                else:
                    unit = share
                self.gear[lane] |= unit << step.position

        valid = (1 << LANES) - 1 if step.valid else 0
        return valid, symbols


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------
class ReceiveError(Exception):
    pass


Mtp = namedtuple("Mtp", "sequence mask table words")


def parse_header(word, streams=HEADER_STREAMS):
    if word >> 96 != MTP_MARK:
        raise ReceiveError("MTP mark missing in header %032x" % word)
    if (word >> 20) & 0xFFF:
        raise ReceiveError("reserved header bits set in %032x" % word)
    sequence = word & 0xFFFF
    mask = (word >> 16) & 0xF
    table = []
    for stream in range(HEADER_STREAMS):
        field = (word >> (32 + 16 * stream)) & 0xFFFF
        start = field & 0x3F
        count = (field >> 8) & 0x3F
        if field & 0xC0C0:
            raise ReceiveError("reserved bits set in stream %d field" % stream)
        if stream >= streams and field:
            raise ReceiveError("stream %d field set above STREAMS" % stream)
        if bool(mask >> stream & 1) != (count != 0):
            raise ReceiveError("present mask disagrees with count of stream %d" % stream)
        table.append((start, count))
    return sequence, mask, table


def receive(cycles, streams=HEADER_STREAMS):
    """Decode one adapter's lanes from (valid, sym) per cycle, starting at reset.

    Every complete RS frame is checked and decoded; a trailing partial frame
    is ignored. Returns the complete MTPs in order.
    """
    lane_symbols = [[] for _ in range(LANES)]
    for index, (valid, symbols) in enumerate(cycles):
        if valid == 0:
            if symbols:
                raise ReceiveError("cycle %d: symbols on an invalid cycle" % index)
            continue
        if valid != (1 << LANES) - 1:
            raise ReceiveError("cycle %d: lanes out of lockstep" % index)
        for lane in range(LANES):
            lane_symbols[lane].append((symbols >> (LANE_BITS * lane)) & LANE_MASK)

    frames = len(lane_symbols[0]) // RS_FRAME
    blocks = []
    pending = [0] * LANES
    pending_length = 0
    for frame in range(frames):
        for lane in range(LANES):
            chunk = lane_symbols[lane][frame * RS_FRAME:(frame + 1) * RS_FRAME]
            for name, shift in (("A", 0), ("B", SYM_BITS)):
                codeword = [(symbol >> shift) & SYM_MASK for symbol in chunk]
                if any(syndromes(codeword)):
                    raise ReceiveError("lane %d frame %d interleave %s: syndrome not zero"
                                       % (lane, frame, name))
            for index, symbol in enumerate(chunk[:RS_DATA]):
                pending[lane] |= symbol << (pending_length + LANE_BITS * index)
        pending_length += LANE_BITS * RS_DATA
        while pending_length >= BLOCK_BITS:
            blocks.append([value & BLOCK_MASK for value in pending])
            pending = [value >> BLOCK_BITS for value in pending]
            pending_length -= BLOCK_BITS

    mtp_blocks = SLOTS // BLOCK_SLOTS
    mtps = []
    scramblers = [Scrambler(seed) for seed in SEEDS]
    words = []
    for block, values in enumerate(blocks[:len(blocks) - len(blocks) % mtp_blocks]):
        position = block % mtp_blocks
        expected_sync = SYNC_MTP if position == 0 else SYNC_DATA
        shares = [[0] * BLOCK_SLOTS for _ in range(LANES)]
        for lane in range(LANES):
            value = values[lane]
            sync = value & 0xF
            if sync != expected_sync:
                raise ReceiveError("lane %d block %d: sync header %x, expected %x"
                                   % (lane, block, sync, expected_sync))
            if position == 0:
                scramblers[lane].reload()
            for index in range(BLOCK_SLOTS):
                raw = (value >> (SYNC_BITS + SHARE_BITS * index)) & SHARE_MASK
                shares[lane][index] = raw ^ scramblers[lane].key()
        for index in range(BLOCK_SLOTS):
            word = 0
            for lane in range(LANES):
                word |= shares[lane][index] << (SHARE_BITS * lane)
            words.append(word)
        if len(words) == SLOTS:
            sequence, mask, table = parse_header(words[0], streams)
            mtps.append(Mtp(sequence, mask, table, words))
            words = []
    return mtps
