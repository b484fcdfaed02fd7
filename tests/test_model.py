import itertools
import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import eor_model as eor  # noqa: E402
from eor_model import Action, MessageType, Resp, Table  # noqa: E402

CASES = ROOT / "tests" / "cases"


def load(name):
    return json.loads((CASES / name).read_text())


def hexint(text):
    return int(text.replace(" ", ""), 16)


# COMMON SETUP

NHID = 0x12345                  # set 0x1D4, bank 1
NEIGHBOUR = 0x12144             # same set
OTHER_SET = 0x12347             # set 0x1D6, bank 1
OTHER_BANK = 0x00045            # set 0x045, bank 0
ABSENT = 0x54321
IFINDEX = 5
ENCAP = 0x101
SMAC = 0x0A0B0C0D0E0F
DMAC = 0x020000000001
LABELS = (0x12345, 0xABCDE, 0x00010)
CHIP = 0
PARTICIPANTS = 0b1111
HIGH = 10
WIDTH = 16


class Bench:
    def __init__(self, model):
        self.model = model
        self.results = {}
        self.out = []

    @property
    def edge(self):
        return self.model.edge

    def step(self, requests=None, message=None, out_ready=1):
        requests = requests or {}
        valid = [int(pipe in requests) for pipe in range(4)]
        data = [requests.get(pipe, 0) for pipe in range(4)]
        outputs = self.model.step(valid, data, int(message is not None), message or 0, out_ready)
        for pipe in range(4):
            if outputs.res_valid[pipe]:
                self.results[(pipe, self.edge)] = eor.unpack_result(outputs.res_data[pipe])
        self.out.append((self.edge, outputs))
        return outputs

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.step()

    def send(self, type_, source, epoch, attempt):
        self.step(message=eor.pack_message(type_, source, epoch, attempt))
        self.step()

    def result(self, pipe, captured):
        return self.results.get((pipe, captured + eor.LATENCY))

    def action(self, pipe, captured):
        return self.result(pipe, captured).action

    def read(self, name):
        value, resp = self.model.register_read(name)
        assert resp == Resp.OKAY
        return value

    def acks(self):
        return [(edge, outputs.epoch_out_data) for edge, outputs in self.out if outputs.epoch_out_valid]


def adjacency(key=NHID, version=HIGH, ifindex=IFINDEX, encap=ENCAP, valid=1):
    return eor.pack_adjacency(valid, key, version, ifindex, encap)


def interface(smac=SMAC, vlan_id=0x123, vlan_en=1):
    return eor.pack_interface(smac, vlan_id, vlan_en)


def encap(dmac=DMAC, label_count=2):
    return eor.pack_encap(dmac, label_count, *LABELS)


def configured(ways=4, window=True):
    model = eor.EorModel(ways)
    model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency())
    model.preload(Table.INTERFACE, IFINDEX, interface())
    model.preload(Table.ENCAP, ENCAP, encap())
    assert model.register_write("PARTICIPANTS", PARTICIPANTS) == Resp.OKAY
    assert model.register_write("CHIP_ID", CHIP) == Resp.OKAY
    if window:
        assert model.register_write("WINDOW", WIDTH << 8 | HIGH) == Resp.OKAY
    bench = Bench(model)
    bench.idle(4)
    return bench


def lookup(bench, nhid=NHID, tag=HIGH, pipe=0, handle=0x1234, tc=5, ttl=0x40):
    bench.step({pipe: eor.pack_request(nhid, tag, ttl, tc, handle)})
    captured = bench.edge
    bench.idle(eor.LATENCY)
    return bench.result(pipe, captured)


def copies(model, table, index, way=0):
    return [model.slices[pipe].macro_word(table, index, way) for pipe in range(4)]


def expected_rewrite(tc=5, ttl=0x40):
    return (DMAC.to_bytes(6, "big") + SMAC.to_bytes(6, "big")
            + bytes([0x81, 0x00, tc << 5 | 0x1, 0x23, 0x88, 0x47])
            + (LABELS[0] << 12 | tc << 9 | ttl).to_bytes(4, "big")
            + (LABELS[1] << 12 | tc << 9 | 1 << 8 | ttl).to_bytes(4, "big"))


# SEC-DED

@pytest.mark.parametrize("case", load("secded.json")["encode64"])
def test_secded_encode64_vectors(case):
    codeword = eor.secded_encode64(hexint(case["data"]))
    assert codeword == hexint(case["codeword"])
    assert eor.secded_decode64(codeword) == (hexint(case["data"]), eor.Ecc.CLEAN)


@pytest.mark.parametrize("case", load("secded.json")["encode128"])
def test_secded_encode128_vectors(case):
    codeword = eor.secded_encode128(hexint(case["data"]))
    assert codeword == hexint(case["codeword"])
    assert eor.secded_decode128(codeword) == (hexint(case["data"]), eor.Ecc.CLEAN)


@pytest.mark.parametrize("case", load("secded.json")["decode64"])
def test_secded_decode64_vectors(case):
    decoded = eor.secded_decode64(hexint(case["codeword"]))
    assert decoded.status == eor.Ecc[case["status"]]
    if decoded.status != eor.Ecc.UNCORRECTABLE:
        assert decoded.data == hexint(case["data"])


@pytest.mark.parametrize("width", [64, 128])
def test_secded_every_single_error_corrected(width):
    encode = eor.secded_encode64 if width == 64 else eor.secded_encode128
    decode = eor.secded_decode64 if width == 64 else eor.secded_decode128
    for text in load("secded.json")[f"sweep{width}"]:
        data = hexint(text)
        codeword = encode(data)
        for bit in range(width):
            assert decode(codeword ^ 1 << bit) == (data, eor.Ecc.CORRECTED), (text, bit)


@pytest.mark.parametrize("width", [64, 128])
def test_secded_every_double_error_flagged(width):
    encode = eor.secded_encode64 if width == 64 else eor.secded_encode128
    decode = eor.secded_decode64 if width == 64 else eor.secded_decode128
    for text in load("secded.json")[f"sweep{width}"][:3]:
        codeword = encode(hexint(text))
        for first, second in itertools.combinations(range(width), 2):
            status = decode(codeword ^ 1 << first ^ 1 << second).status
            assert status == eor.Ecc.UNCORRECTABLE, (text, first, second)


def test_secded_rejects_oversized_values():
    with pytest.raises(ValueError):
        eor.secded_encode64(1 << 57)
    with pytest.raises(ValueError):
        eor.secded_encode128(1 << 120)
    with pytest.raises(ValueError):
        eor.secded_decode64(1 << 64)


# HASH, ENTRIES, REWRITE STRING, WINDOW

@pytest.mark.parametrize("case", load("hash.json"))
def test_hash_examples(case):
    assert eor.hash(hexint(case["nhid"])) == hexint(case["set"])


def test_entry_packing():
    cases = load("entries.json")
    for case in cases["adjacency"]:
        fields = (case["valid"], hexint(case["key"]), hexint(case["version"]), hexint(case["ifindex"]),
                  hexint(case["encap"]))
        assert eor.pack_adjacency(*fields) == hexint(case["data"])
        assert tuple(eor.unpack_adjacency(hexint(case["data"]))) == fields
    for case in cases["interface"]:
        fields = (hexint(case["smac"]), hexint(case["vlan_id"]), case["vlan_en"])
        assert eor.pack_interface(*fields) == hexint(case["data"])
        assert tuple(eor.unpack_interface(hexint(case["data"]))) == fields
    for case in cases["encap"]:
        fields = (hexint(case["dmac"]), case["label_count"], *map(hexint, case["labels"]))
        assert eor.pack_encap(*fields) == hexint(case["data"])
        assert tuple(eor.unpack_encap(hexint(case["data"]))) == fields
    with pytest.raises(ValueError):
        eor.pack_adjacency(1, 1 << 20, 0, 0, 0)


