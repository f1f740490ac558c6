#!/usr/bin/env python3
"""Self-test of the reference model: known answers, the committed cases, and
damaged copies of them that the case check must reject.

Run with ``python3 tests/model/test_model.py`` (or pytest). Scratch copies go
to build/model/selftest.
"""

import json
import os
import random
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tlsrx_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SCRATCH = os.path.join(ROOT, "build", "model", "selftest")


def case_folders():
    names = sorted(n for n in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, n, "count.mem")))
    if not names:
        raise AssertionError("no case folders")
    return names


def derivative_folders():
    """Case folders that the eight-slot derivative's runs read, and its slot count."""
    with open(os.path.join(ROOT, "design_s8.json")) as handle:
        design = json.load(handle)
    slots = int(design["defines"]["TLSRX_SLOTS"])
    folders = []
    own = 0
    for plusargs in design["bench"]["plusargs"]:
        words = dict(word[1:].split("=", 1) for word in plusargs.split())
        folder = os.path.join(ROOT, words.get("case", os.path.join("tests", "cases", words["test"])))
        if "case" in words or os.path.isdir(folder):
            folders.append(folder)
            own += "case" in words
    if not own:
        raise AssertionError("the derivative's runs read none of its own cases")
    return folders, slots


def lines_of(path):
    with open(path) as handle:
        return handle.read().splitlines()


def save_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def damaged_copy(name, file_name, change):
    """Copy a case, let change() edit one file's words, and return the check's errors."""
    folder = os.path.join(SCRATCH, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(CASES, name), folder)
    path = os.path.join(folder, file_name)
    lines = lines_of(path)
    header = [line for line in lines if line.startswith("//")]
    words = [line for line in lines if not line.startswith("//")]
    save_lines(path, header + change(words))
    try:
        _, errors = model.check_folder(folder)
    except model.CaseError as error:
        errors = [str(error)]
    return errors


def edit_word(words, index, function, width):
    words = list(words)
    words[index] = f"{function(int(words[index], 16)):0{width}x}"
    return words


def truth_index(name, predicate):
    words = [w for w in lines_of(os.path.join(CASES, name, "truth.mem")) if not w.startswith("//")]
    for index, word in enumerate(words):
        if predicate(model.TruthLine.unpack(int(word, 16))):
            return index
    raise AssertionError(f"{name}: no truth line of the kind asked")


# known answers

def test_gcm_known_answer():
    # AES-GCM test case 2 of the GCM specification (zero key, IV and block)
    key = bytes(16)
    assert model.aes_block(key, bytes(16)).hex() == "66e94bd4ef8a2c3b884cfa59ca342b2e"
    sealed = model.AESGCM(key).encrypt(bytes(12), bytes(16), b"")
    assert sealed.hex() == "0388dace60b6a392f328c2b971b2fe78" + "ab6e47d42cec13bdf53a67b21257bddf"


def test_header_rule():
    def header(kind, length):
        return bytes([kind, 3, 3, length >> 8, length & 0xFF])
    assert model.header_candidate(True, header(0x17, 17))
    assert model.header_candidate(True, header(0x17, 16640))
    assert not model.header_candidate(True, header(0x17, 16))
    assert not model.header_candidate(True, header(0x17, 16641))
    assert not model.header_candidate(True, header(0x16, 100))
    assert model.header_candidate(False, header(0x14, 24))
    assert model.header_candidate(False, header(0x17, 18432))
    assert not model.header_candidate(False, header(0x13, 100))
    assert not model.header_candidate(False, header(0x17, 23))
    assert not model.header_candidate(False, bytes([0x17, 3, 1, 0, 100]))


def test_record_round_trip():
    key = bytes(range(32))
    iv = bytes(range(12))
    keys = model.FlowKeys(key_low=key[:16], key_high=key[16:], iv=iv + bytes(4),
                          hash_subkey=model.aes_block(key, bytes(16)), key_256=True,
                          written={1, 2, 3, 4})
    header = bytes([0x17, 3, 3, 0, 40])
    nonce, aad, _ = model.record_crypto(True, keys.iv, 77, header + bytes(40))
    sealed = model.AESGCM(key).encrypt(nonce, bytes(24), aad)
    record = header + sealed
    assert model.record_opens(keys, True, 77, record)
    assert not model.record_opens(keys, True, 78, record)
    keys.hash_subkey = bytes(16)
    assert not model.record_opens(keys, True, 77, record)


# committed cases

def test_committed_cases_pass():
    for name in case_folders():
        _, errors = model.check_folder(os.path.join(CASES, name))
        assert not errors, f"{name}: {errors[:3]}"


def test_derivative_cases_pass():
    folders, slots = derivative_folders()
    for folder in folders:
        _, errors = model.check_folder(folder, slots)
        assert not errors, f"{folder} at {slots} slots: {errors[:3]}"


