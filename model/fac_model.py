"""Reference model of the fail address compactor slice."""

import os
import re

WINDOW = 65536
BEATS = 1024
SPLIT = 16384
STEP_ADDRESSES = 128


# Take the extractor count from the top level's parameter, so the model's
# sweep timing follows the RTL.
def _rtl_extractors():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "fac_slice.sv")
    with open(path) as source:
        match = re.search(r"parameter\s+int\s+RUN_EXTRACTORS\s*=\s*(\d+)", source.read())
    if not match:
        raise RuntimeError(f"no RUN_EXTRACTORS parameter in {path}")
    return int(match.group(1))


RUN_EXTRACTORS = _rtl_extractors()

# lane word types
FAIL = 0
CONFIG = 1
COMMAND = 2
RESERVED = 3

# opcodes
CLEAR = 1
LOAD = 2
SWEEP = 3
STATUS = 4

# control states
IDLE = 0
INSERT = 1

# register indices
SITE_ID = 0
LIVE_CTRL = 1

# record classes
CLEAN = 0
NEW = 1
RECURRING = 2
HEALED = 3


def fail_word(address, info=0, bit29=0):
    return (bit29 & 1) << 29 | (info & 0x1FFF) << 16 | (address & 0xFFFF)


def config_word(index, value, ignored=0):
    return CONFIG << 30 | (ignored & 0x30FF0000) | (index & 0xF) << 24 | (value & 0xFFFF)


def command_word(opcode, records=0, unload=0, ignored=0):
    return COMMAND << 30 | (ignored & 0x3FFFFFC0) | (unload & 1) << 5 | (records & 1) << 4 | (opcode & 0xF)


def reserved_word(payload=0):
    return RESERVED << 30 | (payload & 0x3FFFFFFF)


def word_type(word):
    return (word >> 30) & 3


def is_closing(word):
    return word_type(word) == COMMAND and (word & 0xF) in (CLEAR, LOAD, SWEEP)


def bank_of(address):
    return (address >> 4) & 7


def word_of(address):
    return address >> 7


def saturate(value, limit):
    return value if value < limit else limit


def class_of(p, c):
    if c:
        return RECURRING if p else NEW
    return HEALED if p else CLEAN


def runs_of(p, c):
    """Return the sent runs of a window as (class, start, length), split at 16,384."""
    runs = []
    start = 0
    current = class_of(p[0], c[0])
    for address in range(1, WINDOW + 1):
        cls = class_of(p[address], c[address]) if address < WINDOW else -1
        if cls != current:
            if current != CLEAN:
                length = address - start
                piece = start
                while length > 0:
                    size = min(length, SPLIT)
                    runs.append((current, piece, size))
                    piece += size
                    length -= size
            start = address
            current = cls
    return runs


def entry_of(run):
    cls, start, length = run
    return cls << 30 | start << 14 | (length - 1)


def records_of(runs):
    """Pack run entries four to a record; the last record carries rec_last."""
    entries = [entry_of(run) for run in runs]
    records = []
    for first in range(0, len(entries), 4):
        data = 0
        for j, entry in enumerate(entries[first:first + 4]):
            data |= entry << (32 * j)
        records.append([data, False])
    if not records:
        records.append([0, False])
    records[-1][1] = True
    return [tuple(record) for record in records]