@pytest.mark.parametrize("case", load("rewrite.json"))
def test_rewrite_shapes(case):
    entry_interface = eor.InterfaceEntry(SMAC, 0x123, case["vlan_en"])
    entry_encap = eor.EncapEntry(DMAC, case["label_count"], *LABELS)
    string = eor.build_rewrite(entry_interface, entry_encap, case["tc"], hexint(case["ttl"]))
    assert string == bytes.fromhex(case["bytes"])
    assert len(string) == case["length"]
    label_bytes = 2 + 4 * case["label_count"] if case["label_count"] else 0
    assert case["length"] == 12 + 4 * case["vlan_en"] + label_bytes


def test_result_word_layout():
    string = bytes.fromhex("020000000001 0a0b0c0d0e0f")
    word = eor.pack_result(string, 0xA5, Action.FORWARD, 0xBEEF)
    assert word >> 248 & 0xFF == 0x02
    assert word >> 160 & 0xFF == 0x0F
    assert word & (1 << 160) - 1 == 0
    assert word >> 256 & 0x3F == 12
    assert word >> 262 & 0xFF == 0xA5
    assert word >> 270 & 3 == 0
    assert word >> 272 == 0xBEEF


@pytest.mark.parametrize("case", load("window.json")["in_window"])
def test_window_membership(case):
    assert eor.in_window(case["tag"], case["high"], case["width"]) == case["inside"]


@pytest.mark.parametrize("case", load("window.json")["low"])
def test_window_low(case):
    assert eor.window_low(case["high"], case["width"]) == case["low"]


@pytest.mark.parametrize("case", load("window.json")["trails"])
def test_version_trails(case):
    assert eor.trails(case["a"], case["b"]) == case["trails"]


# LATENCY AND RESULT FORMAT

def test_latency_order_and_pipes():
    bench = configured()
    first = bench.edge + 1
    for handle in range(6):
        bench.step({pipe: eor.pack_request(NHID, HIGH, 0x40, 5, handle << 2 | pipe) for pipe in range(4)})
    bench.idle(eor.LATENCY + 2)
    for pipe in range(4):
        edges = sorted(edge for (result_pipe, edge) in bench.results if result_pipe == pipe)
        assert edges == [first + offset + eor.LATENCY for offset in range(6)]
        handles = [bench.results[(pipe, edge)].handle for edge in edges]
        assert handles == [handle << 2 | pipe for handle in range(6)]
    assert all(result.action == Action.FORWARD for result in bench.results.values())


def test_forward_result_fields():
    bench = configured()
    result = lookup(bench, handle=0xCAFE, tc=5, ttl=0x40)
    string = expected_rewrite()
    assert result.action == Action.FORWARD
    assert result.handle == 0xCAFE
    assert result.ifindex == IFINDEX
    assert result.length == len(string) == 26
    assert result.rewrite == string + bytes(32 - len(string))


def test_result_data_holds_last_value():
    bench = configured()
    bench.step({2: eor.pack_request(ABSENT, HIGH, handle=0x77)})
    captured = bench.edge
    bench.idle(eor.LATENCY + 3)
    words = [outputs.res_data[2] for edge, outputs in bench.out if edge >= captured + eor.LATENCY]
    valid = [outputs.res_valid[2] for edge, outputs in bench.out if edge >= captured + eor.LATENCY]
    assert valid == [True, False, False, False]
    assert len(set(words)) == 1
    before = [outputs.res_data[2] for edge, outputs in bench.out if edge < captured + eor.LATENCY]
    assert set(before) == {0}


def test_non_forward_result_is_zero_apart_from_action_and_handle():
    bench = configured()
    bench.step({0: eor.pack_request(ABSENT, HIGH, handle=0x4321)})
    captured = bench.edge
    bench.idle(eor.LATENCY)
    word = bench.out[-1][1].res_data[0]
    assert bench.results[(0, captured + eor.LATENCY)].action == Action.MISS
    assert word == 0x4321 << 272 | Action.MISS << 270


# OUTCOME PRIORITY

def test_rule1_window_not_loaded_beats_error():
    bench = configured(window=False)
    assert lookup(bench).action == Action.RECIRCULATE
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(key=NEIGHBOUR), way=2, flip=0b110)
    assert lookup(bench).action == Action.RECIRCULATE


def test_rule3_uncorrectable_adjacency_beats_window():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(key=NEIGHBOUR), way=3, flip=1 << 40 | 1 << 7)
    assert lookup(bench, tag=HIGH).action == Action.ERROR
    assert lookup(bench, tag=HIGH + 100).action == Action.ERROR
    assert lookup(bench, nhid=NEIGHBOUR).action == Action.ERROR
    assert bench.model.counter(0, "error") == 3


def test_rule4_outside_window_beats_miss():
    bench = configured()
    assert lookup(bench, nhid=ABSENT, tag=HIGH + 1).action == Action.RECIRCULATE
    assert lookup(bench, nhid=ABSENT, tag=HIGH).action == Action.MISS
    assert lookup(bench, nhid=NHID, tag=(HIGH - WIDTH) & 0xFF).action == Action.RECIRCULATE


def test_rule5_miss_with_other_keys_and_invalid_entry():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(key=NEIGHBOUR), way=1)
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(key=NHID, valid=0), way=0)
    assert lookup(bench).action == Action.MISS
    assert lookup(bench, nhid=NEIGHBOUR).action == Action.FORWARD


def test_rule6_trailing_version_reads_no_second_stage():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(version=HIGH - 1))
    bench.model.preload(Table.INTERFACE, IFINDEX, interface(), flip=1 << 3)
    assert lookup(bench, tag=HIGH).action == Action.RECIRCULATE
    assert bench.model.counter(0, "corrected") == 0
    bench.model.preload(Table.INTERFACE, IFINDEX, interface(), flip=1 << 3 | 1 << 9)
    assert lookup(bench, tag=HIGH).action == Action.RECIRCULATE
    assert lookup(bench, tag=HIGH - 1).action == Action.ERROR


def test_newer_version_forwards():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(version=HIGH + 5))
    assert lookup(bench, tag=HIGH).action == Action.FORWARD


@pytest.mark.parametrize("table", [Table.INTERFACE, Table.ENCAP])
def test_rule8_uncorrectable_second_stage(table):
    bench = configured()
    index, data = (IFINDEX, interface()) if table == Table.INTERFACE else (ENCAP, encap())
    bench.model.preload(table, index, data, flip=1 << 100 | 1 << 5)
    result = lookup(bench)
    assert result.action == Action.ERROR
    assert (result.length, result.ifindex, result.rewrite) == (0, 0, bytes(32))


@pytest.mark.parametrize("table", [Table.ADJACENCY, Table.INTERFACE, Table.ENCAP])
def test_rule9_single_errors_corrected_and_counted(table):
    bench = configured()
    index = {Table.ADJACENCY: eor.hash(NHID), Table.INTERFACE: IFINDEX, Table.ENCAP: ENCAP}[table]
    data = {Table.ADJACENCY: adjacency(), Table.INTERFACE: interface(), Table.ENCAP: encap()}[table]
    bench.model.preload(table, index, data, flip=1 << 33)
    result = lookup(bench)
    assert result.action == Action.FORWARD
    assert result.rewrite[:result.length] == expected_rewrite()
    assert bench.model.counter(0, "corrected") == 1
    assert bench.model.counter(1, "corrected") == 0


