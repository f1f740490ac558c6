#!/usr/bin/env python3
"""Write the tag checker's unit vectors into tests/cases/tag_checker/.

records.txt holds one check per case: the check fields, the flow's key words,
the tap schedule cycle by cycle and the expected result. aes.txt holds every
block that a case can ask the AES engine for, with its ciphertext, for the
bench's stand-in engine. Both files are generated: rerun this script instead
of editing them. The records are real AES-GCM records from the cryptography
package.
"""

import argparse
import os
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

OFFSETS = (-3, 5, -11, 13)
MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


def bus_hex(data, width):
    """Byte 0 in bits 7:0, as a hex number of width bytes."""
    return bytes(data).ljust(width, b"\0")[::-1].hex()


def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def window_start(base, lost, last_len, count, retry):
    step = lost // last_len + count + OFFSETS[retry]
    return (base + max(step, 0)) & MASK64


class Case:
    def __init__(self, rng, name, tls13, key_bytes, length, **options):
        self.rng = rng
        self.name = name
        self.tls13 = tls13
        self.key = bytes(rng.getrandbits(8) for _ in range(key_bytes))
        self.iv = bytes(rng.getrandbits(8) for _ in range(12 if tls13 else 4))
        self.length = length
        self.flow = options.get("flow", rng.randrange(256))
        self.slot = options.get("slot", rng.randrange(16))
        self.rec_type = 0x17 if tls13 else options.get("rec_type", rng.choice((0x14, 0x15, 0x16, 0x17)))
        self.hdr_pos = options.get("hdr_pos", rng.getrandbits(32))
        self.base = options.get("base", rng.getrandbits(40))
        self.last_len = options.get("last_len", rng.randrange(22, 16646))
        self.lost = options.get("lost", rng.randrange(0, 1 << 20))
        self.count = options.get("count", rng.randrange(2, 40))
        self.retry = options.get("retry", rng.randrange(4))
        self.anchor = rng.getrandbits(32)
        self.position = options.get("position", rng.randrange(8))
        self.match = self.position in range(8)
        self.lane = options.get("lane", rng.randrange(16))
        self.beats = options.get("beats", "full")
        self.interleave = options.get("interleave", 0.0)
        self.refuse = options.get("refuse", 0.0)
        self.action = options.get("action", 0)
        self.action_at = options.get("action_at", 0)
        self.window = window_start(self.base, self.lost, self.last_len, self.count, self.retry)
        self.seq = (self.window + self.position) & MASK64
        self.hash_key = aes_block(self.key, bytes(16))
        self.build_record()
        self.build_schedule()

    def nonce(self, seq, explicit=b""):
        if self.tls13:
            padded = bytes(4) + seq.to_bytes(8, "big")
            return bytes(a ^ b for a, b in zip(self.iv, padded))
        return self.iv + explicit

    def build_record(self):
        rng = self.rng
        header = bytes((self.rec_type, 3, 3)) + self.length.to_bytes(2, "big")
        if self.tls13:
            plain = bytes(rng.getrandbits(8) for _ in range(self.length - 16))
            sealed = AESGCM(self.key).encrypt(self.nonce(self.seq), plain, header)
            self.explicit = b""
            payload = sealed
        else:
            plain = bytes(rng.getrandbits(8) for _ in range(self.length - 24))
            self.explicit = bytes(rng.getrandbits(8) for _ in range(8))
            aad = self.seq.to_bytes(8, "big") + header[:3] + len(plain).to_bytes(2, "big")
            sealed = AESGCM(self.key).encrypt(self.nonce(0, self.explicit), plain, aad)
            payload = self.explicit + sealed
        assert len(payload) == self.length
        self.record = header + payload

    def masks(self):
        """The counter blocks that the checker encrypts, and their masks."""
        if self.tls13:
            seqs = [(self.window + h) & MASK64 for h in range(8)]
            blocks = [self.nonce(s) + bytes((0, 0, 0, 1)) for s in seqs]
        else:
            blocks = [self.nonce(0, self.explicit) + bytes((0, 0, 0, 1))]
        return [(block, aes_block(self.key, block)) for block in blocks]

    def build_schedule(self):
        """One entry a cycle: (start, beat), beat being (flow, seq, bytes, lanes) or None."""
        rng = self.rng
        lead = self.lane + 16 * rng.randrange(0, 3)
        tail = rng.randrange(0, 40)
        first = (self.hdr_pos - lead) & MASK32
        stream = bytes(rng.getrandbits(8) for _ in range(lead)) + self.record
        stream += bytes(rng.getrandbits(8) for _ in range(tail))
        beats = []
        offset = 0
        while offset < len(stream):
            if self.beats == "full":
                size = 16
            elif self.beats == "single":
                size = rng.choice((1, 1, 2, 3, 16))
            else:
                size = rng.randrange(1, 17)
            chunk = stream[offset:offset + size]
            lanes = chunk + bytes(rng.getrandbits(8) for _ in range(16 - len(chunk)))
            beats.append(((first + offset) & MASK32, len(chunk), lanes))
            offset += len(chunk)
        start_index = next(i for i, (seq, size, _) in enumerate(beats)
                           if ((self.hdr_pos + 4 - seq) & MASK32) < size)
        self.schedule = []
        for index, (seq, size, lanes) in enumerate(beats):
            while rng.random() < self.interleave:
                other = (self.flow + rng.randrange(1, 256)) & 0xFF
                if rng.random() < 0.5:
                    other_lanes = bytes(rng.getrandbits(8) for _ in range(16))
                    self.schedule.append([0, (other, rng.getrandbits(32), rng.randrange(1, 17), other_lanes)])
                else:
                    self.schedule.append([0, None])
            if index == start_index:
                if not self.schedule:
                    self.schedule.append([0, None])
                self.schedule[-1][0] = 1
            if index == start_index:
                start_entry = len(self.schedule)
            self.schedule.append([0, (self.flow, seq, size, lanes)])
        if self.action in (2, 3):
            # pause before an owner beat that still carries record bytes
            record_end = (self.hdr_pos + 5 + self.length) & MASK32
            owner_entries = [i for i, (_, beat) in enumerate(self.schedule)
                             if i > start_entry and beat is not None and beat[0] == self.flow
                             and ((record_end - beat[1]) & MASK32) < (1 << 31)
                             and beat[1] != record_end]
            self.action_at = owner_entries[min(self.action_at, len(owner_entries) - 1)]
        self.refusals = [rng.random() < self.refuse for _ in self.schedule]

    def lines(self):
        yield ("case {name} {flow} {slot} {tls13} {key256} {type} {length} {hdr:x} {base:x} {lost} "
               "{last} {count} {retry} {anchor:x} {match} {seq:x} {action} {action_at}").format(
            name=self.name, flow=self.flow, slot=self.slot, tls13=int(self.tls13),
            key256=int(len(self.key) == 32), type=self.rec_type, length=self.length,
            hdr=self.hdr_pos, base=self.base, lost=self.lost, last=self.last_len,
            count=self.count, retry=self.retry, anchor=self.anchor, match=int(self.match),
            seq=self.seq if self.match else 0, action=self.action, action_at=self.action_at)
        iv_word = int.from_bytes(self.iv[::-1], "big")
        iv_word |= int(self.tls13) << 96
        iv_word |= int(len(self.key) == 32) << 97
        yield "key " + bus_hex(self.key, 32)
        yield "iv {:032x}".format(iv_word)
        yield "hash " + bus_hex(self.hash_key, 16)
        for (start, beat), refuse in zip(self.schedule, self.refusals):
            if beat is None:
                yield "c {} {} 0".format(start, int(refuse))
            else:
                flow, seq, size, lanes = beat
                yield "c {} {} 1 {} {:x} {} {}".format(start, int(refuse), flow, seq, size, bus_hex(lanes, 16))
        yield "end"


