#!/usr/bin/env python3
"""Beat-level reference model of the tlsrx slice.

Run as ``python3 model/tlsrx_model.py CASE_DIR`` to check a generated case
folder against the model, and with ``--slots 8`` for a case of the eight-slot
derivative. The generator imports it to compute the truth, deadlines and
events of every case.
"""

import bisect
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field

from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "tlsrx_pkg.sv")

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

EXACT, FREE, DARK = 0, 1, 2
OFF, TRACK, SEARCH, CHECK = 0, 1, 2, 3

ID_VALUE = 0x544C5303

# register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_DATA = (0x0010, 0x0014, 0x0018, 0x001C)
REG_CMD = 0x0020
REG_CMD_STATUS = 0x0024
REG_RESUME_POS = 0x0030
REG_RESUME_SEQ_LO = 0x0034
REG_RESUME_SEQ_HI = 0x0038
REGISTERS = (REG_ID, REG_STATUS) + REG_DATA + (
    REG_CMD, REG_CMD_STATUS, REG_RESUME_POS, REG_RESUME_SEQ_LO, REG_RESUME_SEQ_HI)

TARGET_CONTEXT = 0
TARGET_KEY_LOW = 1
TARGET_KEY_HIGH = 2
TARGET_IV = 3
TARGET_HASH = 4
TARGET_RESUME = 5

OP_END, OP_WRITE, OP_WRITE_ERROR, OP_READ, OP_WAIT, OP_BARRIER, OP_TALLY = 0, 1, 2, 3, 4, 5, 6

# Checks are modelled with three result latencies after the checked record's
# last beat. The longest is twice the GHASH finish and eight AES-256 blocks, the
# shortest about one AES block and the GHASH finish. The truth holds for a
# design anywhere in that spread, and the deadlines and exhaustion events for
# any mix of latencies in it.
RESULT_LATENCIES = (150, 600, 1200)
RESUME_MARGIN = 16

# file widths in hex digits
WIDTH_PROGRAM = 13
WIDTH_BEAT = 46
WIDTH_TRUTH = 38
WIDTH_DEADLINE = 19
WIDTH_EVENT = 15
WIDTH_COUNT = 8


class CaseError(Exception):
    pass


def package_parameters(path=PACKAGE, slots=None):
    """Sizes of the package. SLOTS follows the TLSRX_SLOTS define, whose default the package
    sets, and `slots` stands for a build that defines it."""
    defines = {}
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*`define\s+(\w+)\s+(\d+)\s*$", line)
            if found:
                defines[found.group(1)] = int(found.group(2))
            found = re.match(r"\s*parameter\s+int\s+(\w+)\s*=\s*(\d+|`\w+)\s*;", line)
            if found:
                value = found.group(2)
                if value.startswith("`"):
                    if value[1:] not in defines:
                        raise CaseError(f"parameter {found.group(1)} takes {value}, undefined in {path}")
                    values[found.group(1)] = defines[value[1:]]
                else:
                    values[found.group(1)] = int(value)
    for name in ("SLOTS", "CONFIRM_DEPTH", "HYPOTHESES", "MAX_CHECKS",
                 "CHECK_TIMEOUT", "EVENT_DEPTH", "FLOWS", "COUNT_BITS"):
        if name not in values:
            raise CaseError(f"parameter {name} missing from {path}")
    if slots is not None:
        values["SLOTS"] = slots
    # a chain is freed at the header that would take its count past this
    values["COUNT_LIMIT"] = (1 << values["COUNT_BITS"]) - 2
    return values


# record rules and crypto

def header_candidate(tls13, header):
    content_type, major, minor = header[0], header[1], header[2]
    length = (header[3] << 8) | header[4]
    if major != 3 or minor != 3:
        return False
    if tls13:
        return content_type == 0x17 and 17 <= length <= 16640
    return 0x14 <= content_type <= 0x17 and 24 <= length <= 18432


def partial_match(tls13, prefix):
    for index, value in enumerate(prefix[:3]):
        if index == 0:
            good = value == 0x17 if tls13 else 0x14 <= value <= 0x17
        else:
            good = value == 3
        if not good:
            return False
    return True


def search_straddle(tls13, tail):
    """Straddle of a searching flow whose last bytes are tail: bit i of 3:0 a partial header from
    i + 1 bytes back, bits 11:4 the last byte. With bit 3 set, bits 2:1 take the low bits of that
    header's type; with bit 1 or 2 alone, bits 11:4 take its type."""
    matches = 0
    for back in range(1, 5):
        if len(tail) >= back and partial_match(tls13, tail[-back:]):
            matches |= 1 << (back - 1)
    last = tail[-1] if tail else 0
    if matches & 8:
        return last << 4 | (tail[-4] & 3) << 1 | matches & 9
    if matches & 6:
        return tail[-3 if matches & 4 else -2] << 4 | matches
    return last << 4 | matches


def beat_candidates(tls13, stream, search_start, start, end):
    """Header candidates whose fifth byte lies in the beat, with their record lengths."""
    candidates = {}
    for position in range(max(start - 4, search_start), end - 4):
        offset = position - search_start
        header = stream[offset:offset + 5]
        if header_candidate(tls13, header):
            candidates[position] = 5 + ((header[3] << 8) | header[4])
    return candidates


def hypotheses(known, anchor, count, retry, size):
    """Sequence numbers that check `retry` of a chain tests (interface, Hypotheses)."""
    boundary, sequence, length = known
    estimate = sequence + ((anchor - boundary) & MASK32) // length + count
    starts = (estimate - 3, estimate + 5, estimate - 11, estimate + 13)
    first = max(starts[retry], sequence)
    return [(first + i) & MASK64 for i in range(size)]


def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def tls13_nonce(iv, sequence):
    padded = bytes(4) + sequence.to_bytes(8, "big")
    return bytes(a ^ b for a, b in zip(iv, padded))


def record_crypto(tls13, iv_word, sequence, record):
    """Nonce, AAD and sealed bytes of a record under a sequence number."""
    header = bytes(record[:5])
    body = bytes(record[5:])
    if tls13:
        return tls13_nonce(iv_word[:12], sequence), header, body
    length = (header[3] << 8) | header[4]
    aad = sequence.to_bytes(8, "big") + header[:3] + (length - 24).to_bytes(2, "big")
    return iv_word[:4] + body[:8], aad, body[8:]


def record_opens(keys, tls13, sequence, record):
    if not keys.usable:
        return False
    if not tls13 and len(record) < 5 + 24:
        return False
    nonce, aad, sealed = record_crypto(tls13, keys.iv, sequence, record)
    try:
        AESGCM(keys.key).decrypt(nonce, sealed, aad)
    except InvalidTag:
        return False
    return True


# case files

@dataclass
class Beat:
    index: int
    gap: int
    loss: bool
    last: bool
    flow: int
    count: int
    seq: int
    data: bytes
    position: int = 0
    time: int = 0

    @property
    def end(self):
        return self.position + self.count


def pack_beat(gap, loss, last, flow, count, seq, data):
    value = gap << 175 | int(loss) << 174 | int(last) << 173 | flow << 165
    value |= count << 160 | (seq & MASK32) << 128
    value |= int.from_bytes(bytes(data).ljust(16, b"\0"), "little")
    return value


def unpack_beat(index, value):
    if value >> 183:
        raise CaseError(f"beat {index}: pad bit set")
    count = (value >> 160) & 0x1F
    if not 1 <= count <= 16:
        raise CaseError(f"beat {index}: byte count {count}")
    raw = (value & ((1 << 128) - 1)).to_bytes(16, "little")
    if any(raw[count:]):
        raise CaseError(f"beat {index}: bytes above the count are not 0")
    return Beat(index=index, gap=(value >> 175) & 0xFF, loss=bool((value >> 174) & 1),
                last=bool((value >> 173) & 1), flow=(value >> 165) & 0xFF,
                count=count, seq=(value >> 128) & MASK32, data=raw[:count])


@dataclass
class TruthLine:
    lane0_known: int = 0
    lane0_offset: int = 0
    lane0_seq: int = 0
    hdr_in_beat: int = 0
    hdr_lane: int = 0
    hdr_seq: int = 0
    cls: int = EXACT
    resume: int = 0

    def pack(self):
        value = self.lane0_known << 151 | self.lane0_offset << 136
        value |= self.lane0_seq << 72 | self.hdr_in_beat << 71 | self.hdr_lane << 67
        value |= self.hdr_seq << 3 | self.cls << 1 | self.resume
        return value

    @staticmethod
    def unpack(value):
        return TruthLine(lane0_known=(value >> 151) & 1, lane0_offset=(value >> 136) & 0x7FFF,
                         lane0_seq=(value >> 72) & MASK64, hdr_in_beat=(value >> 71) & 1,
                         hdr_lane=(value >> 67) & 0xF, hdr_seq=(value >> 3) & MASK64,
                         cls=(value >> 1) & 3, resume=value & 1)


