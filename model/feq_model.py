#!/usr/bin/env python3

import re
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def package_taps(path=ROOT / "rtl" / "feq_pkg.sv"):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise RuntimeError(f"no TAPS in {path}")
    return int(match.group(1))


TAPS = package_taps()
SLOTS = 16
LANES = 4
ROWS = 256
TAG_MOD = 4096
COEFS = LANES * LANES * TAPS
STORE_ONE = 16384

STEP_RESET = 12
LEAK_RESET = 0
BLOCK_RESET = 64
LATENCY_RESET = 1025

# the store's sequence, in edges after the update start
SEQUENCE_FIRST = TAPS + 2
COMMIT_OFFSET = TAPS + 50

ADDR_CTRL = 0x00
ADDR_STEP = 0x04
ADDR_BLOCK = 0x08
ADDR_LATENCY = 0x0C
ADDR_COEF_INDEX = 0x10
ADDR_COEF_DATA = 0x14
ADDR_STATUS = 0x18
ADDR_UPDATES = 0x1C
ADDR_ACCEPTED = 0x20
ADDR_DROP_OVERRUN = 0x24
ADDR_DROP_MISMATCH = 0x28
ADDR_DROP_STALE = 0x2C
ADDR_DROP_FROZEN = 0x30

COUNT_NAMES = ("updates", "accepted", "overrun", "mismatch", "stale", "frozen")
COUNT_ADDRESSES = dict(zip(COUNT_NAMES, (ADDR_UPDATES, ADDR_ACCEPTED, ADDR_DROP_OVERRUN,
                                         ADDR_DROP_MISMATCH, ADDR_DROP_STALE, ADDR_DROP_FROZEN)))
COUNT_MAX = 0xFFFF


# arithmetic

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def coef_h(c):
    return sat(rnd(c, 8), 8)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def index(o, i, t, taps=TAPS):
    return (LANES * o + i) * taps + t


def reset_store(taps=TAPS):
    store = [0] * (LANES * LANES * taps)
    for o in range(LANES):
        store[index(o, o, 0, taps)] = STORE_ONE
    return store


def filter_block(extended, tiles, taps=TAPS):
    """Outputs y[s][o] of one block; extended[s + taps - 1] is slot s."""
    outputs = []
    for s in range(SLOTS):
        window = [extended[s + taps - 1 - t] for t in range(taps)]
        row = []
        for o in range(LANES):
            total = 0
            for i in range(LANES):
                base = (LANES * o + i) * taps
                for t in range(taps):
                    total += tiles[base + t] * window[t][i]
            if not -(1 << 16) <= total < (1 << 16):
                raise AssertionError(f"tile sum {total} exceeds 17 bits")
            row.append(sat(rnd(total, 4), 8))
        outputs.append(row)
    return outputs


# bus formats

def pack_adc(samples):
    word = 0
    for s in range(SLOTS):
        for i in range(LANES):
            word |= (samples[s][i] & 0x3F) << (24 * s + 6 * i)
    return word


def pack_eq(outputs):
    word = 0
    for s in range(SLOTS):
        for o in range(LANES):
            word |= (outputs[s][o] & 0xFF) << (32 * s + 8 * o)
    return word


def pack_errors(errors):
    word = 0
    for o in range(LANES):
        word |= (errors[o] & 0x3FF) << (10 * o)
    return word


def pack_row(tag, slot, regressor, taps=TAPS):
    word = (tag & 0xFFF) << 76 | (slot & 0xF) << 72
    for t in range(taps):
        for i in range(LANES):
            word |= (regressor[t][i] & 0x3F) << (24 * t + 6 * i)
    return word


def unpack_row(word, taps=TAPS):
    regressor = [[signed(word >> (24 * t + 6 * i), 6) for i in range(LANES)] for t in range(taps)]
    return (word >> 76) & 0xFFF, (word >> 72) & 0xF, regressor