def test_derivative_cases_need_their_slots():
    errors = model.check_folder(os.path.join(CASES, "s8", "slots"), 4)[1]
    assert any("differs" in error for error in errors), errors[:3]


def test_relays_follow_held_chains():
    # nomatch holds its true chain in every run, a relay starts on a later header of it, and each
    # held relay gets a relay of its own on a later header while a slot is free
    case, errors = model.check_folder(os.path.join(CASES, "nomatch"))
    assert not errors, errors[:3]
    for run in case.runs:
        episode = next(e for e in run.episodes if e.flow == 7)
        held = [a for a, relay in zip(episode.exhausted, episode.held_relays) if not relay]
        held_relays = [a for a, relay in zip(episode.exhausted, episode.held_relays) if relay]
        assert len(held) == 1 and len(episode.relays) >= 2, (held, episode.relays)
        assert episode.relays[0] > held[0], (held, episode.relays)
        assert set(held_relays) <= set(episode.relays)
        assert any(set(sources) & set(held_relays) for sources in episode.relay_sources), episode.relay_sources


# slot rules on one searching flow

def searching_flow(records):
    """A model run and one TLS 1.3 flow searching a stream of 32-byte records from position 0."""
    run = model.Simulation(model.Case("rules", [0], []), model.RESULT_LATENCIES[0], False)
    flow = run.flow_state(5)
    flow.state = model.SEARCH
    flow.tls13 = True
    flow.search_start = 0
    flow.known_hdr, flow.known_seq, flow.known_len = -320, 1000, 32
    flow.episode = model.Episode(5, [0], [0], "search")
    data = b"".join(bytes([0x17, 3, 3, 0, 27]) + bytes(27) for _ in range(records))
    return run, flow, data


def search_beats(run, flow, data, first, last):
    for number in range(first, last):
        run.search_beat(flow, model.Beat(number, 0, False, False, 5, 16, 16 * number,
                                         data[16 * number:16 * number + 16], 16 * number, number + 1))


def test_chain_freed_at_count_limit():
    # the header that would be its 2,047th frees the chain and starts none, and the next one
    # starts a new chain
    run, flow, data = searching_flow(3)
    limit = (1 << run.params["COUNT_BITS"]) - 2
    dying = model.Slot(anchor=-32 * limit, next_pos=0, count=limit, headers=[-32], lengths=[32])
    flow.slots.append(dying)
    search_beats(run, flow, data, 0, 2)
    assert dying not in flow.slots and not flow.slots, flow.slots
    assert run.check is None
    search_beats(run, flow, data, 2, 3)
    assert [(slot.anchor, slot.count, slot.relay) for slot in flow.slots] == [(32, 0, False)], flow.slots


def test_held_relay_gets_relay():
    # a header that only a held relay predicts starts a relay in a free slot, and the held relay
    # runs on beside it
    run, flow, data = searching_flow(2)
    held = model.Slot(anchor=-160, next_pos=0, count=5, held=True, relay=True, headers=[-32], lengths=[32],
                      retries=run.params["MAX_CHECKS"])
    flow.slots.append(held)
    search_beats(run, flow, data, 0, 1)
    relays = [slot for slot in flow.slots if slot is not held]
    assert [(slot.anchor, slot.relay, slot.index) for slot in relays] == [(0, True, 1)], flow.slots
    assert held.count == 6 and held.next_pos == 32
    assert flow.episode.relays == [0]


# deadlines and events against orders of service that the six runs of the model do not take

class MixedLatency(model.Simulation):
    """A model run whose checks end after a latency drawn for each check."""

    def __init__(self, case, draw, newest_first):
        self.draw = draw
        super().__init__(case, 0, newest_first)

    @property
    def latency(self):
        return self.draw(self)

    @latency.setter
    def latency(self, value):
        pass