def test_lowest_matching_way_is_the_hit():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=9), way=3)
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=7), way=1)
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(key=NEIGHBOUR), way=0)
    bench.model.preload(Table.INTERFACE, 7, interface())
    assert lookup(bench).ifindex == 7


def test_six_ways():
    bench = configured(ways=6)
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(key=NEIGHBOUR), way=0)
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=IFINDEX), way=5)
    assert lookup(bench).action == Action.FORWARD
    assert bench.model.write_table(Table.ADJACENCY, 3, adjacency(), way=5) == Resp.OKAY
    narrow = configured(ways=2).model
    assert narrow.write_table(Table.ADJACENCY, 3, adjacency(), way=2) == Resp.SLVERR
    assert narrow.write_table(Table.ADJACENCY, 3, adjacency(), way=1) == Resp.OKAY


# WINDOW

def test_window_across_wrap():
    bench = configured()
    assert bench.model.register_write("WINDOW", 10 << 8 | 5) == Resp.OKAY
    bench.idle(3)
    expectations = {252: Action.FORWARD, 255: Action.FORWARD, 0: Action.FORWARD, 5: Action.FORWARD,
                    251: Action.RECIRCULATE, 6: Action.RECIRCULATE}
    for tag, action in expectations.items():
        bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(version=tag))
        assert lookup(bench, tag=tag).action == action, tag


def test_stale_version_forwards_after_128_epochs():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(version=10))
    assert bench.model.register_write("WINDOW", 128 << 8 | 137) == Resp.OKAY
    bench.idle(3)
    assert lookup(bench, tag=137).action == Action.RECIRCULATE
    assert bench.model.register_write("WINDOW", 128 << 8 | 138) == Resp.OKAY
    bench.idle(3)
    assert lookup(bench, tag=138).action == Action.FORWARD


def test_window_latency_after_commit():
    bench = configured()
    bench.model.preload(Table.ADJACENCY, eor.hash(NHID), adjacency(version=HIGH + 1))
    assert bench.model.register_write("WINDOW", 4 << 8 | HIGH) == Resp.OKAY
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    bench.idle(2)
    assert bench.read("EPOCH_STATUS") >> 13 & 1
    captures = []
    commit = None
    for cycle in range(8):
        message = eor.pack_message(MessageType.COMMIT, 1, HIGH + 1, 0) if cycle == 4 else None
        bench.step({3: eor.pack_request(NHID, HIGH + 1)}, message)
        captures.append(bench.edge)
        if message is not None:
            commit = bench.edge
    bench.idle(eor.LATENCY)
    first_new = min(edge for edge in captures if bench.action(3, edge) == Action.FORWARD)
    assert all(bench.action(3, edge) == Action.RECIRCULATE for edge in captures if edge < first_new)
    assert all(bench.action(3, edge) == Action.FORWARD for edge in captures if edge >= first_new)
    assert first_new + 4 - commit == eor.WINDOW_LATENCY == 3


# EPOCH CONTROLLER

def epoch_status(bench):
    value = bench.read("EPOCH_STATUS")
    return {"P": value & 0xFF, "A": value >> 8 & 0xF, "pending": value >> 12 & 1, "ack_sent": value >> 13 & 1,
            "armed": value >> 14 & 1, "early": value >> 15 & 1, "Q": value >> 16 & 0xFF, "EA": value >> 24 & 0xF,
            "aborts": value >> 28}


def arm(bench, epoch):
    """Arm with the abort count read from EPOCH_STATUS, as software does."""
    return bench.model.register_write("ARM", epoch_status(bench)["aborts"] << 8 | epoch)


def window_high(bench):
    return bench.read("WINDOW_STATUS") & 0xFF


def ack(epoch, attempt):
    return eor.pack_message(MessageType.ACK, CHIP, epoch, attempt)


def test_ack_sent_once_and_held_until_ready():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 2)
    assert bench.acks() == []
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    sent = bench.edge + 2
    for _ in range(6):
        bench.step(out_ready=0)
    bench.step(out_ready=1)
    bench.idle(5)
    assert bench.acks() == [(edge, ack(HIGH + 1, 2)) for edge in range(sent, sent + 5)]
    assert epoch_status(bench)["ack_sent"] == 1
    assert bench.out[-1][1].epoch_out_data == ack(HIGH + 1, 2)


def test_ack_before_prepare_kept():
    bench = configured()
    bench.send(MessageType.ACK, 1, HIGH + 1, 3)
    bench.send(MessageType.ACK, 2, HIGH + 1, 3)
    assert bench.read("ACK_SET") == 0b110
    assert epoch_status(bench)["pending"] == 0
    bench.send(MessageType.PREPARE, 3, HIGH + 1, 3)
    assert epoch_status(bench)["pending"] == 1
    assert bench.read("ACK_SET") == 0b110
    assert bench.read("UNEXPECTED_COUNT") == 0


def test_ack_before_prepare_of_other_attempt_cleared():
    bench = configured()
    bench.send(MessageType.ACK, 1, HIGH + 1, 3)
    bench.send(MessageType.ACK, 2, HIGH + 1, 4)
    assert bench.read("ACK_SET") == 0b100
    bench.send(MessageType.PREPARE, 3, HIGH + 1, 5)
    assert bench.read("ACK_SET") == 0


def test_commit_before_last_ack_applied_and_counted():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.idle(2)
    bench.send(MessageType.ACK, 2, HIGH + 1, 0)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 0)
    assert window_high(bench) == HIGH + 1
    assert bench.read("WINDOW_STATUS") >> 8 & 0xFF == (HIGH + 1 - WIDTH + 1) & 0xFF
    assert bench.read("MISMATCH_COUNT") == 1
    assert bench.read("MISMATCH_SET") == 0b100
    assert bench.read("ACK_SET") == 0
    status = epoch_status(bench)
    assert (status["pending"], status["armed"]) == (0, 0)


def test_commit_with_full_set_not_counted():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    for source in (1, 2, 3):
        bench.send(MessageType.ACK, source, HIGH + 1, 0)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 0)
    assert window_high(bench) == HIGH + 1
    assert bench.read("MISMATCH_COUNT") == 0


def test_commit_before_own_ack_unexpected():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    message = eor.pack_message(MessageType.COMMIT, 1, HIGH + 1, 0)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 0)
    assert window_high(bench) == HIGH
    assert bench.read("UNEXPECTED_COUNT") == 1
    assert bench.read("UNEXPECTED_LO") == message & eor.MASK32
    assert bench.read("UNEXPECTED_HI") == message >> 32
    assert epoch_status(bench)["pending"] == 1


def test_abort_disarms_and_retry_needs_new_arm():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.idle(3)
    assert [data for _, data in bench.acks()][:1] == [ack(HIGH + 1, 1)]
    bench.send(MessageType.ABORT, 1, HIGH + 1, 1)
    status = epoch_status(bench)
    assert (status["pending"], status["armed"], status["ack_sent"], status["aborts"]) == (0, 0, 0, 1)
    assert window_high(bench) == HIGH
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 2)
    before = len(bench.out)
    bench.idle(20)
    assert not any(outputs.epoch_out_valid and outputs.epoch_out_data == ack(HIGH + 1, 2)
                   for _, outputs in bench.out[before:])
    assert bench.model.register_write("ARM", 1 << 8 | HIGH + 1) == Resp.OKAY
    bench.idle(2)
    assert bench.out[-1][1].epoch_out_data == ack(HIGH + 1, 2)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 2)
    assert window_high(bench) == HIGH + 1


