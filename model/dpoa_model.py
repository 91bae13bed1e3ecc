# ============================================================================
# dpoa_model.py : adapter, top and latency reference model
# ============================================================================
from bisect import bisect_left
from collections import deque, namedtuple

from lane import (LANE_BITS, MTP_MARK, SHARE_BITS, SLOTS, SYNC_BITS, BLOCK_SLOTS,
                  LaneControl, LaneEncoder)

STREAMS = 4
ADAPTERS = 4
BUFFER_WORDS = 128
CREDIT_MAX = 128
RETURN_MAX = 15
PENDING_READ_DELAY = 4
HOPID_MASK = 0x7FF
WORD_MASK = (1 << 128) - 1

SLOT_WORD_MASK = 0x7F3F3F
STATUS_CLEAR = 0x3F
ID_VALUE = 0x44504F


# ----------------------------------------------------------------------------
# Slot words and MTP header
# ----------------------------------------------------------------------------
def slot_word(start, count, level=0):
    return (start & 0x3F) | (count & 0x3F) << 8 | (level & 0x7F) << 16


def slot_fields(word):
    return word & 0x3F, (word >> 8) & 0x3F, (word >> 16) & 0x7F


def mtp_header(sequence, table, streams=STREAMS):
    """Header word for slot words table[0..streams-1]."""
    header = sequence & 0xFFFF
    for stream in range(streams):
        start, count, _ = slot_fields(table[stream])
        if count:
            header |= 1 << (16 + stream)
        header |= (start | count << 8) << (32 + 16 * stream)
    return header | MTP_MARK << 96


def slot_owner(table, slot, streams=STREAMS):
    for stream in range(streams):
        start, count, _ = slot_fields(table[stream])
        if count and start <= slot < start + count:
            return stream
    return None


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
class Adapter:
    """Cycle-accurate dpoa_adapter; step() is one rising edge of clk.

    Arguments of step() are the pin values before the edge. Attributes
    lane_valid, lane_sym, crd_free and sts_data hold the output registers
    after it.
    """

    def __init__(self, streams=STREAMS):
        self.streams = streams
        self.reset()

    def reset(self):
        streams = self.streams
        self.input_word = None
        self.cfg_write = None
        self.cfg_apply = False
        self.sts_addr = 0

        self.lane_valid = 0
        self.lane_sym = 0
        self.crd_free = 0
        self.sts_data = 0

        self.buffers = [deque() for _ in range(streams)]
        self.overflow = [False] * streams
        self.rate_high = [False] * streams
        self.data_words = [0] * streams
        self.fill_words = [0] * streams

        self.shadow = [0] * streams
        self.pending_table = [0] * streams
        self.active = [0] * streams
        self.pending = False
        self.sequence = 0

        self.control = LaneControl()
        self.lanes = LaneEncoder()
        self.last_step = None
        self.edges = 0

    def status(self, address):
        streams = self.streams
        if address < 4:
            stream = address
            if stream >= streams:
                return 0
            return (len(self.buffers[stream])
                    | self.overflow[stream] << 8
                    | self.rate_high[stream] << 9
                    | (self.data_words[stream] & 0xFFFF) << 16)
        if address < 8:
            stream = address - 4
            return self.fill_words[stream] & 0xFFFF if stream < streams else 0
        if address == 8:
            return int(self.pending) | self.sequence << 16
        if address < 13:
            stream = address - 9
            return self.active[stream] if stream < streams else 0
        return 0

    def step(self, in_valid=False, in_stream=0, in_data=0,
             cfg_valid=False, cfg_addr=0, cfg_data=0, cfg_apply=False, sts_addr=0):
        streams = self.streams
        self.edges += 1
        status_word = self.status(self.sts_addr)
        freed = 0

        # Configuration writes
        if self.cfg_write is not None:
            address, data = self.cfg_write
            if address < streams:
                self.shadow[address] = data & SLOT_WORD_MASK
            elif address == STATUS_CLEAR:
                for stream in range(streams):
                    if data >> stream & 1:
                        self.overflow[stream] = False
                        self.rate_high[stream] = False

        # Slot take
        step = self.control.edge()
        self.last_step = step
        word = 0
        bypassed = False
        if step.take:
            if step.slot == 0:
                word = mtp_header(self.sequence, self.active, streams)
                for stream in range(streams):
                    if len(self.buffers[stream]) > slot_fields(self.active[stream])[2]:
                        self.rate_high[stream] = True
            else:
                owner = slot_owner(self.active, step.slot, streams)
                if owner is not None:
                    sent = True
                    if self.buffers[owner]:
                        word = self.buffers[owner].popleft()
                    elif self.input_word is not None and self.input_word[0] == owner:
                        word = self.input_word[1]
                        bypassed = True
                    else:
                        sent = False
                    if sent:
                        self.data_words[owner] += 1
                        freed |= 1 << owner
                    else:
                        self.fill_words[owner] += 1
                if step.slot == SLOTS - 1:
                    if self.pending:
                        self.active = list(self.pending_table)
                        self.pending = False
                    self.sequence = (self.sequence + 1) & 0xFFFF
        self.lane_valid, self.lane_sym = self.lanes.edge(step, word)

        # Buffer write
        if self.input_word is not None and not bypassed:
            stream, data = self.input_word
            if stream < streams:
                if len(self.buffers[stream]) >= BUFFER_WORDS:
                    self.overflow[stream] = True
                    freed |= 1 << stream
                else:
                    self.buffers[stream].append(data)

        # Pending copy
        if self.cfg_apply:
            self.pending_table = list(self.shadow)
            self.pending = True

        # Pin registers
        self.input_word = (in_stream, in_data & WORD_MASK) if in_valid else None
        self.cfg_write = (cfg_addr & 0x3F, cfg_data & 0xFFFFFFFF) if cfg_valid else None
        self.cfg_apply = bool(cfg_apply)
        self.sts_addr = sts_addr & 0x3F
        self.crd_free = freed
        self.sts_data = status_word