def read_mem(path, width):
    words = []
    body = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//"):
                if body:
                    raise CaseError(f"{path}:{number}: comment after the first word")
                continue
            body = True
            if not re.fullmatch(r"[0-9a-fA-F]+", text) or len(text) != width:
                raise CaseError(f"{path}:{number}: not a {width}-digit hex word")
            words.append(int(text, 16))
    return words


def write_mem(path, width, words, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:0{width}x}\n")


# program

@dataclass
class FlowKeys:
    key_low: bytes = bytes(16)
    key_high: bytes = bytes(16)
    iv: bytes = bytes(16)
    hash_subkey: bytes = bytes(16)
    tls13_iv: bool = False
    key_256: bool = False
    written: set = field(default_factory=set)

    @property
    def key(self):
        return self.key_low + self.key_high if self.key_256 else self.key_low

    @property
    def usable(self):
        needed = {TARGET_KEY_LOW, TARGET_IV, TARGET_HASH}
        if self.key_256:
            needed.add(TARGET_KEY_HIGH)
        if not needed <= self.written:
            return False
        return aes_block(self.key, bytes(16)) == self.hash_subkey


def word_bytes(words):
    return b"".join(w.to_bytes(4, "little") for w in words)


@dataclass
class Command:
    barrier: int
    op: int
    flow: int
    target: int
    write: bool
    data: tuple
    line: int
    wait: int = 0


@dataclass
class Tally:
    barrier: int
    kind: int
    flow: int
    value: int
    line: int
    wait: int = 0


@dataclass
class Read:
    barrier: int
    address: int
    value: int
    line: int


def parse_program(words, beat_count):
    """Replay the register writes. Returns the commands, reads, waits and event tallies."""
    data = [0, 0, 0, 0]
    resume = [0, 0, 0]
    commands = []
    reads = []
    tallies = []
    waits = Counter()
    released = 0
    ended = False
    for line, word in enumerate(words, 1):
        op = word >> 48
        address = (word >> 32) & 0xFFFF
        value = word & MASK32
        if ended:
            raise CaseError(f"program line {line}: step after op 0")
        if op == OP_END:
            ended = True
        elif op in (OP_WRITE, OP_WRITE_ERROR):
            if address in REG_DATA:
                data[REG_DATA.index(address)] = value
            elif address == REG_RESUME_POS:
                resume[0] = value
            elif address == REG_RESUME_SEQ_LO:
                resume[1] = value
            elif address == REG_RESUME_SEQ_HI:
                resume[2] = value
            elif address == REG_CMD:
                flow = value & 0xFF
                target = (value >> 8) & 7
                write = bool((value >> 16) & 1)
                payload = tuple(resume) if target == TARGET_RESUME else tuple(data)
                commands.append(Command(released, op, flow, target, write, payload, line, waits[released]))
            elif address not in REGISTERS and op == OP_WRITE:
                raise CaseError(f"program line {line}: write to unlisted address {address:#x}")
        elif op == OP_READ:
            reads.append(Read(released, address, value, line))
        elif op == OP_WAIT:
            waits[released] += value
        elif op == OP_TALLY:
            tallies.append(Tally(released, address & 0xF, address >> 8, value, line, waits[released]))
        elif op == OP_BARRIER:
            if value < released or value > beat_count:
                raise CaseError(f"program line {line}: barrier {value} out of order")
            released = value
        else:
            raise CaseError(f"program line {line}: unknown op {op}")
    if not ended:
        raise CaseError("program has no op 0")
    return commands, reads, waits, tallies


# model state

@dataclass
class Slot:
    anchor: int
    next_pos: int
    count: int = 0
    retries: int = 0
    held: bool = False
    relay: bool = False
    headers: list = field(default_factory=list)
    lengths: list = field(default_factory=list)
    index: int = 0


@dataclass
class Output:
    lane0_known: int = 0
    lane0_offset: int = 0
    lane0_seq: int = 0
    split: int = 0
    split_lane: int = 0
    split_seq: int = 0
    resume: int = 0
    hint_offset: int = 0
    damaged: bool = False
    off: bool = False

    def line(self):
        line = TruthLine(cls=EXACT, lane0_known=self.lane0_known, resume=self.resume)
        if self.lane0_known:
            line.lane0_offset = self.lane0_offset
            line.lane0_seq = self.lane0_seq
        else:
            line.lane0_offset = self.hint_offset
        if self.split:
            line.hdr_in_beat = 1
            line.hdr_lane = self.split_lane
            line.hdr_seq = self.split_seq
        if self.off or (self.damaged and not self.split):
            line.cls = DARK
        return line


@dataclass
class Episode:
    flow: int
    losses: list
    positions: list
    kind: str
    resume_beat: int = None
    resume_pos: int = None
    resume_kind: str = None
    exhausted: list = field(default_factory=list)
    held_slots: list = field(default_factory=list)
    held_relays: list = field(default_factory=list)
    relays: list = field(default_factory=list)
    relay_sources: list = field(default_factory=list)
    search_loss: int = None
    known: tuple = None
    matched_anchor: int = None
    matched_slot: int = None
    rewritten: int = None


class FlowState:
    def __init__(self, flow):
        self.flow = flow
        self.state = OFF
        self.tls13 = False
        self.next_hdr = 0
        self.next_seq = 0
        self.last_len = 0
        self.pending = False
        self.rec_start = None
        self.rec_seq = 0
        self.rec_known = False
        self.damaged = False
        self.header = bytearray()
        self.resume_pending = False
        self.resume_kind = None
        self.known_hdr = 0
        self.known_seq = 0
        self.known_len = 0
        self.search_start = 0
        self.stream = bytearray()
        self.slots = []
        self.matched = None
        self.last_byte = 0
        self.tail = bytearray()
        self.position = None
        self.last_time = 0
        self.episode = None
        self.stored = 0

    def boundary(self):
        if self.pending:
            return self.rec_start, self.rec_seq
        return self.next_hdr, self.next_seq


@dataclass
class Check:
    flow: int
    slot: Slot
    position: int
    total: int
    count: int
    window: list
    result_time: int = None


