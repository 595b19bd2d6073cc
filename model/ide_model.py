#!/usr/bin/env python3

import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
SUBSTREAMS = 24


# aes-256

def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) & 0xFF if value & 0x100 else value


def _gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_mul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for _ in range(4):
            x = ((x << 1) | (x >> 7)) & 0xFF
            y ^= x
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    assert len(key) == 32
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def encrypt_block(round_keys, block):
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, 15):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if round_index != 14:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                mixed += [
                    _xtime(a[0]) ^ _xtime(a[1]) ^ a[1] ^ a[2] ^ a[3],
                    a[0] ^ _xtime(a[1]) ^ _xtime(a[2]) ^ a[2] ^ a[3],
                    a[0] ^ a[1] ^ _xtime(a[2]) ^ _xtime(a[3]) ^ a[3],
                    _xtime(a[0]) ^ a[0] ^ a[1] ^ a[2] ^ _xtime(a[3]),
                ]
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


# gcm

def gf128_mul(x, y):
    product = 0
    reduction = 0xE1 << 120
    for i in range(127, -1, -1):
        if (y >> i) & 1:
            product ^= x
        x = (x >> 1) ^ reduction if x & 1 else x >> 1
    return product


def ghash(hash_key, aad, ciphertext):
    h = int.from_bytes(hash_key, "big")
    accumulator = 0

    def absorb(data):
        nonlocal accumulator
        for i in range(0, len(data), 16):
            block = data[i:i + 16].ljust(16, b"\0")
            accumulator = gf128_mul(accumulator ^ int.from_bytes(block, "big"), h)

    absorb(aad)
    absorb(ciphertext)
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    absorb(lengths)
    return accumulator.to_bytes(16, "big")


def inc32(block):
    counter = (int.from_bytes(block[12:], "big") + 1) & 0xFFFFFFFF
    return block[:12] + counter.to_bytes(4, "big")


def gcm_encrypt(key, iv, aad, plaintext):
    round_keys = expand_key(key)
    hash_key = encrypt_block(round_keys, bytes(16))
    j0 = iv + b"\0\0\0\1"
    counter = j0
    ciphertext = bytearray()
    for i in range(0, len(plaintext), 16):
        counter = inc32(counter)
        stream = encrypt_block(round_keys, counter)
        chunk = plaintext[i:i + 16]
        ciphertext += bytes(a ^ b for a, b in zip(chunk, stream))
    s = ghash(hash_key, aad, bytes(ciphertext))
    tag = bytes(a ^ b for a, b in zip(encrypt_block(round_keys, j0), s))
    return bytes(ciphertext), tag


# tlp format

def words_to_bytes(words):
    return b"".join(w.to_bytes(4, "big") for w in words)