def test_ack_of_aborted_attempt_ignored_for_retry():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    bench.send(MessageType.ACK, 2, HIGH + 1, 1)
    assert bench.read("ACK_SET") == 0b100
    bench.send(MessageType.ABORT, 1, HIGH + 1, 1)
    assert bench.read("ACK_SET") == 0
    bench.send(MessageType.ACK, 3, HIGH + 1, 1)
    assert bench.read("ACK_SET") == 0b1000
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 2)
    assert bench.read("ACK_SET") == 0
    bench.send(MessageType.ACK, 2, HIGH + 1, 1)
    assert bench.read("ACK_SET") == 0
    assert bench.read("UNEXPECTED_COUNT") == 0
    bench.send(MessageType.ACK, 2, HIGH + 1, 2)
    assert bench.read("ACK_SET") == 0b100


def test_commit_leaves_arm_of_next_epoch():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.idle(2)
    assert bench.model.register_write("ARM", HIGH + 2) == Resp.OKAY
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 0)
    status = epoch_status(bench)
    assert (status["armed"], status["Q"], status["pending"]) == (1, HIGH + 2, 0)
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 6)
    bench.idle(1)
    assert bench.out[-1][1].epoch_out_valid
    assert bench.out[-1][1].epoch_out_data == ack(HIGH + 2, 6)


def test_commit_disarms_matching_arm():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.idle(2)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 0)
    assert epoch_status(bench)["armed"] == 0


def test_early_prepare_applied_after_commit():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 3)
    status = epoch_status(bench)
    assert (status["early"], status["EA"], status["P"]) == (1, 3, HIGH + 1)
    bench.send(MessageType.PREPARE, 2, HIGH + 2, 4)
    assert bench.read("UNEXPECTED_COUNT") == 1
    assert epoch_status(bench)["EA"] == 3
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.idle(2)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 1)
    status = epoch_status(bench)
    assert window_high(bench) == HIGH + 1
    assert (status["pending"], status["P"], status["A"], status["early"], status["ack_sent"]) == (1, HIGH + 2, 3, 0, 0)


def test_early_prepare_dropped_on_abort():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 3)
    bench.send(MessageType.ABORT, 1, HIGH + 1, 1)
    status = epoch_status(bench)
    assert (status["pending"], status["early"]) == (0, 0)
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 3)
    assert epoch_status(bench)["pending"] == 0
    assert bench.read("UNEXPECTED_COUNT") == 1


def test_early_prepare_needs_pending():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 3)
    assert epoch_status(bench)["early"] == 0
    assert bench.read("UNEXPECTED_COUNT") == 1


@pytest.mark.parametrize("type_", [MessageType.PREPARE, MessageType.ACK, MessageType.COMMIT, MessageType.ABORT, 0, 7])
def test_every_message_unexpected_before_window_loaded(type_):
    bench = configured(window=False)
    message = eor.pack_message(type_, 1, 1, 0) | 0x123
    bench.step(message=message)
    bench.step()
    assert bench.read("UNEXPECTED_COUNT") == 1
    assert bench.read("UNEXPECTED_LO") == message & eor.MASK32
    assert bench.read("UNEXPECTED_HI") == message >> 32
    assert bench.read("EPOCH_STATUS") == 0
    assert bench.read("ACK_SET") == 0
    assert bench.read("WINDOW_STATUS") >> 24 == 0


def test_message_from_outside_participants_unexpected():
    bench = configured()
    bench.send(MessageType.PREPARE, 9, HIGH + 1, 0)
    bench.send(MessageType.ACK, 31, HIGH + 1, 0)
    assert epoch_status(bench)["pending"] == 0
    assert bench.read("ACK_SET") == 0
    assert bench.read("UNEXPECTED_COUNT") == 2


def test_unexpected_cases_with_window_loaded():
    bench = configured()
    cases = [
        (MessageType.PREPARE, HIGH, 0),
        (MessageType.ACK, HIGH + 2, 0),
        (MessageType.COMMIT, HIGH + 1, 0),
        (MessageType.ABORT, HIGH + 1, 0),
        (5, HIGH + 1, 0),
    ]
    for count, (type_, epoch, attempt) in enumerate(cases, start=1):
        bench.send(type_, 1, epoch, attempt)
        assert bench.read("UNEXPECTED_COUNT") == count
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 2)
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 3)
    bench.send(MessageType.ABORT, 1, HIGH + 1, 3)
    bench.send(MessageType.ABORT, 1, HIGH + 2, 3)
    assert bench.read("UNEXPECTED_COUNT") == len(cases) + 3
    status = epoch_status(bench)
    assert (status["pending"], status["A"]) == (1, 2)


def test_window_write_refused_while_pending():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert bench.model.register_write("WINDOW", 8 << 8 | 50) == Resp.SLVERR
    assert window_high(bench) == HIGH


def test_epoch_number_wraps():
    bench = configured()
    assert bench.model.register_write("WINDOW", 128 << 8 | 255) == Resp.OKAY
    assert bench.model.register_write("ARM", 0) == Resp.OKAY
    bench.send(MessageType.PREPARE, 1, 0, 0)
    bench.idle(2)
    bench.send(MessageType.COMMIT, 1, 0, 0)
    assert bench.read("WINDOW_STATUS") == 1 << 24 | 128 << 16 | 129 << 8 | 0


# LATE, EARLY AND CROSSING MESSAGES

@pytest.mark.parametrize("case", load("ack.json"))
def test_ack_rows(case):
    bench = configured(window=False)
    assert bench.model.register_write("WINDOW", WIDTH << 8 | case["high"]) == Resp.OKAY
    bench.idle(2)
    if case["pending"] is not None:
        bench.send(MessageType.PREPARE, 1, (case["high"] + 1) & 0xFF, case["pending"])
    status = bench.read("EPOCH_STATUS")
    bench.send(MessageType.ACK, 2, case["epoch"], case["attempt"])
    assert bench.read("ACK_SET") == (0b100 if case["outcome"] == "set" else 0)
    assert bench.read("UNEXPECTED_COUNT") == (case["outcome"] == "unexpected")
    assert bench.read("EPOCH_STATUS") == status


def test_ignored_ack_rows_need_a_participant():
    bench = configured()
    bench.send(MessageType.ACK, 9, HIGH, 0)
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 2)
    bench.send(MessageType.ACK, 9, HIGH + 1, 3)
    bench.send(MessageType.ACK, 9, HIGH + 2, 0)
    assert bench.read("UNEXPECTED_COUNT") == 3


def test_fabric_reorderings_not_counted():
    bench = configured()

    # an ACK of another attempt overtakes the ABORT
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    bench.send(MessageType.ACK, 2, HIGH + 1, 1)
    bench.send(MessageType.ABORT, 1, HIGH + 1, 0)
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    assert arm(bench, HIGH + 1) == Resp.OKAY
    bench.idle(2)

    # the COMMIT overtakes chip 2's ACK, and chip 3's ACK of the next epoch overtakes the COMMIT
    bench.send(MessageType.ACK, 3, HIGH + 1, 1)
    bench.send(MessageType.PREPARE, 3, HIGH + 2, 0)
    bench.send(MessageType.ACK, 3, HIGH + 2, 0)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 1)
    bench.send(MessageType.ACK, 2, HIGH + 1, 1)
    assert window_high(bench) == HIGH + 1
    status = epoch_status(bench)
    assert (status["pending"], status["P"], status["A"]) == (1, HIGH + 2, 0)
    assert bench.read("ACK_SET") == 0
    assert bench.read("MISMATCH_COUNT") == 1
    assert bench.read("UNEXPECTED_COUNT") == 0