class Simulation:
    """One run of the model with a fixed check latency and slot priority."""

    def __init__(self, case, latency, newest_first):
        self.case = case
        self.params = case.params
        self.latency = latency
        self.newest_first = newest_first
        self.flows = {}
        self.check = None
        self.refusals = []
        self.outputs = []
        self.episodes = []
        self.events = Counter()
        self.queue = []
        self.reserved = 0
        self.pending_events = []
        self.events_low = case.events_low
        self.context_reads = {}
        self.outcomes = {}
        self.not_searching = {}
        self.tallies = {}
        self.timeouts = 0
        self.next_beat = set()

    def flow_state(self, flow):
        if flow not in self.flows:
            self.flows[flow] = FlowState(flow)
        return self.flows[flow]

    # event queue

    def room(self):
        if not self.events_low:
            return True
        return len(self.queue) + self.reserved < self.params["EVENT_DEPTH"]

    def post_resume(self, flow):
        if not self.events_low:
            self.events[(1, flow, 0)] += 1
        elif flow in self.pending_events:
            return
        elif self.room():
            self.queue.append((1, flow, 0))
        else:
            self.pending_events.append(flow)

    def post_exhausted(self, flow, anchor):
        if self.events_low:
            self.reserved -= 1
            self.queue.append((2, flow, anchor & MASK32))
        else:
            self.events[(2, flow, anchor & MASK32)] += 1

    def release_reservation(self):
        if not self.events_low:
            return
        self.reserved -= 1
        while self.pending_events and self.room():
            self.queue.append((1, self.pending_events.pop(0), 0))

    def drain_events(self):
        for entry in self.queue:
            self.events[entry] += 1
        for flow in self.pending_events:
            self.events[(1, flow, 0)] += 1
        self.queue = []
        self.pending_events = []

    # firmware commands

    def apply_command(self, command):
        flow = self.flow_state(command.flow)
        if command.target == TARGET_CONTEXT and command.write:
            self.write_context(flow, command.data)
            return True
        if command.target == TARGET_CONTEXT:
            self.context_reads[command.line] = self.context_word(flow)
            return True
        if command.target in (TARGET_KEY_LOW, TARGET_KEY_HIGH, TARGET_IV, TARGET_HASH):
            return True
        if command.target == TARGET_RESUME and command.write:
            return self.resume_command(flow, command.data, command.line)
        return False

    def write_context(self, flow, words):
        if self.check is not None and self.check.flow == flow.flow:
            self.abandon_check()
        value = int.from_bytes(word_bytes(words), "little")
        state = (value >> 96) & 3
        flow.tls13 = bool((value >> 98) & 1)
        flow.slots = []
        flow.matched = None
        if flow.episode is not None:
            flow.episode.rewritten = self.next_index
            flow.episode = None
        if state == OFF:
            flow.state = OFF
            return
        if state == CHECK:
            flow.state = CHECK
            flow.stored = value
            return
        if state != TRACK or (value >> 99) & 1 or (value >> 127) & 1:
            raise CaseError(f"flow {flow.flow}: only plain TRACK, OFF or CHECK context writes are modelled")
        self.enter_track(flow, self.case.unwrap_position(flow.flow, value & MASK32),
                         (value >> 32) & MASK64, (value >> 112) & 0x7FFF, None)
        flow.resume_pending = False

    def resume_command(self, flow, words, line):
        position, low, high = words
        sequence = high << 32 | low
        if flow.state != SEARCH:
            self.not_searching[line] = flow.state in (OFF, TRACK)
            return False
        for slot in flow.slots:
            if slot.held and (slot.anchor & MASK32) == position:
                if flow.position is not None and slot.next_pos < flow.position:
                    raise CaseError(f"flow {flow.flow}: resume command after its header started")
                if self.check is not None and self.check.flow == flow.flow:
                    self.abandon_check()
                # the chain's next header lies count + 1 records after the anchor
                self.enter_track(flow, slot.next_pos, (sequence + slot.count + 1) & MASK64,
                                 slot.lengths[-1], "firmware")
                return True
        return False

    def context_word(self, flow):
        if flow.state == TRACK:
            position, sequence = flow.boundary()
            value = (position & MASK32) | sequence << 32 | TRACK << 96
            value |= int(flow.tls13) << 98 | int(flow.damaged) << 99
            value |= flow.last_byte << 104 | flow.last_len << 112 | int(flow.pending) << 127
            return value
        if flow.state == SEARCH:
            checking = self.check is not None and self.check.flow == flow.flow
            value = (flow.known_hdr & MASK32) | flow.known_seq << 32 | (CHECK if checking else SEARCH) << 96
            value |= int(flow.tls13) << 98 | search_straddle(flow.tls13, flow.tail) << 100
            value |= flow.known_len << 112
            return value
        if flow.state == CHECK:
            return flow.stored
        return 0

    # tag checker

    def abandon_check(self):
        if self.check is not None:
            self.check = None
            self.release_reservation()

    def advance_checker(self, time):
        check = self.check
        if check is None:
            return
        if check.result_time is not None:
            if check.result_time <= time:
                self.apply_result(time)
            return
        owner = self.flows[check.flow]
        refused = [t for t in self.refusals if t > owner.last_time]
        if refused and max(owner.last_time + self.params["CHECK_TIMEOUT"], refused[0]) <= time:
            self.timeouts += 1
            self.abandon_check()

    def apply_result(self, time):
        check = self.check
        self.check = None
        flow = self.flows[check.flow]
        slot = check.slot
        if slot not in flow.slots or flow.state != SEARCH:
            self.release_reservation()
            return
        start = check.position - flow.search_start
        record = flow.stream[start:start + check.total]
        keys = self.case.keys(flow.flow)
        match = next((s for s in check.window if record_opens(keys, flow.tls13, s, record)), None)
        if match is not None:
            self.release_reservation()
            flow.matched = (slot, match, check.count, time + RESUME_MARGIN)
            return
        slot.retries += 1
        if slot.retries < self.params["MAX_CHECKS"]:
            self.release_reservation()
            return
        slot.held = True
        self.post_exhausted(flow.flow, slot.anchor)
        flow.episode.exhausted.append(slot.anchor)
        flow.episode.held_slots.append(slot.index)
        flow.episode.held_relays.append(slot.relay)

    def window(self, flow, slot):
        if flow.known_len == 0:
            raise CaseError(f"flow {flow.flow}: last record length is 0")
        known = (flow.known_hdr, flow.known_seq, flow.known_len)
        return hypotheses(known, slot.anchor, slot.count, slot.retries, self.params["HYPOTHESES"])

    # flow states

    def enter_track(self, flow, position, sequence, length, kind):
        flow.state = TRACK
        flow.next_hdr = position
        flow.next_seq = sequence
        flow.last_len = length
        flow.pending = False
        flow.rec_start = None
        flow.rec_known = False
        flow.damaged = False
        flow.resume_pending = True
        flow.resume_kind = kind
        flow.slots = []
        flow.matched = None

    def open_episode(self, flow, beat, kind):
        if flow.episode is None:
            flow.episode = Episode(flow.flow, [beat.index], [beat.position], kind)
            self.episodes.append(flow.episode)
            return
        flow.episode.losses.append(beat.index)
        flow.episode.positions.append(beat.position)
        if kind == "search":
            flow.episode.kind = "search"

    def loss(self, flow, beat):
        if self.check is not None and self.check.flow == flow.flow:
            self.abandon_check()
        if flow.state == OFF:
            return
        flow.tail = bytearray()
        if flow.state == TRACK:
            position, sequence = flow.boundary()
            if beat.position <= position:
                if not flow.resume_pending:
                    flow.resume_kind = "short"
                flow.damaged = flow.rec_start is not None
                flow.rec_known = False
                flow.resume_pending = True
                self.open_episode(flow, beat, "short")
                return
            flow.known_hdr = position
            flow.known_seq = sequence
            flow.known_len = flow.last_len
        self.open_episode(flow, beat, "search")
        flow.episode.search_loss = beat.index
        flow.episode.known = (flow.known_hdr, flow.known_seq, flow.known_len)
        flow.state = SEARCH
        flow.search_start = beat.position
        flow.stream = bytearray()
        flow.slots = []
        flow.matched = None

    def track_beat(self, flow, beat, output):
        start, end = beat.position, beat.end
        header_lane = None
        if not flow.pending and start <= flow.next_hdr < end:
            header_lane = flow.next_hdr - start
        if flow.rec_start is not None and header_lane != 0:
            if flow.rec_known:
                output.lane0_known = 1
                output.lane0_offset = start - flow.rec_start
                output.lane0_seq = flow.rec_seq
            elif flow.damaged:
                output.damaged = True
                output.hint_offset = start - flow.rec_start
        if header_lane is not None:
            output.split = 1
            output.split_lane = header_lane
            output.split_seq = flow.next_seq
            if header_lane == 0:
                output.lane0_known = 1
                output.lane0_seq = flow.next_seq
            if flow.resume_pending:
                output.resume = 1
                self.resumed(flow, beat)
            flow.rec_start = flow.next_hdr
            flow.rec_seq = flow.next_seq
            flow.rec_known = True
            flow.damaged = False
            flow.pending = True
            flow.header = bytearray()
        if flow.pending:
            first = max(start, flow.rec_start + len(flow.header))
            for position in range(first, min(end, flow.rec_start + 5)):
                flow.header.append(beat.data[position - start])
            if len(flow.header) == 5:
                total = 5 + ((flow.header[3] << 8) | flow.header[4])
                flow.next_hdr = flow.rec_start + total
                flow.next_seq = (flow.rec_seq + 1) & MASK64
                flow.last_len = total
                flow.pending = False

    def resumed(self, flow, beat):
        flow.resume_pending = False
        self.post_resume(flow.flow)
        if flow.episode is not None:
            flow.episode.resume_beat = beat.index
            flow.episode.resume_pos = flow.next_hdr
            flow.episode.resume_kind = flow.resume_kind
            flow.episode = None

    def search_beat(self, flow, beat):
        start, end = beat.position, beat.end
        flow.stream += beat.data
        candidates = beat_candidates(flow.tls13, flow.stream, flow.search_start, start, end)

        # chains; a slot freed by this beat takes a candidate only from the next one. A held chain
        # claims no candidate, and one that only held chains predict starts a relay chain. A chain
        # at its count limit still claims the header that frees it.
        free = self.params["SLOTS"] - len(flow.slots)
        taken = {slot.index for slot in flow.slots}
        claimed = set()
        relayed = {}
        advanced = []
        for slot in list(flow.slots):
            if not start <= slot.next_pos + 4 < end:
                continue
            if slot.held:
                relayed.setdefault(slot.next_pos, []).append(slot.anchor)
            else:
                claimed.add(slot.next_pos)
            if slot.next_pos not in candidates or slot.count == self.params["COUNT_LIMIT"]:
                flow.slots.remove(slot)
                continue
            confirmed = slot.count + 1 >= self.params["CONFIRM_DEPTH"]
            slot.headers.append(slot.next_pos)
            slot.lengths.append(candidates[slot.next_pos])
            slot.count += 1
            slot.next_pos += candidates[slot.next_pos]
            if confirmed and not slot.held:
                advanced.append(slot)

        # new anchors
        for position in sorted(candidates):
            if position in claimed:
                continue
            if free == 0:
                self.case.note(f"flow {flow.flow}: candidate at {position & MASK32:#x} dropped, slots full")
                continue
            free -= 1
            index = min(set(range(self.params["SLOTS"])) - taken)
            taken.add(index)
            slot = Slot(anchor=position, next_pos=position + candidates[position], index=index,
                        relay=position in relayed)
            if slot.relay:
                flow.episode.relays.append(position)
                flow.episode.relay_sources.append(sorted(relayed[position]))
            slot.headers.append(position)
            slot.lengths.append(candidates[position])
            flow.slots.append(slot)
        self.case.slot_peak[flow.flow] = max(self.case.slot_peak[flow.flow], len(flow.slots))
        self.next_beat_headers(flow, beat)

        # checks
        if flow.matched is not None:
            return
        advanced.sort(key=lambda slot: slot.anchor, reverse=self.newest_first)
        for slot in advanced:
            if self.check is not None or not self.room():
                if self.check is None or self.check.flow != flow.flow:
                    self.refusals.append(beat.time)
                continue
            if self.events_low:
                self.reserved += 1
            self.check = Check(flow.flow, slot, slot.headers[-1], slot.lengths[-1],
                               slot.count, self.window(flow, slot))
            self.case.checks.append((self.latency, self.newest_first, flow.flow, beat.index,
                                     slot.headers[-1] & MASK32, slot.retries))

    def next_beat_headers(self, flow, beat):
        """Slots whose next header has its fifth byte in the flow's next beat, one cycle later."""
        if beat.index + 1 >= len(self.case.beats):
            return
        following = self.case.beats[beat.index + 1]
        if following.flow != flow.flow or following.time != beat.time + 1 or following.loss:
            return
        for slot in flow.slots:
            moved = beat.position <= slot.headers[-1] + 4 < beat.end
            if moved and following.position <= slot.next_pos + 4 < following.end:
                self.next_beat.add((flow.flow, slot.index, len(flow.slots)))

    def matched_resume(self, flow, beat):
        slot, sequence, count, ready = flow.matched
        if slot not in flow.slots:
            flow.matched = None
            return
        if beat.time < ready or not beat.position <= slot.next_pos < beat.end:
            return
        following = (sequence + 1 + slot.count - count) & MASK64
        flow.episode.matched_anchor = slot.anchor
        flow.episode.matched_slot = slot.index
        self.enter_track(flow, slot.next_pos, following, slot.lengths[-1], "check")

    def step(self, step):
        if isinstance(step, Tally):
            self.tallies[step.line] = sum(count for (kind, flow, _), count in self.events.items()
                                          if kind == step.kind and flow == step.flow)
        else:
            self.outcomes[step.line] = self.apply_command(step)

    def run(self):
        commands = sorted(self.case.commands + self.case.tallies, key=lambda step: step.line)
        for beat in self.case.beats:
            self.next_index = beat.index
            while commands and commands[0].barrier <= beat.index:
                self.advance_checker(beat.time)
                self.step(commands.pop(0))
            self.advance_checker(beat.time)
            flow = self.flow_state(beat.flow)
            if flow.state == CHECK:
                raise CaseError(f"beat {beat.index}: flow {flow.flow} has a stored CHECK state")
            output = Output(off=flow.state == OFF)
            if beat.loss:
                self.loss(flow, beat)
            if flow.state == SEARCH and flow.matched is not None:
                self.matched_resume(flow, beat)
            if flow.state == TRACK:
                self.track_beat(flow, beat, output)
            elif flow.state == SEARCH:
                self.search_beat(flow, beat)
            flow.position = beat.end
            flow.last_time = beat.time
            flow.last_byte = beat.data[-1]
            flow.tail = (flow.tail + beat.data)[-4:]
            check = self.check
            if check is not None and check.flow == flow.flow and check.result_time is None:
                if beat.end >= check.position + check.total:
                    check.result_time = beat.time + self.latency
            self.outputs.append(output)
        self.next_index = len(self.case.beats)
        for command in commands:
            self.step(command)
        self.drain_events()