class Core:
    def __init__(self, taps=TAPS):
        if taps not in (2, 3):
            raise ValueError("TAPS must be 2 or 3")
        self.taps = taps
        self.coefs = LANES * LANES * taps
        self.history = [None] * ROWS
        self.edge_number = 0
        self.pins = deque([1, 1, 1], maxlen=3)
        self.events = []
        self.eq_data = [[0] * LANES for _ in range(SLOTS)]
        self.reset()

    # reset state

    def reset(self):
        self.step_shift = STEP_RESET
        self.leak_shift = LEAK_RESET
        self.block = BLOCK_RESET
        self.latency = LATENCY_RESET
        self.coef_index = 0
        self.freeze = False

        self.store = reset_store(self.taps)
        self.broadcast = [coef_h(c) for c in self.store]
        self.tiles = list(self.broadcast)
        self.commit = True

        self.acc = [0] * self.coefs
        self.accepted_count = 0
        self.counts = dict.fromkeys(COUNT_NAMES, 0)
        self.saturated_acc = False
        self.saturated_coef = False
        self.refused = False

        self.block_count = 0
        self.previous = [[0] * LANES for _ in range(self.taps - 1)]
        self.flight = deque()
        self.eq_valid = False

        self.rows_written = 0
        self.pending_write = None
        self.recent_errors = deque()
        self.lookups = {}
        self.decisions = {}
        self.macs = {}
        self.update_start = None
        self.stale_window = None
        self.offers = deque()

    # register access on an idle core

    def idle(self):
        return (self.update_start is None and not self.flight and not self.lookups
                and not self.decisions and not self.macs and self.pending_write is None)

    def settle(self):
        """Let an idle core run long enough that the commit and the stale window have passed."""
        if not self.idle():
            raise AssertionError("settle needs an idle core")
        if self.commit:
            self.tiles = list(self.broadcast)
            self.commit = False
        self.stale_window = None

    def write(self, address, data):
        if not self.idle():
            raise AssertionError("register writes are modelled on an idle core only")
        self.register_write(address, data)

    def offer(self, edge, address, data):
        """A write that reaches the core during traffic.

        The core can take it from the given edge on, and takes it at the first
        edge at which the store's sequence is idle and no error is decided.
        Applies are not modelled this way.
        """
        if address == ADDR_CTRL and data & 3 == 3:
            raise ValueError("an apply during traffic is not modelled")
        if self.offers and edge < self.offers[-1][0]:
            raise ValueError("writes are offered in order")
        self.offers.append((edge, address, data))

    def register_write(self, address, data):
        if address == ADDR_CTRL:
            if data & 4:
                self.counts = dict.fromkeys(COUNT_NAMES, 0)
                self.saturated_acc = self.saturated_coef = self.refused = False
            self.freeze = bool(data & 1)
            if data & 2:
                if data & 1:
                    self.broadcast = [coef_h(c) for c in self.store]
                    self.tiles = list(self.broadcast)
                    self.acc = [0] * self.coefs
                    self.accepted_count = 0
                    self.events.append((self.edge_number, "apply"))
                else:
                    self.refused = True
        elif address == ADDR_STEP:
            self.step_shift = data & 0x1F
            self.leak_shift = (data >> 8) & 0x1F
        elif address == ADDR_BLOCK:
            self.block = data & 0xFFFF
        elif address == ADDR_LATENCY:
            self.latency = data & 0xFFF
        elif address == ADDR_COEF_INDEX:
            self.coef_index = data & 0x3F
        elif address == ADDR_COEF_DATA:
            if not self.freeze:
                self.refused = True
            elif self.coef_index < self.coefs:
                self.store[self.coef_index] = signed(data, 16)
        else:
            raise ValueError(f"write to 0x{address:02x} gets ERROR")

    def status(self):
        return (int(self.freeze) | int(self.update_start is not None) << 1
                | int(self.stale_open()) << 2 | int(self.saturated_acc) << 8
                | int(self.saturated_coef) << 9 | int(self.refused) << 10
                | (self.accepted_count & 0xFFFF) << 16)

    def read(self, address):
        if address == ADDR_CTRL:
            return int(self.freeze)
        if address == ADDR_STEP:
            return self.step_shift | self.leak_shift << 8
        if address == ADDR_BLOCK:
            return self.block
        if address == ADDR_LATENCY:
            return self.latency
        if address == ADDR_COEF_INDEX:
            return self.coef_index
        if address == ADDR_COEF_DATA:
            return self.store[self.coef_index] & 0xFFFF if self.coef_index < self.coefs else 0
        if address == ADDR_STATUS:
            return self.status()
        for name, count_address in COUNT_ADDRESSES.items():
            if address == count_address:
                return self.counts[name]
        raise ValueError(f"read of 0x{address:02x} gets ERROR")

    def final_words(self):
        words = [c & 0xFFFF for c in self.store]
        words.append(self.status())
        words.extend(self.counts[name] for name in COUNT_NAMES)
        return words

    # helpers

    def stale_open(self, decision=None):
        if self.stale_window is None:
            return False
        start, end = self.stale_window
        edge = self.edge_number if decision is None else decision
        return start < edge <= end

    def bump(self, name):
        self.counts[name] = min(COUNT_MAX, self.counts[name] + 1)

    # one clock edge

    def edge(self, pin_low=False, adc_valid=False, adc=None, error=None):
        """Advance one edge with the inputs of its cycle.

        pin_low is rst_core_n at 0 in this cycle.  error is None or
        (slot, tag, [e_0, e_1, e_2, e_3]).
        """
        k = self.edge_number
        in_reset = 0 in self.pins
        self.pins.append(0 if pin_low else 1)
        self.edge_number = k + 1

        if in_reset:
            if self.update_start is not None or self.flight or self.offers:
                self.events.append((k, "reset", len(self.flight)))
            self.reset()
            return

        # a register write, held off while the store is busy or an error is decided
        if (self.offers and self.offers[0][0] <= k and self.update_start is None
                and k not in self.decisions):
            _, address, data = self.offers.popleft()
            self.register_write(address, data)
            self.events.append((k, "write", address, data))

        # tiles: T2 uses the set loaded before this edge
        for block in self.flight:
            if block[0] + 2 == k:
                block[2] = filter_block(block[1], self.tiles, self.taps)
        if self.commit:
            self.tiles = list(self.broadcast)
        self.commit = False

        # P5
        self.eq_valid = False
        if self.flight and self.flight[0][0] + 5 == k:
            block = self.flight.popleft()
            self.eq_data = block[2]
            self.eq_valid = True

        # history port: a capture write or a lookup, never both
        if self.pending_write is not None and self.pending_write[0] == k:
            if k in self.lookups:
                raise AssertionError(f"write and lookup at edge {k}")
            _, address, word = self.pending_write
            self.history[address] = word
            self.rows_written = min(ROWS, self.rows_written + 1)
            self.pending_write = None
        if k in self.lookups:
            record = self.lookups.pop(k)
            record["word"] = self.history[record["tag"] % ROWS]
            self.decisions[k + 1] = record

        # decision
        if k in self.decisions:
            self.decide(k, self.decisions.pop(k))
        elif self.stale_window is not None and k > self.stale_window[1]:
            self.stale_window = None

        # gradient engine
        for t, errors, regressor in self.macs.pop(k, ()):
            for o in range(LANES):
                for i in range(LANES):
                    position = index(o, i, t, self.taps)
                    value = self.acc[position] + errors[o] * regressor[t][i]
                    clipped = sat(value, 24)
                    if clipped != value:
                        self.saturated_acc = True
                    self.acc[position] = clipped

        # store sequence
        if self.update_start is not None:
            position = k - self.update_start - SEQUENCE_FIRST
            if 0 <= position < self.coefs:
                c = self.store[position]
                leak = rnd(c, self.leak_shift) if self.leak_shift else 0
                value = c - leak - rnd(self.acc[position], self.step_shift)
                clipped = sat(value, 16)
                if clipped != value:
                    self.saturated_coef = True
                self.store[position] = clipped
                self.broadcast[position] = coef_h(clipped)
            if k == self.update_start + COMMIT_OFFSET:
                self.commit = True
                self.acc = [0] * self.coefs
                self.accepted_count = 0
                self.bump("updates")
                self.update_start = None
                self.events.append((k, "commit"))

        # error register
        lookup_next = False
        while self.recent_errors and self.recent_errors[0] < k - 3:
            self.recent_errors.popleft()
        if error is not None:
            slot, tag, values = error
            overrun = bool(self.recent_errors)
            record = dict(edge=k, slot=slot & 0xF, tag=tag & 0xFFF,
                          errors=[signed(v, 10) for v in values],
                          overrun=overrun, written=self.rows_written)
            if overrun:
                self.decisions[k + 2] = record
            else:
                self.recent_errors.append(k)
                self.lookups[k + 1] = record
                lookup_next = True

        # P0 and capture
        if adc_valid:
            number = self.block_count
            self.block_count += 1
            extended = self.previous + [list(slot) for slot in adc]
            self.flight.append([k, extended, None])
            self.previous = extended[SLOTS:]
            if number % 4 == 0:
                capture = number // 4
                s = capture % SLOTS
                regressor = [extended[s + self.taps - 1 - t] for t in range(self.taps)]
                word = pack_row(capture % TAG_MOD, s, regressor, self.taps)
                self.pending_write = (k + 2 if lookup_next else k + 1, capture % ROWS, word)

    def decide(self, k, record):
        if record["overrun"]:
            cause = "overrun"
        else:
            address = record["tag"] % ROWS
            written = record["written"] == ROWS or record["written"] > address
            word = record["word"]
            if not written or word is None:
                cause = "mismatch"
            else:
                tag, slot, regressor = unpack_row(word, self.taps)
                if tag != record["tag"] or slot != record["slot"]:
                    cause = "mismatch"
                elif self.freeze:
                    cause = "frozen"
                elif self.stale_open(k):
                    cause = "stale"
                else:
                    cause = "accepted"
        if self.stale_window is not None and k > self.stale_window[1]:
            self.stale_window = None
        self.bump(cause)
        self.events.append((k, cause, record["edge"], record["tag"], record["slot"]))
        if cause != "accepted":
            return

        for t in range(self.taps):
            self.macs.setdefault(k + 2 + t, []).append((t, record["errors"], regressor))
        self.accepted_count = min(COUNT_MAX, self.accepted_count + 1)
        if self.accepted_count >= max(self.block, 1) and self.update_start is None:
            self.update_start = k
            self.stale_window = (k, k + COMMIT_OFFSET + self.latency)
            self.events.append((k, "update"))

    def quiet(self):
        return self.idle() and not self.commit and not self.stale_open(self.edge_number)