# ----------------------------------------------------------------------------
# Apply check
# ----------------------------------------------------------------------------
def path_fields(word):
    return bool(word >> 16 & 1), word & HOPID_MASK


def check_apply(adapter, paths, slots, enabled, hopids, held, streams=STREAMS):
    """First failing rule (1 to 6) of a candidate against the active path table, or 0."""
    candidate = [path_fields(word) for word in paths]

    def own_path(stream):
        return adapter * streams + stream if stream < streams else None

    for stream, (enable, hopid) in enumerate(candidate):
        if not enable:
            continue
        for other, (other_enable, other_hopid) in enumerate(candidate):
            if other != stream and other_enable and other_hopid == hopid:
                return 1
        for path in range(ADAPTERS * streams):
            if path != own_path(stream) and enabled[path] and hopids[path] == hopid:
                return 1

    for stream in range(min(streams, len(candidate))):
        path = own_path(stream)
        enable, hopid = candidate[stream]
        if enabled[path] and enable and hopids[path] != hopid:
            return 2

    ranges = []
    for word in slots:
        start, count, _ = slot_fields(word)
        if count:
            if start == 0 or start + count > SLOTS:
                return 3
            ranges.append((start, start + count))
    for index, (start, end) in enumerate(ranges):
        for other_start, other_end in ranges[index + 1:]:
            if start < other_end and other_start < end:
                return 4

    for stream in range(streams, len(candidate)):
        if candidate[stream][0] or slot_fields(slots[stream])[1]:
            return 5

    # The count test reads the candidate alone, so a stream already without
    # slots must be given some before any apply of its adapter can pass.
    for stream in range(min(streams, len(candidate))):
        path = own_path(stream)
        if held[path] and (candidate[stream][0] and not enabled[path]
                           or not slot_fields(slots[stream])[1]):
            return 6
    return 0


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
LinkWord = namedtuple("LinkWord", "sop eop hdr data")
CreditMessage = namedtuple("CreditMessage", "valid clear hopid count")
IDLE_MESSAGE = CreditMessage(0, 0, 0, 0)
CLEAR_MESSAGE = CreditMessage(0, 1, 0, 0)

# APB map
ADDRESS_ID = 0x000
ADDRESS_GLOBAL_CONTROL = 0x004
ADDRESS_GLOBAL_STATUS = 0x008
ADDRESS_DROP_COUNT = 0x010
ADDRESS_TOP_ERRORS = 0x014
OFFSET_PATH = 0x00
OFFSET_SLOTS = 0x10
OFFSET_CONTROL = 0x20
OFFSET_APPLY_STATUS = 0x24
OFFSET_STATUS = 0x40


def adapter_base(adapter):
    return 0x100 * (adapter + 1)


