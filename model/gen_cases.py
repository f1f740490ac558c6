#!/usr/bin/env python3
"""Generates every folder in tests/cases/ (the files there are its output).

Rerun from the repository root with ``python3 model/gen_cases.py``, or
``python3 model/gen_cases.py CASE...`` for some cases. ``--slots 8`` writes
the cases of the eight-slot derivative to tests/cases/s8/ instead. The output
is the same on every run. Each folder is checked with the reference model once
written.
"""

import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlsrx_model as model  # noqa: E402
from cryptography.hazmat.primitives.ciphers.aead import AESGCM  # noqa: E402

CASES_DIR = os.path.join(model.ROOT, "tests", "cases")
MASK32 = model.MASK32
MASK64 = model.MASK64


def xor_bytes(a, b):
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


@dataclass
class Record:
    position: int
    seq: int
    content_type: int
    length: int
    data: bytes = b""

    @property
    def end(self):
        return self.position + 5 + self.length


@dataclass
class Segment:
    start: int
    end: int
    dropped: bool = False


class FlowPlan:
    """One flow's TLS stream, its segments and its holes."""

    def __init__(self, flow, tls13, key_bytes, rng, position, seq, *, wrong_seq=0, keys=True,
                 programmed=True, zero_hash=False):
        self.flow = flow
        self.tls13 = tls13
        self.rng = rng
        self.key = rng.randbytes(key_bytes)
        self.iv = rng.randbytes(12) if tls13 else rng.randbytes(4)
        self.nonce_base = rng.getrandbits(64)
        self.start = position
        self.first_seq = seq
        self.wrong_seq = wrong_seq
        self.keys = keys
        self.programmed = programmed
        self.zero_hash = zero_hash
        self.records = []
        self.plants = {}
        self.cuts = set()
        self.holes = []
        self.segments = None
        self.data = bytearray()
        self.first_len = None

    @property
    def end(self):
        return self.start + len(self.data)

    def header_bytes(self, content_type, length):
        return bytes([content_type, 3, 3, length >> 8, length & 0xFF])

    def imitation(self, length, content_type=None):
        if content_type is None:
            content_type = 0x17 if self.tls13 else self.rng.choice((0x14, 0x15, 0x16, 0x17))
        return self.header_bytes(content_type, length)

    def add(self, length, content_type=None, plants=()):
        """Append a sealed record. plants are (body offset, bytes) placed in the ciphertext."""
        if content_type is None:
            content_type = 0x17
        seq = self.first_seq + len(self.records)
        header = self.header_bytes(content_type, length)
        sealed_length = length - 16 if self.tls13 else length - 24
        if self.tls13:
            nonce = model.tls13_nonce(self.iv, seq)
            aad = header
            prefix = b""
        else:
            prefix = ((self.nonce_base + seq) & MASK64).to_bytes(8, "big")
            nonce = self.iv + prefix
            aad = seq.to_bytes(8, "big") + header[:3] + sealed_length.to_bytes(2, "big")
        body = bytearray(prefix + self.rng.randbytes(sealed_length))
        for offset, value in plants:
            if offset < len(prefix) or offset + len(value) > len(body):
                raise ValueError(f"flow {self.flow}: plant at {offset} outside the ciphertext")
            body[offset:offset + len(value)] = value
            self.plants[self.end + 5 + offset] = value
        cipher = AESGCM(self.key)
        stream = cipher.encrypt(nonce, bytes(sealed_length), aad)[:sealed_length]
        plain = xor_bytes(bytes(body[len(prefix):]), stream)
        sealed = cipher.encrypt(nonce, plain, aad)
        if sealed[:sealed_length] != bytes(body[len(prefix):]):
            raise AssertionError("ciphertext placement failed")
        record = Record(self.end, seq, content_type, length, header + prefix + sealed)
        self.records.append(record)
        self.data += record.data
        if self.first_len is None:
            self.first_len = 5 + length
        return record

    def add_many(self, lengths, **options):
        return [self.add(length, **options) for length in lengths]

    def cut(self, *positions):
        self.cuts.update(positions)

    def hole(self, start, end):
        self.holes.append((start, end))
        self.cut(start, end)

    def split_header(self, record, inner, short=False):
        """Cut a segment end after `inner` bytes of a header, optionally in a short last beat."""
        point = record.position + inner
        self.cut(point)
        if short:
            self.cut(point - (16 * 2 + inner))

    def build_segments(self, size):
        points = sorted(p for p in self.cuts if self.start < p < self.end)
        segments = []
        position = self.start
        for limit in points + [self.end]:
            while position < limit:
                end = min(position + size(), limit)
                segments.append(Segment(position, end))
                position = end
        for segment in segments:
            segment.dropped = any(a <= segment.start and segment.end <= b for a, b in self.holes)
        self.segments = segments
        self.cursor = 0

    def framing(self):
        return {r.position: r.seq for r in self.records}

    def record_at(self, position):
        for record in self.records:
            if record.position <= position < record.end:
                return record
        return None

    def context_word(self):
        value = (self.start & MASK32) | ((self.first_seq + self.wrong_seq) & MASK64) << 32
        value |= model.TRACK << 96 | int(self.tls13) << 98 | self.first_len << 112
        return value


class Schedule:
    def __init__(self, plans):
        self.plans = {plan.flow: plan for plan in plans}
        self.beats = []
        self.loss = {plan.flow: False for plan in plans}

    def next_segment(self, plan):
        while plan.cursor < len(plan.segments) and plan.segments[plan.cursor].dropped:
            plan.cursor += 1
            self.loss[plan.flow] = True
        if plan.cursor < len(plan.segments):
            return plan.segments[plan.cursor]
        return None

    def emit(self, plan, gap, beat_gap):
        segment = self.next_segment(plan)
        plan.cursor += 1
        position = segment.start
        first = True
        while position < segment.end:
            count = min(16, segment.end - position)
            offset = position - plan.start
            data = bytes(plan.data[offset:offset + count])
            wait = gap if first else beat_gap
            last = position + count == segment.end
            word = model.pack_beat(wait, first and self.loss[plan.flow], last, plan.flow, count,
                                   position, data)
            self.beats.append(word)
            position += count
            first = False
        self.loss[plan.flow] = False

    def run(self, flows, until=None, gap=0, beat_gap=0, rng=None):
        """Round robin (or random order) over segments until each flow reaches its mark."""
        until = until or {}
        while True:
            ready = []
            for flow in flows:
                plan = self.plans[flow]
                segment = self.next_segment(plan)
                if segment is not None and segment.start < until.get(flow, plan.end):
                    ready.append(plan)
            if not ready:
                return
            if rng is not None:
                plan = rng.choice(ready)
                self.emit(plan, gap() if callable(gap) else gap, beat_gap)
                continue
            for plan in ready:
                segment = self.next_segment(plan)
                if segment is not None and segment.start < until.get(plan.flow, plan.end):
                    self.emit(plan, gap() if callable(gap) else gap, beat_gap)

    def count(self):
        return len(self.beats)