class Case:
    """Program and beats of one case, as the testbench sees them."""

    def __init__(self, name, program_words, beat_words, slots=None):
        self.name = name
        self.params = package_parameters(slots=slots)
        self.events_low = name == "events"
        self.backpressure = name == "shorts"
        self.beats = [unpack_beat(i, w) for i, w in enumerate(beat_words)]
        self.commands, self.reads, self.waits, self.tallies = parse_program(program_words, len(self.beats))
        self.barriers = sorted({w & MASK32 for w in program_words if w >> 48 == OP_BARRIER})
        self.notes = []
        self.checks = []
        self.slot_peak = Counter()
        self.flow_keys = {}
        self.first_position = {}
        self.streams = {}
        self.check_stream()
        self.collect_keys()

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)

    def check_stream(self):
        previous = {}
        time = 0
        for beat in self.beats:
            before = self.beats[beat.index - 1] if beat.index else None
            if before is not None and before.flow != beat.flow and not before.last:
                raise CaseError(f"beat {beat.index}: flow changes inside a segment")
            time += self.waits.get(beat.index, 0) + beat.gap + 1
            beat.time = time
            last = previous.get(beat.flow)
            if last is None:
                if beat.loss:
                    raise CaseError(f"beat {beat.index}: first beat of flow {beat.flow} has in_loss")
                beat.position = beat.seq
                self.first_position[beat.flow] = beat.seq
            else:
                step = (beat.seq - (last.end & MASK32)) & MASK32
                if beat.loss and (step == 0 or step >= 1 << 31 or not last.last):
                    raise CaseError(f"beat {beat.index}: in_loss without a hole after a segment end")
                if step and not beat.loss:
                    raise CaseError(f"beat {beat.index}: sequence gap without in_loss")
                beat.position = last.end + step
            previous[beat.flow] = beat
            self.streams.setdefault(beat.flow, {})
            for i, value in enumerate(beat.data):
                self.streams[beat.flow][beat.position + i] = value

    def unwrap_position(self, flow, value):
        first = self.first_position.get(flow)
        if first is None:
            return value
        step = (value - first) & MASK32
        return first + step if step < 1 << 31 else first + step - (1 << 32)

    def collect_keys(self):
        self.flow_tls13 = {}
        for command in self.commands:
            if command.barrier != 0 or not command.write:
                continue
            keys = self.flow_keys.setdefault(command.flow, FlowKeys())
            raw = word_bytes(command.data)
            value = int.from_bytes(raw, "little")
            if command.target == TARGET_CONTEXT:
                self.flow_tls13[command.flow] = bool((value >> 98) & 1)
                continue
            if command.target == TARGET_KEY_LOW:
                keys.key_low = raw
            elif command.target == TARGET_KEY_HIGH:
                keys.key_high = raw
            elif command.target == TARGET_IV:
                keys.iv = raw
                keys.tls13_iv = bool((value >> 96) & 1)
                keys.key_256 = bool((value >> 97) & 1)
            elif command.target == TARGET_HASH:
                keys.hash_subkey = raw
            else:
                continue
            keys.written.add(command.target)
        for flow, keys in self.flow_keys.items():
            if TARGET_IV in keys.written and keys.tls13_iv != self.flow_tls13.get(flow, keys.tls13_iv):
                raise CaseError(f"flow {flow}: version differs between IV and context words")

    def keys(self, flow):
        return self.flow_keys.get(flow, FlowKeys())

    def stream_bytes(self, flow, position, count):
        values = self.streams.get(flow, {})
        if any(position + i not in values for i in range(count)):
            return None
        return bytes(values[position + i] for i in range(count))


# truth, deadlines and events

def free_line(beat, headers, loss_position):
    line = TruthLine(cls=FREE)
    start, end = beat.position, beat.end
    known = [p for p in headers if loss_position <= p <= start]
    if known:
        header = max(known)
        line.lane0_known = 1
        line.lane0_offset = start - header
        line.lane0_seq = headers[header]
    inside = [p for p in headers if start <= p < end]
    if inside:
        line.hdr_in_beat = 1
        line.hdr_lane = inside[0] - start
        line.hdr_seq = headers[inside[0]]
    return line


def free_rule_errors(line, output):
    errors = []
    if output.lane0_known and (not line.lane0_known or output.lane0_offset != line.lane0_offset
                               or output.lane0_seq != line.lane0_seq):
        errors.append("lane 0 decrypted against the truth")
    if output.split and (not line.hdr_in_beat or output.split_lane != line.hdr_lane
                         or output.split_seq != line.hdr_seq):
        errors.append("record split against the truth")
    return errors