class Top:
    """dpoa_top with its four partitions.

    The datapath and credit port are modelled per clk edge. The APB side is
    transaction level: a write takes effect at once and queues its command,
    and a read that needs the command engine returns None (PREADY low) until
    the engine is idle, so the caller keeps stepping and retries.
    """

    def __init__(self, streams=STREAMS):
        self.streams = streams
        self.paths = ADAPTERS * streams
        self.apb_epoch = 0
        self.commands = deque()
        self.resends_left = 0
        self.core_reset = False
        self.reset_apb()
        self._reset_core()

    # pclk domain
    def reset_apb(self):
        self.apb_epoch += 1
        self.path_regs = [[0] * 4 for _ in range(ADAPTERS)]
        self.slot_regs = [[0] * 4 for _ in range(ADAPTERS)]
        self.applied = [([0] * 4, [0] * 4) for _ in range(ADAPTERS)]
        self.apply_rule = [0] * ADAPTERS
        self.apply_error = [False] * ADAPTERS
        self.aborted = [False] * ADAPTERS
        self.commands.clear()
        self.resends_left = 0

    # clk domain
    def _reset_core(self):
        paths = self.paths
        self.adapters = [Adapter(self.streams) for _ in range(ADAPTERS)]
        self.enabled = [False] * paths
        self.hopid = [0] * paths
        self.known = [False] * paths
        self.credits = [0] * paths
        self.held = [0] * paths
        self.withdrawals = deque()
        self.round_robin = paths - 1
        self.crd_clear = True
        self.packet_open = False
        self.packet_hopid = None
        self.packet_path = None
        self.link_reg = None
        self.spine = [None] * ADAPTERS
        self.drop_count = 0
        self.unknown_hopid = False
        self.credit_overrun = False
        self.framing = False
        self.engine = None
        self.engine_command = None
        self.message = CLEAR_MESSAGE
        self.message_register = CLEAR_MESSAGE

    def set_core_reset(self, asserted):
        if asserted and not self.core_reset:
            command = self.engine_command
            if command is not None and command[0] in ("apply", "clear"):
                if command[-1] == self.apb_epoch:
                    self.aborted[command[1]] = True
            self._reset_core()
            self.core_reset = True
            self.resends_left = ADAPTERS
        elif not asserted and self.core_reset:
            self.core_reset = False
            queued = [command for command in self.commands if command[0] != "resend"]
            resends = [("resend", adapter, list(self.applied[adapter][0]),
                        list(self.applied[adapter][1]), self.apb_epoch)
                       for adapter in range(ADAPTERS)]
            self.commands = deque(resends + queued)
            self.resends_left = ADAPTERS

    @property
    def busy(self):
        return self.engine is not None or bool(self.commands)

    @property
    def resend_pending(self):
        return self.resends_left > 0

    # ------------------------------------------------------------------------
    # One clk edge
    # ------------------------------------------------------------------------
    def step(self, word=None):
        """Advance one edge; word is the link transfer offered at it.

        Returns True when the word was accepted (lnk_rx_ready high).
        self.message is the credit message that the router samples at this
        edge, and self.message_register the one loaded for the next edge.
        """
        if self.core_reset:
            self.message = CLEAR_MESSAGE
            return False

        sampled = self.message_register
        freed = [adapter.crd_free for adapter in self.adapters]
        loaded, loaded_path = self._credit_message()
        cfg_pins = self._engine_step()

        for index, adapter in enumerate(self.adapters):
            spine = self.spine[index]
            if spine is None:
                adapter.step(**cfg_pins[index])
            else:
                adapter.step(in_valid=True, in_stream=spine[0], in_data=spine[1],
                             **cfg_pins[index])
        self.spine = [None] * ADAPTERS
        if self.link_reg is not None:
            adapter, stream, data = self.link_reg
            self.spine[adapter] = (stream, data)
        self.link_reg = self._steer(word) if word is not None else None

        # Withdrawal sampled by the router closes the packet after this word
        if sampled.valid and sampled.clear and self.packet_open:
            if self.packet_hopid == sampled.hopid:
                self.packet_open = False

        # Credit model counts the message as it enters the register
        if loaded.valid and loaded.clear:
            self.credits[loaded_path] = 0
        elif loaded.valid:
            self.credits[loaded_path] += loaded.count
        for adapter, pulses in enumerate(freed):
            for stream in range(self.streams):
                if pulses >> stream & 1:
                    self.held[adapter * self.streams + stream] -= 1
        self.message = sampled
        self.message_register = loaded
        return True

    def _credit_message(self):
        # The rotation visits one path every cycle, whatever is sent
        self.round_robin = (self.round_robin + 1) % self.paths
        visited = self.round_robin

        # A global clear already covers any withdrawal queued under it
        while self.withdrawals:
            path, hopid = self.withdrawals.popleft()
            if not self.crd_clear:
                return CreditMessage(1, 1, hopid, 0), path

        room = CREDIT_MAX - self.credits[visited] - self.held[visited]
        if self.enabled[visited] and room > 0:
            self.crd_clear = False
            return CreditMessage(1, 0, self.hopid[visited], min(room, RETURN_MAX)), visited

        return (CLEAR_MESSAGE if self.crd_clear else IDLE_MESSAGE), None

    def _steer(self, word):
        if word.sop:
            if self.packet_open:
                self.framing = True
            hopid = word.hdr & HOPID_MASK
            self.packet_open = True
            self.packet_hopid = hopid
            self.packet_path = None
            matches = [path for path in range(self.paths)
                       if self.known[path] and self.hopid[path] == hopid]
            for path in matches:
                if self.enabled[path]:
                    self.packet_path = path
                    break
            if not matches:
                self.unknown_hopid = True
        elif not self.packet_open:
            self.framing = True
            return self._drop()

        path = self.packet_path
        if word.eop:
            self.packet_open = False
        if path is None or not self.enabled[path]:
            return self._drop()
        if self.credits[path] == 0:
            self.credit_overrun = True
            return self._drop()

        self.credits[path] -= 1
        self.held[path] += 1
        return path // self.streams, path % self.streams, word.data & WORD_MASK

    def _drop(self):
        self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
        return None

    # ------------------------------------------------------------------------
    # Command engine
    # ------------------------------------------------------------------------
    def _engine_step(self):
        pins = [{} for _ in range(ADAPTERS)]
        if self.engine is None and self.commands:
            self.engine_command = self.commands.popleft()
            self.engine = self._run(self.engine_command)
        if self.engine is not None:
            try:
                adapter, adapter_pins = next(self.engine)
                pins[adapter] = adapter_pins
            except StopIteration:
                self.engine = None
                self.engine_command = None
        return pins

    def _run(self, command):
        kind = command[0]
        if kind in ("apply", "resend"):
            return self._run_apply(*command[1:], resend=kind == "resend")
        if kind == "clear":
            return self._run_clear(command[1])
        return self._run_clear_top()

    def _run_apply(self, adapter, paths, slots, epoch, resend):
        rule = check_apply(adapter, paths, slots, self.enabled, self.hopid, self.held,
                           self.streams)
        if rule == 0:
            self._load_paths(adapter, paths)
            for stream in range(self.streams):
                yield adapter, dict(cfg_valid=True, cfg_addr=stream, cfg_data=slots[stream])
            yield adapter, dict(cfg_apply=True)
            for _ in range(PENDING_READ_DELAY - 1):
                yield adapter, {}
            while self.adapters[adapter].pending:
                yield adapter, {}

        if epoch != self.apb_epoch:
            return
        if resend:
            self.resends_left -= 1
        else:
            self.apply_rule[adapter] = rule
            if rule:
                self.apply_error[adapter] = True
            else:
                self.applied[adapter] = (list(paths), list(slots))

    def _load_paths(self, adapter, paths):
        for stream in range(self.streams):
            path = adapter * self.streams + stream
            enable, hopid = path_fields(paths[stream])
            if self.enabled[path] and not enable:
                self.withdrawals.append((path, self.hopid[path]))
                self.credits[path] = 0
            # A disabled path keeps the HopID it had while enabled
            if enable:
                self.hopid[path] = hopid
                self.known[path] = True
            self.enabled[path] = enable

    def _run_clear(self, adapter):
        yield adapter, dict(cfg_valid=True, cfg_addr=STATUS_CLEAR,
                            cfg_data=(1 << self.streams) - 1)

    def _run_clear_top(self):
        self.unknown_hopid = False
        self.credit_overrun = False
        self.framing = False
        yield from ()

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------
    def _decode(self, address):
        """(adapter or None, offset) of a mapped address, else None."""
        if address & 3 or not 0 <= address < 0x1000:
            return None
        if address < 0x100:
            if address in (ADDRESS_ID, ADDRESS_GLOBAL_CONTROL, ADDRESS_GLOBAL_STATUS,
                           ADDRESS_DROP_COUNT, ADDRESS_TOP_ERRORS):
                return None, address
            return None
        adapter = (address >> 8) - 1
        offset = address & 0xFF
        if adapter >= ADAPTERS:
            return None
        if offset <= OFFSET_APPLY_STATUS or OFFSET_STATUS <= offset < OFFSET_STATUS + 64:
            return adapter, offset
        return None

    def _command_read(self, value):
        if self.core_reset:
            return 0, True
        if self.busy:
            return None
        return value(), False

    def apb_read(self, address):
        """(data, pslverr), or None while the access waits."""
        decoded = self._decode(address)
        if decoded is None:
            return 0, True
        adapter, offset = decoded

        if adapter is None:
            if offset == ADDRESS_ID:
                return ID_VALUE << 8 | ADAPTERS << 4 | self.streams, False
            if offset == ADDRESS_GLOBAL_STATUS:
                return (int(self.core_reset) | int(self.busy) << 1
                        | int(self.resend_pending) << 2), False
            if offset == ADDRESS_DROP_COUNT:
                return self._command_read(lambda: self.drop_count)
            if offset == ADDRESS_TOP_ERRORS:
                return self._command_read(lambda: int(self.unknown_hopid)
                                          | int(self.credit_overrun) << 1
                                          | int(self.framing) << 2)
            return 0, False

        if offset < OFFSET_SLOTS:
            stream = offset // 4
            return (self.path_regs[adapter][stream] if stream < self.streams else 0), False
        if offset < OFFSET_CONTROL:
            stream = (offset - OFFSET_SLOTS) // 4
            return (self.slot_regs[adapter][stream] if stream < self.streams else 0), False
        if offset == OFFSET_APPLY_STATUS:
            return (self.apply_rule[adapter] | int(self.apply_error[adapter]) << 8
                    | int(self.aborted[adapter]) << 9), False
        if offset >= OFFSET_STATUS:
            word = (offset - OFFSET_STATUS) // 4
            return self._command_read(lambda: self.adapters[adapter].status(word))
        return 0, False

    def apb_write(self, address, data):
        """Returns pslverr."""
        decoded = self._decode(address)
        if decoded is None:
            return True
        adapter, offset = decoded

        if adapter is None:
            if offset == ADDRESS_GLOBAL_CONTROL and data & 1:
                self.commands.append(("clear_top", self.apb_epoch))
            return False

        if offset < OFFSET_SLOTS:
            stream = offset // 4
            if stream < self.streams:
                self.path_regs[adapter][stream] = data & 0x107FF
        elif offset < OFFSET_CONTROL:
            stream = (offset - OFFSET_SLOTS) // 4
            if stream < self.streams:
                self.slot_regs[adapter][stream] = data & SLOT_WORD_MASK
        elif offset == OFFSET_CONTROL:
            if data & 1:
                self.commands.append(("apply", adapter, list(self.path_regs[adapter]),
                                      list(self.slot_regs[adapter]), self.apb_epoch))
            if data & 2:
                self.commands.append(("clear", adapter, self.apb_epoch))
        elif offset == OFFSET_APPLY_STATUS:
            if data >> 8 & 1:
                self.apply_error[adapter] = False
            if data >> 9 & 1:
                self.aborted[adapter] = False
        return False