class Program:
    def __init__(self):
        self.words = []
        self.staged = [None] * 4
        self.resume = [None] * 3

    def step(self, op, address, value):
        self.words.append(op << 48 | address << 32 | (value & MASK32))

    def write(self, address, value, error=False):
        self.step(model.OP_WRITE_ERROR if error else model.OP_WRITE, address, value)

    def stage(self, value):
        for index in range(4):
            word = (value >> (32 * index)) & MASK32
            if self.staged[index] != word:
                self.write(model.REG_DATA[index], word)
                self.staged[index] = word

    def command(self, flow, target, write=True, error=False):
        self.write(model.REG_CMD, flow | target << 8 | int(write) << 16, error)

    def memory_word(self, flow, target, value):
        self.stage(value)
        self.command(flow, target)

    def read_context(self, flow, words):
        self.command(flow, model.TARGET_CONTEXT, write=False)
        self.staged = [None] * 4
        for index, word in words:
            self.step(model.OP_READ, model.REG_DATA[index], word)

    def read_memory(self, flow, target):
        self.command(flow, target, write=False)
        self.staged = [None] * 4

    def resume_command(self, flow, position, seq, error=False):
        for index, (address, value) in enumerate(((model.REG_RESUME_POS, position & MASK32),
                                                  (model.REG_RESUME_SEQ_LO, seq & MASK32),
                                                  (model.REG_RESUME_SEQ_HI, seq >> 32))):
            if self.resume[index] != value:
                self.write(address, value)
                self.resume[index] = value
        self.command(flow, model.TARGET_RESUME, error=error)

    def flow(self, plan):
        if plan.keys:
            key_256 = len(plan.key) == 32
            self.memory_word(plan.flow, model.TARGET_KEY_LOW, int.from_bytes(plan.key[:16], "little"))
            if key_256:
                self.memory_word(plan.flow, model.TARGET_KEY_HIGH, int.from_bytes(plan.key[16:], "little"))
            iv = int.from_bytes(plan.iv, "little") | int(plan.tls13) << 96 | int(key_256) << 97
            self.memory_word(plan.flow, model.TARGET_IV, iv)
            hash_subkey = bytes(16) if plan.zero_hash else model.aes_block(plan.key, bytes(16))
            self.memory_word(plan.flow, model.TARGET_HASH, int.from_bytes(hash_subkey, "little"))
        if plan.programmed:
            self.memory_word(plan.flow, model.TARGET_CONTEXT, plan.context_word())

    def opening(self, plans):
        self.step(model.OP_READ, model.REG_ID, model.ID_VALUE)
        for plan in plans:
            self.flow(plan)

    def wait(self, cycles):
        self.step(model.OP_WAIT, 0, cycles)

    def read(self, address, value):
        self.step(model.OP_READ, address, value)

    def tally(self, flow, kind, count):
        self.step(model.OP_TALLY, flow << 8 | kind, count)

    def barrier(self, index):
        self.step(model.OP_BARRIER, 0, index)

    def end(self):
        self.step(model.OP_END, 0, 0)


# case output

def cross_check(case, plans, lines):
    """Hold the model's EXACT and DARK beats to the stream as it was built."""
    errors = []
    for beat, line in zip(case.beats, lines):
        plan = plans.get(beat.flow)
        if plan is None or line.cls == model.FREE:
            continue
        if line.cls == model.DARK and not plan.programmed:
            continue
        offset = 0 if beat.flow not in case.seq_shift else case.seq_shift[beat.flow](beat.index)
        record = plan.record_at(beat.position)
        inside = [r for r in plan.records if beat.position <= r.position < beat.end]
        if line.hdr_in_beat:
            if not inside or inside[0].position != beat.position + line.hdr_lane:
                errors.append(f"beat {beat.index}: split off the built header")
            elif line.hdr_seq != (inside[0].seq + offset) & MASK64:
                errors.append(f"beat {beat.index}: split sequence {line.hdr_seq} off the built one")
        elif inside and line.cls == model.EXACT and (line.lane0_known or line.resume):
            errors.append(f"beat {beat.index}: built header missed")
        if line.lane0_known:
            if record is None or beat.position - record.position != line.lane0_offset:
                errors.append(f"beat {beat.index}: lane 0 offset off the built record")
            elif line.lane0_seq != (record.seq + offset) & MASK64:
                errors.append(f"beat {beat.index}: lane 0 sequence off the built record")
        elif line.lane0_offset and (record is None or beat.position - record.position != line.lane0_offset):
            errors.append(f"beat {beat.index}: damaged offset off the built record")
    return errors


def write_case(name, plans, schedule, program, seq_shift=None, slots=None):
    folder = os.path.join(CASES_DIR, name) if slots is None else os.path.join(CASES_DIR, f"s{slots}", name)
    os.makedirs(folder, exist_ok=True)
    for plan in plans:
        unplanned = scan_unplanned(plan)
        if unplanned:
            print(f"{name}: flow {plan.flow} has unplanned header patterns at {unplanned[:4]}")
    case = model.Case(name, program.words, schedule.beats, slots)
    case.seq_shift = seq_shift or {}
    framing = {plan.flow: plan.framing() for plan in plans}
    lines, deadlines, events, errors = model.evaluate(case, framing)
    if lines is not None:
        errors += cross_check(case, {plan.flow: plan for plan in plans}, lines)
    if errors:
        for error in errors[:30]:
            print(f"{name}: {error}")
        raise SystemExit(f"{name}: {len(errors)} errors")
    comment = "generated by model/gen_cases.py, do not edit"
    if slots is not None:
        comment = f"generated by model/gen_cases.py --slots {slots}, do not edit"
    model.write_mem(os.path.join(folder, "count.mem"), model.WIDTH_COUNT, [len(schedule.beats)], comment)
    model.write_mem(os.path.join(folder, "program.mem"), model.WIDTH_PROGRAM, program.words, comment)
    model.write_mem(os.path.join(folder, "beats.mem"), model.WIDTH_BEAT, schedule.beats, comment)
    model.write_mem(os.path.join(folder, "truth.mem"), model.WIDTH_TRUTH, [line.pack() for line in lines], comment)
    model.write_mem(os.path.join(folder, "deadline.mem"), model.WIDTH_DEADLINE,
                    model.deadline_words(deadlines), comment)
    model.write_mem(os.path.join(folder, "events.mem"), model.WIDTH_EVENT, model.event_words(events), comment)
    checked, errors = model.check_folder(folder, slots)
    if errors:
        for error in errors[:30]:
            print(f"{name}: {error}")
        raise SystemExit(f"{name}: the written folder fails its check")
    summary(name, case, lines, deadlines, events)
    return case


def scan_unplanned(plan):
    planned = {r.position for r in plan.records} | set(plan.plants)
    found = []
    for position in range(len(plan.data) - 4):
        if model.header_candidate(plan.tls13, plan.data[position:position + 5]):
            if plan.start + position not in planned:
                found.append(plan.start + position)
    return found


def summary(name, case, lines, deadlines, events):
    classes = [sum(1 for line in lines if line.cls == c) for c in (model.EXACT, model.FREE, model.DARK)]
    cycles = case.beats[-1].time if case.beats else 0
    print(f"{name}: {len(case.beats)} beats, at least {cycles} cycles, "
          f"EXACT {classes[0]} FREE {classes[1]} DARK {classes[2]}, "
          f"{len(deadlines)} losses, {len(events)} event lines, "
          f"at most {max(case.slot_peak.values(), default=0)} slots of a flow in use")
    for note in case.notes:
        print(f"  note: {note}")
    for flow, loss, limit in deadlines:
        text = "exhaustion" if limit == MASK32 else f"resume by beat {limit}"
        print(f"  flow {flow}: loss at beat {loss}, {text}")
    for kind, flow, anchor, low, high in events:
        print(f"  event type {kind} flow {flow} anchor {anchor:#x}: {low} to {high}")
    if os.environ.get("TLSRX_CHECKS"):
        for check in case.checks:
            print("  check", check)


# cases

def lengths(rng, low, high, count):
    return [rng.randint(low, high) for _ in range(count)]


def case_workload():
    rng = random.Random(101)
    plans = []
    for index in range(64):
        tls13 = index % 2 == 0
        flow = (index * 4 + 1) & 0xFF
        position = rng.getrandbits(32) if index % 8 else (1 << 32) - rng.randint(1000, 4000)
        seq = rng.choice((0, 1, rng.getrandbits(20), (1 << 32) - 3, rng.getrandbits(63)))
        plan = FlowPlan(flow, tls13, 16 if index % 3 else 32, rng, position, seq, keys=False)
        minimum = 17 if tls13 else 24
        while len(plan.data) < 78 * 64:
            plan.add(rng.choice((minimum, minimum + 3, 100, 300, 700, 1200, 2000)),
                     content_type=0x17 if tls13 else rng.choice((0x17, 0x17, 0x17, 0x15)))
        plan.build_segments(lambda: 64)
        plan.segments = plan.segments[:78]
        plans.append(plan)
    schedule = Schedule(plans)
    schedule.run([p.flow for p in plans])
    program = Program()
    program.opening(plans)
    program.end()
    return plans, schedule, program


def case_shorts():
    rng = random.Random(202)
    plans = []
    for index in range(7):
        tls13 = index % 2 == 1
        programmed = index != 6
        plan = FlowPlan(16 + index * 37, tls13, 16, rng, rng.getrandbits(32), rng.getrandbits(40),
                        programmed=programmed)
        minimum = 17 if tls13 else 24
        while len(plan.data) < 6000:
            plan.add(rng.choice((minimum, 40, 90, 200, 450, 900)))
        plans.append(plan)
    # one loss inside a record and one ending on the next header
    inside = plans[0].records[20]
    plans[0].hole(inside.position + 30, inside.end - 7)
    edge = plans[1].records[25]
    plans[1].hole(edge.position + 12, edge.end)
    for plan in plans:
        plan.build_segments(lambda: rng.randint(1, 63))
    schedule = Schedule(plans)
    schedule.run([p.flow for p in plans], gap=lambda: rng.choice((0, 0, 0, 0, 1, 3)), rng=rng)
    program = Program()
    program.opening(plans)
    program.end()
    return plans, schedule, program