class Equalizer:
    """Stand-in for the dispersion equalizer.

    provider(g, capture, outputs, edge) returns (loop, targets) for global
    capture g, where outputs are y_o of the captured slot and edge is the
    edge that sampled the block into P0.
    """

    def __init__(self, provider):
        self.provider = provider
        self.count = 0
        self.captures = 0
        self.lines = []
        self.queue = {}

    def take(self, k):
        return self.queue.pop(k, None)

    def observe(self, k, core):
        if not core.eq_valid:
            return
        number = self.count
        self.count += 1
        if number % 4:
            return
        capture = number // 4
        s = capture % SLOTS
        outputs = list(core.eq_data[s])
        loop, targets = self.provider(self.captures, capture, outputs, k - 5)
        self.lines.append((loop, list(targets)))
        self.captures += 1
        if loop == 0:
            return
        if loop < 6:
            raise AssertionError(f"loop {loop} below 6")
        send = k - 5 + loop
        if send in self.queue:
            raise AssertionError(f"two errors due at edge {send}")
        errors = [sat(outputs[o] - targets[o], 10) for o in range(LANES)]
        self.queue[send] = (s, capture % TAG_MOD, errors)

    def core_reset(self, k):
        self.queue = {edge: error for edge, error in self.queue.items() if edge <= k}
        self.count = 0