def test_abort_of_held_early_prepare():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    assert arm(bench, HIGH + 1) == Resp.OKAY
    bench.idle(2)
    bench.send(MessageType.ACK, 2, HIGH + 1, 1)
    bench.send(MessageType.PREPARE, 2, HIGH + 2, 0)
    bench.send(MessageType.ABORT, 2, HIGH + 2, 5)
    assert bench.read("UNEXPECTED_COUNT") == 1
    assert epoch_status(bench)["early"] == 1

    # the pending epoch, our ACK, the set and an arm of another epoch stay
    bench.send(MessageType.ABORT, 2, HIGH + 2, 0)
    status = epoch_status(bench)
    assert (status["pending"], status["P"], status["A"], status["ack_sent"]) == (1, HIGH + 1, 1, 1)
    assert (status["early"], status["armed"], status["Q"], status["aborts"]) == (0, 1, HIGH + 1, 1)
    assert bench.read("ACK_SET") == 0b100
    assert bench.read("UNEXPECTED_COUNT") == 1

    # the retry is held in its place and applied after the COMMIT
    bench.send(MessageType.PREPARE, 2, HIGH + 2, 1)
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 1)
    status = epoch_status(bench)
    assert (status["pending"], status["P"], status["A"]) == (1, HIGH + 2, 1)
    assert arm(bench, HIGH + 2) == Resp.OKAY
    bench.idle(2)
    assert bench.out[-1][1].epoch_out_data == ack(HIGH + 2, 1)
    assert bench.read("UNEXPECTED_COUNT") == 1


def test_abort_of_early_prepare_disarms_its_epoch():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    bench.send(MessageType.ABORT, 2, HIGH + 2, 0)
    assert bench.read("UNEXPECTED_COUNT") == 1
    assert arm(bench, HIGH + 2) == Resp.OKAY
    bench.send(MessageType.PREPARE, 2, HIGH + 2, 0)
    bench.send(MessageType.ABORT, 2, HIGH + 2, 0)
    status = epoch_status(bench)
    assert (status["pending"], status["early"], status["armed"], status["Q"], status["aborts"]) == (1, 0, 0, HIGH + 2, 1)
    bench.send(MessageType.ABORT, 1, HIGH + 1, 1)
    bench.send(MessageType.ABORT, 2, HIGH + 2, 0)
    assert bench.read("UNEXPECTED_COUNT") == 2
    assert epoch_status(bench)["aborts"] == 2


def test_abort_count_wraps_and_clears_on_core_reset():
    bench = configured()
    for step in range(1, 18):
        bench.send(MessageType.PREPARE, 1, HIGH + 1, step & 0xF)
        bench.send(MessageType.ABORT, 1, HIGH + 1, step & 0xF)
        assert epoch_status(bench)["aborts"] == step & 0xF
    assert bench.read("UNEXPECTED_COUNT") == 0
    bench.model.core_reset()
    bench.idle(3)
    assert bench.read("EPOCH_STATUS") == 0


def test_arm_made_before_an_abort_refused():
    bench = configured()
    count = epoch_status(bench)["aborts"]
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    bench.send(MessageType.ABORT, 1, HIGH + 1, 0)
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    assert bench.model.register_write("ARM", count << 8 | HIGH + 1) == Resp.SLVERR
    assert bench.model.register_write("ARM", 2 << 8 | 0x77) == Resp.SLVERR
    status = epoch_status(bench)
    assert (status["armed"], status["Q"], status["aborts"]) == (0, 0, 1)
    bench.idle(10)
    assert bench.acks() == []

    # bits above the count are ignored
    assert bench.model.register_write("ARM", 0xFFFFF000 | 1 << 8 | HIGH + 1) == Resp.OKAY
    bench.idle(2)
    assert bench.acks()[-1][1] == ack(HIGH + 1, 1)


def test_arm_older_than_message_of_its_cycle():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)

    # the ABORT is handled at the edge where the ARM lands, after it
    bench.step(message=eor.pack_message(MessageType.ABORT, 1, HIGH + 1, 0))
    assert bench.model.register_write("ARM", HIGH + 1) == Resp.OKAY
    bench.idle(3)
    status = epoch_status(bench)
    assert (status["armed"], status["Q"], status["aborts"]) == (0, HIGH + 1, 1)
    assert bench.acks() == []

    # an ARM with the count that the ABORT is about to make is refused
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 1)
    bench.step(message=eor.pack_message(MessageType.ABORT, 1, HIGH + 1, 1))
    assert bench.model.register_write("ARM", 2 << 8 | HIGH + 1) == Resp.SLVERR
    bench.idle(1)
    assert epoch_status(bench)["aborts"] == 2


def test_commit_and_abort_clear_ack_sent():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert arm(bench, HIGH + 1) == Resp.OKAY
    bench.idle(2)
    assert epoch_status(bench)["ack_sent"] == 1
    bench.send(MessageType.COMMIT, 1, HIGH + 1, 0)
    status = epoch_status(bench)
    assert (status["pending"], status["ack_sent"]) == (0, 0)
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 3)
    assert arm(bench, HIGH + 2) == Resp.OKAY
    bench.idle(2)
    assert epoch_status(bench)["ack_sent"] == 1
    bench.send(MessageType.ABORT, 1, HIGH + 2, 3)
    status = epoch_status(bench)
    assert (status["pending"], status["ack_sent"]) == (0, 0)


def test_abort_at_the_edge_of_our_ack():
    bench = configured()
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert arm(bench, HIGH + 1) == Resp.OKAY
    bench.step(message=eor.pack_message(MessageType.ABORT, 1, HIGH + 1, 0))
    assert bench.acks() == []
    outputs = bench.step()
    assert (outputs.epoch_out_valid, outputs.epoch_out_data) == (True, ack(HIGH + 1, 0))
    status = epoch_status(bench)
    assert (status["pending"], status["ack_sent"], status["armed"], status["aborts"]) == (0, 0, 0, 1)
    bench.idle(5)
    assert len(bench.acks()) == 1


# TABLE WRITES

def take_scenario(bench, double_error=False):
    """Keep pipe 0 reading bank 1 of the adjacency table while NHID's entry is rewritten."""
    model = bench.model
    model.preload(Table.ADJACENCY, eor.hash(OTHER_SET), adjacency(key=OTHER_SET))
    if double_error:
        model.preload(Table.ADJACENCY, eor.hash(OTHER_SET), adjacency(key=NEIGHBOUR), way=3, flip=0b11 << 20)
    traffic = {0: eor.pack_request(OTHER_SET, HIGH)}
    probe = {1: eor.pack_request(NHID, HIGH), 3: eor.pack_request(NHID, HIGH)}
    captures = {}
    for offset in (-2, -1, 0):
        bench.step({**traffic, **probe})
        captures[offset] = bench.edge
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=IFINDEX + 1)) == Resp.OKAY
    for offset in range(1, 70):
        bench.step({**traffic, **probe} if offset <= 2 else traffic)
        captures[offset] = bench.edge
    bench.idle(eor.LATENCY)
    return captures


def test_table_write_bypass_and_take():
    bench = configured()
    model = bench.model
    captures = take_scenario(bench)

    # requests before the access see the old entry, after it the new, in every pipe
    for offset in (-2, -1, 0, 1, 2):
        ifindices = {bench.result(pipe, captures[offset]).ifindex for pipe in (1, 3)}
        assert ifindices == ({IFINDEX} if offset <= 0 else {IFINDEX + 1}), offset

    # the buffers load at edge 2 after the access and pipe 0 loses its read at edge 65 after that
    loaded = captures[0] + 2
    taken = loaded + 65 - 2
    actions = {edge: bench.action(0, edge) for edge in captures.values()}
    assert [edge for edge, action in actions.items() if action != Action.FORWARD] == [taken]
    assert actions[taken] == Action.RECIRCULATE
    assert model.counter(0, "taken") == 1
    assert model.counter(0, "recirculate") == 1
    assert [model.counter(pipe, "taken") for pipe in (1, 2, 3)] == [0, 0, 0]
    for pipe in range(4):
        assert model.slices[pipe].macro_word(Table.ADJACENCY, eor.hash(NHID)) == \
            eor.secded_encode64(adjacency(ifindex=IFINDEX + 1))
    assert bench.read("STATUS") & 2 == 0