# ----------------------------------------------------------------------------
# Empty-buffer latency
# ----------------------------------------------------------------------------
# Link input register, steer register and partition input register come
# before the first edge that can take the word.
LINK_TO_TAKE = 3

Take = namedtuple("Take", "edge slot exit")


def take_schedule(edges):
    """Steps of the first edges after the lanes leave reset, and every take
    with the edge that loads the last lane symbol of its share."""
    control = LaneControl()
    steps = [None]
    takes = []
    flying = []
    for edge in range(1, edges + 1):
        step = control.edge()
        steps.append(step)
        if step.data:
            remaining = []
            for take in flying:
                if take[2] < LANE_BITS:
                    takes.append(Take(take[0], take[1], edge))
                else:
                    take[2] -= LANE_BITS
                    remaining.append(take)
            flying = remaining
        if step.take:
            length = SHARE_BITS + (SYNC_BITS if step.slot % BLOCK_SLOTS == 0 else 0)
            flying.append([edge, step.slot, step.position + length - 1])
    return steps, takes


def empty_buffer_latencies(takes):
    """(latency, accept edge, take) for every accept edge whose next take is
    not slot 0, for a stream that owns slots 1 to 63."""
    take_edges = [take.edge for take in takes]
    results = []
    for accept in range(0, take_edges[-1] - LINK_TO_TAKE + 1):
        take = takes[bisect_left(take_edges, accept + LINK_TO_TAKE)]
        if take.slot != 0:
            results.append((take.exit - accept, accept, take))
    return results