# self-test

def selftest(verbose=True):
    checks = []

    def check(name, got, want):
        checks.append((name, got, want, got == want))

    check("round(-8, 4)", rnd(-8, 4), 0)
    check("round(-9, 4)", rnd(-9, 4), -1)
    check("round(-24, 4)", rnd(-24, 4), -1)
    check("round(-40, 4)", rnd(-40, 4), -2)
    check("round(24, 4)", rnd(24, 4), 2)
    check("round(-3, 1)", rnd(-3, 1), -1)
    check("round(-5, 0)", rnd(-5, 0), -5)
    check("sat8(128)", sat(128, 8), 127)
    check("sat8(-129)", sat(-129, 8), -128)
    check("sat8(-128)", sat(-128, 8), -128)
    check("h(16384)", coef_h(16384), 64)
    check("h(32767)", coef_h(32767), 127)
    check("h(-32768)", coef_h(-32768), -128)
    check("h(-128)", coef_h(-128), 0)
    check("h(-129)", coef_h(-129), -1)
    reset_h = [coef_h(c) for c in reset_store()]
    check("reset set diagonal", [reset_h[index(o, o, 0)] for o in range(LANES)], [64] * LANES)
    check("reset set others", sum(1 for h in reset_h if h), LANES)

    # y = x through the reset set; an all-31 block with h of 127 saturates
    block = [[31, -32, 5, -7] for _ in range(SLOTS)]
    outputs = filter_block([[0] * LANES] * (TAPS - 1) + block, reset_h)
    check("reset set y[5]", outputs[5], [124, -128, 20, -28])
    full = [127] * COEFS
    outputs = filter_block([[31] * LANES] * (TAPS - 1 + SLOTS), full)
    check("saturated y", outputs[8][0], 127)

    for loop, cause in ((1024, "accepted"), (1025, "mismatch")):
        causes = loop_causes(loop, captures=600)
        late = {c for n, c in causes.items() if 256 <= n < 600 - 256}
        check(f"loop {loop} after the wrap", late, {cause})

    # freeze offered at a decision edge, while an update runs, and between decisions
    takes, causes = freeze_takes(offer=0)
    check("freeze offered at the BLOCK-th decision X", (takes[0], causes[0]), (54, "accepted"))
    takes, causes = freeze_takes(offer=-1)
    check("freeze offered at X - 1", (takes[0], causes[0]), (-1, "frozen"))
    takes, causes = freeze_takes(offer=20)
    check("freeze offered during the update", (takes[0], causes[0]), (54, "accepted"))
    takes, causes = freeze_takes(offer=54)
    check("freeze offered on the edge after the commit", takes[0], 54)
    takes, causes = freeze_takes(offer=-4)
    check("freeze offered at the decision before X", (takes[0], causes[0]), (-3, "frozen"))

    failed = [c for c in checks if not c[3]]
    if verbose:
        for name, got, want, ok in checks:
            print(f"{'ok  ' if ok else 'FAIL'} {name}: {got}" + ("" if ok else f" (want {want})"))
        print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return not failed