def test_busy_until_take():
    bench = configured()
    model = bench.model
    traffic = {0: eor.pack_request(OTHER_SET, HIGH)}
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency()) == Resp.OKAY
    assert bench.read("STATUS") >> 1 & 1 == 1
    loaded = bench.edge + 2
    busy = []
    while bench.edge < loaded + 70:
        bench.step(traffic)
        busy.append((bench.edge, bench.read("STATUS") >> 1 & 1))
    assert [edge for edge, flag in busy if flag] == list(range(loaded - 1, loaded + 65))


def test_rule2_taken_beats_uncorrectable():
    bench = configured()
    captures = take_scenario(bench, double_error=True)
    taken = captures[0] + 2 + 65 - 2
    actions = {edge: bench.action(0, edge) for edge in captures.values()}
    assert actions[taken] == Action.RECIRCULATE
    assert {action for edge, action in actions.items() if edge != taken} == {Action.ERROR}


@pytest.mark.parametrize("reason", ["idle", "other_bank", "same_address"])
def test_adjacency_buffer_drains(reason):
    bench = configured()
    model = bench.model
    old = model.slices[0].macro_word(Table.ADJACENCY, eor.hash(NHID))
    new = adjacency(version=HIGH + 3)
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), new) == Resp.OKAY
    access = bench.edge
    needing = {0: eor.pack_request(OTHER_SET, HIGH)}
    free = {"idle": {}, "other_bank": {0: eor.pack_request(OTHER_BANK, HIGH)},
            "same_address": {0: eor.pack_request(NEIGHBOUR, HIGH)}}[reason]

    # slots at edges 3 and 4 after the access need the macro, the slot at edge 5 leaves it free
    for requests in (needing, needing, free, needing, needing):
        bench.step(requests)
        if bench.edge == access + 4:
            assert model.slices[0].macro_word(Table.ADJACENCY, eor.hash(NHID)) == old
            assert model.slices[0].busy
    bench.step(needing)
    assert bench.edge == access + 6
    assert model.slices[0].macro_word(Table.ADJACENCY, eor.hash(NHID)) == eor.secded_encode64(new)
    assert not model.slices[0].busy


def test_interface_take_and_drain_rules():
    bench = configured()
    model = bench.model
    model.preload(Table.INTERFACE, 7, interface(smac=1))
    assert model.write_table(Table.INTERFACE, 7, interface(smac=2)) == Resp.OKAY
    loaded = bench.edge + 6
    captures = []
    for _ in range(75):
        bench.step({0: eor.pack_request(NHID, HIGH), 1: eor.pack_request(ABSENT, HIGH),
                    2: eor.pack_request(NHID, HIGH + 1)})
        captures.append(bench.edge)
    bench.idle(eor.LATENCY)

    # pipe 0 forwards through interface 5 every cycle, so the write waits 64 cycles
    taken = loaded + 65 - 6
    assert [edge for edge in captures if bench.action(0, edge) != Action.FORWARD] == [taken]
    assert bench.action(0, taken) == Action.RECIRCULATE
    assert model.counter(0, "taken") == 1

    # misses and rule-4 recirculations leave the interface macro free
    for pipe in (1, 2):
        assert model.counter(pipe, "taken") == 0
    assert {bench.action(1, edge) for edge in captures} == {Action.MISS}
    assert {bench.action(2, edge) for edge in captures} == {Action.RECIRCULATE}
    for pipe in range(4):
        assert model.slices[pipe].macro_word(Table.INTERFACE, 7) == eor.secded_encode128(interface(smac=2))


def test_interface_buffer_drains_on_its_own_address():
    bench = configured()
    model = bench.model
    forwarding = {0: eor.pack_request(NHID, HIGH), 2: eor.pack_request(NHID, HIGH)}
    bench.step(forwarding)
    before = bench.edge
    assert model.write_table(Table.INTERFACE, IFINDEX, interface(smac=0x111111111111)) == Resp.OKAY
    for _ in range(6):
        bench.step(forwarding)
    assert model.slices[0].busy
    bench.step(forwarding)
    assert not model.slices[0].busy
    assert model.slices[0].macro_word(Table.INTERFACE, IFINDEX) == eor.secded_encode128(interface(smac=0x111111111111))
    bench.idle(eor.LATENCY)
    for pipe in (0, 2):
        assert bench.result(pipe, before).rewrite[6:12] == SMAC.to_bytes(6, "big")
        assert bench.result(pipe, before + 1).rewrite[6:12] == bytes([0x11] * 6)
    assert model.counter(0, "taken") == 0


def test_rule7_taken_beats_uncorrectable_encap():
    bench = configured()
    model = bench.model
    model.preload(Table.ENCAP, ENCAP, encap(), flip=0b101 << 60)
    assert model.write_table(Table.INTERFACE, 7, interface(smac=2)) == Resp.OKAY
    loaded = bench.edge + 6
    captures = []
    for _ in range(70):
        bench.step({0: eor.pack_request(NHID, HIGH)})
        captures.append(bench.edge)
    bench.idle(eor.LATENCY)
    taken = loaded + 65 - 6
    assert bench.action(0, taken) == Action.RECIRCULATE
    assert {bench.action(0, edge) for edge in captures if edge != taken} == {Action.ERROR}


def test_encap_drains_on_other_bank_and_waits_on_same_bank():
    bench = configured()
    model = bench.model
    forwarding = {0: eor.pack_request(NHID, HIGH)}
    assert model.write_table(Table.ENCAP, 0x001, encap(dmac=3)) == Resp.OKAY
    for _ in range(7):
        bench.step(forwarding)
    assert not model.slices[0].busy
    assert model.slices[0].macro_word(Table.ENCAP, 0x001) == eor.secded_encode128(encap(dmac=3))
    assert model.write_table(Table.ENCAP, 0x1FF, encap(dmac=3)) == Resp.OKAY
    for _ in range(20):
        bench.step(forwarding)
    assert model.slices[0].busy
    assert not model.slices[1].busy
    bench.idle(6)
    assert model.slices[0].busy
    bench.idle(1)
    assert not model.slices[0].busy
    assert model.slices[0].macro_word(Table.ENCAP, 0x1FF) == eor.secded_encode128(encap(dmac=3))


def test_table_write_masks():
    bench = configured()
    model = bench.model
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(), mask=1 << 17) == Resp.OKAY
    assert lookup(bench).action == Action.FORWARD
    assert model.counter(0, "corrected") == 1
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(), mask=0b11 << 17) == Resp.OKAY
    assert lookup(bench).action == Action.ERROR
    assert model.write_table(Table.ENCAP, ENCAP, encap(), mask=1 << 127) == Resp.OKAY
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency()) == Resp.OKAY
    result = lookup(bench)
    assert result.action == Action.FORWARD
    assert model.counter(0, "corrected") == 2


def test_table_write_refused_cases():
    bench = configured()
    model = bench.model
    for address in (3, 4 << 4 | Table.ADJACENCY, 256 << 16 | Table.INTERFACE):
        assert model.register_write("TW_ADDR", address) == Resp.OKAY
        assert model.register_write("TW_CMD", 0) == Resp.SLVERR
        assert bench.read("STATUS") & 2 == 0
    assert model.write_table(Table.ENCAP, 511, encap()) == Resp.OKAY
    assert model.write_table(Table.ADJACENCY, 511, adjacency(), way=3) == Resp.OKAY