def case_events():
    rng = random.Random(303)
    plans = []
    for index in range(8):
        tls13 = index % 2 == 0
        plan = FlowPlan(100 + index, tls13, 16, rng, rng.getrandbits(32), rng.getrandbits(32))
        plan.add_many(lengths(rng, 250, 350, 24))
        plans.append(plan)
    # flows 0, 5 and 6 lose twice: flow 0 posts twice, the other two merge
    for index, plan in enumerate(plans):
        picks = (4 + 2 * index, 22) if index in (0, 5, 6) else (4 + 2 * index,)
        for pick in picks:
            record = plan.records[pick]
            plan.hole(record.position + 40, record.position + 150)
        plan.build_segments(lambda: rng.randint(64, 160))
    schedule = Schedule(plans)
    schedule.run([p.flow for p in plans])
    program = Program()
    program.opening(plans)
    program.end()
    return plans, schedule, program


def case_nomatch():
    rng = random.Random(404)
    lost = FlowPlan(7, True, 16, rng, 0xFFFF_F000, 0x1_0000_0000 - 2, wrong_seq=1000)
    lost.add_many(lengths(rng, 180, 220, 100))
    other = FlowPlan(200, False, 32, rng, rng.getrandbits(32), 77)
    other.add_many(lengths(rng, 300, 600, 40))
    hole = lost.records[6]
    lost.hole(hole.position + 50, lost.records[9].position + 20)
    anchor = lost.records[10]
    # the flow pauses once its true chain and three relays are held, so that no check runs when its
    # context is read
    pause = lost.records[90]
    lost.cut(pause.position + 60)
    lost.build_segments(lambda: 220)
    other.build_segments(lambda: rng.randint(100, 400))
    plans = [lost, other]
    schedule = Schedule(plans)
    schedule.run([7, 200], until={7: hole.position + 50, 200: other.records[6].position})
    schedule.run([7], until={7: pause.position + 60}, beat_gap=40)
    schedule.run([200], until={200: other.records[8].position})
    program = Program()
    program.opening(plans)
    barrier = schedule.count()
    program.barrier(barrier)
    program.wait(2000)
    known_seq = lost.first_seq + lost.wrong_seq + 7
    search_word = search_context(lost, pause.position + 60, known_seq)
    program.read_context(7, [(i, (search_word >> (32 * i)) & MASK32) for i in range(4)])
    program.resume_command(7, anchor.position + 1, anchor.seq, error=True)
    program.read(model.REG_CMD_STATUS, 2)
    program.resume_command(7, anchor.position, anchor.seq)
    program.read(model.REG_CMD_STATUS, 0)
    schedule.run([7, 200])
    program.end()
    return plans, schedule, program, {7: lambda index: lost.wrong_seq if index < barrier else 0}


def search_context(plan, stop, known_seq, boundary_record=7, state=model.SEARCH):
    """Context word of a searching flow that last sent up to `stop`, as the interface maps it.
    state is 3 for a flow whose chain is under check."""
    tail = plan.data[stop - plan.start - 4:stop - plan.start]
    boundary = plan.records[boundary_record].position
    length = plan.records[boundary_record - 1].end - plan.records[boundary_record - 1].position
    value = (boundary & MASK32) | (known_seq & MASK64) << 32 | state << 96
    value |= int(plan.tls13) << 98 | model.search_straddle(plan.tls13, tail) << 100 | length << 112
    return value


def chain_plants(plan, offset, count):
    """Imitation records of 64 bytes, one after the other, from a body offset."""
    return [(offset + 64 * i, plan.imitation(59)) for i in range(count)]


def single_plants(plan, rng, length, count):
    plants = []
    low = 8 if not plan.tls13 else 0
    for slot in range(count):
        offset = low + (length - 40 - low) * slot // count + rng.randint(0, 10)
        plants.append((offset, plan.imitation(rng.randint(24, 2000))))
    return plants