def claimed_header_errors(case, flow, headers):
    """Claimed headers of a recovery window must be real records that open."""
    errors = []
    tls13 = case.flow_tls13.get(flow, False)
    keys = case.keys(flow)
    ordered = sorted(headers)
    for index, position in enumerate(ordered):
        name = f"flow {flow}: claimed header at {position & MASK32:#x}"
        header = case.stream_bytes(flow, position, 5)
        if header is None or not header_candidate(tls13, header):
            errors.append(f"{name} is no header")
            continue
        total = 5 + ((header[3] << 8) | header[4])
        if index + 1 < len(ordered):
            following = ordered[index + 1]
            if following != position + total and case.stream_bytes(flow, position, following - position):
                errors.append(f"{name} does not chain to the next one")
            elif following == position + total and headers[following] != (headers[position] + 1) & MASK64:
                errors.append(f"{name}: the next sequence does not count on")
        record = case.stream_bytes(flow, position, total)
        if record is not None and not record_opens(keys, tls13, headers[position], record):
            errors.append(f"{name} fails its tag under sequence {headers[position]}")
    return errors


def next_header_beat(case, run, flow, resume_beat):
    for beat in case.beats[resume_beat + 1:]:
        if beat.flow == flow and run.outputs[beat.index].split:
            return beat.index
    return None


# recovery bound

@dataclass
class Chain:
    flow: int
    anchor: int
    next_pos: int
    headers: list = field(default_factory=list)
    last: int = None
    relay: bool = False
    source: object = None
    level: int = 0

    @property
    def family(self):
        """The chain that is no relay at the head of this one's relays."""
        chain = self
        while chain.relay:
            chain = chain.source
        return chain


@dataclass
class Regime:
    flow: int
    first: int
    stop: int
    beats: list
    chains: list
    known: tuple = None
    spare: dict = field(default_factory=dict)
    busy: dict = field(default_factory=dict)
    before: dict = field(default_factory=dict)


@dataclass
class Opportunity:
    index: int
    time: int
    end: int
    count: int
    position: int
    total: int
    number: int


def search_regime(case, flow, first, stop):
    """Chains of a flow from a loss to its next loss, searched as if no check ended the search.

    Relay chains are left out; the bound adds them and checks that they take no slot that a
    chain here needs. `spare` gives, for each beat that starts a chain, the slots left free, and
    `busy` and `before` the slots in use after and before each beat. A chain is freed at the
    header that its count cannot take, and claims it."""
    beats = [b for b in case.beats[first:stop] if b.flow == flow]
    tls13 = case.flow_tls13.get(flow, False)
    stream = bytearray()
    live = []
    chains = []
    spare = {}
    busy = {}
    before = {}
    for beat in beats:
        stream += beat.data
        candidates = beat_candidates(tls13, stream, beats[0].position, beat.position, beat.end)
        free = case.params["SLOTS"] - len(live)
        before[beat.index] = len(live)
        predicted = set()
        for chain in list(live):
            if not beat.position <= chain.next_pos + 4 < beat.end:
                continue
            predicted.add(chain.next_pos)
            if chain.next_pos not in candidates or len(chain.headers) > case.params["COUNT_LIMIT"]:
                live.remove(chain)
                chain.last = beat.index
                continue
            chain.headers.append((chain.next_pos, candidates[chain.next_pos], beat.index))
            chain.next_pos += candidates[chain.next_pos]
        started = False
        for position in sorted(candidates):
            if position in predicted or free == 0:
                continue
            free -= 1
            started = True
            chain = Chain(flow, position, position + candidates[position],
                          [(position, candidates[position], beat.index)])
            live.append(chain)
            chains.append(chain)
        if started:
            spare[beat.index] = free
        busy[beat.index] = len(live)
    for chain in live:
        chain.last = beats[-1].index
    return Regime(flow, first, stop, beats, chains, spare=spare, busy=busy, before=before)


class Unbounded(Exception):
    pass