def build_cases(rng):
    cases = []

    def add(name, tls13, key_bytes, length, **options):
        cases.append(Case(rng, name, tls13, key_bytes, length, **options))

    # lengths, versions and key sizes
    for tls13 in (True, False):
        version = "13" if tls13 else "12"
        for key_bytes in (16, 32):
            lengths = (17, 100, 1000, 16640) if tls13 else (24, 100, 1000, 16640)
            for length in lengths:
                add("len{}_v{}_k{}".format(length, version, key_bytes * 8), tls13, key_bytes, length,
                    interleave=0.2, refuse=0.01)

    # last ciphertext block from 1 to 16 bytes
    for length in (31, 32, 33, 47, 48, 49):
        add("tail{}_v13".format(length), True, 16, length, beats="short")
    for length in (39, 40, 41, 55, 56, 57):
        add("tail{}_v12".format(length), False, 32, length, beats="short")

    # header at every lane of an aligned beat
    for lane in range(16):
        add("lane{}".format(lane), lane % 2 == 0, 16 if lane % 4 < 2 else 32, 60 + lane, lane=lane)

    # match at every hypothesis position
    for position in range(8):
        add("hyp{}_v13".format(position), True, 16, 100, position=position, beats="short")
        add("hyp{}_v12".format(position), False, 16, 100, position=position, beats="short")

    # windows of every retry, clamped windows and large estimates
    for retry in range(4):
        add("retry{}_v13".format(retry), True, 32, 200, retry=retry, interleave=0.3)
        add("retry{}_v12".format(retry), False, 16, 200, retry=retry, interleave=0.3)
    add("clamp0", True, 16, 80, retry=0, lost=40, last_len=100, count=1, position=0)
    add("clamp2", False, 16, 80, retry=2, lost=0, last_len=22, count=5, position=7)
    add("far", True, 16, 80, lost=(1 << 32) - 1, last_len=1, count=255, retry=3)
    add("seqwrap", False, 32, 80, base=MASK64 - 20, lost=2000, last_len=100, count=0, retry=1, position=6)

    # no match, with and without the exhaustion event
    for retry in range(4):
        add("miss{}_v13".format(retry), True, 16, 64, retry=retry, position=8 + retry)
        add("miss{}_v12".format(retry), False, 32, 64, retry=retry, position=-1 - retry)
    add("miss_v13_longest", True, 32, 16383, retry=3, position=9)

    # short and single-byte beats, interleaved flows, positions near the wrap
    add("short_v13_big", True, 32, 16640, beats="short", interleave=0.1)
    add("single_v12", False, 16, 300, beats="single", interleave=0.4, refuse=0.05)
    add("single_v13", True, 32, 300, beats="single", interleave=0.4, refuse=0.05)
    add("tcpwrap_v13", True, 16, 500, hdr_pos=MASK32 - 200, beats="short", interleave=0.2)
    add("tcpwrap_v12", False, 16, 500, hdr_pos=MASK32 - 3, lane=13)

    # cancel mid-record and during the hypotheses, time-out and its near miss
    add("cancel_stream", True, 16, 1000, action=1, action_at=20)
    add("cancel_nonce", False, 32, 1000, action=1, action_at=6)
    add("cancel_mask_v13", True, 32, 100, action=1, action_at=150, position=7)
    add("cancel_power_v12", False, 16, 100, action=1, action_at=45)
    add("timeout_v13", True, 16, 1000, action=2, action_at=30)
    add("timeout_v12", False, 32, 1000, action=2, action_at=12, interleave=0.3)
    add("late_beat_v13", True, 16, 1000, action=3, action_at=30)
    add("late_beat_v12", False, 16, 1000, action=3, action_at=12, interleave=0.3)

    # reset while streaming and while the engine runs
    add("reset_stream", False, 32, 1000, action=4, action_at=15)
    add("reset_mask", True, 16, 100, action=4, action_at=120, position=6)

    # chains of more records than a byte counts, up to the largest count that is checked
    add("count300_v13", True, 16, 100, count=300, position=4)
    add("count1000_v12", False, 32, 100, count=1000, retry=2, position=1)
    add("count2046_far", True, 32, 80, lost=(1 << 32) - 1, last_len=1, count=2046, retry=3, position=7)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    here = os.path.dirname(os.path.abspath(__file__))
    default = os.path.normpath(os.path.join(here, "..", "..", "cases", "tag_checker"))
    parser.add_argument("--out", default=default)
    parser.add_argument("--seed", type=int, default=1311)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = build_cases(rng)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "records.txt"), "w") as records:
        for case in cases:
            for line in case.lines():
                records.write(line + "\n")
        records.write("done\n")
    table = {}
    for case in cases:
        for block, mask in case.masks():
            table[(case.key, block)] = mask
    with open(os.path.join(args.out, "aes.txt"), "w") as aes:
        aes.write("{}\n".format(len(table)))
        for (key, block), mask in sorted(table.items()):
            aes.write("{} {} {} {}\n".format(bus_hex(key, 32), int(len(key) == 32),
                                             bus_hex(block, 16), bus_hex(mask, 16)))
    print("{} cases, {} AES blocks".format(len(cases), len(table)))


if __name__ == "__main__":
    main()