def recovery_case(tls13, seed):
    """Loss recovery over the record sizes of the hypothesis window rule."""
    rng = random.Random(seed)
    size = 0 if tls13 else 8
    base = 1 if tls13 else 17

    def plan_for(flow, key_bytes, seq):
        return FlowPlan(flow, tls13, key_bytes, rng, rng.getrandbits(32), seq)

    def kind():
        return 0x17 if tls13 or rng.random() < 0.8 else rng.choice((0x14, 0x15, 0x16))

    # small records: a loss over many records, a loss inside a record, one ending
    # on the next header, and a loss while the flow's record is under check
    small = plan_for(base, 16, rng.getrandbits(62))
    for _ in range(240):
        small.add(rng.randint(90, 110) + size, content_type=kind())
    r = small.records
    small.hole(r[10].position + 40, r[40].position + 30)
    small.hole(r[80].position + 20, r[80].position + 60)
    small.hole(r[100].position + 50, r[101].position)
    small.hole(r[130].position + 40, r[133].position + 10)
    small.hole(r[136].position + 30, r[137].position + 20)

    # 1 KB records: a loss past N over shorter records, so the estimate is low
    # (TLS 1.3) or over longer ones, so it is high (TLS 1.2)
    kilo = plan_for(base + 1, 32, (1 << 32) - 8)
    if tls13:
        kilo.add_many([rng.randint(1000, 1050) for _ in range(3)])
        kilo.add_many([rng.randint(95, 110) for _ in range(12)])
    else:
        kilo.add_many([rng.randint(490, 510) for _ in range(3)])
        kilo.add_many([rng.randint(1490, 1510) for _ in range(4)])
    for _ in range(18):
        length = rng.randint(1000, 1050)
        kilo.add(length, content_type=kind(), plants=single_plants(kilo, rng, length, 3))
    r = kilo.records
    kilo.hole(r[2].position + 200, r[15 if tls13 else 7].position + 300)
    kilo.cut(*(position + 2 for position in list(kilo.plants)[::5]))

    # 4 KB records, 46,000 bytes lost
    four = plan_for(base + 2, 16, rng.getrandbits(40))
    four.add(4096 + size)
    four.add_many([4096 + size] * 11)
    four.add_many([1024, 1024, 4096 + size] + [1024] * 12)
    r = four.records
    four.hole(r[0].position + 1000, r[0].position + 47000)

    # 16 KB records, with a chain of imitation 64-byte records after the hole
    large = plan_for(base + 3, 32, rng.getrandbits(20))
    full = 16384 + (17 if tls13 else 24)
    large.add_many([full] * 3)
    large.add(full, plants=chain_plants(large, 8200, 20))
    large.add_many([1024, 1024, full] + [1024] * 16)
    r = large.records
    large.hole(r[0].position + 800, r[3].position + 8000)
    large.cut(*(position + 3 for position in list(large.plants)[::4]))

    # headers split at each inner position, in TRACK and while searching
    split = plan_for(base + 4, 16, 0)
    split.add_many([rng.randint(280, 320) for _ in range(45)])
    r = split.records
    for record, inner, short in ((r[3], 1, False), (r[5], 2, True), (r[7], 3, False), (r[9], 4, True),
                                 (r[20], 1, True), (r[22], 2, False), (r[24], 3, True),
                                 (r[26], 4, False)):
        split.split_header(record, inner, short)
    for record in (r[11], r[28]):
        split.cut(record.position + 1, record.position + 3)
    split.hole(r[15].position + 100, r[18].position + 40)

    # one flow alone, whose estimate needs the last window (TLS 1.3) or the first
    alone = plan_for(base + 5, 32 if tls13 else 16, rng.getrandbits(63))
    alone.add_many([rng.randint(1000, 1040) for _ in range(3)])
    alone.add_many([rng.randint(95, 110) for _ in range(17 if tls13 else 4)])
    alone.add_many([rng.randint(95, 110) for _ in range(70)])
    r = alone.records
    alone.hole(r[2].position + 100, r[19 if tls13 else 6].position + 30)

    # window edges: the lost records are sized so that the first header after
    # the hole lies a set distance from the estimate, the last one beyond every window
    edges = []
    edge_rng = random.Random(seed + 1)
    for number, distance in enumerate((20, -11, 4, 21) if tls13 else (-3, 13, -4, -12)):
        plan = FlowPlan(base + 6 + number, tls13, 32 if number % 2 else 16, edge_rng,
                        edge_rng.getrandbits(32), edge_rng.getrandbits(48))
        if distance > 0:
            plan.add(1024)
            count = next(m for m in range(1, 200) if m - (105 * m) // 1029 == distance)
            plan.add_many([100] * count)
        else:
            plan.add(100)
            plan.add(105 * (1 - distance) + 10 - 5)
            count = 1
        lost = plan.records[1:]
        estimate = sum(5 + r.length for r in lost) // (5 + plan.records[0].length)
        if len(lost) - estimate != distance:
            raise AssertionError(f"window edge {distance} not met")
        if number < 3:
            plan.add_many([100] * 200)
        else:
            # no window reaches this edge, so its chains are held, and its records end where
            # holders that keep every other slot of either product still reach
            add_after_holders(plan, [200] + [100] * 149, 7)
        plan.hole(plan.records[0].position + 30, plan.records[count].position + 10)
        edges.append(plan)

    plans = [small, kilo, four, large, split, alone]
    for plan in plans:
        plan.build_segments(lambda: rng.randint(64, 600))
    for plan in edges:
        plan.build_segments(lambda: edge_rng.randint(64, 600))
    plans += edges
    schedule = Schedule(plans)
    schedule.run([small.flow, kilo.flow, four.flow, large.flow, split.flow],
                 until={small.flow: small.holes[0][0], kilo.flow: kilo.holes[0][0],
                        four.flow: four.holes[0][0], large.flow: large.holes[0][0],
                        split.flow: split.records[14].position})
    schedule.run([small.flow, kilo.flow, split.flow],
                 until={small.flow: small.records[75].position, split.flow: split.records[15].position},
                 beat_gap=6)
    schedule.run([four.flow, split.flow, small.flow], until={small.flow: small.records[125].position},
                 beat_gap=2)
    schedule.run([large.flow, small.flow], beat_gap=2)
    schedule.run([alone.flow], beat_gap=20)
    schedule.run([plan.flow for plan in edges], beat_gap=20)
    program = Program()
    program.opening(plans)
    program.end()
    return plans, schedule, program


def case_timeout():
    rng = random.Random(606)
    checked = FlowPlan(40, True, 32, rng, rng.getrandbits(32), 500)
    checked.add_many([rng.randint(1000, 1040) for _ in range(8)])
    checked.add(4096)
    checked.add_many([rng.randint(190, 210) for _ in range(40)])
    waiting = FlowPlan(41, True, 16, rng, rng.getrandbits(32), 9)
    waiting.add_many([rng.randint(95, 110) for _ in range(120)])
    other = FlowPlan(42, False, 32, rng, rng.getrandbits(32), 1 << 33)
    other.add_many([rng.randint(190, 220) for _ in range(80)])
    r = checked.records
    checked.hole(r[3].position + 300, r[5].position + 100)
    stop = r[8].position + 2000
    checked.cut(stop)
    waiting.hole(waiting.records[20].position + 30, waiting.records[24].position + 50)
    other.hole(other.records[14].position + 60, other.records[17].position + 10)
    for plan in (checked, waiting, other):
        plan.build_segments(lambda: rng.randint(64, 300))
    plans = [checked, waiting, other]
    schedule = Schedule(plans)
    schedule.run([40, 41, 42], until={40: stop, 41: waiting.records[20].position,
                                      42: other.records[14].position})
    schedule.run([41, 42], until={41: waiting.records[60].position, 42: other.records[40].position},
                 beat_gap=30)
    schedule.run([40, 41, 42], beat_gap=8)
    program = Program()
    program.opening(plans)
    program.end()
    return plans, schedule, program, None, lambda case: all(run.timeouts for run in case.runs)


def holding_plants(plan, first, offsets, holder_length, following):
    """Imitation headers at body offsets of the record that starts at `first`.

    Each predicts a position inside one of the following records, far enough
    on to hold its slot while the chains after it are found.
    """
    starts = [first + 5 + holder_length]
    for length in following:
        starts.append(starts[-1] + 5 + length)
    plants = []
    for number, offset in enumerate(offsets):
        target = starts[6 + 2 * number] + 10
        plants.append((offset, plan.imitation(target - (first + 5 + offset) - 5)))
    return plants


def freed_slot_plan(flow, rng, zero_hash, singles, following, tls13=True, spacing=20):
    """A loss into a record whose ciphertext holds three imitation 64-byte records.

    The imitation chain is checked at its third header and freed when its
    next position passes, 40 bytes before the true header that follows. The
    imitation headers before it hold the lower slots, so the chain and then
    the true chain take slot `singles`.
    """
    plan = FlowPlan(flow, tls13, 16, rng, rng.getrandbits(32), rng.getrandbits(40), zero_hash=zero_hash)
    plan.add_many([145] * 6)
    plants = holding_plants(plan, plan.end, [120 + spacing * n for n in range(singles)], 432, following)
    holder = plan.add(432, plants=plants + [(200 + 64 * i, plan.imitation(59)) for i in range(3)])
    plan.hole(plan.records[-2].position + 60, holder.position + 105)
    plan.add_many(following)
    return plan


def add_after_holders(plan, lengths, count):
    """Records of `lengths`, the first holding `count` single imitation headers. Each predicts a
    position in the last of those records that its length reaches, so that they keep slots that
    only a product with more slots gives them."""
    starts = [plan.end]
    for length in lengths[:-1]:
        starts.append(starts[-1] + 5 + length)
    longest = 16640 if plan.tls13 else 18432
    target = max(start for start in starts if start - plan.end < longest - 200) + 10
    plants = [(10 + 15 * n, far_single(plan, plan.end + 15 + 15 * n, target)) for n in range(count)]
    plan.add(lengths[0], plants=plants)
    plan.add_many(lengths[1:])


def held_plan(flow, tls13, key_bytes, rng, offsets=(40, 60, 80), sizes=(180, 220), count=61, spare=0):
    """A flow 1,000 records off its base sequence whose true chain takes the slot after those of
    the single imitation headers at `offsets` (slot 3 by default) after a loss. The records other
    than the one that holds those headers have lengths in `sizes`, and `count` of them follow it.
    With `spare`, that many more imitation headers after the anchor keep the slots of a larger
    product (add_after_holders)."""
    plan = FlowPlan(flow, tls13, key_bytes, rng, rng.getrandbits(32), rng.getrandbits(40), wrong_seq=1000)
    plan.add_many([rng.randint(*sizes) for _ in range(8)])
    holder = rng.randint(180, 220)
    following = [rng.randint(*sizes) for _ in range(count)]
    plan.add(holder, plants=holding_plants(plan, plan.end, offsets, holder, following))
    add_after_holders(plan, following, spare)
    plan.hole(plan.records[5].position + 50, plan.records[8].position + 20)
    return plan


def track_context(plan, record):
    """TRACK context word with N at a record of the plan, written mid-stream."""
    previous = plan.records[record - 1]
    value = (plan.records[record].position & MASK32) | (plan.records[record].seq & MASK64) << 32
    value |= model.TRACK << 96 | int(plan.tls13) << 98
    value |= plan.data[plan.records[record].position - plan.start - 1] << 104
    value |= (5 + previous.length) << 112
    return value


def case_protocol():
    rng = random.Random(707)

    # an imitation chain under check whose slot is freed, with the hash subkey right and zero
    freed = freed_slot_plan(60, rng, False, 0, [rng.randint(90, 130) for _ in range(40)])
    others = [freed_slot_plan(66 + n, rng, False, 1 + 2 * n, [rng.randint(90, 130) for _ in range(50)])
              for n in range(2)]

    # each header after the hole starts in lanes 1 to 11, so its fifth byte shares a beat with
    # the record before and a chain is checked at every other header at most
    following = []
    position = 437 - 105
    while len(following) < 30:
        choices = [n for n in range(100, 131) if 1 <= (position + 5 + n) % 16 <= 11]
        following.append(rng.choice(choices))
        position += 5 + following[-1]
    zero = freed_slot_plan(61, rng, True, 2, following)
    true_anchor = 7
    tally_record = true_anchor + 8
    zero.cut(zero.records[tally_record].position)

    # held chains: one rewritten by firmware before a resume command, one resumed by command
    rewritten = held_plan(62, True, 32, rng, count=100, spare=4)
    # the true chains and the relays behind them use up their checks before the barrier
    rewrite_at = 90
    rewritten.cut(rewritten.records[rewrite_at].position)
    resumed = held_plan(63, False, 16, rng, count=100, spare=4)
    pause = resumed.records[rewrite_at].position + 60
    resumed.cut(pause - 100, pause)

    # one-beat runs of two tracked flows, A, B, A and with one and two more B runs between, with
    # headers split across two runs of a flow, a loss past N in A and one inside a record in B
    first = FlowPlan(64, True, 32, rng, rng.getrandbits(32), rng.getrandbits(40))
    first.add_many([rng.randint(17, 60) for _ in range(330)])
    second = FlowPlan(65, False, 16, rng, rng.getrandbits(32), rng.getrandbits(40))
    second.add_many([rng.randint(24, 60) for _ in range(420)])
    for number, record in enumerate((10, 20, 30, 40, 250, 260, 270, 280)):
        first.split_header(first.records[record], number % 4 + 1)
    for number, record in enumerate((12, 24, 300, 340)):
        second.split_header(second.records[record], number % 4 + 1)
    first.hole(first.records[50].position + 7, first.records[53].position + 11)
    second.hole(second.records[60].position + 9, second.records[60].position + 30)

    # a tracked flow that runs between the zero-subkey flow's segments, so that its results
    # find it out of the pipeline
    between = FlowPlan(68, False, 16, rng, rng.getrandbits(32), rng.getrandbits(40))
    between.add_many([rng.randint(100, 300) for _ in range(40)])

    for plan in [freed, rewritten, resumed, between] + others:
        plan.build_segments(lambda: rng.randint(64, 300))
    zero.build_segments(lambda: 16 * rng.randint(4, 12))
    for plan in (first, second):
        plan.build_segments(lambda: rng.randint(3, 16))
    plans = [freed, zero, rewritten, resumed, first, second, between] + others
    schedule = Schedule(plans)
    program = Program()
    program.opening(plans)

    # tracked traffic up to every hole but the one-beat flows'
    schedule.run([60, 61, 62, 63, 66, 67], until={60: freed.holes[0][0], 61: zero.holes[0][0],
                                                  62: rewritten.holes[0][0], 63: resumed.holes[0][0],
                                                  66: others[0].holes[0][0], 67: others[1].holes[0][0]})
    schedule.run([60], beat_gap=20)
    schedule.run([66, 67], beat_gap=20)

    # the true chain of the zero-subkey flow takes the freed slot at full rate, then the records
    # come slowly enough for each check to end within the next record
    paced = zero.records[true_anchor + 1].position
    tally_at = zero.records[tally_record].position
    while schedule.next_segment(zero) is not None and schedule.next_segment(zero).start < tally_at:
        gap = 0 if schedule.next_segment(zero).start < paced else 120
        schedule.emit(zero, gap, gap)
        if gap:
            schedule.emit(between, gap, gap)
    program.barrier(schedule.count())
    program.wait(3000)
    program.tally(61, 2, 0)
    schedule.run([61, 68], gap=120, beat_gap=120)

    # both held flows use up their checks, then firmware acts on their anchors
    # flow 63 sends last, so that its resume command meets it in the live registers
    schedule.run([62, 63], until={62: rewritten.records[rewrite_at].position, 63: pause - 100}, beat_gap=40)
    schedule.run([63], until={63: pause}, beat_gap=40)
    rewrite_barrier = schedule.count()
    program.barrier(rewrite_barrier)
    program.wait(2000)
    anchor = rewritten.record_at(rewritten.holes[0][1])
    anchor = rewritten.records[rewritten.records.index(anchor) + 1]
    program.memory_word(62, model.TARGET_CONTEXT, track_context(rewritten, rewrite_at))
    program.resume_command(62, anchor.position, anchor.seq, error=True)
    program.read(model.REG_CMD_STATUS, 6)
    word = track_context(rewritten, rewrite_at)
    program.read_context(62, [(i, (word >> (32 * i)) & MASK32) for i in range(4)])
    anchor = resumed.record_at(resumed.holes[0][1])
    anchor = resumed.records[resumed.records.index(anchor) + 1]
    program.resume_command(63, anchor.position, anchor.seq)
    program.read(model.REG_CMD_STATUS, 0)
    schedule.run([62, 63], beat_gap=40)

    # one-beat runs
    schedule.run([64, 65], until={64: first.records[240].position, 65: second.records[200].position})
    schedule.run([64, 65, 65], until={64: first.records[270].position, 65: second.records[290].position})
    schedule.run([64, 65, 65, 65])
    schedule.run([64, 65])
    program.end()
    shift = {62: lambda index: rewritten.wrong_seq if index < rewrite_barrier else 0,
             63: lambda index: resumed.wrong_seq if index < rewrite_barrier else 0}
    return plans, schedule, program, shift


def far_single(plan, position, target):
    """An imitation header at an absolute position that predicts the next one at `target`."""
    return plan.imitation(target - position - 5)


def record_starts(first, lengths):
    starts = [first]
    for length in lengths:
        starts.append(starts[-1] + 5 + length)
    return starts


def stale_slot_plan(flow, rng, offsets=(120, 140)):
    """The true chain takes slot 2 (the slot after those of the single imitation headers at
    `offsets`), and a second loss inside its anchor's record clears the slots while that slot
    still predicts the next true header."""
    plan = FlowPlan(flow, True, 16, rng, rng.getrandbits(32), rng.getrandbits(40))
    plan.add_many([145] * 6)
    following = [rng.randint(100, 130) for _ in range(40)]
    holder = plan.add(432, plants=holding_plants(plan, plan.end, offsets, 432, following))
    plan.hole(plan.records[-2].position + 60, holder.position + 105)
    anchor = plan.add(following[0])
    plan.add_many(following[1:])
    plan.hole(anchor.position + 40, anchor.position + 80)
    return plan


def slot_two_plan(flow, rng):
    """The true chain takes slot 2, and single imitation headers before and after its anchor hold
    slots 0, 1 and 3 for about 60 records, so that the chain has no other slot."""
    plan = FlowPlan(flow, True, 16, rng, rng.getrandbits(32), rng.getrandbits(40))
    plan.add_many([145] * 6)
    following = [rng.randint(100, 130) for _ in range(90)]
    starts = record_starts(plan.end + 5 + 432, following)
    holder_body = plan.end + 5
    plants = [(offset, far_single(plan, holder_body + offset, starts[target] + 10))
              for offset, target in ((120, 60), (140, 62))]
    holder = plan.add(432, plants=plants)
    plan.hole(plan.records[-2].position + 60, holder.position + 105)
    plan.add(following[0], plants=[(40, far_single(plan, starts[0] + 5 + 40, starts[64] + 10))])
    plan.add_many(following[1:])
    return plan


PAUSED_RECORD = 11


def paused_plans(flow, rng):
    """A tracked flow whose last beat before a context read lies 1,022 bytes before N, inside a
    record of 1,500 bytes, and a flow that sends between that beat and the read."""
    paused = FlowPlan(flow, False, 16, rng, rng.getrandbits(32), rng.getrandbits(40), keys=False)
    paused.add_many([rng.randint(200, 300) for _ in range(10)])
    paused.add(1500)
    paused.add_many([rng.randint(200, 300) for _ in range(10)])
    boundary = paused.records[PAUSED_RECORD].position
    paused.cut(boundary - 1022, boundary - 1006)
    other = FlowPlan(flow + 1, True, 16, rng, rng.getrandbits(32), rng.getrandbits(40), keys=False)
    other.add_many([rng.randint(100, 400) for _ in range(20)])
    return paused, other


def read_paused(schedule, program, paused, other):
    """Context read with N 1,022 bytes past the first byte of the paused flow's last beat."""
    boundary = paused.records[PAUSED_RECORD].position
    schedule.run([paused.flow, other.flow],
                 until={paused.flow: boundary - 1006, other.flow: other.segments[3].start})
    schedule.emit(other, 0, 0)
    program.barrier(schedule.count())
    word = track_context(paused, PAUSED_RECORD)

    # the straddle holds the last byte sent
    word &= ~(0xFF << 104)
    word |= paused.data[boundary - 1007 - paused.start] << 104
    program.read_context(paused.flow, [(i, (word >> (32 * i)) & MASK32) for i in range(4)])


def case_tracker():
    rng = random.Random(808)

    # slot 2 of the candidate tracker: a stale prediction after a loss, and a chain that must
    # advance in slot 2 to resume
    stale = stale_slot_plan(80, rng)
    second = slot_two_plan(81, rng)

    paused, other = paused_plans(82, rng)

    for plan in (stale, second, paused, other):
        plan.build_segments(lambda: rng.randint(64, 300))
    plans = [stale, second, paused, other]
    schedule = Schedule(plans)
    program = Program()
    program.opening(plans)
    read_paused(schedule, program, paused, other)

    # another flow runs before the second loss of flow 80, so that its slots are read back from
    # the memory word, where slot 2 still predicts the next true header
    schedule.run([80, 81], until={80: stale.holes[0][0], 81: second.holes[0][0]})
    schedule.run([80], until={80: stale.holes[1][0]}, beat_gap=20)
    schedule.emit(other, 0, 0)
    schedule.run([80], beat_gap=20)
    schedule.run([81], beat_gap=20)
    schedule.run([82, 83])
    program.end()
    return plans, schedule, program


def held_flow(flow, tls13, key_bytes, rng, following, holders=0):
    """A flow 1,000 records off its base sequence whose true chain, anchored at record 9, is held
    after a loss. With `holders`, that many imitation headers in record 9 keep the other slots of
    either product (add_after_holders), so that no relay starts before the last record that they
    reach. A product with fewer slots drops the headers that find none."""
    plan = FlowPlan(flow, tls13, key_bytes, rng, rng.getrandbits(32), rng.getrandbits(40), wrong_seq=1000)
    plan.add_many([rng.randint(180, 220) for _ in range(9)])
    add_after_holders(plan, [rng.randint(180, 220) for _ in range(following)], holders)
    plan.hole(plan.records[5].position + 50, plan.records[8].position + 20)
    return plan


def held_anchor(plan):
    anchor = plan.records[9]
    return anchor.position, anchor.seq


def bystander_plan(flow, rng):
    """A searching flow whose true chain is first checked on record 9, with a segment end where
    that record ends."""
    plan = FlowPlan(flow, True, 32, rng, rng.getrandbits(32), rng.getrandbits(40))
    plan.add_many([rng.randint(180, 220) for _ in range(16)])
    r = plan.records
    plan.hole(r[3].position + 50, r[6].position + 30)
    plan.cut(r[9].end)
    plan.build_segments(lambda: rng.randint(64, 300))
    return plan


def case_resumes():
    rng = random.Random(909)

    # held chain, then three imitation 64-byte records, the third of which is under check when the
    # flow pauses inside it and its resume command arrives on the live registers
    held = held_flow(90, True, 32, rng, 60, holders=7)
    imitated = held.add(600, plants=chain_plants(held, 100, 3))
    held.add_many([rng.randint(180, 220) for _ in range(20)])
    checked_imitation = imitated.position + 5 + 100 + 128
    held.cut(imitated.position - 200, checked_imitation + 30)

    # the same with another flow sending between the pause and the command, so that the command
    # is applied to the fetched word
    fetched = held_flow(93, True, 16, rng, 60, holders=7)
    fetched_imitated = fetched.add(600, plants=chain_plants(fetched, 100, 3))
    fetched.add_many([rng.randint(180, 220) for _ in range(20)])
    fetched_checked = fetched_imitated.position + 5 + 100 + 128
    fetched.cut(fetched_imitated.position - 200, fetched_checked + 30)
    between = FlowPlan(94, False, 16, rng, rng.getrandbits(32), rng.getrandbits(40), keys=False)
    between.add_many([rng.randint(100, 400) for _ in range(30)])

    # a searching flow with a confirmed true chain, whose first check comes after that command
    searching = FlowPlan(91, True, 32, rng, rng.getrandbits(32), rng.getrandbits(40))
    searching.add_many([rng.randint(180, 220) for _ in range(80)])
    r = searching.records
    searching.hole(r[3].position + 50, r[6].position + 30)
    searching.cut(r[8].position + 50, r[10].position + 20)

    # a second held flow, resumed by command while the searching flow's check runs
    other = held_flow(92, False, 16, rng, 120, holders=7)
    other_pause = other.records[100].position + 60
    other.cut(other_pause)

    plans = [held, searching, other, fetched, between]
    for plan in plans:
        plan.build_segments(lambda: rng.randint(64, 300))

    # a searching flow that sends last, checked while another flow's context is written, and a
    # tracked flow that sends while that check ends
    late_rng = random.Random(9696)
    bystander = bystander_plan(96, late_rng)
    checked = bystander.records[9]
    filler = FlowPlan(97, False, 16, late_rng, late_rng.getrandbits(32), late_rng.getrandbits(40), keys=False)
    filler.add_many([late_rng.randint(180, 220) for _ in range(6)])
    filler.build_segments(lambda: late_rng.randint(64, 300))
    plans += [bystander, filler]
    schedule = Schedule(plans)
    program = Program()
    program.opening(plans)

    # A resume command for a flow in OFF or TRACK sets bit 2 of CMD_STATUS, and every other command
    # clears it. Flow 95 is never programmed and sends nothing.
    spare = 95

    def refused_off():
        program.resume_command(spare, 0x1000, 0, error=True)
        program.read(model.REG_CMD_STATUS, 6)

    refused_off()
    program.read_context(spare, [(i, 0) for i in range(4)])
    program.read(model.REG_CMD_STATUS, 0)
    program.resume_command(90, *held_anchor(held), error=True)
    program.read(model.REG_CMD_STATUS, 6)
    program.memory_word(spare, model.TARGET_CONTEXT, 0)
    program.read(model.REG_CMD_STATUS, 0)
    for target in (model.TARGET_KEY_LOW, model.TARGET_KEY_HIGH, model.TARGET_IV, model.TARGET_HASH):
        refused_off()
        program.memory_word(spare, target, rng.getrandbits(96 if target == model.TARGET_IV else 128))
        program.read(model.REG_CMD_STATUS, 0)
        refused_off()
        program.read_memory(spare, target)
        program.read(model.REG_CMD_STATUS, 0)
    for target, write in ((6, True), (7, False)):
        refused_off()
        program.command(spare, target, write=write, error=True)
        program.read(model.REG_CMD_STATUS, 2)

    # A CHECK state that a context write stored is not SEARCH, so the resume command is refused,
    # but bit 2 stays clear. The flow goes back to OFF before any later use.
    stored = 0x2468 | 5 << 32 | model.CHECK << 96 | 0x17 << 104 | 40 << 112
    program.memory_word(spare, model.TARGET_CONTEXT, stored)
    program.read_context(spare, [(i, (stored >> (32 * i)) & MASK32) for i in range(4)])
    program.resume_command(spare, 0x2468, 5, error=True)
    program.read(model.REG_CMD_STATUS, 2)
    program.memory_word(spare, model.TARGET_CONTEXT, 0)

    schedule.run([90, 91, 92, 93, 94], until={90: held.holes[0][0], 91: searching.holes[0][0],
                                              92: other.holes[0][0], 93: fetched.holes[0][0],
                                              94: between.segments[4].start})
    schedule.run([90], until={90: imitated.position - 200}, beat_gap=20)
    schedule.run([92], until={92: other_pause}, beat_gap=20)
    schedule.run([93], until={93: fetched_checked + 30}, beat_gap=20)
    schedule.emit(between, 0, 0)
    fetched_barrier = schedule.count()
    program.barrier(fetched_barrier)

    # refused while the flow's check runs, which counts as SEARCH
    checking = search_context(fetched, fetched_checked + 30, fetched.first_seq + fetched.wrong_seq + 6, 6, 3)
    program.read_context(93, [(i, (checking >> (32 * i)) & MASK32) for i in range(4)])
    refused_off()
    position, seq = held_anchor(fetched)
    program.resume_command(93, position + 1, seq, error=True)
    program.read(model.REG_CMD_STATUS, 2)
    refused_off()
    program.resume_command(93, position, seq)
    program.read(model.REG_CMD_STATUS, 0)
    program.wait(2000)

    schedule.run([91], until={91: r[8].position + 50}, beat_gap=10)
    schedule.run([90], until={90: checked_imitation + 30}, beat_gap=20)

    first_barrier = schedule.count()
    program.barrier(first_barrier)
    program.resume_command(90, *held_anchor(held))
    program.read(model.REG_CMD_STATUS, 0)
    position, seq = held_anchor(other)
    program.resume_command(92, position + 1, seq, error=True)
    program.read(model.REG_CMD_STATUS, 2)
    program.resume_command(93, *held_anchor(fetched), error=True)
    program.read(model.REG_CMD_STATUS, 6)
    program.wait(2000)

    schedule.run([91], until={91: r[10].position + 20}, beat_gap=10)
    second_barrier = schedule.count()
    program.barrier(second_barrier)
    program.resume_command(92, *held_anchor(other))
    program.read(model.REG_CMD_STATUS, 0)

    schedule.run([91], beat_gap=10)
    schedule.run([90, 92, 93, 94], beat_gap=10)

    # Flow 96 stops at the end of its checked record, and a context write for flow 95 follows
    # at once, while the check runs. That write leaves the check of flow 96 alone, which
    # resumes at the chain's next header, sent after flow 97's beats have taken longer than any
    # result latency. The header after that one is its deadline, so a lost result shows.
    schedule.run([96], until={96: checked.end}, beat_gap=10)
    bystander_barrier = schedule.count()
    program.barrier(bystander_barrier)
    program.memory_word(spare, model.TARGET_CONTEXT, 0)
    schedule.run([97], beat_gap=20)
    schedule.run([96])
    program.end()
    shift = {90: lambda index: held.wrong_seq if index < first_barrier else 0,
             92: lambda index: other.wrong_seq if index < second_barrier else 0,
             93: lambda index: fetched.wrong_seq if index < fetched_barrier else 0}

    def purpose(case):
        """Each run checks flow 96 once, on record 9, whose last byte ends the traffic before
        the barrier, and the barrier's first step writes flow 95's context."""
        own = [check for check in case.checks if check[2] == 96]
        runs = {(check[0], check[1]) for check in own}
        last = case.beats[bystander_barrier - 1]
        step = min((c for c in case.commands if c.barrier == bystander_barrier), key=lambda c: c.line)
        return (len(own) == len(runs) == len(case.runs)
                and all(check[4] == checked.position & MASK32 for check in own)
                and last.flow == 96 and last.end == checked.end
                and step.flow == spare and step.target == model.TARGET_CONTEXT and step.write)

    return plans, schedule, program, shift, purpose


# cases of the eight-slot derivative

def singles_at(plan, body, offsets, targets):
    """Single imitation headers at body offsets of the record whose body starts at `body`, each
    predicting a header at one of `targets`, where none starts."""
    return [(offset, far_single(plan, body + offset, target)) for offset, target in zip(offsets, targets)]


def short_chain_plan(flow, tls13, rng, slot, lose_after=None):
    """The true chain takes slot `slot` after a loss, behind single imitation headers in the
    record that the loss ends in, and more of them in its anchor's record take every slot above
    it. The records after the anchor have about the least length, so that the chain's next header
    often lies in the flow's next beat while all eight slots are live. The singles below the chain
    predict headers past the end of the stream and hold their slots through the search, so the
    flow can resume only from that slot, and those above it are freed one by one, from the
    twentieth record after the anchor on.

    With `lose_after`, the flow loses data again after that many headers of its chain, which
    clears the eight slots, and resumes on a chain that starts in slot 0."""
    plan = FlowPlan(flow, tls13, 32 if slot % 2 else 16, rng, rng.getrandbits(32), rng.getrandbits(40))
    least = 17 if tls13 else 24
    plan.add_many([145] * 6)
    following = [130] + [least + rng.randint(0, 3) for _ in range(44)]
    following += [rng.randint(90, 140) for _ in range(60)]
    body = plan.end + 5
    starts = record_starts(body + 432, following)
    below = [110 + 12 * number for number in range(slot)]
    holder = plan.add(432, plants=singles_at(plan, body, below, [starts[-1] + 4000] * slot))
    plan.hole(plan.records[-2].position + 60, holder.position + 105)
    above = [(0 if tls13 else 8) + 10 + 12 * number for number in range(7 - slot)]
    targets = [starts[20 + 2 * number] + 10 for number in range(7 - slot)]
    anchor = plan.add(following[0], plants=singles_at(plan, plan.end + 5, above, targets))
    plan.add_many(following[1:])
    if lose_after is not None:
        last = plan.records[plan.records.index(anchor) + lose_after - 1]
        plan.hole(last.end + 9, last.end + 70)
    return plan


def case_slots():
    rng = random.Random(1808)

    # a chain of short records in each slot in TLS 1.3 flows, and in slots 2 and 7 in TLS 1.2
    # flows, one of which loses data again while its chain is under check; a TLS 1.3 flow loses
    # data again before its chain is confirmed
    tls13 = [short_chain_plan(0x30 + slot, True, rng, slot) for slot in range(8)]
    tls12 = [short_chain_plan(0x42, False, rng, 2), short_chain_plan(0x47, False, rng, 7, lose_after=3)]
    again = short_chain_plan(0x38, True, rng, 5, lose_after=2)

    # an imitation chain under check in slots 4 to 7 is freed, and the true chain takes its slot
    freed = [freed_slot_plan(0x50 + slot, rng, False, slot, [rng.randint(90, 130) for _ in range(80)],
                             tls13=slot % 2 == 1, spacing=10) for slot in range(4, 8)]

    searching = tls13 + tls12 + [again] + freed
    for plan in searching:
        plan.build_segments(lambda: rng.randint(48, 200))

    # a chain in slot 7 is checked last, and its flow pauses after the checked record while a flow
    # without keys sends, so that the match is applied to the flow's memory word and the flow
    # resumes at the first header that it sends. A random source of its own leaves the draws
    # above as they were.
    paused_rng = random.Random(1810)
    paused = short_chain_plan(0x39, True, paused_rng, 7)
    paused.cut(chain_anchor(paused, 3))
    between = FlowPlan(0x3A, False, 16, paused_rng, paused_rng.getrandbits(32), paused_rng.getrandbits(40),
                       keys=False)
    between.add_many([paused_rng.randint(100, 300) for _ in range(10)])
    for plan in (paused, between):
        plan.build_segments(lambda: paused_rng.randint(48, 200))

    plans = searching + [paused, between]
    schedule = Schedule(plans)
    program = Program()
    program.opening(plans)

    # every flow is tracked up to its loss, then three at a time search, so that their checks
    # end within the case
    schedule.run([p.flow for p in searching], until={p.flow: p.holes[0][0] for p in searching})
    groups = ([tls13[0], tls13[5], tls12[0]], [tls13[1], tls13[4], tls12[1]], [tls13[2], tls13[7], freed[0]],
              [tls13[3], tls13[6], freed[1]], [again, freed[2], freed[3]])
    for group in groups:
        schedule.run([p.flow for p in group], gap=lambda: rng.randint(10, 40))

    # The pause outlasts the longest result latency but not half the check time-out, which the
    # deadline would count as a silence. A beat's gap holds at most 255 cycles, so six segments
    # of the other flow make it up.
    schedule.run([paused.flow], until={paused.flow: chain_anchor(paused, 3)})
    for _ in range(6):
        schedule.emit(between, 250, 0)
    resume_beat = schedule.count()
    schedule.run([paused.flow, between.flow])
    program.end()
    chains = {p.flow: n for n, p in enumerate(tls13)}
    chains.update({0x42: 2, 0x47: 0, 0x38: 0, 0x39: 7})
    chains.update({p.flow: 4 + n for n, p in enumerate(freed)})
    return plans, schedule, program, None, lambda case: all([resumed_in(case, chains), next_beats_full(case),
                                                             resumed_at(case, 0x39, resume_beat)])


def full_slots_plan(flow, rng):
    """Single imitation headers take all eight slots after a loss, and the last of them is freed
    in the beat that holds the true chain's first header. A slot freed by a beat takes a candidate
    only from the next beat, so that header is dropped, and the true chain starts at the next one
    in slot 7. The flow is 1,000 records off its base sequence, and the chain's checks are used
    up."""
    plan = FlowPlan(flow, True, 16, rng, rng.getrandbits(32), rng.getrandbits(40), wrong_seq=1000)
    plan.add_many([rng.randint(180, 220) for _ in range(8)])
    following = [rng.randint(180, 220) for _ in range(30)]
    body = plan.end + 5
    starts = record_starts(body + 200, following)
    targets = [starts[6 + 2 * number] + 10 for number in range(7)] + [starts[0] - 2]
    plan.add(200, plants=singles_at(plan, body, [40 + 12 * number for number in range(8)], targets))
    plan.add_many(following)
    plan.hole(plan.records[5].position + 50, plan.records[8].position + 20)
    plan.cut(starts[0] - 8)
    return plan


def case_held():
    rng = random.Random(1909)

    # a chain held in each slot, of a flow 1,000 records off its base sequence
    held = [held_plan(0x70 + slot, slot % 2 == 0, 32 if slot % 4 == 1 else 16, rng,
                      offsets=[40 + 10 * n for n in range(slot)], sizes=(90, 130), count=44)
            for slot in range(8)]
    for plan in held:
        plan.cut(plan.records[38].position, plan.records[39].position)

    # the flow of slot 6 loses data again after its chain is held, which clears the slots
    held[6].hole(held[6].records[36].position + 20, held[6].records[37].position + 10)
    full = full_slots_plan(0x66, rng)

    # a stale prediction in slot 7 after a second loss, read from the memory word
    stale = stale_slot_plan(0x62, rng, offsets=[110 + 12 * n for n in range(7)])

    paused, other = paused_plans(0x64, rng)

    # two-beat segments of a flow without keys between a held flow's segments, so that the held
    # flow's state is taken from the memory word at S2, and its results find it in the live
    # registers or in the memory
    between = FlowPlan(0x67, False, 16, rng, rng.getrandbits(32), rng.getrandbits(40), keys=False)
    between.add_many([rng.randint(100, 300) for _ in range(120)])

    plans = held + [full, stale, paused, other, between]
    for plan in plans:
        plan.build_segments(lambda: rng.randint(64, 300))

    for plan in held:
        plan.build_segments(lambda: rng.randint(32, 80))
    between.build_segments(lambda: 32)
    schedule = Schedule(plans)
    program = Program()
    program.opening(plans)
    read_paused(schedule, program, paused, other)

    tracked = held + [full, stale]
    schedule.run([p.flow for p in tracked], until={p.flow: p.holes[0][0] for p in tracked})
    schedule.run([0x62], until={0x62: stale.holes[0][0]}, beat_gap=20)
    schedule.run([0x62], until={0x62: stale.holes[1][0]}, beat_gap=20)
    schedule.emit(other, 0, 0)
    schedule.run([0x62], beat_gap=20)
    schedule.run([0x66], beat_gap=40)

    # every held chain uses up its checks; the flows of slots 0 to 3 are resumed by command first,
    # with slot 3's flow in the live registers and the others' commands applied to their memory
    # words, then those of slots 4 to 7 the same way. The command for slot 6's flow, sent after
    # its second loss, is refused, and a context write puts the flow back in TRACK.
    shift = {0x66: lambda index: full.wrong_seq}
    for batch in (held[:4], held[4:]):
        for plan in batch:
            while schedule.next_segment(plan).start < plan.records[38].position:
                schedule.emit(plan, 0, 40)
                schedule.emit(between, 0, 0)
        schedule.run([batch[-1].flow], until={batch[-1].flow: batch[-1].records[39].position}, beat_gap=40)
        barrier = schedule.count()
        program.barrier(barrier)
        program.wait(2000)
        last = batch[-1]
        known_seq = last.first_seq + last.wrong_seq + 6
        searching = search_context(last, schedule.next_segment(last).start, known_seq, 6)
        program.read_context(last.flow, [(i, (searching >> (32 * i)) & MASK32) for i in range(4)])
        for plan in reversed(batch):
            anchor = plan.record_at(chain_anchor(plan, 0))
            if plan is last:
                program.resume_command(plan.flow, anchor.position + 1, anchor.seq, error=True)
                program.read(model.REG_CMD_STATUS, 2)
            if len(plan.holes) > 1:
                program.resume_command(plan.flow, anchor.position, anchor.seq, error=True)
                program.read(model.REG_CMD_STATUS, 2)
                program.memory_word(plan.flow, model.TARGET_CONTEXT, track_context(plan, 38))
            else:
                program.resume_command(plan.flow, anchor.position, anchor.seq)
                program.read(model.REG_CMD_STATUS, 0)
            shift[plan.flow] = lambda index, wrong=plan.wrong_seq, at=barrier: wrong if index < at else 0
    schedule.run([p.flow for p in held] + [0x64, 0x65, 0x67], beat_gap=10)
    program.end()
    chains = {plan.flow: (slot, chain_anchor(plan, 0)) for slot, plan in enumerate(held)}
    chains[0x66] = (7, chain_anchor(full, 1))
    return plans, schedule, program, shift, lambda case: held_in(case, chains)


def resumed_alike(case, flow, field, expected, words):
    """In every run of the model, the flow's episodes hold `expected` in `field`; `words` names the
    field in the message, as in 'from slots' and 'slot'."""
    values = {getattr(e, field) for run in case.runs for e in run.episodes if e.flow == flow}
    if values != {expected}:
        print(f"{case.name}: flow {flow} resumed {words[0]} {sorted(values, key=str)}, not {words[1]} {expected}")
    return values == {expected}


def resumed_in(case, chains):
    """In every run of the model, each flow of `chains` resumed on a chain in the slot given
    there."""
    return all([resumed_alike(case, flow, "matched_slot", slot, ("from slots", "slot")) for flow, slot in chains.items()])


def resumed_at(case, flow, beat):
    """In every run of the model, the flow resumed at the beat with this index."""
    return resumed_alike(case, flow, "resume_beat", beat, ("at beats", "beat"))


def chain_anchor(plan, after):
    """Position of the header `after` records past the one that the plan's first hole ends in."""
    return plan.records[plan.records.index(plan.record_at(plan.holes[0][1])) + 1 + after].position


def held_in(case, held):
    """In every run of the model, each flow of `held` used up the checks of one chain, with the
    slot and anchor given there."""
    found = True
    for flow, chain in held.items():
        chains = {tuple((slot, anchor) for slot, anchor, relay in zip(e.held_slots, e.exhausted, e.held_relays)
                        if not relay)
                  for run in case.runs for e in run.episodes if e.flow == flow}
        if chains != {(chain,)}:
            print(f"{case.name}: flow {flow} held chains (slot, anchor) {sorted(chains)}, not {chain}")
            found = False
    return found


def next_beats_full(case):
    """In every run of the model and in each slot, some chain's next header lay in its flow's next
    beat while every slot was live."""
    slots = case.params["SLOTS"]
    full = set.intersection(*({slot for _, slot, live in run.next_beat if live == slots}
                              for run in case.runs))
    missing = sorted(set(range(slots)) - full)
    if missing:
        print(f"{case.name}: no header in the flow's next beat with {slots} slots live, slots {missing}")
    return not missing


def main(argv):
    arguments = argv[1:]
    slots = None
    if arguments[:1] == ["--slots"]:
        if len(arguments) < 2 or not arguments[1].isdigit():
            raise SystemExit("usage: gen_cases.py [--slots N] [CASE...]")
        slots = int(arguments[1])
        arguments = arguments[2:]
    builders = {
        "workload": case_workload,
        "shorts": case_shorts,
        "events": case_events,
        "nomatch": case_nomatch,
        "timeout": case_timeout,
        "recovery13": lambda: recovery_case(True, 1313),
        "recovery12": lambda: recovery_case(False, 1212),
        "protocol": case_protocol,
        "tracker": case_tracker,
        "resumes": case_resumes,
    }

    # the derivative's own cases go to tests/cases/s8
    if slots == 8:
        builders = {
            "slots": case_slots,
            "held": case_held,
        }
    elif slots is not None:
        raise SystemExit(f"no cases are written for {slots} slots")
    names = arguments or list(builders)
    for name in names:
        built = builders[name]()
        plans, schedule, program = built[:3]
        shift = built[3] if len(built) > 3 else None
        case = write_case(name, plans, schedule, program, shift, slots)
        if len(built) > 4 and not built[4](case):
            raise SystemExit(f"{name}: the case misses its purpose")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