def service_order_errors(folder, slots=None):
    name = os.path.basename(folder)
    words = {file: [int(w, 16) for w in lines_of(os.path.join(folder, file)) if not w.startswith("//")]
             for file in ("program.mem", "beats.mem", "deadline.mem", "events.mem")}
    case = model.Case(name, words["program.mem"], words["beats.mem"], slots)
    deadlines = {(w >> 64 & 0xFF, w >> 32 & model.MASK32): w & model.MASK32 for w in words["deadline.mem"] if w}
    ranges = {(w >> 56, w >> 48 & 0xFF, w >> 16 & model.MASK32): (w >> 8 & 0xFF, w & 0xFF)
              for w in words["events.mem"] if w}

    # checks that end at one latency per key size, near the design's, or at random ones
    def by_key(run):
        return 570 if case.keys(run.check.flow).key_256 else 440
    draws = [by_key]
    for seed in range(4):
        generator = random.Random(seed)
        draws.append(lambda run, generator=generator: generator.randint(150, 1200))

    errors = []
    for number, draw in enumerate(draws):
        run = MixedLatency(case, draw, number % 2 == 1)
        run.run()
        for episode in run.episodes:
            limit = deadlines.get((episode.flow, episode.losses[0]))
            if episode.resume_kind == "check" and (limit is None or episode.resume_beat > limit):
                errors.append(f"{name} run {number}: flow {episode.flow} resumes at beat "
                              f"{episode.resume_beat}, deadline {limit}")
        for key, seen in run.events.items():
            low, high = ranges.get(key, (0, 0))
            if not low <= seen <= high:
                errors.append(f"{name} run {number}: {seen} events {key}, expected {low} to {high}")
    return errors


def test_deadlines_hold_for_any_service_order():
    for name in ("recovery13", "recovery12", "timeout", "protocol", "tracker", "resumes"):
        errors = service_order_errors(os.path.join(CASES, name))
        assert not errors, errors[:3]
    slots = derivative_folders()[1]
    for name in ("slots", "held"):
        errors = service_order_errors(os.path.join(CASES, "s8", name), slots)
        assert not errors, errors[:3]


# damaged copies

def test_rejects_exact_class_change():
    index = truth_index("shorts", lambda line: line.cls == model.EXACT and line.lane0_known)
    errors = damaged_copy("shorts", "truth.mem",
                          lambda w: edit_word(w, index, lambda v: v ^ (3 << 1), model.WIDTH_TRUTH))
    assert errors


def test_rejects_wrong_header_sequence():
    index = truth_index("timeout", lambda line: line.cls == model.FREE and line.hdr_in_beat)
    errors = damaged_copy("timeout", "truth.mem",
                          lambda w: edit_word(w, index, lambda v: v ^ (1 << 3), model.WIDTH_TRUTH))
    assert any("tag" in error or "differs" in error for error in errors), errors


def test_rejects_damaged_ciphertext():
    index = truth_index("timeout", lambda line: line.cls == model.FREE and line.lane0_known
                        and line.lane0_offset > 40 and not line.hdr_in_beat)
    errors = damaged_copy("timeout", "beats.mem",
                          lambda w: edit_word(w, index, lambda v: v ^ (0x5A << 64), model.WIDTH_BEAT))
    assert errors


def test_rejects_late_deadline():
    errors = damaged_copy("recovery13", "deadline.mem",
                          lambda w: edit_word(w, 0, lambda v: v + 1, model.WIDTH_DEADLINE))
    assert any("deadline" in error for error in errors), errors


def test_rejects_event_count():
    errors = damaged_copy("events", "events.mem",
                          lambda w: edit_word(w, 0, lambda v: v + 1, model.WIDTH_EVENT))
    assert any("events" in error for error in errors), errors


def test_rejects_wrong_context_read():
    def change(words):
        index = next(i for i, w in enumerate(words) if int(w, 16) >> 48 == model.OP_READ
                     and (int(w, 16) >> 32) & 0xFFFF == model.REG_DATA[3])
        return edit_word(words, index, lambda v: v ^ 1 << 4, model.WIDTH_PROGRAM)
    errors = damaged_copy("nomatch", "program.mem", change)
    assert any("read" in error for error in errors), errors


def test_rejects_wrong_response():
    def change(words):
        index = next(i for i, w in enumerate(words) if int(w, 16) >> 48 == model.OP_WRITE_ERROR)
        return edit_word(words, index, lambda v: v ^ (3 << 48), model.WIDTH_PROGRAM)
    errors = damaged_copy("nomatch", "program.mem", change)
    assert any("disagrees" in error for error in errors), errors


def test_rejects_missing_loss_flag():
    def change(words):
        index = next(i for i, w in enumerate(words) if (int(w, 16) >> 174) & 1)
        return edit_word(words, index, lambda v: v & ~(1 << 174), model.WIDTH_BEAT)
    errors = damaged_copy("shorts", "beats.mem", change)
    assert any("without in_loss" in error for error in errors), errors


def test_rejects_early_tally():
    def change(words):
        index = next(i for i, w in enumerate(words) if int(w, 16) >> 48 == model.OP_TALLY)
        return edit_word(words, index, lambda v: v + 1, model.WIDTH_PROGRAM)
    errors = damaged_copy("protocol", "program.mem", change)
    assert any("events" in error for error in errors), errors


def test_rejects_short_line():
    errors = damaged_copy("events", "beats.mem", lambda w: [w[0][1:]] + w[1:])
    assert any("hex word" in error for error in errors), errors


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # a crash is a failure too
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