def test_table_write_refused_while_lost():
    bench = configured()
    model = bench.model
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=IFINDEX + 1)) == Resp.OKAY
    model.core_reset()
    bench.idle(3)
    assert bench.read("STATUS") & 0b101 == 0b101
    assert copies(model, Table.ADJACENCY, eor.hash(NHID)) == [eor.secded_encode64(adjacency(ifindex=IFINDEX + 1))] * 4
    assert model.write_table(Table.INTERFACE, 3, interface()) == Resp.SLVERR
    assert not model.busy
    bench.idle(10)
    assert [model.slices[pipe].macro_word(Table.INTERFACE, 3) for pipe in range(4)] == [0] * 4
    assert model.register_write("PARTICIPANTS", PARTICIPANTS) == Resp.OKAY
    assert bench.read("STATUS") >> 2 & 1 == 1

    assert model.register_write("STATUS_CLEAR", 1 << 2) == Resp.OKAY
    assert model.write_table(Table.INTERFACE, 3, interface()) == Resp.OKAY
    bench.idle(10)
    assert model.slices[0].macro_word(Table.INTERFACE, 3) == eor.secded_encode128(interface())


def test_refused_table_write_does_not_wait_for_the_channel():
    bench = configured()
    model = bench.model
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency()) == Resp.OKAY
    assert model.busy
    assert model.register_write("TW_ADDR", 3) == Resp.OKAY
    access = model.apb_issue(True, eor.REGISTER_ADDRESS["TW_CMD"], 0)
    assert access.done and access.resp == Resp.SLVERR
    assert model.register_write("TW_ADDR", 256 << 16 | Table.INTERFACE) == Resp.OKAY
    access = model.apb_issue(True, eor.REGISTER_ADDRESS["TW_CMD"], 0)
    assert access.done and access.resp == Resp.SLVERR
    assert model.busy


def test_core_access_waits_for_drain():
    bench = configured()
    model = bench.model
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency()) == Resp.OKAY
    bench.step({0: eor.pack_request(OTHER_SET, HIGH)})
    access = model.apb_issue(False, eor.REGISTER_ADDRESS["WINDOW_STATUS"])
    assert not access.done
    for _ in range(5):
        bench.step({0: eor.pack_request(OTHER_SET, HIGH)})
    assert not access.done

    # the first free slot is that of the first idle step, two edges after it
    bench.idle(2)
    assert not access.done
    bench.idle(1)
    assert access.done and access.resp == Resp.OKAY
    assert access.rdata == 1 << 24 | WIDTH << 16 | ((HIGH - WIDTH + 1) & 0xFF) << 8 | HIGH


# RESETS

def test_core_reset_mid_traffic():
    bench = configured()
    model = bench.model
    for _ in range(5):
        bench.step({pipe: eor.pack_request(NHID, HIGH) for pipe in range(4)})
    model.core_reset()
    edges = []
    for cycle in range(1, 8):
        outputs = bench.step({pipe: eor.pack_request(NHID, HIGH) for pipe in range(4)},
                             eor.pack_message(MessageType.PREPARE, 1, 1, 0))
        edges.append(bench.edge)
        assert outputs.epoch_in_ready == (cycle >= 3), cycle
        assert outputs.res_valid == [False] * 4
        assert outputs.res_data == [0] * 4
        assert outputs.epoch_out_valid is False
    bench.idle(eor.LATENCY)
    accepted = [edge for edge in edges if (0, edge + eor.LATENCY) in bench.results]
    assert accepted == edges[3:]
    assert all(bench.action(pipe, edge) == Action.RECIRCULATE for pipe in range(4) for edge in accepted)
    assert model.counter(0, "requests") == 4
    assert bench.read("UNEXPECTED_COUNT") == 4
    assert bench.read("WINDOW_STATUS") == 0

    # tables survive the reset
    assert model.register_write("WINDOW", WIDTH << 8 | HIGH) == Resp.OKAY
    assert lookup(bench).action == Action.FORWARD


def test_core_registers_refused_until_ready():
    bench = configured()
    model = bench.model
    model.core_reset(release=False)
    for _ in range(5):
        bench.step()
        assert model.register_read("WINDOW_STATUS")[1] == Resp.SLVERR
        assert bench.read("STATUS") & 1 == 0
        assert bench.out[-1][1].epoch_in_ready is False
    model.core_release()
    for cycle in range(1, 4):
        assert model.register_write("CHIP_ID", 1) == Resp.SLVERR
        bench.step()
        assert bench.read("STATUS") & 1 == (cycle == 3)
    assert bench.read("ID") == eor.ID_VALUE
    assert model.register_write("CHIP_ID", 1) == Resp.OKAY


def test_core_reset_during_drain_sets_lost_and_drains():
    bench = configured()
    model = bench.model
    new = eor.secded_encode64(adjacency(ifindex=IFINDEX + 1))
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=IFINDEX + 1)) == Resp.OKAY
    for _ in range(4):
        bench.step({0: eor.pack_request(OTHER_SET, HIGH)})
    assert bench.read("STATUS") >> 1 & 3 == 0b01
    assert model.slices[0].busy and not model.slices[1].busy
    model.core_reset()
    assert bench.read("STATUS") >> 1 & 3 == 0b10
    assert copies(model, Table.ADJACENCY, eor.hash(NHID)) == [new] * 4
    assert model.register_write("STATUS_CLEAR", 1 << 2) == Resp.OKAY
    assert bench.read("STATUS") >> 2 & 1 == 0


@pytest.mark.parametrize("apb_reset", [False, True])
def test_core_reset_keeps_buffered_write_in_every_pipe(apb_reset):
    bench = configured()
    model = bench.model
    model.preload(Table.INTERFACE, IFINDEX + 1, interface(smac=0x222222222222))
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=IFINDEX + 1)) == Resp.OKAY

    # reads of another set of the bank keep every buffer full
    blocking = {pipe: eor.pack_request(OTHER_SET, HIGH) for pipe in range(4)}
    for _ in range(20):
        bench.step(blocking)
    assert all(slice_.busy for slice_ in model.slices)
    assert copies(model, Table.ADJACENCY, eor.hash(NHID)) == [eor.secded_encode64(adjacency())] * 4

    model.core_reset()
    if apb_reset:
        model.apb_reset()
    bench.idle(3)
    assert bench.read("STATUS") == (0b001 if apb_reset else 0b101)
    assert model.register_write("WINDOW", WIDTH << 8 | HIGH) == Resp.OKAY
    bench.idle(3)
    for pipe in range(4):
        result = lookup(bench, pipe=pipe)
        assert result.action == Action.FORWARD, pipe
        assert result.ifindex == IFINDEX + 1
        assert result.rewrite[6:12] == bytes([0x22] * 6)
    assert {model.counter(pipe, "taken") for pipe in range(4)} == {0}


@pytest.mark.parametrize("table", [Table.ADJACENCY, Table.INTERFACE, Table.ENCAP])
def test_core_reset_right_after_table_write(table):
    bench = configured()
    model = bench.model
    index = {Table.ADJACENCY: 0x0FF, Table.INTERFACE: 9, Table.ENCAP: 0x1FE}[table]
    data = {Table.ADJACENCY: adjacency(key=OTHER_BANK), Table.INTERFACE: interface(smac=3),
            Table.ENCAP: encap(dmac=4)}[table]
    encode = eor.secded_encode64 if table == Table.ADJACENCY else eor.secded_encode128
    assert model.write_table(table, index, data) == Resp.OKAY
    model.core_reset()
    assert copies(model, table, index) == [encode(data)] * 4
    assert bench.read("STATUS") & 0b110 == 0b100
    model.apb_reset()
    bench.idle(3)
    assert bench.read("STATUS") == 0b001
    assert copies(model, table, index) == [encode(data)] * 4


