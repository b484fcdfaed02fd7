from collections import namedtuple
from dataclasses import dataclass, field
from enum import IntEnum

PIPES = 4
LATENCY = 11
WINDOW_LATENCY = 3
DRAIN_CYCLES = 64
RESET_EDGES = 3
READ_OFFSET = (1, 5, 5)         # a request captured at R reads the table as it stands after R + offset
ID_VALUE = 0x454F5231
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
REWRITE_BYTES = 32


class Action(IntEnum):
    FORWARD = 0
    RECIRCULATE = 1
    MISS = 2
    ERROR = 3


class Resp(IntEnum):
    OKAY = 0
    SLVERR = 1


class MessageType(IntEnum):
    PREPARE = 1
    ACK = 2
    COMMIT = 3
    ABORT = 4


class Table(IntEnum):
    ADJACENCY = 0
    INTERFACE = 1
    ENCAP = 2


class Ecc(IntEnum):
    CLEAN = 0
    CORRECTED = 1
    UNCORRECTABLE = 2


COUNTERS = ("requests", "forward", "recirculate", "miss", "error", "taken", "corrected")
REQUESTS = 0
TAKEN = 5
CORRECTED = 6

Decoded = namedtuple("Decoded", "data status")
Request = namedtuple("Request", "nhid tag ttl tc handle")
Result = namedtuple("Result", "rewrite length ifindex action handle")
Message = namedtuple("Message", "type source epoch attempt")
AdjacencyEntry = namedtuple("AdjacencyEntry", "valid key version ifindex encap")
InterfaceEntry = namedtuple("InterfaceEntry", "smac vlan_id vlan_en")
EncapEntry = namedtuple("EncapEntry", "dmac label_count label0 label1 label2")