class RecoveryBound:
    """Latest resume of a searching flow over every order in which the checker may serve chains.

    A chain is refused only while a check of another chain runs, and such a
    check ends by the longest result latency after its record's last beat.
    Chains come from the bytes as if every flow searched from each of its
    losses up to its own latest resume, and each is checked at most as often
    as its windows and abandonments allow.
    """

    # cycles from the refusal that starts the time-out to the abandoned check
    SLACK = 16

    def __init__(self, case, runs):
        self.case = case
        self.params = case.params
        self.latency = max(RESULT_LATENCIES)
        self.opened = {}
        losses = {}
        known = {}
        for episode in runs[0].episodes:
            losses.setdefault(episode.flow, []).extend(episode.losses)
            if episode.known is not None:
                for loss in episode.losses:
                    known[loss] = episode.known
        rewritten = {c.flow for c in case.commands if c.barrier and c.write and c.target in (TARGET_CONTEXT, TARGET_RESUME)}

        # A context write, or a resume command that answers OKAY, abandons the running check of
        # its flow before any beat behind its barrier enters.
        self.cancels = {}
        for command in case.commands:
            if not command.barrier or not command.write:
                continue
            if command.target == TARGET_CONTEXT or (
                    command.target == TARGET_RESUME and all(run.outcomes.get(command.line) for run in runs)):
                self.cancels.setdefault(command.flow, []).append(command.barrier)
        self.regimes = {}
        for flow, starts in losses.items():
            starts.sort()
            for number, first in enumerate(starts):
                stop = starts[number + 1] if number + 1 < len(starts) else len(case.beats)
                regime = search_regime(case, flow, first, stop)
                regime.known = known.get(first)
                regime.cut = stop < len(case.beats) or flow in rewritten
                regime.silences = self.silences(regime)
                regime.until = stop
                self.regimes[first] = regime
        self.relay_cache = {}
        self.latest_cache = {}

    def solve(self, episodes):
        """Resume limits of the searching episodes, each as a beat index or an error.

        A flow searches at most until its latest resume, so the limits found
        for some flows shorten the searches that the others compete with. The
        limits are computed again until none changes. Each pass starts from
        limits that hold, so its own do.
        """
        for episode, fixed in episodes:
            if fixed is not None:
                for loss in episode.losses:
                    self.regimes[loss].until = min(self.regimes[loss].until, fixed)
        found = {}
        while True:
            changed = False
            for episode, fixed in episodes:
                if fixed is not None:
                    continue
                try:
                    limit = self.resume_limit(episode)
                except CaseError as error:
                    limit = error
                if isinstance(limit, int):
                    for loss in episode.losses:
                        if limit < self.regimes[loss].until:
                            self.regimes[loss].until = limit
                            changed = True
                found[id(episode)] = limit
            if not changed:
                return found

    def record_end(self, regime, end):
        """Beat that holds a record's last byte, or None when the regime ends first."""
        for beat in regime.beats:
            if beat.end >= end:
                return beat.index
        return None

    def first_beat(self, regime, position):
        for beat in regime.beats:
            if beat.position <= position < beat.end:
                return beat.index
        return None

    def opportunities(self, regime, chain):
        """Headers at which a confirmed chain asks for a check, up to the latest resume of its flow."""
        result = []
        for number, (position, total, index) in enumerate(chain.headers):
            if number < self.params["CONFIRM_DEPTH"] or index > regime.until:
                continue
            result.append(Opportunity(index, self.case.beats[index].time,
                                      self.record_end(regime, position + total),
                                      number, position, total, number))
        return result

    def silences(self, regime):
        """Gaps of a flow in which the time-out may end its check.

        A real gap may outlast its count where ingress stalls, by at most twice
        without egress backpressure, and without limit with it or where the
        program runs between traffic.
        """
        found = []
        following = regime.beats[1:] + [None]
        for before, after in zip(regime.beats, following):
            if after is None:
                found.append((before.index, regime.stop))
                continue
            barrier = any(before.index < b <= after.index for b in self.case.barriers)
            gap = after.time - before.time
            if barrier or self.case.backpressure or gap >= self.params["CHECK_TIMEOUT"] // 2:
                found.append((before.index, after.index))
        return found

    def matches(self, regime, chain, opportunity, retry):
        """The check of this record with this retry finds its sequence number."""
        if regime.known is None or regime.known[2] == 0:
            return False
        key = (regime.first, chain.anchor, opportunity.number, retry)
        if key not in self.opened:
            record = self.case.stream_bytes(regime.flow, opportunity.position, opportunity.total)
            window = hypotheses(regime.known, chain.anchor, opportunity.count, retry,
                                self.params["HYPOTHESES"])
            tls13 = self.case.flow_tls13.get(regime.flow, False)
            keys = self.case.keys(regime.flow)
            self.opened[key] = record is not None and any(
                record_opens(keys, tls13, sequence, record) for sequence in window)
        return self.opened[key]

    def checks(self, regime, chain, opportunities):
        """Most checks of a chain in one regime: those its windows allow, and the abandoned ones.
        A relay's windows depend on where it starts, so it gets every check."""
        limit = self.params["MAX_CHECKS"]
        complete = [o for o in opportunities if o.end is not None]
        for retry in range(0 if chain.relay else limit):
            if complete and all(self.matches(regime, chain, o, retry) for o in complete):
                limit = retry + 1
                break
        low = opportunities[0].index
        abandoned = sum(1 for s in regime.silences if s[0] >= low and s[1] < regime.stop)
        return limit + abandoned + int(regime.cut)

    def cover(self, regime, opportunity, own):
        """Headers [a, b) of the true chain that a check starting at this opportunity can refuse."""
        indices = [o.index for o in own]
        first = bisect.bisect_left(indices, opportunity.index)
        if opportunity.end is not None:
            limit = self.case.beats[opportunity.end].time + self.latency
        cancel = min((b for b in self.cancels.get(regime.flow, []) if b > opportunity.index), default=None)
        last = first
        while last < len(own):
            header = own[last]
            if header.index > regime.stop or (cancel is not None and header.index >= cancel):
                break
            if opportunity.end is not None and header.index > opportunity.end and header.time > limit:
                break
            quiet = next((s for s in regime.silences
                          if opportunity.index <= s[0] < header.index < s[1]), None)
            if quiet is not None:
                refusal = own[bisect.bisect_right(indices, quiet[0])]
                if header.time > refusal.time + self.params["CHECK_TIMEOUT"] + self.SLACK:
                    break
            last += 1
        return first, last

    def earliest_end(self, regime, opportunity):
        """Beat after which a check that starts at this opportunity may have ended."""
        end = regime.stop if opportunity.end is None else opportunity.end
        quiet = [s[0] for s in regime.silences if opportunity.index <= s[0] < end]
        if quiet:
            return quiet[0]
        if regime.cut:
            return opportunity.index
        return end

    def last_check(self, regime, chain, exhaust):
        """Latest header of a chain at which its deciding check can start.

        The deciding check is the one that matches, or with `exhaust` the
        last one a chain may have. CaseError when no header of the case
        bounds it, or when a matching chain may exhaust instead.
        """
        case = self.case
        flow = regime.flow
        own = self.opportunities(regime, chain)
        count = len(own)
        checks = self.params["MAX_CHECKS"]
        what = f"flow {flow}: chain at {chain.anchor & MASK32:#x} after the loss at beat {regime.first}"

        # checks of other chains that can refuse this chain's headers. A chain and its relays
        # share one count of checks, which keeps the search small where relays chain.
        families = {}
        for other in self.regimes.values():
            for rival in other.chains + self.relays(other):
                if rival.family is chain.family:
                    continue
                opportunities = self.opportunities(other, rival)
                ranges = []
                for opportunity in opportunities:
                    first, last = self.cover(other, opportunity, own)
                    if last > first:
                        ranges.append((first, last, opportunity.index, self.earliest_end(other, opportunity)))
                if ranges:
                    cap, extent = families.get(id(rival.family), (0, []))
                    families[id(rival.family)] = (cap + self.checks(other, rival, opportunities), extent + ranges)
        caps = [cap for cap, _ in families.values()]
        extents = [extent for _, extent in families.values()]

        # after a miss the chain tries again from its next header past its own check
        indices = [o.index for o in own]

        def retries_from(j):
            header = own[j]
            if header.end is None:
                return [(count, header.index)]
            done = case.beats[header.end].time + self.latency
            earliest = next((k for k in range(j + 1, count) if own[k].index > header.end), count)
            free = next((k for k in range(earliest, count) if own[k].time > done), count)
            return [(k, header.end) for k in range(earliest, free + 1)]

        def abandoned_from(j):
            header = own[j]
            return [(bisect.bisect_left(indices, quiet[1]), quiet[0]) for quiet in regime.silences
                    if header.index <= quiet[0] and (header.end is None or quiet[0] < header.end)]

        memo = {}

        # from header `position` with `retry` checks done, `left` checks per
        # other chain, and no other check starting before beat `after`
        def latest(position, retry, left, after):
            key = (position, retry, left, after)
            if key in memo:
                return memo[key]
            if position >= count:
                raise Unbounded(f"{what} may not be decided within the case")
            best = -1
            for number, ranges in enumerate(extents):
                if left[number] == 0:
                    continue
                fewer = left[:number] + (left[number] - 1,) + left[number + 1:]
                for first, last, start, end in ranges:
                    if first <= position < last and start > after:
                        best = max(best, latest(last, retry, fewer, end))
            for start, end in abandoned_from(position):
                best = max(best, latest(start, retry, left, end))
            matched = self.matches(regime, chain, own[position], retry)
            if exhaust and matched:
                raise Unbounded(f"{what} may match (check at beat {own[position].index})")
            if not exhaust and not matched and retry + 1 == checks:
                raise Unbounded(f"{what} may be used up (check at beat {own[position].index})")
            if matched or retry + 1 == checks:
                best = max(best, position)
            else:
                for start, end in retries_from(position):
                    best = max(best, latest(start, retry + 1, left, end))
            memo[key] = best
            return best

        try:
            return own[latest(0, 0, tuple(caps), -1)]
        except (Unbounded, RecursionError) as error:
            raise CaseError(str(error)) from None

    def resume_limit(self, episode):
        """Index of the last beat that may carry the resume of a searching flow."""
        case = self.case
        regime = self.regimes[episode.search_loss]
        chain = next((c for c in regime.chains if c.anchor == episode.matched_anchor), None)
        if chain is None:
            raise CaseError(f"flow {regime.flow}: the matched chain is not in the search")
        checked = self.last_check(regime, chain, False)

        # resume at the first chain header after the result, deadline at the one after
        ready = case.beats[checked.end].time + self.latency + RESUME_MARGIN
        starts = [self.first_beat(regime, position) for position, _, _ in chain.headers[checked.number + 1:]]
        starts = [index for index in starts if index is not None]
        resume = next((n for n, index in enumerate(starts) if case.beats[index].time >= ready), None)
        if resume is None or resume + 1 >= len(starts):
            raise CaseError(f"flow {regime.flow}: stream ends before the recovery bound of beat {episode.losses[0]}")
        return starts[resume + 1]

    def step_time(self, step):
        """Count of a program step: the last beat it waits for and the waits before it."""
        before = self.case.beats[step.barrier - 1].time if step.barrier else 0
        return before + step.wait

    def exhausted_surely(self, episode, anchor, deadline=None):
        """The chain at `anchor` uses up its checks in every run, by count `deadline` if one is given.

        The chain is sought in the search from each loss of the episode, since a later loss
        clears the slots but not the event of a chain held before it."""
        found = [(regime, chain) for regime in (self.regimes[loss] for loss in episode.losses)
                 for chain in regime.chains if chain.anchor == anchor]
        if not found:
            return False
        result = self.result_time(*found[0])
        if result is None:
            return False
        return deadline is None or result + self.latency <= deadline

    def result_time(self, regime, chain):
        """Count of the beat of the latest result that can use up the chain's checks, or None where
        it is not bounded."""
        try:
            checked = self.last_check(regime, chain, True)
        except CaseError:
            return None
        if checked.end is None:
            return None
        return self.case.beats[checked.end].time

    def exhaustions_possible(self, flow, before):
        """Chains of a flow that may have used up their checks on records complete before a beat.

        A chain's checks are of distinct records, and the next can start only
        after the record of the one before has passed.
        """
        found = 0
        for regime in self.regimes.values():
            if regime.flow != flow:
                continue
            for chain in regime.chains:
                done = 0
                after = -1
                for opportunity in self.opportunities(regime, chain):
                    if opportunity.end is None or opportunity.end >= before:
                        break
                    if opportunity.index > after:
                        done += 1
                        after = opportunity.end
                if done >= self.params["MAX_CHECKS"]:
                    found += 1
        return found

    def exhaustible(self, deciding):
        """Chains, by flow and anchor, that may use up their checks, with how often.

        `deciding` holds the (loss, anchor) pairs of the chains that are shown to match. A relay
        may start on any header of the chain before it from the first one after its earliest
        hold, and each of those anchors is counted once a search.
        """
        found = Counter()
        for regime in self.regimes.values():
            for chain in regime.chains:
                if (regime.first, chain.anchor) in deciding:
                    continue
                if len(self.opportunities(regime, chain)) >= self.params["MAX_CHECKS"]:
                    found[(2, regime.flow, chain.anchor & MASK32)] += 1
            anchors = set()
            for relay in self.relays(regime):
                if (regime.first, relay.family.anchor) not in deciding:
                    anchors |= {start.anchor & MASK32 for start in self.relay_starts(regime, relay)}
            for anchor in anchors:
                found[(2, regime.flow, anchor)] += 1
        return found

    def earliest_hold(self, regime, chain):
        """Beat after which a chain may first be held: the last beat of the record of its fourth
        check, each check starting after the record of the one before."""
        done = 0
        after = -1
        for opportunity in self.opportunities(regime, chain):
            if opportunity.end is None:
                return None
            if opportunity.index > after:
                done += 1
                after = opportunity.end
                if done == self.params["MAX_CHECKS"]:
                    return after
        return None

    def relays(self, regime):
        """The relays of a search, for the latest resume that its flow's bound allows so far."""
        key = (regime.first, regime.until)
        if key not in self.relay_cache:
            self.relay_cache[key] = self.relay_chains(regime)
        return self.relay_cache[key]

    def relay_chains(self, regime):
        """For each chain that may be held, its relays in the order in which they start. A held
        relay gets a relay of its own, so each one starts on the first header after the earliest
        hold of the one before where the slots that its own chain and the relays before it leave
        have room. A relay that starts later chains a part of this one's headers. A chain whose
        records all match at one retry is never held, and none starts once a context write or a
        resume command has ended the search.

        A chain held at its count limit frees a slot, and relays may then start again and again,
        so no bound is given there."""
        relays = []
        end = min((b for b in self.cancels.get(regime.flow, []) if b > regime.first), default=regime.stop)
        slots = self.params["SLOTS"]
        for chain in regime.chains:
            hold = self.earliest_hold(regime, chain)
            if hold is None:
                continue
            complete = [o for o in self.opportunities(regime, chain) if o.end is not None]
            if any(complete and all(self.matches(regime, chain, o, retry) for o in complete)
                   for retry in range(self.params["MAX_CHECKS"])):
                continue
            if len(chain.headers) > self.params["COUNT_LIMIT"]:
                raise CaseError(f"flow {regime.flow}: chain at {chain.anchor & MASK32:#x} after the loss at "
                                f"beat {regime.first} may be held at its count limit, and its relays are "
                                f"not bounded")
            source = chain
            for level in range(1, slots):
                headers = [header for header in chain.headers
                           if hold < header[2] < end and regime.before[header[2]] + level - 1 < slots]
                if not headers:
                    break
                relay = Chain(chain.flow, headers[0][0], chain.next_pos,
                              [header for header in chain.headers if headers[0][2] <= header[2] < end],
                              chain.last, True, source, level)
                relays.append(relay)
                hold = self.earliest_hold(regime, relay)
                if hold is None:
                    break
                source = relay
        return relays

    def starts_from(self, relay, number):
        """The relay as it is when it starts on its header `number`."""
        return Chain(relay.flow, relay.headers[number][0], relay.next_pos, relay.headers[number:],
                     relay.last, True, relay.source, relay.level)

    def latest_hold(self, regime, chain):
        """Count of the latest result that can hold a chain, over every header that it may start
        on, or None where that result is not bounded."""
        candidates = self.relay_starts(regime, chain) if chain.relay else [chain]
        latest = 0
        for candidate in candidates:
            result = self.result_time(regime, candidate)
            if result is None:
                return None
            latest = max(latest, result)
        return latest + self.latency + RESUME_MARGIN

    def relay_latest(self, regime, relay):
        """Number of the last header of `relay` on which it may start: the first one whose beat
        comes after the latest result that can hold the chain before it, with a slot free beside
        the other relays of the flow that may be live. Every header where that result is not
        bounded."""
        key = (regime.first, regime.until, relay.anchor, relay.level)
        if key in self.latest_cache:
            return self.latest_cache[key]
        self.latest_cache[key] = len(relay.headers) - 1
        applied = self.latest_hold(regime, relay.source)
        if applied is not None:
            for number, (_, _, index) in enumerate(relay.headers):
                others = sum(1 for r in self.relays(regime) if r is not relay
                             and not (r.family is relay.family and r.level > relay.level)
                             and r.headers[0][2] <= index <= r.last)
                if (self.case.beats[index].time > applied
                        and regime.busy.get(index, 0) + others < self.params["SLOTS"]):
                    self.latest_cache[key] = number
                    break
        return self.latest_cache[key]

    def relay_starts(self, regime, relay):
        """Relays, one for each header of `relay` on which one may start, that have records enough
        to use up their checks."""
        starts = []
        for number in range(self.relay_latest(regime, relay) + 1):
            start = self.starts_from(relay, number)
            if len(self.opportunities(regime, start)) < self.params["MAX_CHECKS"]:
                break
            starts.append(start)
        return starts

    def relay_errors(self, deciding):
        """A relay must take no slot that a chain of the search needs, and must never match,
        since where it starts depends on the order in which the checker serves the chains.
        Relays of the chains in `deciding`, which match, never start."""
        errors = []
        for regime in self.regimes.values():
            try:
                relays = [r for r in self.relays(regime) if (regime.first, r.family.anchor) not in deciding]
            except CaseError as error:
                errors.append(str(error))
                continue
            for index, spare in regime.spare.items():
                if sum(1 for r in relays if r.headers[0][2] <= index <= r.last) > spare:
                    errors.append(f"flow {regime.flow} after the loss at beat {regime.first}: a relay chain "
                                  f"may take a slot that a chain starting at beat {index} needs")
            for relay in relays:
                for start in self.relay_starts(regime, relay):
                    if any(opportunity.end is not None and self.matches(regime, start, opportunity, retry)
                           for opportunity in self.opportunities(regime, start)
                           for retry in range(self.params["MAX_CHECKS"])):
                        errors.append(f"flow {regime.flow} after the loss at beat {regime.first}: a relay chain "
                                      f"at {start.anchor & MASK32:#x} may match")
        return errors

    def earliest_resume(self, regime):
        """Earliest beat at which a search from this regime may resume."""
        earliest = None
        for chain in regime.chains:
            for opportunity in self.opportunities(regime, chain):
                if opportunity.end is None:
                    continue
                following = [self.first_beat(regime, p) for p, _, index in chain.headers
                             if index > opportunity.end]
                following = [index for index in following if index is not None and index > opportunity.end]
                if following and any(self.matches(regime, chain, opportunity, r)
                                     for r in range(self.params["MAX_CHECKS"])):
                    earliest = following[0] if earliest is None else min(earliest, following[0])
        return earliest