def freeze_takes(offer):
    """Edges, from the BLOCK-th decision X, at which a freeze offered at X + offer is taken,
    with the cause of the error decided at X.  Loop 40, BLOCK 2, decisions every 4 edges."""
    core = Core()
    core.write(ADDR_BLOCK, 2)
    core.write(ADDR_LATENCY, 60)
    core.settle()
    zero = [[0] * LANES for _ in range(SLOTS)]
    equalizer = Equalizer(lambda g, n, y, e: (40, [1] * LANES))
    decision = 40 + 4 + 2
    core.offer(decision + offer, ADDR_CTRL, 1)
    for k in range(200):
        core.edge(adc_valid=k < 40, adc=zero, error=equalizer.take(k))
        equalizer.observe(k, core)
    takes = [e[0] - decision for e in core.events if e[1] == "write"]
    causes = {e[0]: e[1] for e in core.events if len(e) == 5}
    return takes, [causes.get(decision)]


def loop_causes(loop, captures):
    """Decision of every error at a constant loop, full rate, no updates."""
    core = Core()
    core.write(ADDR_BLOCK, 0xFFFF)
    core.settle()
    zero = [[0] * LANES for _ in range(SLOTS)]
    equalizer = Equalizer(lambda g, n, y, e: (loop, [0] * LANES))
    blocks = 4 * captures
    for k in range(blocks + loop + 8):
        core.edge(adc_valid=k < blocks, adc=zero, error=equalizer.take(k))
        equalizer.observe(k, core)
    causes = {}
    for event in core.events:
        if event[1] in ("accepted", "mismatch", "stale", "overrun", "frozen"):
            causes[event[3]] = event[1]
    return causes


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: feq_model.py --selftest", file=sys.stderr)
    sys.exit(2)