def _field(value, width, name):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} does not fit in {width} bits: {value:#x}")
    return value


# HASH AND VERSIONS

def hash(nhid):
    _field(nhid, 20, "nhid")
    return (nhid & 0x1FF) ^ (nhid >> 9 & 0x1FF) ^ (nhid >> 18)


def window_low(high, width):
    return (high - width + 1) & 0xFF


def in_window(tag, high, width):
    return (tag - window_low(high, width)) & 0xFF <= width - 1


def trails(a, b):
    return 1 <= (b - a) & 0xFF <= 127


# SEC-DED

def _data_positions(width):
    return tuple(position for position in range(3, width) if position & (position - 1))


_DATA_POSITIONS = {64: _data_positions(64), 128: _data_positions(128)}


def _syndrome(word):
    syndrome = 0
    while word:
        low_bit = word & -word
        syndrome ^= low_bit.bit_length() - 1
        word ^= low_bit
    return syndrome


def _encode(data, width):
    positions = _DATA_POSITIONS[width]
    _field(data, len(positions), "data")
    word = 0
    for bit, position in enumerate(positions):
        if data >> bit & 1:
            word |= 1 << position
    syndrome = _syndrome(word)
    check = 1
    while check < width:
        if syndrome & check:
            word |= 1 << check
        check <<= 1
    return word | word.bit_count() & 1


def _decode(word, width):
    _field(word, width, "codeword")
    syndrome = _syndrome(word)
    status = Ecc.CLEAN
    if word.bit_count() & 1:
        word ^= 1 << syndrome
        status = Ecc.CORRECTED
    elif syndrome:
        status = Ecc.UNCORRECTABLE
    data = 0
    for bit, position in enumerate(_DATA_POSITIONS[width]):
        data |= (word >> position & 1) << bit
    return Decoded(data, status)


def secded_encode64(data):
    return _encode(data, 64)


def secded_encode128(data):
    return _encode(data, 128)


def secded_decode64(word):
    return _decode(word, 64)


def secded_decode128(word):
    return _decode(word, 128)


# ENTRIES

def pack_adjacency(valid, key, version, ifindex, encap):
    return (_field(int(valid), 1, "valid")
            | _field(key, 20, "key") << 1
            | _field(version, 8, "version") << 21
            | _field(ifindex, 8, "ifindex") << 29
            | _field(encap, 9, "encap") << 37)


def unpack_adjacency(data):
    return AdjacencyEntry(data & 1, data >> 1 & 0xFFFFF, data >> 21 & 0xFF, data >> 29 & 0xFF, data >> 37 & 0x1FF)


def pack_interface(smac, vlan_id, vlan_en):
    return _field(smac, 48, "smac") | _field(vlan_id, 12, "vlan_id") << 48 | _field(int(vlan_en), 1, "vlan_en") << 60


def unpack_interface(data):
    return InterfaceEntry(data & (1 << 48) - 1, data >> 48 & 0xFFF, data >> 60 & 1)


def pack_encap(dmac, label_count, label0=0, label1=0, label2=0):
    return (_field(dmac, 48, "dmac")
            | _field(label_count, 2, "label_count") << 48
            | _field(label0, 20, "label0") << 50
            | _field(label1, 20, "label1") << 70
            | _field(label2, 20, "label2") << 90)


def unpack_encap(data):
    labels = [data >> shift & 0xFFFFF for shift in (50, 70, 90)]
    return EncapEntry(data & (1 << 48) - 1, data >> 48 & 3, *labels)


# REQUESTS, RESULTS AND MESSAGES

def pack_request(nhid, tag, ttl=64, tc=0, handle=0):
    return (_field(nhid, 20, "nhid")
            | _field(tag, 8, "tag") << 20
            | _field(ttl, 8, "ttl") << 28
            | _field(tc, 3, "tc") << 36
            | _field(handle, 16, "handle") << 39)


def unpack_request(word):
    return Request(word & 0xFFFFF, word >> 20 & 0xFF, word >> 28 & 0xFF, word >> 36 & 7, word >> 39 & 0xFFFF)


def build_rewrite(interface, encap, tc, ttl):
    string = bytearray(encap.dmac.to_bytes(6, "big"))
    string += interface.smac.to_bytes(6, "big")
    if interface.vlan_en:
        string += (0x8100).to_bytes(2, "big")
        string += (tc << 13 | interface.vlan_id).to_bytes(2, "big")
    labels = (encap.label0, encap.label1, encap.label2)[:encap.label_count]
    if labels:
        string += (0x8847).to_bytes(2, "big")
    for position, label in enumerate(labels):
        bottom = int(position == len(labels) - 1)
        string += (label << 12 | tc << 9 | bottom << 8 | ttl).to_bytes(4, "big")
    return bytes(string)


def pack_result(rewrite, ifindex, action, handle):
    if len(rewrite) > REWRITE_BYTES:
        raise ValueError("rewrite string longer than 32 bytes")
    padded = int.from_bytes(rewrite.ljust(REWRITE_BYTES, b"\0"), "big")
    return (padded
            | len(rewrite) << 256
            | _field(ifindex, 8, "ifindex") << 262
            | int(action) << 270
            | _field(handle, 16, "handle") << 272)


def unpack_result(word):
    rewrite = (word & (1 << 256) - 1).to_bytes(REWRITE_BYTES, "big")
    return Result(rewrite, word >> 256 & 0x3F, word >> 262 & 0xFF, Action(word >> 270 & 3), word >> 272 & 0xFFFF)


def pack_message(type_, source, epoch, attempt):
    return (_field(int(type_), 4, "type") << 60
            | _field(source, 5, "source") << 55
            | _field(epoch, 8, "epoch") << 47
            | _field(attempt, 4, "attempt") << 43)


def unpack_message(word):
    return Message(word >> 60 & 0xF, word >> 55 & 0x1F, word >> 47 & 0xFF, word >> 43 & 0xF)


# EPOCH CONTROLLER

class EpochController:
    def __init__(self):
        self.participants = 0
        self.chip_id = 0
        self.loaded = False
        self.high = 0
        self.width = 0
        self.low = 0
        self.pending = False
        self.epoch = 0                  # P
        self.attempt = 0                # A
        self.ack_set = 0
        self.ack_attempt = 0            # AA
        self.ack_sent = False
        self.armed = False
        self.ready_epoch = 0            # Q
        self.early = False
        self.early_attempt = 0          # EA
        self.abort_count = 0
        self.unexpected_count = 0
        self.unexpected_message = 0
        self.mismatch_count = 0
        self.mismatch_set = 0

    def window(self):
        return (self.loaded, self.low, self.high)

    def load_window(self, high, width):
        self.loaded = True
        self.high = high
        self.width = width
        self.low = window_low(high, width)

    def arm(self, epoch):
        self.armed = True
        self.ready_epoch = epoch

    def ack_due(self):
        return self.pending and self.armed and self.ready_epoch == self.epoch and not self.ack_sent

    def ack_message(self):
        return pack_message(MessageType.ACK, self.chip_id, self.epoch, self.attempt)

    def handle(self, word):
        type_, source, epoch, attempt = unpack_message(word)
        if not self.loaded or not self.participants >> source & 1:
            self._unexpected(word)
            return
        next_epoch = (self.high + 1) & 0xFF
        second_epoch = (self.high + 2) & 0xFF
        matches_pending = self.pending and epoch == self.epoch and attempt == self.attempt
        ignored_ack = (trails(epoch, next_epoch)
                       or (epoch == next_epoch and self.pending and attempt != self.attempt)
                       or (epoch == second_epoch and self.pending))

        if type_ == MessageType.PREPARE and not self.pending and epoch == next_epoch:
            self._prepare(epoch, attempt)
        elif type_ == MessageType.PREPARE and self.pending and epoch == second_epoch and not self.early:
            self.early = True
            self.early_attempt = attempt
        elif type_ == MessageType.ACK and epoch == next_epoch and self.pending and attempt == self.attempt:
            self.ack_set |= 1 << source
        elif type_ == MessageType.ACK and epoch == next_epoch and not self.pending:
            if self.ack_set and self.ack_attempt != attempt:
                self.ack_set = 0
            self.ack_set |= 1 << source
            self.ack_attempt = attempt
        elif type_ == MessageType.ACK and ignored_ack:
            pass
        elif type_ == MessageType.COMMIT and matches_pending and self.ack_sent:
            self._commit(epoch)
        elif type_ == MessageType.ABORT and matches_pending:
            self._abort(epoch)
        elif (type_ == MessageType.ABORT and self.pending and self.early and epoch == second_epoch
              and attempt == self.early_attempt):
            self._abort_early(epoch)
        else:
            self._unexpected(word)

    def _prepare(self, epoch, attempt):
        self.pending = True
        self.epoch = epoch
        self.attempt = attempt
        self.ack_sent = False
        if self.ack_attempt != attempt:
            self.ack_set = 0
            self.ack_attempt = attempt

    def _commit(self, epoch):
        self.high = epoch
        self.low = window_low(epoch, self.width)
        expected = self.participants & ~(1 << self.chip_id) & MASK32
        if self.ack_set != expected:
            self.mismatch_count = (self.mismatch_count + 1) & MASK32
            self.mismatch_set = self.ack_set
        self.ack_set = 0
        self.pending = False
        self.ack_sent = False
        if self.ready_epoch == epoch:
            self.armed = False
        if self.early:
            self.early = False
            self._prepare((epoch + 1) & 0xFF, self.early_attempt)

    def _abort(self, epoch):
        self.pending = False
        self.ack_sent = False
        self.ack_set = 0
        self.early = False
        self.abort_count = (self.abort_count + 1) & 0xF
        if self.ready_epoch == epoch:
            self.armed = False

    def _abort_early(self, epoch):
        self.early = False
        self.abort_count = (self.abort_count + 1) & 0xF
        if self.ready_epoch == epoch:
            self.armed = False

    def _unexpected(self, word):
        self.unexpected_count = (self.unexpected_count + 1) & MASK32
        self.unexpected_message = word

    def epoch_status(self):
        return (self.epoch
                | self.attempt << 8
                | self.pending << 12
                | self.ack_sent << 13
                | self.armed << 14
                | self.early << 15
                | self.ready_epoch << 16
                | self.early_attempt << 24
                | self.abort_count << 28)

    def window_status(self):
        return self.high | self.low << 8 | self.width << 16 | self.loaded << 24


# SLICE

Buffer = namedtuple("Buffer", "way index codeword loaded")


@dataclass
class Lookup:
    edge: int
    request: Request
    words: list = field(default_factory=list)
    taken: bool = False
    corrected: bool = False
    action: Action | None = None
    hit: AdjacencyEntry | None = None
    result: int = 0


class Slice:
    def __init__(self, ways):
        self.ways = ways
        self.adjacency = [[[0] * 256 for _ in range(ways)] for _ in range(2)]
        self.interface = [0] * 256
        self.encap = [[0] * 256 for _ in range(2)]
        self.buffers = [None, None, None]
        self.reset()

    def reset(self):
        # The reset writes each held entry into its macro.
        for table, buffer in enumerate(self.buffers):
            if buffer is not None:
                self._drain(table)
        self.window = (False, 0, 0)
        self.lookups = {}
        self.res_valid = False
        self.res_data = 0
        self.counters = [0] * len(COUNTERS)

    @property
    def busy(self):
        return any(buffer is not None for buffer in self.buffers)

    def clock(self, edge, request, table_write, window):
        self._adjacency_cycle(edge)
        self.window = window
        self._judge(self.lookups.get(edge - 4))
        self._table_cycle(edge)
        self._emit(edge)

        # Load the buffer after both macro cycles, which see the buffer as it stood before this edge.
        if table_write is not None:
            self.load(edge, *table_write)

        if request is not None:
            self.lookups[edge] = Lookup(edge, unpack_request(request))
            self._count(REQUESTS)

    def load(self, edge, table, way, index, codeword):
        if self.buffers[table] is not None:
            raise RuntimeError("table write broadcast while the buffer is still full")
        self.buffers[table] = Buffer(way, index, codeword, edge)

    def _count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & MASK32

    # macro access with bypass
    def word(self, table, index, way=0):
        buffer = self.buffers[table]
        if buffer is not None and buffer.index == index and (table != Table.ADJACENCY or buffer.way == way):
            return buffer.codeword
        return self.macro_word(table, index, way)

    def macro_word(self, table, index, way=0):
        if table == Table.ADJACENCY:
            return self.adjacency[index >> 8][way][index & 0xFF]
        if table == Table.INTERFACE:
            return self.interface[index]
        return self.encap[index >> 8][index & 0xFF]

    def store(self, table, index, codeword, way=0):
        if table == Table.ADJACENCY:
            self.adjacency[index >> 8][way][index & 0xFF] = codeword
        elif table == Table.INTERFACE:
            self.interface[index] = codeword
        else:
            self.encap[index >> 8][index & 0xFF] = codeword

    def _drain(self, table):
        buffer = self.buffers[table]
        self.store(table, buffer.index, buffer.codeword, buffer.way)
        self.buffers[table] = None

    def _settle(self, table, edge, needed):
        """Drain the buffer unless the slot needs its macro. Return True when the write takes the slot's read."""
        buffer = self.buffers[table]
        if buffer is None:
            return False
        if needed and edge - buffer.loaded <= DRAIN_CYCLES:
            return False
        self._drain(table)
        return needed

    # edge R+2
    def _adjacency_cycle(self, edge):
        lookup = self.lookups.get(edge - 2)
        buffer = self.buffers[Table.ADJACENCY]
        index = None
        if lookup is not None:
            index = hash(lookup.request.nhid)
            lookup.words = [self.word(Table.ADJACENCY, index, way) for way in range(self.ways)]
        needed = (index is not None and buffer is not None
                  and index >> 8 == buffer.index >> 8 and index != buffer.index)
        if self._settle(Table.ADJACENCY, edge, needed):
            lookup.words[buffer.way] = None
            lookup.taken = True

    # edge R+4, rules 1 to 6
    def _judge(self, lookup):
        if lookup is None:
            return
        request = lookup.request
        decoded = [None if word is None else secded_decode64(word) for word in lookup.words]
        read = [entry for entry in decoded if entry is not None]
        lookup.corrected = any(entry.status == Ecc.CORRECTED for entry in read)
        loaded, low, high = self.window
        width = ((high - low) & 0xFF) + 1
        if not loaded:
            action = Action.RECIRCULATE
        elif lookup.taken:
            action = Action.RECIRCULATE
        elif any(entry.status == Ecc.UNCORRECTABLE for entry in read):
            action = Action.ERROR
        elif not in_window(request.tag, high, width):
            action = Action.RECIRCULATE
        else:
            entries = [unpack_adjacency(entry.data) for entry in decoded]
            hits = [entry for entry in entries if entry.valid and entry.key == request.nhid]
            if not hits:
                action = Action.MISS
            elif trails(hits[0].version, request.tag):
                action = Action.RECIRCULATE
            else:
                lookup.hit = hits[0]
                return
        self._finish(lookup, action)

    # edge R+6, rules 7 to 9
    def _table_cycle(self, edge):
        lookup = self.lookups.get(edge - 6)
        reading = lookup is not None and lookup.action is None and lookup.hit is not None
        interface_word = encap_word = None
        if reading:
            interface_word = self.word(Table.INTERFACE, lookup.hit.ifindex)
            encap_word = self.word(Table.ENCAP, lookup.hit.encap)

        buffer = self.buffers[Table.INTERFACE]
        needed = reading and buffer is not None and lookup.hit.ifindex != buffer.index
        if self._settle(Table.INTERFACE, edge, needed):
            interface_word = None
            lookup.taken = True

        buffer = self.buffers[Table.ENCAP]
        needed = (reading and buffer is not None
                  and lookup.hit.encap >> 8 == buffer.index >> 8 and lookup.hit.encap != buffer.index)
        if self._settle(Table.ENCAP, edge, needed):
            encap_word = None
            lookup.taken = True

        if not reading:
            return
        read = []
        if interface_word is not None:
            read.append(secded_decode128(interface_word))
        if encap_word is not None:
            read.append(secded_decode128(encap_word))
        lookup.corrected |= any(entry.status == Ecc.CORRECTED for entry in read)
        if lookup.taken:
            self._finish(lookup, Action.RECIRCULATE)
        elif any(entry.status == Ecc.UNCORRECTABLE for entry in read):
            self._finish(lookup, Action.ERROR)
        else:
            interface = unpack_interface(read[0].data)
            encap = unpack_encap(read[1].data)
            rewrite = build_rewrite(interface, encap, lookup.request.tc, lookup.request.ttl)
            self._finish(lookup, Action.FORWARD, rewrite, lookup.hit.ifindex)

    def _finish(self, lookup, action, rewrite=b"", ifindex=0):
        lookup.action = action
        lookup.result = pack_result(rewrite, ifindex, action, lookup.request.handle)

    # edge R+11
    def _emit(self, edge):
        lookup = self.lookups.pop(edge - LATENCY, None)
        self.res_valid = lookup is not None
        if lookup is None:
            return
        self.res_data = lookup.result
        self._count(1 + lookup.action)
        if lookup.taken:
            self._count(TAKEN)
        if lookup.corrected:
            self._count(CORRECTED)


# APB

Register = namedtuple("Register", "name core readable writable")

_REGISTERS = {
    0x000: Register("ID", False, True, False),
    0x004: Register("STATUS", False, True, False),
    0x008: Register("STATUS_CLEAR", False, False, True),
    0x010: Register("TW_ADDR", False, True, True),
    0x040: Register("TW_CMD", True, False, True),
    0x044: Register("ARM", True, False, True),
    0x048: Register("WINDOW", True, False, True),
    0x050: Register("PARTICIPANTS", True, True, True),
    0x054: Register("CHIP_ID", True, True, True),
    0x060: Register("WINDOW_STATUS", True, True, False),
    0x064: Register("EPOCH_STATUS", True, True, False),
    0x068: Register("ACK_SET", True, True, False),
    0x06C: Register("UNEXPECTED_COUNT", True, True, False),
    0x070: Register("UNEXPECTED_LO", True, True, False),
    0x074: Register("UNEXPECTED_HI", True, True, False),
    0x078: Register("MISMATCH_COUNT", True, True, False),
    0x07C: Register("MISMATCH_SET", True, True, False),
}
for _word in range(4):
    _REGISTERS[0x020 + 4 * _word] = Register(f"TW_DATA{_word}", False, True, True)
    _REGISTERS[0x030 + 4 * _word] = Register(f"TW_MASK{_word}", False, True, True)
for _slice in range(PIPES):
    for _counter in range(len(COUNTERS)):
        _REGISTERS[0x100 + 0x20 * _slice + 4 * _counter] = Register(f"COUNT{_slice}_{_counter}", True, True, False)

REGISTER_ADDRESS = {register.name: address for address, register in _REGISTERS.items()}
TW_ADDR_FIELDS = 0x01FF0073


class ApbAccess:
    def __init__(self, write, address, data):
        self.write = write
        self.address = address
        self.data = data
        self.done = False
        self.resp = None
        self.rdata = 0

    def finish(self, resp, rdata=0):
        self.done = True
        self.resp = Resp(resp)
        self.rdata = rdata if resp == Resp.OKAY else 0


# TOP

@dataclass
class Outputs:
    res_valid: list
    res_data: list
    epoch_in_ready: bool
    epoch_out_valid: bool
    epoch_out_data: int


class EorModel:
    def __init__(self, adj_ways=4):
        if not 2 <= adj_ways <= 6:
            raise ValueError("ADJ_WAYS must be 2 to 6")
        self.adj_ways = adj_ways
        self.slices = [Slice(adj_ways) for _ in range(PIPES)]
        self.edge = 0
        self.tw_addr = 0
        self.tw_data = [0] * 4
        self.tw_mask = [0] * 4
        self.lost = False
        self._waiting = None
        self._out_ready = 0
        self._core_asserted = False
        self._reset_edges = 0
        self._clear_core()

    def _clear_core(self):
        self.epoch = EpochController()
        self._broadcast_window = (False, 0, 0)
        self._message = None
        self._out_valid = False
        self._out_data = 0
        self._table_write = None
        self._arm = None
        for slice_ in self.slices:
            slice_.reset()

    @property
    def core_ready(self):
        return not self._core_asserted and self._reset_edges == 0

    @property
    def busy(self):
        return self._table_write is not None or any(slice_.busy for slice_ in self.slices)

    def outputs(self):
        return Outputs(
            res_valid=[slice_.res_valid for slice_ in self.slices],
            res_data=[slice_.res_data for slice_ in self.slices],
            epoch_in_ready=self.core_ready,
            epoch_out_valid=self._out_valid,
            epoch_out_data=self._out_data,
        )

    # CORE CLOCK EDGE

    def step(self, req_valid=(0, 0, 0, 0), req_data=(0, 0, 0, 0), epoch_in_valid=0, epoch_in_data=0,
             epoch_out_ready=0):
        self.edge += 1
        self._out_ready = epoch_out_ready
        if not self.core_ready:
            if not self._core_asserted:
                self._reset_edges -= 1
            return self.outputs()
        edge = self.edge

        # window and table-write broadcast
        slice_window = self._broadcast_window
        self._broadcast_window = self.epoch.window()
        table_write = None
        if self._table_write is not None and self._table_write[0] == edge:
            table_write = self._table_write[1:]
            self._table_write = None

        # epoch messages
        accepted = self._out_valid and bool(epoch_out_ready)
        ack = None
        if self.epoch.ack_due() and (not self._out_valid or accepted):
            ack = self.epoch.ack_message()
        self._apply_arm()
        message = self._message
        self._message = epoch_in_data & MASK64 if epoch_in_valid else None
        if message is not None:
            self.epoch.handle(message)
        if accepted:
            self._out_valid = False
        if ack is not None:
            self._out_valid = True
            self._out_data = ack
            # An ABORT handled at this edge ends the epoch, so ack_sent stays clear although the ACK goes out.
            self.epoch.ack_sent = self.epoch.pending

        # slices
        for pipe, slice_ in enumerate(self.slices):
            request = req_data[pipe] & MASK64 if req_valid[pipe] else None
            slice_.clock(edge, request, table_write, slice_window)

        # waiting core access
        if self._waiting is not None and not self.busy:
            access = self._waiting
            self._waiting = None
            self._serve_core(access, _REGISTERS[access.address])
        return self.outputs()

    def idle(self, cycles=1):
        outputs = None
        for _ in range(cycles):
            outputs = self.step(epoch_out_ready=self._out_ready)
        return outputs

    # RESETS

    def core_reset(self, release=True):
        waiting_write = self._waiting is not None and _REGISTERS[self._waiting.address].name == "TW_CMD"
        if self.busy or waiting_write:
            self.lost = True
        if self._waiting is not None:
            self._waiting.finish(Resp.SLVERR)
            self._waiting = None

        # A scheduled write left the engine with its acknowledge, and the slices load it
        # before their own reset, which then drains it with any buffered write.
        if self._table_write is not None:
            for slice_ in self.slices:
                slice_.load(self.edge, *self._table_write[1:])
        self._clear_core()
        self._core_asserted = not release
        self._reset_edges = RESET_EDGES

    def core_release(self):
        if self._core_asserted:
            self._core_asserted = False
            self._reset_edges = RESET_EDGES

    def apb_reset(self):
        """Pulse the APB reset between transactions.

        Only STATUS.lost has a reset value to return to. A core access that is still waiting for the channel
        keeps waiting and takes effect once, which is one of the two outcomes allowed for it.
        """
        self.lost = False

    # APB TRANSACTIONS

    def apb_issue(self, write, address, data=0):
        """Start an APB access and return it, finished or waiting for the core channel.

        The transaction is atomic. An access to a core register acts as if the core side of the channel
        had handled it at the last edge, after that edge's own updates, so its effects show from the next
        step on. An ARM is checked against the abort count at once and arms at the next edge, ahead of the
        message handled there. A window reaches the slices two edges later. A table write loads the buffers at the edge
        where the first request captured after the access reads that table (edge R + 2 for the adjacency,
        R + 6 for the others). While a table write drains, a core access waits and is handled after the
        first step that leaves the channel free.
        """
        if self._waiting is not None:
            raise RuntimeError("only one APB access can be outstanding")
        address &= 0xFFC
        access = ApbAccess(bool(write), address, data & MASK32)
        register = _REGISTERS.get(address)
        allowed = register is not None and (register.writable if write else register.readable)
        if not allowed:
            access.finish(Resp.SLVERR)
        elif register.name == "TW_CMD" and self._table_write_refused():
            access.finish(Resp.SLVERR)
        elif not register.core:
            self._serve_apb(access, register)
        elif not self.core_ready:
            access.finish(Resp.SLVERR)
        elif self.busy:
            self._waiting = access
        else:
            self._serve_core(access, register)
        return access

    def apb_write(self, address, data):
        """Write a register. A core access that has to wait is waited for with idle ports."""
        access = self.apb_issue(True, address, data)
        while not access.done:
            self.idle()
        return access.resp

    def apb_read(self, address):
        access = self.apb_issue(False, address)
        while not access.done:
            self.idle()
        return access.rdata, access.resp

    def _serve_apb(self, access, register):
        name = register.name
        if access.write:
            if name == "STATUS_CLEAR":
                if access.data >> 2 & 1:
                    self.lost = False
            elif name == "TW_ADDR":
                self.tw_addr = access.data & TW_ADDR_FIELDS
            elif name.startswith("TW_DATA"):
                self.tw_data[int(name[-1])] = access.data
            else:
                self.tw_mask[int(name[-1])] = access.data
            access.finish(Resp.OKAY)
            return
        if name == "ID":
            value = ID_VALUE
        elif name == "STATUS":
            value = int(self.core_ready) | int(self.busy) << 1 | int(self.lost) << 2
        elif name == "TW_ADDR":
            value = self.tw_addr
        elif name.startswith("TW_DATA"):
            value = self.tw_data[int(name[-1])]
        else:
            value = self.tw_mask[int(name[-1])]
        access.finish(Resp.OKAY, value)

    def _apply_arm(self):
        if self._arm is not None:
            self.epoch.arm(self._arm)
            self._arm = None

    def _serve_core(self, access, register):
        name = register.name
        epoch = self.epoch
        self._apply_arm()
        if access.write:
            data = access.data
            if name == "TW_CMD":
                access.finish(self._issue_table_write())
                return
            if name == "ARM":
                if data >> 8 & 0xF != epoch.abort_count:
                    access.finish(Resp.SLVERR)
                    return
                self._arm = data & 0xFF
            elif name == "WINDOW":
                width = data >> 8 & 0xFF
                if epoch.pending or not 1 <= width <= 128:
                    access.finish(Resp.SLVERR)
                    return
                epoch.load_window(data & 0xFF, width)
            elif name == "PARTICIPANTS":
                epoch.participants = data
            else:
                epoch.chip_id = data & 0x1F
            access.finish(Resp.OKAY)
            return

        if name.startswith("COUNT"):
            slice_, counter = name[5:].split("_")
            value = self.slices[int(slice_)].counters[int(counter)]
        else:
            value = {
                "PARTICIPANTS": epoch.participants,
                "CHIP_ID": epoch.chip_id,
                "WINDOW_STATUS": epoch.window_status(),
                "EPOCH_STATUS": epoch.epoch_status(),
                "ACK_SET": epoch.ack_set,
                "UNEXPECTED_COUNT": epoch.unexpected_count,
                "UNEXPECTED_LO": epoch.unexpected_message & MASK32,
                "UNEXPECTED_HI": epoch.unexpected_message >> 32,
                "MISMATCH_COUNT": epoch.mismatch_count,
                "MISMATCH_SET": epoch.mismatch_set,
            }[name]
        access.finish(Resp.OKAY, value)

    def _table_write_refused(self):
        """TW_CMD is checked in the APB domain, before it waits for the core channel."""
        table = self.tw_addr & 3
        way = self.tw_addr >> 4 & 7
        index = self.tw_addr >> 16 & 0x1FF
        return (self.lost
                or table == 3
                or table == Table.ADJACENCY and way >= self.adj_ways
                or table == Table.INTERFACE and index > 255)

    def _issue_table_write(self):
        table = self.tw_addr & 3
        way = self.tw_addr >> 4 & 7
        index = self.tw_addr >> 16 & 0x1FF
        data = sum(word << 32 * position for position, word in enumerate(self.tw_data))
        mask = sum(word << 32 * position for position, word in enumerate(self.tw_mask))
        if table == Table.ADJACENCY:
            codeword = secded_encode64(data & (1 << 57) - 1) ^ mask & MASK64
        else:
            codeword = secded_encode128(data & (1 << 120) - 1) ^ mask & MASK128
            way = 0
        # Land the write where the first request captured after this access reads the table, so that every
        # earlier request sees the old entry and every later one the new.
        loaded = self.edge + 1 + READ_OFFSET[table]
        self._table_write = (loaded, Table(table), way, index, codeword)
        return Resp.OKAY

    # CONVENIENCE

    def register_write(self, name, data):
        return self.apb_write(REGISTER_ADDRESS[name], data)

    def register_read(self, name):
        return self.apb_read(REGISTER_ADDRESS[name])

    def counter(self, pipe, name):
        return self.slices[pipe].counters[COUNTERS.index(name)]

    def write_table(self, table, index, data, way=0, mask=0):
        """Stage a table write over APB and issue it with TW_CMD."""
        self.register_write("TW_ADDR", index << 16 | way << 4 | int(table))
        for position in range(4):
            self.register_write(f"TW_DATA{position}", data >> 32 * position & MASK32)
            self.register_write(f"TW_MASK{position}", mask >> 32 * position & MASK32)
        return self.register_write("TW_CMD", 0)

    def preload(self, table, index, data, way=0, flip=0, pipes=range(PIPES)):
        """Place an encoded entry straight into the macros, as a memory initialisation would."""
        encode = secded_encode64 if table == Table.ADJACENCY else secded_encode128
        for pipe in pipes:
            self.slices[pipe].store(table, index, encode(data) ^ flip, way)