def check_reads(case, runs):
    errors = []
    for read in case.reads:
        expected = None
        if read.address == REG_ID:
            expected = ID_VALUE
        elif read.address == REG_CMD_STATUS:
            # bit 1 error, bit 2 a resume refused while the flow was OFF or TRACK
            last = [c for c in case.commands if c.line < read.line]
            expected = 0
            if last:
                refused = {run.not_searching.get(last[-1].line, False) for run in runs}
                if len(refused) != 1:
                    errors.append(f"program line {read.line}: the cause of the refusal depends on timing")
                    continue
                expected = int(last[-1].op == OP_WRITE_ERROR) << 1 | int(refused.pop()) << 2
        elif read.address in REG_DATA:
            source = [c for c in case.commands if c.line < read.line and c.target == TARGET_CONTEXT]
            if source and not source[-1].write:
                words = {run.context_reads.get(source[-1].line) for run in runs}
                if len(words) != 1:
                    errors.append(f"program line {read.line}: context read depends on timing")
                    continue
                expected = (words.pop() >> (32 * REG_DATA.index(read.address))) & MASK32
        if expected is None:
            errors.append(f"program line {read.line}: the model has no value for {read.address:#x}")
        elif expected != read.value:
            errors.append(f"program line {read.line}: read of {read.address:#x} gives "
                          f"{expected:#010x}, the program expects {read.value:#010x}")
    return errors