def test_core_reset_with_waiting_table_write_sets_lost():
    bench = configured()
    model = bench.model
    new = eor.secded_encode64(adjacency(ifindex=IFINDEX + 1))
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency(ifindex=IFINDEX + 1)) == Resp.OKAY
    bench.step({0: eor.pack_request(OTHER_SET, HIGH)})
    bench.step({0: eor.pack_request(OTHER_SET, HIGH)})
    assert model.register_write("TW_ADDR", ENCAP << 16 | Table.ENCAP) == Resp.OKAY
    for position in range(4):
        assert model.register_write(f"TW_DATA{position}", encap(dmac=5) >> 32 * position & eor.MASK32) == Resp.OKAY
    access = model.apb_issue(True, eor.REGISTER_ADDRESS["TW_CMD"], 0)
    assert not access.done
    model.core_reset()
    assert access.done and access.resp == Resp.SLVERR
    assert bench.read("STATUS") >> 1 & 3 == 0b10
    assert copies(model, Table.ADJACENCY, eor.hash(NHID)) == [new] * 4
    assert copies(model, Table.ENCAP, ENCAP) == [eor.secded_encode128(encap())] * 4

    # software clears the bit and repeats the refused write
    bench.idle(3)
    assert model.register_write("STATUS_CLEAR", 1 << 2) == Resp.OKAY
    assert model.register_write("TW_CMD", 0) == Resp.OKAY
    bench.idle(10)
    assert copies(model, Table.ENCAP, ENCAP) == [eor.secded_encode128(encap(dmac=5))] * 4


def test_core_reset_drops_held_ack_and_epoch_state():
    bench = configured()
    model = bench.model
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 0)
    assert model.register_write("ARM", HIGH + 1) == Resp.OKAY
    for _ in range(3):
        bench.step(out_ready=0)
    assert bench.out[-1][1].epoch_out_valid
    model.core_reset()
    for _ in range(4):
        outputs = bench.step(out_ready=0)
        assert (outputs.epoch_out_valid, outputs.epoch_out_data) == (False, 0)
    assert bench.read("EPOCH_STATUS") == 0
    assert bench.read("WINDOW_STATUS") == 0
    assert bench.read("STATUS") >> 2 & 1 == 0


def test_apb_reset_clears_lost_and_keeps_staging_and_core():
    bench = configured()
    model = bench.model
    assert model.write_table(Table.ADJACENCY, eor.hash(NHID), adjacency()) == Resp.OKAY
    model.core_reset()
    bench.idle(3)
    assert model.register_write("WINDOW", WIDTH << 8 | HIGH) == Resp.OKAY
    assert model.register_write("TW_DATA2", 0x5A5A5A5A) == Resp.OKAY
    assert bench.read("STATUS") & 0b101 == 0b101
    model.apb_reset()
    assert bench.read("STATUS") & 0b101 == 0b001
    assert bench.read("TW_DATA2") == 0x5A5A5A5A
    assert bench.read("WINDOW_STATUS") >> 24 == 1


# APB REGISTERS

def test_apb_decode_errors():
    model = configured().model
    assert model.apb_read(0x000) == (eor.ID_VALUE, Resp.OKAY)
    assert model.apb_read(0x003) == (eor.ID_VALUE, Resp.OKAY)
    for address in (0x00C, 0x014, 0x04C, 0x058, 0x080, 0x0FC, 0x11C, 0x180, 0xFFC):
        assert model.apb_read(address) == (0, Resp.SLVERR), hex(address)
        assert model.apb_write(address, 1) == Resp.SLVERR, hex(address)
    for name in ("ID", "STATUS", "WINDOW_STATUS", "EPOCH_STATUS", "ACK_SET", "UNEXPECTED_COUNT",
                 "MISMATCH_SET", "COUNT3_6"):
        assert model.register_write(name, 0) == Resp.SLVERR, name
    for name in ("STATUS_CLEAR", "TW_CMD", "ARM", "WINDOW"):
        assert model.register_read(name) == (0, Resp.SLVERR), name
    assert model.apb_read(0x100 + 0x20 * 3 + 4 * 6)[1] == Resp.OKAY


def test_apb_staging_registers():
    model = configured().model
    assert model.register_write("TW_ADDR", 0xFFFFFFFF) == Resp.OKAY
    assert model.register_read("TW_ADDR") == (0x01FF0073, Resp.OKAY)
    for position in range(4):
        assert model.register_write(f"TW_DATA{position}", 0x11111111 * (position + 1)) == Resp.OKAY
        assert model.register_write(f"TW_MASK{position}", 0x01010101 << position) == Resp.OKAY
    for position in range(4):
        assert model.register_read(f"TW_DATA{position}") == (0x11111111 * (position + 1), Resp.OKAY)
        assert model.apb_read(0x030 + 4 * position) == (0x01010101 << position, Resp.OKAY)
    assert model.register_write("PARTICIPANTS", 0x80000001) == Resp.OKAY
    assert model.register_read("PARTICIPANTS") == (0x80000001, Resp.OKAY)
    assert model.register_write("CHIP_ID", 0xFF) == Resp.OKAY
    assert model.register_read("CHIP_ID") == (0x1F, Resp.OKAY)


def test_window_register_limits():
    bench = configured(window=False)
    model = bench.model
    for width in (0, 129, 255):
        assert model.register_write("WINDOW", width << 8 | 7) == Resp.SLVERR
        assert bench.read("WINDOW_STATUS") == 0
    assert model.register_write("WINDOW", 128 << 8 | 7) == Resp.OKAY
    assert bench.read("WINDOW_STATUS") == 1 << 24 | 128 << 16 | 136 << 8 | 7
    assert model.register_write("WINDOW", 1 << 8 | 7) == Resp.OKAY
    assert bench.read("WINDOW_STATUS") == 1 << 24 | 1 << 16 | 7 << 8 | 7


def test_epoch_status_fields():
    bench = configured()
    for attempt in range(3):
        bench.send(MessageType.PREPARE, 1, HIGH + 1, attempt)
        bench.send(MessageType.ABORT, 1, HIGH + 1, attempt)
    assert bench.model.register_write("ARM", 3 << 8 | 0x5C) == Resp.OKAY
    bench.send(MessageType.PREPARE, 1, HIGH + 1, 9)
    bench.send(MessageType.PREPARE, 1, HIGH + 2, 0xA)
    assert bench.read("EPOCH_STATUS") == (HIGH + 1) | 9 << 8 | 1 << 12 | 1 << 14 | 1 << 15 | 0x5C << 16 | 0xA << 24 | 3 << 28


def test_slice_counters():
    bench = configured()
    model = bench.model
    requests = [(NHID, HIGH), (NHID, HIGH), (ABSENT, HIGH), (NHID, HIGH + 1)]
    for nhid, tag in requests:
        bench.step({1: eor.pack_request(nhid, tag), 2: eor.pack_request(nhid, tag)})
    bench.idle(eor.LATENCY)
    expected = [4, 2, 1, 1, 0, 0, 0]
    for pipe in (1, 2):
        for counter in range(len(eor.COUNTERS)):
            address = 0x100 + 0x20 * pipe + 4 * counter
            assert model.apb_read(address) == (expected[counter], Resp.OKAY), (pipe, counter)
    assert model.apb_read(0x100)[0] == 0
    model.core_reset()
    bench.idle(3)
    assert model.apb_read(0x120) == (0, Resp.OKAY)