def extra_cycles(runs):
    """Cycles beyond one per step, from the runs that end in each step."""
    ending = {}
    for _, start, length in runs:
        step = (start + length - 1) // STEP_ADDRESSES
        ending[step] = ending.get(step, 0) + 1
    extra = 0
    for count in ending.values():
        extra += max(0, -(-count // RUN_EXTRACTORS) - 1)
    return extra


def beats_of(bits):
    beats = []
    for k in range(BEATS):
        value = 0
        base = 64 * k
        for i in range(64):
            if bits[base + i]:
                value |= 1 << i
        beats.append(value)
    return beats


def bits_of(beats):
    bits = bytearray(WINDOW)
    for k, value in enumerate(beats):
        base = 64 * k
        for i in range(64):
            bits[base + i] = (value >> i) & 1
    return bits


class FacModel:
    """Transaction-level model: one call of step() is one lane transfer edge."""

    def __init__(self):
        self.p = bytearray(WINDOW)
        self.c = bytearray(WINDOW)
        self.epoch = 0
        self.reset()

    def reset(self):
        # the macros keep their contents, which the slice treats as unknown
        self.known = False
        self.state = IDLE
        self.armed = False
        self.site_id = 0
        self.live_ctrl = 0
        self.reserved_count = 0
        self.error_count = 0
        self.drop_count = 0
        self.fail_count = 0
        self.new_count = 0
        self.epoch += 1

    def status_word(self):
        counted = self.drop_count if self.state == IDLE else self.fail_count
        return (1 << 62 | self.state << 59 | int(self.armed) << 58 | self.site_id << 50
                | self.reserved_count << 42 | self.error_count << 34
                | self.new_count << 16 | counted)

    def end_command(self, arms):
        self.state = INSERT
        if arms:
            self.armed = True
        self.fail_count = 0
        self.new_count = 0
        self.epoch += 1

    def fail(self, lane, word, out):
        address = word & 0xFFFF
        info = (word >> 16) & 0x1FFF
        if self.state == IDLE:
            self.drop_count = saturate(self.drop_count + 1, 65535)
            return
        assert self.known, "insertion on an unknown bitmap"
        recurring = self.p[address]
        repeat = self.c[address]
        self.c[address] = 1
        self.fail_count = saturate(self.fail_count + 1, 65535)
        if not recurring and not repeat:
            self.new_count = saturate(self.new_count + 1, 32767)
        suppressed = ((self.live_ctrl & 1 and repeat) or (self.live_ctrl & 2 and recurring)
                      or (self.live_ctrl & 4 and not recurring and not repeat))
        if not suppressed:
            entry = 1 << 31 | recurring << 30 | repeat << 29 | info << 16 | address
            out.append(("tag", lane, entry, self.epoch))

    def sweep(self, lane, records, unload, out):
        runs = runs_of(self.p, self.c)
        result = {"lane": lane, "records": None, "beats": None,
                  "extra": extra_cycles(runs), "epoch": self.epoch}
        if records:
            result["records"] = records_of(runs)
        if unload:
            merged = bytearray(p | c for p, c in zip(self.p, self.c))
            result["beats"] = beats_of(merged)
        for address in range(WINDOW):
            self.p[address] |= self.c[address]
            self.c[address] = 0
        out.append(("sweep", result))

    def command(self, lane, word, loads, out):
        kind = word_type(word)
        if kind == RESERVED:
            self.reserved_count = saturate(self.reserved_count + 1, 255)
        elif kind == CONFIG:
            index = (word >> 24) & 0xF
            value = word & 0xFFFF
            if index == SITE_ID:
                self.site_id = value & 0xFF
            elif index == LIVE_CTRL:
                self.live_ctrl = value & 7
            else:
                self.error_count = saturate(self.error_count + 1, 255)
        elif kind == COMMAND:
            opcode = word & 0xF
            if opcode == CLEAR:
                self.p = bytearray(WINDOW)
                self.c = bytearray(WINDOW)
                self.known = True
                self.end_command(True)
            elif opcode == LOAD:
                beats = loads.pop(0)
                self.p = bits_of(beats)
                self.c = bytearray(WINDOW)
                self.known = True
                out.append(("load", lane, beats))
                self.end_command(True)
            elif opcode == SWEEP:
                if self.state == IDLE:
                    self.error_count = saturate(self.error_count + 1, 255)
                else:
                    self.sweep(lane, (word >> 4) & 1, (word >> 5) & 1, out)
                    self.end_command(False)
            elif opcode == STATUS:
                out.append(("status", lane, self.status_word(), self.epoch))
            else:
                self.error_count = saturate(self.error_count + 1, 255)

    def step(self, words, loads=()):
        """Apply the words accepted on one edge; words[lane] is None for an idle lane.

        Fails on both lanes take effect first, lane 0 ahead, then configuration,
        commands and reserved words in lane order.
        """
        loads = list(loads)
        out = []
        for lane, word in enumerate(words):
            if word is not None and word_type(word) == FAIL:
                self.fail(lane, word, out)
        for lane, word in enumerate(words):
            if word is not None and word_type(word) != FAIL:
                self.command(lane, word, loads, out)
        assert not loads, "LOAD data given without a LOAD"
        return out