def evaluate(case, framing):
    """Truth lines, deadlines and events of a case.

    framing maps a flow to {header position: sequence} and is used only in
    recovery windows, where the stream's true records are not fixed by the
    interface. Every claimed header there is checked against the bytes and
    its tag.
    """
    runs = []
    for latency in RESULT_LATENCIES:
        for newest_first in (False, True):
            run = Simulation(case, latency, newest_first)
            run.run()
            runs.append(run)
    errors = []

    for command in case.commands:
        outcomes = {run.outcomes.get(command.line) for run in runs}
        if len(outcomes) != 1:
            errors.append(f"program line {command.line}: command outcome depends on timing")
        elif outcomes.pop() != (command.op == OP_WRITE):
            errors.append(f"program line {command.line}: op {command.op} disagrees with the model")
    errors += check_reads(case, runs)
    case.runs = runs

    shapes = [[(e.flow, tuple(e.losses), e.kind) for e in run.episodes] for run in runs]
    if any(shape != shapes[0] for shape in shapes):
        return None, None, None, errors + ["loss episodes differ between runs"]

    # windows
    deadlines = []
    windows = []
    certain = set()
    searched = []
    fixed = []
    for number, episode in enumerate(runs[0].episodes):
        per_run = [run.episodes[number] for run in runs]
        kinds = {e.resume_kind for e in per_run}
        resume_beats = {e.resume_beat for e in per_run}
        if episode.kind == "short" and len(resume_beats) == 1 and None not in resume_beats:
            fixed.append((episode, min(resume_beats)))
        elif episode.kind != "short" and kinds == {"check"}:
            searched.append((episode, None))
    bound = RecoveryBound(case, runs)
    bounds = bound.solve(fixed + searched)

    for number, episode in enumerate(runs[0].episodes):
        flow = episode.flow
        per_run = [run.episodes[number] for run in runs]
        first = episode.losses[0]
        kinds = {e.resume_kind for e in per_run}
        if episode.kind == "short":
            resume_beats = {e.resume_beat for e in per_run}
            if len(resume_beats) != 1 or None in resume_beats:
                errors.append(f"flow {flow}: loss at beat {first} has no fixed resume")
                continue
            limit = resume_beats.pop()
        elif kinds == {"check"}:
            if len({e.matched_anchor for e in per_run}) != 1:
                errors.append(f"flow {flow}: loss at beat {first} resumes on other chains in other runs")
                continue
            limit = bounds[id(episode)]
            if not isinstance(limit, int):
                errors.append(str(limit))
                continue
            for run, run_episode in zip(runs, per_run):
                following = next_header_beat(case, run, flow, run_episode.resume_beat)
                if following is None or following > limit:
                    errors.append(f"flow {flow}: loss at beat {first} resumes after its bound in a model run")
            windows.append((flow, first, limit, FREE, episode))
        elif kinds <= {"firmware", None} and all(e.exhausted for e in per_run):
            resume_beats = {e.resume_beat for e in per_run}
            if len(resume_beats) != 1:
                errors.append(f"flow {flow}: firmware resume differs between runs")
            anchors = set.intersection(*(set(e.exhausted) for e in per_run))
            later = [bound.step_time(c) for c in case.commands if c.flow == flow and c.barrier > first]
            deadline = min(later) if later else None
            certain |= {(2, flow, a & MASK32) for a in anchors if bound.exhausted_surely(episode, a, deadline)}
            if not any(key[1] == flow for key in certain):
                errors.append(f"flow {flow}: loss at beat {first} may end without an exhaustion event")
            ending = resume_beats.pop()
            if ending is None:
                ending = episode.rewritten
            windows.append((flow, first, len(case.beats) if ending is None else ending - 1, DARK, episode))
            limit = MASK32
        else:
            errors.append(f"flow {flow}: loss at beat {first} resumes in some runs only ({kinds})")
            continue
        for loss in episode.losses:
            deadlines.append((flow, loss, limit))

    # resume commands that answer OKAY find their chain held in every order, and the event
    # tallies of the program hold in every order
    for command in case.commands:
        if command.target == TARGET_RESUME and command.write and command.op == OP_WRITE:
            if (2, command.flow, command.data[0]) not in certain:
                errors.append(f"program line {command.line}: the chain may not be held by the resume command")
    for tally in case.tallies:
        counts = {run.tallies.get(tally.line) for run in runs}
        if counts != {tally.value}:
            errors.append(f"program line {tally.line}: the model counts {sorted(counts)} events, "
                          f"the program expects {tally.value}")
        elif tally.kind != 2 or tally.value or bound.exhaustions_possible(tally.flow, tally.barrier):
            errors.append(f"program line {tally.line}: only a count of no exhaustion event is modelled, "
                          f"where no chain of the flow can have used up its checks")

    # a flow must not resume before a loss that the runs put in the same search, nor lose data
    # again before the latest resume of its previous loss
    ends = {}
    for episode in runs[0].episodes:
        for loss, following in zip(episode.losses, episode.losses[1:]):
            earliest = bound.earliest_resume(bound.regimes[loss])
            if earliest is not None and earliest < following:
                errors.append(f"flow {episode.flow}: may resume before its loss at beat {following}")
        if episode.flow in ends and ends[episode.flow] >= episode.losses[0]:
            errors.append(f"flow {episode.flow}: loss at beat {episode.losses[0]} may come before the "
                          f"resume of the one before")
        limit = max((l for f, x, l in deadlines if f == episode.flow and x in episode.losses), default=MASK32)
        if limit == MASK32 and episode.resume_beat is not None:
            limit = episode.resume_beat
        ends[episode.flow] = limit

    # per-beat truth
    lines = []
    for beat in case.beats:
        outputs = [run.outputs[beat.index] for run in runs]
        window = next((w for w in windows if w[0] == beat.flow and w[1] <= beat.index <= w[2]), None)
        if window is not None and window[3] == FREE:
            episode = window[4]
            positions = [p for loss, p in zip(episode.losses, episode.positions) if loss <= beat.index]
            line = free_line(beat, framing.get(beat.flow, {}), positions[-1])
            for output in outputs:
                for error in free_rule_errors(line, output):
                    errors.append(f"beat {beat.index}: {error}")
        else:
            line = outputs[0].line()
            if any(output.line() != line for output in outputs[1:]):
                errors.append(f"beat {beat.index}: record fields differ between runs")
            if window is not None:
                line.cls = DARK
        lines.append(line)

    # claimed headers of the recovery windows
    for flow, first, last, cls, episode in windows:
        if cls != FREE:
            continue
        inside = [b for b in case.beats if b.flow == flow and first <= b.index <= last]
        headers = {p: s for p, s in framing.get(flow, {}).items()
                   if any(b.position <= p < b.end for b in inside)}
        errors += claimed_header_errors(case, flow, headers)

    # events; a chain other than the one that decides its flow's search may or may not use up
    # its checks, by the order in which the checker serves the chains
    keys = set()
    for run in runs:
        keys |= set(run.events)
    deciding = {(episode.search_loss, episode.matched_anchor) for episode, _ in searched
                if isinstance(bounds.get(id(episode)), int)}
    errors += bound.relay_errors(deciding)
    possible = bound.exhaustible(deciding)
    keys |= set(possible)
    events = []
    for key in sorted(keys):
        counts = [run.events.get(key, 0) for run in runs]
        low, high = min(counts), max(counts)
        if key[0] == 2:
            high = max(high, possible[key])
            if key not in certain:
                low = 0
        events.append(key + (low, high))
    return lines, deadlines, events, errors


# case folders

def deadline_words(deadlines):
    words = [1 << 72 | flow << 64 | loss << 32 | limit for flow, loss, limit in deadlines]
    return words + [0]


def event_words(events):
    words = [t << 56 | flow << 48 | anchor << 16 | low << 8 | high
             for t, flow, anchor, low, high in events]
    return words + [0]


def framing_from_truth(case, truth):
    framing = {}
    for beat, line in zip(case.beats, truth):
        if line.hdr_in_beat:
            framing.setdefault(beat.flow, {})[beat.position + line.hdr_lane] = line.hdr_seq
    return framing


def check_folder(folder, slots=None):
    name = os.path.basename(os.path.normpath(folder))
    errors = []
    count = read_mem(os.path.join(folder, "count.mem"), WIDTH_COUNT)
    program = read_mem(os.path.join(folder, "program.mem"), WIDTH_PROGRAM)
    beats = read_mem(os.path.join(folder, "beats.mem"), WIDTH_BEAT)
    truth_words = read_mem(os.path.join(folder, "truth.mem"), WIDTH_TRUTH)
    deadline_file = read_mem(os.path.join(folder, "deadline.mem"), WIDTH_DEADLINE)
    event_file = read_mem(os.path.join(folder, "events.mem"), WIDTH_EVENT)
    if len(count) != 1 or count[0] != len(beats):
        errors.append(f"count.mem does not hold the {len(beats)} beats")
    if len(truth_words) != len(beats):
        errors.append(f"truth.mem has {len(truth_words)} lines for {len(beats)} beats")
    case = Case(name, program, beats, slots)
    truth = [TruthLine.unpack(w) for w in truth_words]
    for index, line in enumerate(truth):
        if line.cls == 3:
            errors.append(f"truth line {index}: class 3")
    lines, deadlines, events, model_errors = evaluate(case, framing_from_truth(case, truth))
    errors += model_errors
    if lines is not None:
        for index, (ours, theirs) in enumerate(zip(lines, truth)):
            if ours.pack() != theirs.pack():
                errors.append(f"truth line {index} differs from the model: {theirs} against {ours}")
                if len(errors) > 40:
                    break
        if deadline_words(deadlines) != deadline_file:
            errors.append("deadline.mem differs from the model")
        if event_words(events) != event_file:
            errors.append("events.mem differs from the model")
    return case, errors


def main(argv):
    arguments = argv[1:]
    slots = None
    if len(arguments) == 3 and arguments[0] == "--slots" and arguments[1].isdigit():
        slots = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 1:
        print("usage: tlsrx_model.py [--slots N] CASE_DIR", file=sys.stderr)
        return 2
    folder = arguments[0]
    try:
        case, errors = check_folder(folder, slots)
    except (CaseError, OSError) as error:
        print(f"FAIL {folder}: {error}")
        return 1
    for note in case.notes:
        print(f"note: {note}")
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"FAIL {folder}: {len(errors)} errors")
        return 1
    print(f"PASS {folder}: {len(case.beats)} beats at {case.params['SLOTS']} slots")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