def bytes_to_words(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def tlp_class(dw0):
    fmt = dw0 >> 29
    kind = (dw0 >> 24) & 0x1F
    if (kind == 0 and fmt & 2) or (kind >> 3) == 0b10:
        return 0
    if kind == 0b01010:
        return 2
    return 1


def header_length(dw0):
    return 4 if (dw0 >> 29) & 1 else 3


def prefix_word(stream, tclass, slot):
    return (0x93 << 24) | (1 << 23) | (slot << 22) | (tclass << 16) | (stream << 8)


def ide_tlp(key, iv_fixed, count, stream, slot, beats):
    hlen = header_length(beats[0])
    header = beats[:hlen]
    payload = beats[hlen:]
    iv = iv_fixed.to_bytes(4, "big") + count.to_bytes(8, "big")
    ciphertext, tag = gcm_encrypt(key, iv, words_to_bytes(header), words_to_bytes(payload))
    return [prefix_word(stream, tlp_class(beats[0]), slot)] + header + bytes_to_words(ciphertext) + bytes_to_words(tag[:12])


def may_pass(later, earlier):
    # later and earlier are (substream, class)
    if earlier[1] == 0:
        return False
    if later[1] == 0:
        return True
    return later[0] != earlier[0]


# script encoding

OP_END = 0x00
OP_TLP = 0x01
OP_WAIT = 0x02
OP_TL_IDLE = 0x03
OP_DRAIN = 0x04
OP_DL_READY = 0x05
OP_TL_GAPS = 0x06
OP_WAIT_TL_COUNT = 0x07
OP_SET_COUNT = 0x08
OP_MEASURE_START = 0x09
OP_FIGURE_BUSY = 0x0A
OP_LATENCY_MARK = 0x0B
OP_FIGURE_LATENCY = 0x0C
OP_FIGURE_TIME = 0x0D
OP_CASE = 0x0E
OP_CLOCK = 0x0F
OP_RING = 0x10
OP_POLL = 0x11
OP_CMD_RETRY = 0x12
OP_IMPLY = 0x13
OP_ORDER = 0x14
OP_TLP_SLOT = 0x15
OP_SLOT_CHANGE = 0x16
OP_CUT_OUTCOME = 0x17
OP_CUT_SUMMARY = 0x18
OP_IF = 0x19
OP_CORE_RESET = 0x20
OP_CORE_RESET_WAIT = 0x21
OP_RING_RESET = 0x22
OP_RING_RESET_FRAME = 0x23
OP_CMD_RESET = 0x24
OP_CMD_TLP = 0x25

RING_CHECK = 1
RING_MAY_DROP = 2
RING_STORE = 4

REG_ID = 0x00
REG_CMD = 0x01
REG_STATUS = 0x02
REG_RESULT_DATA = 0x03
REG_KEY = 0x08
REG_IV_FIXED = 0x10
REG_COUNTER_HI = 0x11
REG_COUNTER_LO = 0x12
ID_VALUE = 0x1DE70001

LOAD = 1
SWITCH = 2
QUERY = 3

DONE = 0
REFUSED_ACTIVE = 1
REFUSED_BUSY = 2
REFUSED_PENDING = 3
REFUSED_INVALID = 4
DROPPED = 5
BAD_COMMAND = 6

STATUS_RESULT_FIELD = 0xF0
CORE_IN_RESET = 1 << 17

UNKNOWN = None


class ModelError(Exception):
    pass


class Slot:
    def __init__(self):
        self.key = bytes(32)
        self.iv_fixed = 0
        self.count = 0
        self.count_known = True
        self.valid = False


class SwitchEvent:
    # the slot takes effect at a substream ordinal between lo and hi, with count base there

    def __init__(self, slot, base, lo, hi, key, iv_fixed):
        self.slot = slot
        self.base = base
        self.lo = lo
        self.hi = hi
        self.key = key
        self.iv_fixed = iv_fixed


class Substream:
    def __init__(self):
        self.slots = [Slot(), Slot()]
        self.active = 0
        self.pending = None
        self.discards = 0
        self.ordinal = 0
        self.events = []
        self.records = []
        self.maybe_busy = [False, False]


class Case:

    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.lines = []
        self.sequence = 0
        self.case_number = 0
        self.case_names = []
        self.frozen = False
        self.reset_core_state()
        self.key_staging = [0] * 8
        self.iv_staging = 0
        self.counter_staging = 0
        self.staging_known = False
        self.completed = 0
        self.result = 0
        self.overrun = 0
        self.result_data = 0

    # state

    def reset_core_state(self):
        self.substreams = [Substream() for _ in range(SUBSTREAMS)]

    def emit(self, words, comment):
        self.lines.append((words, comment))

    def case(self, title):
        self.case_number += 1
        self.case_names.append(title)
        self.emit([(OP_CASE << 24) | self.case_number], "case %d: %s" % (self.case_number, title))

    # traffic

    def tlp(self, stream, header, payload, expect_discard=None):
        beats = list(header) + list(payload)
        assert len(header) == header_length(header[0])
        assert len(payload) <= 128
        tclass = tlp_class(header[0])
        number = 3 * stream + tclass
        sub = self.substreams[number]
        ordinal = sub.ordinal
        sub.ordinal += 1
        if sub.pending is not None:
            sub.active = sub.pending
            sub.pending = None
        candidates = self.candidates(sub, ordinal)
        discarded = False
        if not candidates:
            discarded = True
            sub.discards = min(255, sub.discards + 1)
        elif len(candidates) == 1 and candidates[0][1] == MASK64:
            discarded = True
            sub.discards = min(255, sub.discards + 1)
            event = candidates[0][2]
            sub.slots[event.slot].valid = False
            sub.events.append(SwitchEvent(event.slot, None, ordinal + 1, ordinal + 1, None, 0))
        else:
            for slot, count, event in candidates:
                sub.maybe_busy[slot] = True
                sub.slots[slot].count_known = False
            if len(candidates) == 1:
                sub.slots[candidates[0][0]].count = candidates[0][1] + 1
                sub.slots[candidates[0][0]].count_known = True
        if expect_discard is not None and expect_discard != discarded:
            raise ModelError("%s: tlp %d discard expectation differs" % (self.name, self.sequence))
        record = (len(self.lines), self.sequence, stream, beats, ordinal)
        sub.records.append(record)
        self.emit(*self.tlp_line(record, [] if discarded else candidates))
        self.sequence += 1
        return discarded

    def tlp_line(self, record, candidates):
        _, sequence, stream, beats, _ = record
        tclass = tlp_class(beats[0])
        alternatives = []
        for slot, count, event in candidates:
            if count >= MASK64:
                raise ModelError("counter wrap inside an open switch window")
            alternatives.append((slot, count, ide_tlp(event.key, event.iv_fixed, count, stream, slot, beats)))
        words = [(OP_TLP << 24) | len(beats), (sequence << 16) | (stream << 8) | tclass] + beats
        words.append(len(alternatives))
        for slot, count, out in alternatives:
            words += [(slot << 24) | len(out), count >> 32, count & 0xFFFFFFFF] + out
        kind = ["posted", "non-posted", "completion"][tclass]
        note = "tlp %d stream %d %s %d dw" % (sequence, stream, kind, len(beats) - header_length(beats[0]))
        if not alternatives:
            note += ", discarded"
        elif len(alternatives) > 1:
            note += ", %d alternatives" % len(alternatives)
        else:
            note += ", slot %d count %x" % (alternatives[0][0], alternatives[0][1])
        return words, note

    def candidates(self, sub, ordinal):
        found = []
        events = sub.events
        for index, event in enumerate(events):
            if event.lo > ordinal:
                break
            following = events[index + 1] if index + 1 < len(events) else None
            if following is not None and following.hi <= ordinal:
                continue
            if event.base is None:
                continue
            for p in range(event.lo, min(event.hi, ordinal) + 1):
                item = (event.slot, event.base + ordinal - p, event)
                if item[:2] not in [c[:2] for c in found]:
                    found.append(item)
        return found

    def wait(self, cycles):
        self.emit([(OP_WAIT << 24) | cycles], "wait %d" % cycles)

    def tl_idle(self):
        self.emit([OP_TL_IDLE << 24], "wait for tl idle")

    def drain(self):
        self.emit([OP_DRAIN << 24], "wait for every expected tlp")
        if not self.frozen:
            for sub in self.substreams:
                sub.maybe_busy = [False, False]

    def dl_ready(self, mode, percent=100):
        self.emit([(OP_DL_READY << 24) | (percent << 8) | mode], "dl_ready mode %d %d%%" % (mode, percent))
        self.frozen = mode == 0

    def tl_gaps(self, percent):
        self.emit([(OP_TL_GAPS << 24) | percent], "tl gaps %d%%" % percent)

    def wait_tl_count(self, count):
        self.emit([(OP_WAIT_TL_COUNT << 24) | count], "wait until %d tlps accepted" % count)

    # ring

    def ring(self, b0, address, data=0, expect=0, mask=0, flags=0, comment=""):
        flags |= RING_CHECK if mask else 0
        self.emit([(OP_RING << 24) | (flags << 16) | (b0 << 8) | address, data, expect, mask],
                  comment or "ring frame %02x %02x" % (b0, address))

    def write(self, address, data, comment=""):
        self.ring(0x40, address, data, comment=comment or "write %02x = %08x" % (address, data))
        if REG_KEY <= address < REG_KEY + 8:
            self.key_staging[address - REG_KEY] = data
        elif address == REG_IV_FIXED:
            self.iv_staging = data
        elif address == REG_COUNTER_HI:
            self.counter_staging = (data << 32) | (self.counter_staging & 0xFFFFFFFF)
        elif address == REG_COUNTER_LO:
            self.counter_staging = (self.counter_staging & ~0xFFFFFFFF & MASK64) | data

    def register_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status_value()
        if address == REG_RESULT_DATA:
            return self.result_data
        if address == REG_IV_FIXED:
            return self.iv_staging
        if address == REG_COUNTER_HI:
            return self.counter_staging >> 32
        if address == REG_COUNTER_LO:
            return self.counter_staging & 0xFFFFFFFF
        return 0

    def read(self, address, expect=None, mask=0xFFFFFFFF, comment="", store=0):
        if expect is None:
            expect = self.register_value(address)
        flags = (RING_STORE | (store << 4)) if store else 0
        self.ring(0x00, address, 0, expect, mask, flags,
                  comment or "read %02x expect %08x mask %08x" % (address, expect, mask))

    def status_value(self, result=None):
        result = self.result if result is None else result
        return (result << 4) | ((self.completed & 0xFF) << 8) | (self.overrun << 16)

    def poll(self, allowed, store=0, mask=0xFFFFFFFF & ~STATUS_RESULT_FIELD):
        allowed_mask = 0
        for result in allowed:
            allowed_mask |= 1 << result
        expect = self.status_value(0)
        self.emit([(OP_POLL << 24) | store, expect, mask, allowed_mask],
                  "poll status, results %s, expect %08x mask %08x" % (sorted(allowed), expect, mask))

    def write_staging(self, key, iv_fixed, count, force=False):
        words = bytes_to_words(key)
        for i, word in enumerate(words):
            if force or not self.staging_known or self.key_staging[i] != word:
                self.write(REG_KEY + i, word)
        if force or not self.staging_known or self.iv_staging != iv_fixed:
            self.write(REG_IV_FIXED, iv_fixed)
        if force or not self.staging_known or (self.counter_staging >> 32) != (count >> 32):
            self.write(REG_COUNTER_HI, count >> 32)
        if force or not self.staging_known or (self.counter_staging & 0xFFFFFFFF) != (count & 0xFFFFFFFF):
            self.write(REG_COUNTER_LO, count & 0xFFFFFFFF)
        self.staging_known = True

    def command_word(self, op, number, slot):
        return (op << 16) | (slot << 8) | number

    def refusal(self, op, number, slot):
        if op not in (LOAD, SWITCH, QUERY) or number >= SUBSTREAMS:
            return BAD_COMMAND
        if op == QUERY:
            return DONE
        sub = self.substreams[number]
        reasons = []
        if slot == sub.active:
            reasons.append(REFUSED_ACTIVE)
        busy = sub.maybe_busy[slot]
        if busy and not self.frozen:
            raise ModelError("%s: slot %d of substream %d may have tlps in flight" % (self.name, slot, number))
        if busy:
            reasons.append(REFUSED_BUSY)
        if op == LOAD and sub.pending == slot:
            reasons.append(REFUSED_PENDING)
        if op == SWITCH and sub.pending is not None:
            reasons.append(REFUSED_PENDING)
        if op == SWITCH and not sub.slots[slot].valid:
            reasons.append(REFUSED_INVALID)
        if len(reasons) > 1:
            raise ModelError("%s: command %d on %d/%d meets several refusals %s" % (self.name, op, number, slot, reasons))
        return reasons[0] if reasons else DONE

    def command(self, op, number, slot=0, expect=None, allowed=None):
        word = self.command_word(op, number, slot)
        result = self.refusal(op, number, slot)
        if expect is not None and expect != result:
            raise ModelError("%s: command %x gives %d, case expects %d" % (self.name, word, result, expect))
        self.write(REG_CMD, word, "command %s substream %d slot %d, result %d" % (
            {LOAD: "load", SWITCH: "switch", QUERY: "query"}.get(op, "op%d" % op), number, slot, result))
        self.completed += 1
        self.result = result
        self.overrun = 0
        self.poll(allowed or [result])
        if result == DONE:
            self.apply(op, number, slot)
        return result

    def apply(self, op, number, slot, window=None):
        sub = self.substreams[number] if number < SUBSTREAMS else None
        if op == LOAD:
            target = sub.slots[slot]
            target.key = words_to_bytes(self.key_staging)
            target.iv_fixed = self.iv_staging
            target.count = self.counter_staging
            target.count_known = True
            target.valid = True
            sub.maybe_busy[slot] = False
            self.emit([(OP_SET_COUNT << 24) | (2 * number + slot), target.count >> 32, target.count & 0xFFFFFFFF],
                      "count of substream %d slot %d is %x" % (number, slot, target.count))
        elif op == SWITCH:
            target = sub.slots[slot]
            if not target.count_known:
                raise ModelError("%s: switch of substream %d to slot %d whose count is not known" % (self.name, number, slot))
            lo, hi = window if window else (sub.ordinal, sub.ordinal)
            sub.events.append(SwitchEvent(slot, target.count, lo, hi, target.key, target.iv_fixed))
            if window:
                sub.active = slot
                sub.pending = None
            else:
                sub.pending = slot
        elif op == QUERY:
            self.result_data = self.query_value(number)
            sub.discards = 0

    def query_value(self, number):
        sub = self.substreams[number]
        return (sub.active | (int(sub.pending is not None) << 1) | (int(sub.slots[0].valid) << 2) | (int(sub.slots[1].valid) << 3) | (sub.discards << 8))

    def load(self, number, slot, key, iv_fixed, count, expect=DONE, force=False):
        self.write_staging(key, iv_fixed, count, force)
        return self.command(LOAD, number, slot, expect)

    def switch(self, number, slot, expect=DONE):
        result = self.command(SWITCH, number, slot, expect)
        return result

    def query(self, number, mask=0xFFFFFFFF, store=0):
        value = self.query_value(number)
        self.command(QUERY, number)
        self.read(REG_RESULT_DATA, value, mask, "read result data, substream %d expect %08x mask %08x" % (number, value, mask),
                  store)

    def switch_in_traffic(self, number, slot, trigger, batch_end, margin=3):
        # tlps queued before the poll returns may take either slot
        sub = self.substreams[number]
        self.wait_tl_count(trigger)
        lo = max(0, sub.ordinal - (self.sequence - trigger) - margin)
        word = self.command_word(SWITCH, number, slot)
        result = DONE
        if slot == sub.active or not sub.slots[slot].valid or sub.pending is not None:
            raise ModelError("switch in traffic would be refused")
        self.write(REG_CMD, word, "command switch substream %d slot %d in traffic, result 0" % (number, slot))
        self.completed += 1
        self.result = result
        self.overrun = 0
        self.poll([DONE])
        self.apply(SWITCH, number, slot, (lo, sub.ordinal))
        sub.maybe_busy[slot] = True
        for record in sub.records:
            if record[4] >= lo:
                self.lines[record[0]] = self.tlp_line(record, self.candidates(sub, record[4]))

    def load_retry(self, number, slot, key, iv_fixed, count, attempts=40):
        # repeated while the slot still has tlps in flight
        self.write_staging(key, iv_fixed, count)
        word = self.command_word(LOAD, number, slot)
        self.emit([(OP_CMD_RETRY << 24) | (1 << REFUSED_BUSY), word, attempts],
                  "load substream %d slot %d, repeated while refused with 2" % (number, slot))
        self.completed += 1
        self.result = DONE
        self.overrun = 0
        self.apply(LOAD, number, slot)

    def setup(self, number, key, iv_fixed, count, slot=1):
        self.load(number, slot, key, iv_fixed, count)
        self.switch(number, slot)

    # resets

    def core_reset(self, cycles=40, sync=0, fragment=False, blocking=True):
        arg = cycles | (sync << 16) | (int(fragment) << 18) | (int(blocking) << 19)
        self.emit([(OP_CORE_RESET << 24) | arg], "rst_n for %d cycles" % cycles)
        self.reset_core_state()
        self.frozen = False

    def core_reset_wait(self):
        self.emit([OP_CORE_RESET_WAIT << 24], "wait for the end of rst_n")

    def ring_reset(self, cycles=4, offset_ps=0):
        self.emit([(OP_RING_RESET << 24) | cycles, offset_ps], "ring_rst_n for %d ring cycles" % cycles)
        self.ring_side_cleared()
        self.wait(40)

    def ring_side_cleared(self):
        self.completed = 0
        self.result = 0
        self.overrun = 0
        self.result_data = 0
        self.staging_known = False

    def ring_reset_frame(self, b0, address, data, next_b0, next_address, expect, mask=0xFFFFFFFF):
        # a frame cut by ring_rst_n after its first byte, then a frame in the first cycle after release
        self.emit([OP_RING_RESET_FRAME << 24, (b0 << 8) | address, data, (next_b0 << 8) | next_address, expect, mask],
                  "frame %02x %02x cut by ring_rst_n, then frame %02x %02x at release" % (b0, address, next_b0, next_address))
        self.ring_side_cleared()

    def command_with_reset(self, kind, op, number, slot, offset, core_cycles=40, ring_cycles=4):
        word = self.command_word(op, number, slot)
        self.emit([(OP_CMD_RESET << 24) | kind, word, offset, (core_cycles << 16) | ring_cycles],
                  "command %x with reset kind %d at offset %d" % (word, kind, offset))

    def switch_beside_tlp(self, number, slot, offset, stream, first, second=None):
        # the first tlp is offered offset clk cycles after the switch command's last byte, so either slot may take it
        sub = self.substreams[number]
        if self.refusal(SWITCH, number, slot) != DONE:
            raise ModelError("switch beside a tlp would be refused")
        word = self.command_word(SWITCH, number, slot)
        self.emit([(OP_CMD_TLP << 24), word, offset], "switch substream %d slot %d, next tlp %d cycles after it" % (
            number, slot, offset))
        lo = sub.ordinal
        self.tlp(stream, *first)
        self.completed += 1
        self.result = DONE
        self.overrun = 0
        self.poll([DONE])
        self.apply(SWITCH, number, slot, (lo, sub.ordinal))
        for record in sub.records:
            if record[4] >= lo:
                self.lines[record[0]] = self.tlp_line(record, self.candidates(sub, record[4]))
        if second is not None:
            self.tlp(stream, *second)

    def tlp_under(self, stream, header, payload, slot, count, key, iv_fixed):
        # a tlp whose slot and count the script knows, outside the switch windows
        beats = list(header) + list(payload)
        sub = self.substreams[3 * stream + tlp_class(header[0])]
        record = (len(self.lines), self.sequence, stream, beats, sub.ordinal)
        sub.ordinal += 1
        sub.records.append(record)
        self.emit(*self.tlp_line(record, [(slot, count, SwitchEvent(slot, count, 0, 0, key, iv_fixed))]))
        self.sequence += 1

    def only_if(self, var, mask, value):
        self.emit([(OP_IF << 24) | var, mask, value], "next op only if var%d & %x == %x" % (var, mask, value))

    def cut_outcome(self, var, slot):
        self.emit([(OP_CUT_OUTCOME << 24) | (slot << 8) | var], "count the cut, slot %d valid in var%d" % (slot, var))

    def cut_summary(self):
        self.emit([OP_CUT_SUMMARY << 24], "print the cut outcomes")

    def imply(self, var_a, mask_a, value_a, var_b, mask_b, value_b):
        self.emit([(OP_IMPLY << 24) | (var_a << 4) | var_b, mask_a, value_a, mask_b, value_b],
                  "if var%d & %x == %x then var%d & %x == %x" % (var_a, mask_a, value_a, var_b, mask_b, value_b))

    def order(self, first, second):
        self.emit([OP_ORDER << 24, first, second], "tlp %d leaves ahead of tlp %d" % (first, second))

    def tlp_slot(self, var, sequence):
        self.emit([(OP_TLP_SLOT << 24) | var, sequence], "var%d = slot of tlp %d" % (var, sequence))

    def slot_change(self, steps):
        # steps are (tlp, old slot): the old slot up to one step, the other slot from the next step on
        self.emit([(OP_SLOT_CHANGE << 24) | len(steps)] + [(sequence << 8) | old for sequence, old in steps],
                  "one change of slot over tlps %s" % " ".join(str(sequence) for sequence, _ in steps))

    def clock(self, period_ps):
        self.emit([(OP_CLOCK << 24) | period_ps], "clk period %d ps" % period_ps if period_ps else "clk period from +period_ns")

    def figure_time(self, number, name):
        self.emit([(OP_FIGURE_TIME << 24) | number], "figure %s" % name)

    def end(self):
        self.emit([OP_END << 24], "end")

    def text(self):
        out = ["// generated by model/ide_model.py --cases, do not edit", "// run %s" % self.name]
        for number, title in enumerate(self.case_names, 1):
            out.append("// case %d: %s" % (number, title))
        for words, comment in self.lines:
            out.append(" ".join("%08x" % w for w in words) + "  // " + comment)
        return "\n".join(out) + "\n"


# traffic helpers

def random_key(rng):
    return bytes(rng.getrandbits(8) for _ in range(32))


def header(rng, fmt, kind, length, hlen=None):
    hlen = hlen or (4 if fmt & 1 else 3)
    dw0 = (fmt << 29) | (kind << 24) | (rng.getrandbits(8) << 12) | (length & 0x3FF)
    return [dw0] + [rng.getrandbits(32) for _ in range(hlen - 1)]


def payload(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def memory_write(rng, count, four=True):
    return header(rng, 0b011 if four else 0b010, 0b00000, count), payload(rng, count)


def memory_read(rng, four=False):
    return header(rng, 0b001 if four else 0b000, 0b00000, rng.randrange(1, 64)), []


def config_write(rng, count=1):
    return header(rng, 0b010, 0b00100, count), payload(rng, count)


def io_write(rng):
    return header(rng, 0b010, 0b00010, 1), payload(rng, 1)


def completion(rng, count):
    return header(rng, 0b010 if count else 0b000, 0b01010, count), payload(rng, count)


def message(rng, count):
    return header(rng, 0b011 if count else 0b001, 0b10000 | rng.randrange(8), count), payload(rng, count)


def random_tlp(rng):
    choice = rng.randrange(8)
    length = rng.choice([0, 1, 2, 3, 5, 7, 9, 13, 17, 22, 31, 40])
    if choice == 0:
        return memory_write(rng, max(1, length), True)
    if choice == 1:
        return memory_write(rng, max(1, length), False)
    if choice == 2:
        return memory_read(rng, rng.random() < 0.5)
    if choice == 3:
        return config_write(rng, 1)
    if choice == 4:
        return io_write(rng)
    if choice == 5:
        return completion(rng, length)
    if choice == 6:
        return message(rng, length)
    return completion(rng, 0)


# runs

def power_up(case):
    case.case("power-up with both resets at their minimum length")
    case.dl_ready(1)
    case.read(REG_ID)
    case.read(REG_STATUS)


def run_workload():
    case = Case("workload", 11)
    rng = case.random
    power_up(case)
    case.case("load stream 0 posted, then 30 back-to-back 512-byte writes with 4-DW headers")
    case.setup(0, random_key(rng), 0x5EC0DE01, 0x100)
    case.dl_ready(1)
    case.emit([OP_MEASURE_START << 24], "measure from the end of the next tlp")
    for _ in range(30):
        case.tlp(0, *memory_write(rng, 128, True))
    case.drain()
    case.emit([(OP_FIGURE_BUSY << 24) | (1 << 8) | 0], "figure tx_busy_pct, at least 99.5")
    case.query(0)
    case.end()
    return case


def run_idle():
    case = Case("idle", 12)
    rng = case.random
    power_up(case)
    case.case("link up with a key loaded and no tlps")
    case.setup(0, random_key(rng), 0x1D1E0000, 0)
    case.dl_ready(1)
    case.wait(200)
    case.figure_time(0, "idle_start_ns")
    case.wait(3000)
    case.figure_time(1, "idle_end_ns")
    case.read(REG_ID)
    case.query(0)
    case.end()
    return case


def run_latency():
    case = Case("latency", 13)
    rng = case.random
    power_up(case)
    case.case("first tlp after an idle period")
    case.setup(0, random_key(rng), 0x1A7E0001, 0x20)
    case.dl_ready(1)
    case.wait(600)
    case.emit([OP_LATENCY_MARK << 24], "measure the next tlp")
    case.tlp(0, *memory_write(rng, 32, True))
    case.drain()
    case.emit([(OP_FIGURE_LATENCY << 24) | 36], "figure first_ciphertext_cycles, at most 36")
    case.case("second tlp after idle, 3-DW header, another stream")
    case.setup(3 * 5, random_key(rng), 0x1A7E0002, 0x7)
    case.wait(600)
    case.tlp(5, *memory_write(rng, 8, False))
    case.drain()
    case.end()
    return case


def run_back3dw():
    case = Case("back3dw", 14)
    rng = case.random
    power_up(case)
    case.case("30 back-to-back 512-byte writes with 3-DW headers")
    case.setup(3 * 2, random_key(rng), 0x3D3D0003, 0xFFFFFFF0)
    case.dl_ready(1)
    case.emit([OP_MEASURE_START << 24], "measure from the end of the next tlp")
    for _ in range(30):
        case.tlp(2, *memory_write(rng, 128, False))
    case.drain()
    case.emit([(OP_FIGURE_BUSY << 24) | (1 << 8) | 1], "figure tx_busy_3dw_pct, at least 99.5")
    case.end()
    return case


def run_mixed():
    case = Case("mixed", 15)
    rng = case.random
    power_up(case)
    streams = [0, 5, 7]
    case.case("keys for streams 0, 5 and 7, all classes")
    base_key = random_key(rng)
    for stream in streams:
        for tclass in range(3):
            number = 3 * stream + tclass
            key = bytearray(base_key)
            key[0:4] = rng.getrandbits(32).to_bytes(4, "big")
            key[28:32] = rng.getrandbits(32).to_bytes(4, "big")
            case.setup(number, bytes(key), rng.getrandbits(32), rng.getrandbits(40))
    case.case("mixed traffic with random back-pressure and gaps, stream 2 has no key")
    case.dl_ready(2, 70)
    case.tl_gaps(20)
    for _ in range(90):
        stream = rng.choice(streams + [2])
        case.tlp(stream, *random_tlp(rng))
    case.drain()
    case.tl_gaps(0)
    case.dl_ready(1)
    for stream in streams + [2]:
        for tclass in range(3):
            case.query(3 * stream + tclass)
    case.end()
    return case


def run_wrap():
    case = Case("wrap", 22)
    rng = case.random
    power_up(case)
    case.setup(0, random_key(rng), 0x3A3A0000, 0x77)
    case.case("counter wrap on stream 6 posted")
    number = 3 * 6
    case.setup(number, random_key(rng), 0xC0FFEE00, MASK64 - 2)
    case.read(REG_COUNTER_HI)
    case.read(REG_COUNTER_LO)
    for index in range(4):
        case.tlp(6, *memory_write(rng, 4 + index, True), expect_discard=index >= 2)
    case.drain()
    case.query(number)
    case.switch(number, 0, REFUSED_INVALID)
    case.case("stream 6 recovers with a new key in slot 0")
    case.load(number, 0, random_key(rng), 0xC0FFEE01, 0)
    case.switch(number, 0)
    case.tlp(6, *memory_write(rng, 3, True))
    case.drain()
    case.query(number)
    case.case("discard count saturates at 255 while stream 0 flows")
    for index in range(260):
        case.tlp(4, *memory_read(rng), expect_discard=True)
        if index % 20 == 0:
            case.tlp(0, *memory_write(rng, 2, False))
    case.drain()
    case.query(3 * 4 + 1)
    case.query(3 * 4 + 1)
    case.end()
    return case


def run_refresh():
    case = Case("refresh", 16)
    rng = case.random
    power_up(case)
    case.dl_ready(1)

    case.case("one slot loaded twice with different keys")
    case.load(0, 1, random_key(rng), 0x70000001, 0x10)
    case.load(0, 1, random_key(rng), 0x70000002, 0x20)
    case.switch(0, 1)
    for _ in range(3):
        case.tlp(0, *memory_write(rng, 6, True))
    case.drain()
    case.load(0, 0, random_key(rng), 0x70000003, 0x30)
    case.load(0, 0, random_key(rng), 0x70000004, 0x40)
    case.switch(0, 0)
    for _ in range(3):
        case.tlp(0, *memory_write(rng, 9, False))
    case.drain()
    case.query(0)

    case.case("refresh with parked non-posted and completion tlps and passing writes")
    for number in (3, 4, 5, 6):
        case.setup(number, random_key(rng), rng.getrandbits(32), rng.getrandbits(20))
    case.tlp(1, *memory_write(rng, 1, True))
    case.tlp(1, *memory_read(rng))
    case.tlp(1, *completion(rng, 0))
    case.tlp(2, *message(rng, 0))
    case.drain()
    for number in (3, 4, 5, 6):
        case.load(number, 0, random_key(rng), rng.getrandbits(32), rng.getrandbits(20))
    case.dl_ready(0)
    case.tlp(1, *config_write(rng, 1))
    case.tlp(1, *completion(rng, 8))
    case.tl_idle()
    case.wait(40)
    case.switch(4, 0)
    case.switch(5, 0)
    case.tlp(1, *config_write(rng, 2))
    case.tlp(1, *completion(rng, 5))
    case.tlp(1, *memory_write(rng, 12, True))
    case.tlp(2, *memory_write(rng, 3, False))
    case.tl_idle()
    case.wait(100)
    case.dl_ready(1)
    case.drain()
    case.query(4)
    case.query(5)

    case.case("two substreams switching at once")
    for number in (1, 2, 9):
        case.setup(number, random_key(rng), rng.getrandbits(32), rng.getrandbits(20))
    case.tlp(0, *memory_read(rng))
    case.tlp(0, *completion(rng, 1))
    case.tlp(3, *memory_write(rng, 1, True))
    case.drain()
    for number in (2, 9):
        case.load(number, 0, random_key(rng), rng.getrandbits(32), rng.getrandbits(20))
    case.dl_ready(0)
    case.tlp(0, *completion(rng, 2))
    case.tlp(3, *memory_write(rng, 2, False))
    case.tl_idle()
    case.wait(40)
    case.switch(2, 0)
    case.switch(9, 0)
    case.tlp(0, *completion(rng, 4))
    case.tlp(3, *memory_write(rng, 6, True))
    case.tlp(0, *completion(rng, 3))
    case.tlp(0, *memory_read(rng))
    case.wait(200)
    case.dl_ready(1)
    case.drain()
    case.query(2)
    case.query(9)

    case.case("three refreshes under sustained writes on stream 4 posted")
    number = 3 * 4
    case.setup(number, random_key(rng), 0x5A5A0001, 0x1000)
    case.tlp(4, *memory_write(rng, 8, True))
    case.drain()
    key = random_key(rng)
    case.load(number, 0, key, 0x5A5A0002, 0x2000)
    case.emit([OP_MEASURE_START << 24], "count the sustained window")
    slot = 0
    batch = 0
    for refresh in range(3):
        for _ in range(48):
            case.tlp(4, *memory_write(rng, 8, True))
        batch += 48
        if refresh > 0:
            key = bytearray(key)
            key[refresh] ^= 0xA5
            key = bytes(key)
            case.load_retry(number, slot, key, 0x5A5A0002 + refresh, 0x3000 * refresh)
        case.switch_in_traffic(number, slot, case.sequence - 14, batch)
        slot ^= 1
    for _ in range(12):
        case.tlp(4, *memory_write(rng, 8, True))
    case.drain()
    case.query(number)

    case.case("a posted write and a completion pass parked non-posted tlps of other substreams in both queues")
    parked_numbers = (3 * 5 + 1, 3 * 6 + 1)
    for number in parked_numbers + (3 * 7, 3 * 7 + 2):
        case.setup(number, random_key(rng), rng.getrandbits(32), rng.getrandbits(20))
    case.tlp(5, *memory_read(rng))
    case.tlp(6, *memory_read(rng))
    case.tlp(7, *memory_write(rng, 2, True))
    case.tlp(7, *completion(rng, 1))
    case.drain()
    for number in parked_numbers:
        case.load(number, 0, random_key(rng), rng.getrandbits(32), rng.getrandbits(20))
    case.dl_ready(0)
    case.tlp(5, *memory_read(rng))
    case.tlp(6, *memory_read(rng))
    case.tl_idle()
    case.wait(40)
    # the second parked tlp follows no parked tlp of its own substream, so it takes the other queue
    parked = []
    for number in parked_numbers:
        case.switch(number, 0)
        parked.append(case.sequence)
        case.tlp(number // 3, *config_write(rng, 1))
        case.tl_idle()
        case.wait(40)
    passing = [case.sequence, case.sequence + 1]
    case.tlp(7, *memory_write(rng, 4, True))
    case.tlp(7, *completion(rng, 3))
    case.tl_idle()
    case.wait(100)
    case.dl_ready(1)
    case.drain()
    for first in passing:
        for second in parked:
            case.order(first, second)
    for number in parked_numbers:
        case.query(number)

    # the lookup moves one cycle per step across the cycle in which the core takes the switch
    case.case("a tlp lookup meets the switch of its substream, swept cycle by cycle")
    number = 3 * 2 + 2
    key = random_key(rng)
    case.setup(number, key, 0x5A5A0010, 0x100)
    case.tlp(2, *completion(rng, 2))
    case.drain()
    steps = []
    for offset in range(4, 24):
        old = case.substreams[number].active
        case.load(number, 1 - old, key, 0x5A5A0010, 0x100 * (offset + 2))
        steps.append((case.sequence, old))
        case.switch_beside_tlp(number, 1 - old, offset, 2, completion(rng, 4))
        case.drain()
        case.query(number, 0xFFFFFFFC, 2)
        case.tlp_slot(1, steps[-1][0])
        case.imply(1, 1, old, 2, 3, 2 | old)
        case.imply(1, 1, 1 - old, 2, 3, 1 - old)
        case.tlp(2, *completion(rng, 3))
        case.drain()
    case.slot_change(steps)
    case.query(number)
    case.end()
    return case


def run_regerr():
    case = Case("regerr", 17)
    rng = case.random
    power_up(case)
    case.dl_ready(1)

    case.case("register map")
    case.read(REG_ID)
    case.write(REG_ID, 0x12345678)
    case.read(REG_ID)
    case.write(REG_STATUS, 0xFFFFFFFF)
    case.write(REG_RESULT_DATA, 0xFFFFFFFF)
    case.read(REG_STATUS)
    case.read(REG_RESULT_DATA)
    for address in range(REG_KEY, REG_KEY + 8):
        case.write(address, rng.getrandbits(32))
        case.read(address, 0)
    for address in (REG_IV_FIXED, REG_COUNTER_HI, REG_COUNTER_LO):
        case.write(address, rng.getrandbits(32))
        case.read(address)
    for address in (0x04, 0x07, 0x13, 0x20, 0x7F, 0xFF):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.read(REG_STATUS)

    case.case("frames for other nodes pass with the hop reduced")
    case.ring(0x41, REG_IV_FIXED, 0xDEADBEEF, comment="write with hop 1")
    case.ring(0x7F, REG_COUNTER_HI, 0x0BADF00D, comment="write with hop 63")
    case.ring(0x01, REG_ID, 0x01020304, comment="read with hop 1")
    case.ring(0x80, REG_IV_FIXED, 0xCAFEF00D, comment="response")
    case.ring(0x95, REG_ID, 0x11223344, comment="response with a nonzero hop field")
    case.ring(0xC0, REG_IV_FIXED, 0x55AA55AA, comment="reserved op")
    case.ring(0xE3, REG_CMD, 0x00010001, comment="reserved op with hop 35")
    case.read(REG_IV_FIXED)
    case.read(REG_COUNTER_HI)
    case.read(REG_STATUS)

    case.case("bad commands")
    case.command(0, 0, 0, BAD_COMMAND)
    case.command(LOAD, 24, 1, BAD_COMMAND)
    case.command(SWITCH, 30, 0, BAD_COMMAND)
    case.command(QUERY, 31, 0, BAD_COMMAND)
    case.command(0, 5, 1, BAD_COMMAND)

    case.case("refusals on stream 1 posted")
    number = 3
    key_a = random_key(rng)
    case.load(number, 0, key_a, 0x11110000, 5, expect=REFUSED_ACTIVE)
    case.switch(number, 1, REFUSED_INVALID)
    case.load(number, 1, key_a, 0x11110000, 5)
    case.query(number)
    case.switch(number, 1)
    case.query(number)
    case.switch(number, 1, REFUSED_PENDING)
    case.load(number, 1, key_a, 0x11110000, 5, expect=REFUSED_PENDING)
    case.tlp(1, *memory_write(rng, 4, True))
    case.drain()
    case.switch(number, 1, REFUSED_ACTIVE)
    case.load(number, 1, key_a, 0x11110000, 5, expect=REFUSED_ACTIVE)

    case.case("refusals while tlps are in flight and parked")
    case.load(number, 0, random_key(rng), 0x22220000, 0x99)
    case.dl_ready(0)
    case.tlp(1, *memory_write(rng, 3, False))
    case.tl_idle()
    case.wait(40)
    case.switch(number, 0)
    case.tlp(1, *memory_write(rng, 5, True))
    case.tl_idle()
    case.wait(40)
    case.load(number, 1, key_a, 0x33330000, 0, expect=REFUSED_BUSY)
    case.switch(number, 1, REFUSED_BUSY)
    case.query(number)
    case.dl_ready(1)
    case.drain()
    case.load(number, 1, key_a, 0x33330000, 0)

    case.case("load then switch written without polling")
    other = 3 * 3 + 2
    key_b = random_key(rng)
    case.write_staging(key_b, 0x44440000, 0x444)
    case.write(REG_CMD, case.command_word(LOAD, other, 1), "command load substream %d slot 1" % other)
    case.ring(0x40, REG_CMD, case.command_word(SWITCH, other, 1), comment="switch while busy, ignored")
    case.read(REG_STATUS, 0x10000, 0x10000, "overrun is set")
    case.completed += 1
    case.result = DONE
    case.overrun = 1
    case.poll([DONE])
    case.apply(LOAD, other, 1)
    case.query(other)
    case.read(REG_STATUS)
    case.switch(other, 1)
    case.tlp(3, *completion(rng, 6))
    case.drain()
    case.case("key and iv writes while a load is busy are ignored")
    case.write(REG_CMD, case.command_word(LOAD, other, 0), "command load substream %d slot 0" % other)
    case.ring(0x40, REG_KEY, 0x0BAD0BAD, comment="key write while busy, ignored")
    case.completed += 1
    case.result = DONE
    case.overrun = 1
    case.poll([DONE])
    case.apply(LOAD, other, 0)
    case.write(REG_CMD, case.command_word(LOAD, other, 0), "command load substream %d slot 0 again" % other)
    case.ring(0x40, REG_IV_FIXED, 0x0BAD0BAD, comment="iv write while busy, ignored")
    case.completed += 1
    case.result = DONE
    case.overrun = 1
    case.poll([DONE])
    case.apply(LOAD, other, 0)
    case.read(REG_IV_FIXED)
    case.read(REG_KEY, 0)
    case.case("staging kept after a command and after ignored writes")
    case.write_staging(key_b, 0x44440000, 0x500)
    case.write(REG_CMD, case.command_word(LOAD, other, 0), "command load substream %d slot 0" % other)
    case.read(REG_STATUS, 0x1, 0x1, "busy right after the command")
    case.completed += 1
    case.result = DONE
    case.overrun = 0
    case.poll([DONE])
    case.apply(LOAD, other, 0)
    case.switch(other, 0)
    case.tlp(3, *completion(rng, 7))
    case.drain()
    case.query(other)

    case.case("completed-command count through its wrap at 256")
    filler = 0
    while case.completed % 256 != 253:
        if filler % 2:
            case.command(QUERY, filler % SUBSTREAMS)
        else:
            case.command(0, filler % SUBSTREAMS, 0, BAD_COMMAND)
        filler += 1
    case.switch(other, 0, REFUSED_ACTIVE)
    case.query(other)
    case.read(REG_STATUS, comment="read status, 255 commands completed")
    case.load(other, 1, random_key(rng), 0x55550000, 0x600)
    case.read(REG_STATUS, comment="read status, the count has wrapped to 0")
    case.command(LOAD, 25, 0, BAD_COMMAND)
    case.switch(other, 1)
    case.tlp(3, *completion(rng, 2))
    case.drain()
    case.query(other)
    case.end()
    return case


def ring_reset_cases(case):
    rng = case.random
    case.case("ring_rst_n alone in mid-traffic")
    case.setup(0, random_key(rng), 0x12340000, 0x10)
    case.setup(3, random_key(rng), 0x12340001, 0x20)
    case.dl_ready(2, 75)
    for _ in range(16):
        case.tlp(rng.choice([0, 1]), *memory_write(rng, rng.randrange(1, 20), True))
    case.wait_tl_count(4)
    case.ring_reset(4, 3300)
    case.read(REG_STATUS)
    case.read(REG_RESULT_DATA)
    case.read(REG_IV_FIXED, 0x12340001)
    case.read(REG_COUNTER_LO, 0x20)
    case.drain()
    case.dl_ready(1)
    case.query(0)
    case.query(3)

    case.case("frame in the first cycle of ring_rst_n, frame in the first cycle after")
    case.ring_reset_frame(0x40, REG_IV_FIXED, 0x99999999, 0x00, REG_ID, ID_VALUE)
    case.read(REG_IV_FIXED, 0x12340001)
    case.read(REG_STATUS)



def move_clk_half_period(case):
    # set at a clk edge, the longer period lasts for exactly two half periods
    case.wait(1)
    case.clock(1500)
    case.wait(1)
    case.clock(0)


def load_cut_cases(case, offsets):
    rng = case.random
    stream = 6
    number = 3 * stream
    iv_fixed = 0x5EC0DE00
    # the keys differ in their first word only, so that a reload writes few staging registers
    key_active = random_key(rng)
    key_old = bytes(4) + key_active[4:]
    key_new = bytes([0xFF] * 4) + key_active[4:]
    count_old = 0x2000
    count_new = 0x3000

    # slot 1 active, slot 0 valid with the old key
    case.core_reset(40)
    sub = case.substreams[number]
    case.setup(number, key_active, iv_fixed, 0x1000)
    case.tlp(stream, *memory_write(rng, 3, True))
    case.drain()
    count_active = sub.slots[1].count
    case.load(number, 0, key_old, iv_fixed, count_old)

    for offset in offsets:
        case.write_staging(key_new, iv_fixed, count_new)
        case.command_with_reset(0, LOAD, number, 0, offset)
        case.ring_side_cleared()
        case.wait(96)

        # slot 0 either invalid or loaded with the new key
        sub.slots[0].valid = True
        value = case.query_value(number)
        case.command(QUERY, number)
        case.read(REG_RESULT_DATA, value, 0xFFFFFFFB, "result data, slot 0 valid bit free", store=1)
        case.write(REG_CMD, case.command_word(SWITCH, number, 0), "switch to slot 0, 0 or 4")
        case.completed += 1
        case.overrun = 0
        case.poll([DONE, REFUSED_INVALID], store=2)
        case.imply(1, 0x4, 0x4, 2, 0xF0, DONE << 4)
        case.imply(1, 0x4, 0x0, 2, 0xF0, REFUSED_INVALID << 4)
        case.emit([(OP_SET_COUNT << 24) | (2 * number), count_new >> 32, count_new & 0xFFFFFFFF],
                  "count of substream %d slot 0 is %x" % (number, count_new))
        case.only_if(2, 0xF0, DONE << 4)
        case.tlp_under(stream, *memory_write(rng, 4, True), 0, count_new, key_new, iv_fixed)
        case.drain()
        case.cut_outcome(1, 0)

        # back to slot 1, which is active already if the switch was refused
        case.write(REG_CMD, case.command_word(SWITCH, number, 1), "switch to slot 1, 0 or 1")
        case.completed += 1
        case.overrun = 0
        case.poll([DONE, REFUSED_ACTIVE], store=2)
        case.imply(1, 0x4, 0x4, 2, 0xF0, DONE << 4)
        case.imply(1, 0x4, 0x0, 2, 0xF0, REFUSED_ACTIVE << 4)
        case.tlp_under(stream, *memory_write(rng, 2, True), 1, count_active, key_active, iv_fixed)
        count_active += 1
        case.drain()
        sub.active = 1
        sub.pending = None
        case.load(number, 0, key_old, iv_fixed, count_old)
    case.cut_summary()


def run_resets():
    case = Case("resets", 18)
    rng = case.random
    power_up(case)
    keys = {number: random_key(rng) for number in (0, 4, 8)}

    def setup_all():
        for number in (0, 4, 8):
            case.setup(number, keys[number], 0xAB000000 | number, rng.getrandbits(24))

    def traffic(stream, length):
        if stream == 0:
            return memory_write(rng, length, True)
        if stream == 1:
            return config_write(rng, 1) if length % 2 else memory_read(rng)
        return completion(rng, length)

    case.case("rst_n in mid-traffic with a beat offered in its first cycle, new tlp in the first cycle after")
    setup_all()
    case.dl_ready(2, 30)
    for _ in range(12):
        stream = rng.choice([0, 1, 2])
        case.tlp(stream, *traffic(stream, rng.randrange(4, 30)))
    case.wait_tl_count(case.sequence - 6)
    case.core_reset(40, sync=2, blocking=False)
    case.tlp(0, *memory_write(rng, 5, True), expect_discard=True)
    case.core_reset_wait()
    case.read(REG_STATUS, mask=0xFFFF)
    case.dl_ready(1)
    case.tl_idle()
    case.wait(60)
    case.query(0)
    case.query(4)

    case.case("rst_n with a mid-tlp beat held, the rest offered after release")
    setup_all()
    case.dl_ready(2, 40)
    for _ in range(8):
        stream = rng.choice([0, 1, 2])
        case.tlp(stream, *traffic(stream, rng.randrange(20, 40)))
    case.wait_tl_count(case.sequence - 4)
    case.core_reset(40, sync=2, fragment=True)
    case.dl_ready(1)
    case.tl_idle()
    case.wait(60)
    case.query(0)
    case.case("first tlp after rst_n, and a substream without a key beside it")
    case.setup(0, keys[0], 0xAB000100, 0x77)
    for index in range(6):
        case.tlp(0, *memory_write(rng, 7, False))
        case.tlp(1, *memory_write(rng, 3, True), expect_discard=True)
    case.drain()
    case.query(3)
    case.query(0)

    case.case("rst_n while idle, first tlp after release")
    case.wait(100)
    case.core_reset(40)
    case.wait(60)
    case.setup(4, keys[4], 0xAB000200, 0x5)
    case.tlp(1, *memory_read(rng, True))
    case.tlp(1, *config_write(rng, 1))
    case.drain()

    case.case("rst_n just after a completed load")
    case.load(4, 0, keys[0], 0xAB000300, 0x66)
    case.core_reset(40)
    case.wait(60)
    case.query(4)

    case.case("register access during a long rst_n")
    case.core_reset(400, blocking=False)
    case.wait(40)
    case.read(REG_STATUS, CORE_IN_RESET, CORE_IN_RESET)
    case.write(REG_IV_FIXED, 0x0DD0BEEF)
    case.write(REG_CMD, case.command_word(QUERY, 0, 0), "query during rst_n, dropped")
    case.completed += 1
    case.result = DROPPED
    case.poll([DROPPED], mask=0x0001FF0F)
    case.core_reset_wait()
    case.wait(80)
    case.read(REG_STATUS, mask=CORE_IN_RESET)
    case.read(REG_IV_FIXED)
    case.setup(8, keys[8], 0x0DD0BEEF, 0x10, slot=1)
    case.tlp(2, *completion(rng, 11))
    case.drain()
    ring_reset_cases(case)

    # cuts in ps after the ring_clk edge that takes the last byte of the write. ring_clk edges fall 0.2 ns
    # before a clk edge, and 0.3 ns after one while clk is moved by half a period
    fine = [100 + 500 * step for step in range(40)]
    load_end = [40600 + 1250 * step for step in range(16)]
    coarse = [20350 + 2500 * step for step in range(8)] + load_end + [64100 + 10000 * step for step in range(10)]
    case.case("ring_rst_n at its minimum length across a reload of a valid inactive slot")
    load_cut_cases(case, fine + coarse)
    case.case("the same with clk moved by half a period")
    move_clk_half_period(case)
    fine = sorted([350 + 750 * step for step in range(27)] + [8100, 15850])
    load_cut_cases(case, fine + [22600 + 9500 * step for step in range(6)])
    move_clk_half_period(case)
    case.end()
    return case


def dropped_command_cases(case):
    rng = case.random
    case.case("ring_rst_n just after a completed switch")
    case.load(0, 0, random_key(rng), 0x12340002, 0x30, force=True)
    case.switch(0, 0)
    case.ring_reset(4, 500)
    case.wait(100)
    for _ in range(3):
        case.tlp(0, *memory_write(rng, 5, True))
    case.drain()
    case.query(0)
    case.read(REG_STATUS)

    case.case("ring_rst_n during a load leaves the slot invalid")
    case.write_staging(random_key(rng), 0x12340003, 0x40, force=True)
    case.command_with_reset(2, LOAD, 3, 0, 40000, ring_cycles=4)
    case.ring_side_cleared()
    case.substreams[3].slots[0].valid = False
    case.wait(200)
    case.read(REG_STATUS)
    case.query(3)
    case.switch(3, 0, REFUSED_INVALID)
    case.tlp(1, *memory_write(rng, 4, False))
    case.drain()
    case.load(3, 0, random_key(rng), 0x12340004, 0x50, force=True)
    case.switch(3, 0)
    case.tlp(1, *memory_write(rng, 4, False))
    case.drain()
    case.query(3)


def run_crossing():
    case = Case("crossing", 20)
    rng = case.random
    power_up(case)
    number = 0
    key = random_key(rng)

    case.case("rst_n in each clk cycle of a load's crossing")
    case.write_staging(key, 0xC0550000, 0x1000)
    for offset in list(range(0, 48)) + list(range(96, 176, 2)):
        case.command_with_reset(1, LOAD, number, 1, offset)
        case.reset_core_state()
        case.completed += 1
        case.overrun = 0
        case.wait(60)
        case.poll([DONE, DROPPED])
        case.query(number)

    case.case("rst_n in each clk cycle of a switch's crossing")
    for offset in range(0, 48):
        case.load(number, 1, key, 0xC0550000, 0x1000)
        case.command_with_reset(1, SWITCH, number, 1, offset)
        case.reset_core_state()
        case.completed += 1
        case.overrun = 0
        case.wait(60)
        case.poll([DONE, DROPPED])
        case.query(number)

    case.case("ring_rst_n in each clk cycle of a switch's crossing")
    case.load(number, 1, key, 0xC0550001, 0x2000)
    case.switch(number, 1)
    case.tlp(0, *memory_write(rng, 2, False))
    case.load(number, 0, key, 0xC0550002, 0x3000)
    case.drain()
    slot = 0
    for offset in range(0, 48):
        case.command_with_reset(2, SWITCH, number, slot, offset * 1000)
        case.ring_side_cleared()
        case.wait(40)
        value = case.query_value(number)
        case.command(QUERY, number)
        case.read(REG_RESULT_DATA, value, 0xFFFFFFFD, "result data, pending bit free", store=1)
        case.write(REG_CMD, case.command_word(SWITCH, number, slot), "switch again, 0 or 3")
        case.completed += 1
        case.overrun = 0
        case.poll([DONE, REFUSED_PENDING], store=2)
        case.imply(1, 0x2, 0x2, 2, 0xF0, REFUSED_PENDING << 4)
        case.imply(1, 0x2, 0x0, 2, 0xF0, DONE << 4)
        case.apply(SWITCH, number, slot)
        case.tlp(0, *memory_write(rng, 1, False))
        case.drain()
        slot ^= 1

    case.case("both resets together in the cycles of a load's crossing")
    case.write_staging(key, 0xC0550100, 0x4000, force=True)
    for offset in range(0, 24):
        case.command_with_reset(3, LOAD, number, 1, offset * 5)
        case.reset_core_state()
        case.ring_side_cleared()
        case.wait(80)
        case.read(REG_STATUS)
        case.query(number)

    case.case("tlps after the sweeps carry fresh counts")
    case.load(number, 1, key, 0xC0550200, 0x5000, force=True)
    case.switch(number, 1)
    for _ in range(4):
        case.tlp(0, *memory_write(rng, 6, True))
    case.drain()
    case.query(number)
    case.setup(3, random_key(rng), 0x12340001, 0x20)
    case.tlp(1, *memory_write(rng, 2, True))
    case.drain()
    dropped_command_cases(case)

    # at 3.25 ns the core takes each command in the second ring_clk cycle after the write,
    # and no clk edge meets a ring_clk edge
    case.case("commands with clk at 3.25 ns")
    case.clock(3250)
    number = 3 * 2
    case.load(number, 1, random_key(rng), 0x5C0C0001, 0x60, force=True)
    case.query(number)
    case.switch(number, 1)
    case.query(number)
    case.tlp(2, *memory_write(rng, 3, True))
    case.drain()
    case.load(number, 0, random_key(rng), 0x5C0C0002, 0x70)
    case.command(0, number, 0, BAD_COMMAND)
    case.switch(number, 0)
    case.tlp(2, *memory_write(rng, 2, False))
    case.drain()
    case.query(number)
    case.clock(0)
    case.end()
    return case


def run_murphi():
    case = Case("murphi", 21)
    rng = case.random
    power_up(case)

    # with settle the switch to slot 0 takes effect on a tlp, otherwise it stays pending until the next one
    def active_on_slot_0(number, stream, count, settle):
        case.setup(number, random_key(rng), rng.getrandbits(32), rng.getrandbits(16))
        case.tlp(stream, *memory_write(rng, 1, False))
        case.drain()
        case.load(number, 0, random_key(rng), rng.getrandbits(32), count)
        case.switch(number, 0)
        if settle:
            case.tlp(stream, *memory_write(rng, 1, False))
            case.drain()

    case.case("holdoff_release_whole_head")
    case.setup(0, random_key(rng), 0x0B0B0001, 0x10)
    case.tlp(0, *memory_write(rng, 1, False))
    case.drain()
    case.load(0, 0, random_key(rng), 0x0B0B0002, 0x20)
    case.tlp(0, *memory_write(rng, 128, True))
    case.wait(10)
    case.switch(0, 0)
    case.tl_gaps(50)
    case.tlp(0, *memory_write(rng, 128, True))
    case.drain()
    case.tl_gaps(0)
    case.query(0)

    case.case("release_meets_passing_issue, swept over the cycle of the passing write")
    case.setup(2, random_key(rng), 0x0B0B0003, 0x30)
    case.tlp(0, *completion(rng, 1))
    case.drain()
    case.load(2, 0, random_key(rng), 0x0B0B0004, 0x40)
    slot = 0
    for offset in range(16):
        case.dl_ready(0)
        case.tlp(0, *memory_write(rng, 8, False))
        case.tlp(0, *completion(rng, 6))
        case.tl_idle()
        case.wait(20)
        case.switch(2, slot)
        case.tlp(0, *completion(rng, 9))
        case.tl_idle()
        case.wait(20)
        case.dl_ready(1)
        case.wait(offset)
        case.tlp(0, *memory_write(rng, 12, True))
        case.drain()
        slot ^= 1

    case.case("switch_between_lookup_and_issue, swept over the cycle of the first write")
    key = random_key(rng)
    slot = 1
    for offset in range(24):
        case.load(0, slot, key, 0x0B0B0005, 0x100 * offset)
        case.switch_beside_tlp(0, slot, offset, 0, memory_write(rng, 4, True), memory_write(rng, 3, True))
        case.drain()
        slot ^= 1

    case.case("load_refused_while_pending_switch")
    number = 3 * 3
    active_on_slot_0(number, 3, 0x60, True)
    case.load(number, 1, random_key(rng), 0x0B0B0006, 0x70)
    case.switch(number, 1)
    case.load(number, 1, random_key(rng), 0x0B0B0007, 0x80, expect=REFUSED_PENDING)
    case.tlp(3, *memory_write(rng, 5, True))
    case.drain()
    case.query(number)

    case.case("ring_reset_drops_load")
    number = 3 * 4
    active_on_slot_0(number, 4, 0x90, True)
    case.write_staging(random_key(rng), 0x0B0B0008, 0xA0)
    case.command_with_reset(2, LOAD, number, 1, 40000)
    case.ring_side_cleared()
    case.substreams[number].slots[1].valid = False
    case.wait(100)
    case.read(REG_STATUS)
    case.switch(number, 1, REFUSED_INVALID)
    for _ in range(3):
        case.tlp(4, *memory_write(rng, 2, False))
    case.drain()
    case.query(number)

    case.case("counter_exhaustion")
    number = 3 * 5
    active_on_slot_0(number, 5, MASK64 - 1, False)
    for index in range(3):
        case.tlp(5, *memory_write(rng, 3, True), expect_discard=index > 0)
    case.drain()
    case.query(number)
    case.load(number, 0, random_key(rng), 0x0B0B0009, 0, expect=REFUSED_ACTIVE)
    case.load(number, 1, random_key(rng), 0x0B0B000A, 0xB0)
    case.switch(number, 1)
    case.tlp(5, *memory_write(rng, 3, True))
    case.drain()
    case.load(number, 0, random_key(rng), 0x0B0B000B, 0xC0)
    case.query(number)

    case.case("full hold-off queue with a non-posted tlp behind it")
    case.setup(7, random_key(rng), 0x0B0B000C, 0xD0)
    case.tlp(2, *memory_read(rng))
    case.drain()
    case.load(0, 1 - case.substreams[0].active, random_key(rng), 0x0B0B000D, 0xE0)
    case.dl_ready(0)
    case.tlp(0, *memory_write(rng, 2, False))
    case.tl_idle()
    case.wait(40)
    case.switch(0, 1 - case.substreams[0].active)
    for _ in range(5):
        case.tlp(0, *memory_write(rng, 128, True))
        case.tlp(2, *config_write(rng, 1))
    case.wait(800)
    case.dl_ready(2, 50)
    case.drain()
    case.dl_ready(1)
    case.query(0)
    case.query(7)

    case.case("back_to_back_minimum_tlps")
    number = 3 * 6
    active_on_slot_0(number, 6, 0, False)
    for _ in range(8):
        case.tlp(6, header(rng, 0b010, 0b00000, 0), [])
    case.drain()
    case.wait(100)
    case.tlp(6, header(rng, 0b010, 0b00000, 0), [])
    case.drain()

    case.case("counter_write_meets_lookup")
    case.setup(3 * 7, random_key(rng), 0x0B0B000E, 0)
    case.write_staging(random_key(rng), 0x0B0B000F, 0x123456789)
    for _ in range(80):
        case.tlp(7, header(rng, 0b010, 0b00000, 0), [])
    case.wait_tl_count(case.sequence - 76)
    case.command(LOAD, 3 * 7 + 1, 1)
    case.drain()
    case.switch(3 * 7 + 1, 1)
    case.tlp(7, *memory_read(rng))
    case.drain()
    case.query(3 * 7 + 1)
    case.end()
    return case


def run_counts():
    case = Case("counts", 23)
    rng = case.random
    power_up(case)

    def traffic(number, length):
        stream, tclass = divmod(number, 3)
        if tclass == 0:
            return stream, memory_write(rng, length, length % 2 == 0)
        if tclass == 1:
            return stream, config_write(rng, 1) if length % 2 else memory_read(rng)
        return stream, completion(rng, length)

    def send(number, length):
        stream, tlp = traffic(number, length)
        case.tlp(stream, *tlp)

    # the tlp sent with dl_ready low stays in flight under the old slot, so the two after the switch park
    def switch_with_parked(number, slot):
        case.dl_ready(0)
        send(number, rng.randrange(1, 5))
        case.tl_idle()
        case.wait(40)
        case.switch(number, slot)
        send(number, rng.randrange(1, 5))
        send(number, rng.randrange(1, 5))
        case.tl_idle()
        case.wait(40)
        case.dl_ready(1)
        case.drain()

    def load(number, slot):
        case.load(number, slot, random_key(rng), rng.getrandbits(32), rng.getrandbits(24))

    for number in range(SUBSTREAMS):
        case.case("in-flight and parked counts of substream %d, both slots" % number)
        load(number, 1)
        case.switch(number, 1)
        send(number, 2)
        case.drain()
        load(number, 0)
        switch_with_parked(number, 0)
        load(number, 1)
        switch_with_parked(number, 1)
        load(number, 0)
        case.switch(number, 0)
        send(number, 3)
        case.drain()
        load(number, 1)

    case.case("every count is still zero after the traffic of all substreams")
    for number in range(SUBSTREAMS):
        case.switch(number, 1)
        send(number, 1)
        case.drain()
        load(number, 0)
        case.query(number)
    case.end()
    return case


RUNS = [run_workload, run_idle, run_latency, run_back3dw, run_mixed, run_wrap, run_refresh,
        run_regerr, run_resets, run_crossing, run_murphi, run_counts]


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    for build in RUNS:
        case = build()
        path = os.path.join(directory, case.name + ".hex")
        with open(path, "w") as handle:
            handle.write(case.text())
        print("%s: %d ops, %d tlps" % (path, len(case.lines), case.sequence))


# self-check

FIPS197_C3 = ("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f",
              "00112233445566778899aabbccddeeff", "8ea2b7ca516745bfeafc49904b496089")

# McGrew and Viega, The Galois/Counter Mode of Operation, test case 14
GCM_CASE_14 = ("00" * 32, "00" * 12, "", "00" * 16,
               "cea7403d4d606b6e074ec5d3baf39d18", "d0d1c8a799996bf0265b98b5d48ab919")
GCM_CASE_14_H = "dc95c078a2408989ad48a21492842087"

# same paper, test case 16
GCM_CASE_16 = ("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308",
               "cafebabefacedbaddecaf888",
               "feedfacedeadbeeffeedfacedeadbeefabaddad2",
               "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
               "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39",
               "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
               "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662",
               "76fc6ece0f4e1768cddf8853bb2d551b")


def self_check():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %s, expected %s" % (name, got, want))

    key, plain, cipher = (bytes.fromhex(x) for x in FIPS197_C3)
    expect("FIPS-197 C.3", encrypt_block(expand_key(key), plain).hex(), cipher.hex())

    for label, vector in (("GCM test case 14", GCM_CASE_14), ("GCM test case 16", GCM_CASE_16)):
        key, iv, aad, plain, cipher, tag = (bytes.fromhex(x) for x in vector)
        got_cipher, got_tag = gcm_encrypt(key, iv, aad, plain)
        expect(label + " ciphertext", got_cipher.hex(), cipher.hex())
        expect(label + " tag", got_tag.hex(), tag.hex())
    expect("GCM test case 14 H", encrypt_block(expand_key(bytes(32)), bytes(16)).hex(), GCM_CASE_14_H)

    try:
        from cryptography.hazmat.primitives.ciphers.aead import AESGCM
    except ImportError:
        failures.append("python package cryptography is not installed, the second AES-GCM is missing")
        AESGCM = None
    if AESGCM is not None:
        rng = random.Random(2024)
        for trial in range(300):
            key = random_key(rng)
            iv = bytes(rng.getrandbits(8) for _ in range(12))
            aad = bytes(rng.getrandbits(8) for _ in range(rng.choice([12, 16, 0, 5, 33])))
            plain = bytes(rng.getrandbits(8) for _ in range(rng.randrange(0, 600)))
            got_cipher, got_tag = gcm_encrypt(key, iv, aad, plain)
            reference = AESGCM(key).encrypt(iv, plain, aad)
            if got_cipher + got_tag != reference:
                failures.append("AES-GCM trial %d differs from cryptography" % trial)
                break
        for trial in range(200):
            stream = rng.randrange(8)
            slot = rng.randrange(2)
            hdr, data = random_tlp(rng)
            beats = hdr + data
            iv_fixed = rng.getrandbits(32)
            count = rng.choice([0, 1, MASK64 - 1, rng.getrandbits(64)])
            out = ide_tlp(key, iv_fixed, count, stream, slot, beats)
            iv = iv_fixed.to_bytes(4, "big") + count.to_bytes(8, "big")
            reference = AESGCM(key).encrypt(iv, words_to_bytes(data), words_to_bytes(hdr))
            tclass = tlp_class(hdr[0])
            want = [prefix_word(stream, tclass, slot)] + hdr + bytes_to_words(reference[:len(data) * 4]) \
                + bytes_to_words(reference[len(data) * 4:len(data) * 4 + 12])
            if out != want:
                failures.append("ide tlp trial %d differs from cryptography" % trial)
                break

    expect("class MWr 4DW", tlp_class(0x60000000), 0)
    expect("class MWr 3DW", tlp_class(0x40000000), 0)
    expect("class MRd", tlp_class(0x20000000), 1)
    expect("class Msg", tlp_class(0x34000000), 0)
    expect("class MsgD", tlp_class(0x74000000), 0)
    expect("class CfgWr0", tlp_class(0x44000000), 1)
    expect("class Cpl", tlp_class(0x0A000000), 2)
    expect("class CplD", tlp_class(0x4A000000), 2)
    expect("class CplLk", tlp_class(0x0B000000), 1)
    expect("prefix", prefix_word(7, 2, 1), 0x93C20700)
    expect("posted passes completion", may_pass((0, 0), (2, 2)), True)
    expect("nothing passes posted", may_pass((1, 1), (0, 0)), False)
    expect("completion passes other non-posted", may_pass((5, 2), (1, 1)), True)
    expect("order within substream", may_pass((4, 1), (4, 1)), False)

    case = Case("check")
    case.setup(0, bytes(32), 0, MASK64 - 1)
    expect("last count sent", case.tlp(0, [0x60000001, 0, 0, 0], [0]), False)
    expect("wrap discards", case.tlp(0, [0x60000001, 0, 0, 0], [0]), True)
    expect("wrap leaves slot invalid", case.substreams[0].slots[1].valid, False)
    try:
        for build in RUNS:
            build()
    except ModelError as error:
        failures.append("case generation: %s" % error)

    for line in failures:
        print("FAIL " + line)
    print("model check %s" % ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--cases", metavar="DIRECTORY")
    options = parser.parse_args()
    if not options.check and not options.cases:
        parser.error("give --check or --cases")
    ok = True
    if options.check:
        ok = self_check()
    if options.cases and ok:
        write_cases(options.cases)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
