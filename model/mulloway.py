"""Transaction-level reference model of Mulloway-ACQ.

The model takes register writes, acquisition starts and closed batches (lists of
timestamps, as the ingest rules close them) and returns, for every batch, the scorer's
outcome, the score table and each handover record. It follows the specification's
integer formulas and knows nothing about cycles.
"""

import math

import numpy as np

MASK32 = 0xFFFFFFFF
HYPOTHESES = 256
LANES = 8
BATCH_EVENTS = 64

ID_VALUE = 0x4D414351
REVISION_VALUE = 1

ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
BATCHES = 0x0003
EVENTS = 0x0004
DROPS = 0x0005
BEST = 0x0006
BEST_METRIC = 0x0007
RIVAL_METRIC = 0x0008
REVISION = 0x0009
KP_SHIFT = 0x0010
KF_SHIFT = 0x0011
WINDOW = 0x0012
DECAY = 0x0013
F_CENTER = 0x0014
F_STEP = 0x0015
TIMEOUT = 0x0016
COUNT_BATCHES = 0x0017
SCORE_SHIFT = 0x0018
MARGIN = 0x0019
SEPARATION = 0x001A
LOCK_BATCHES = 0x001B
SCORE_BASE = 0x0100

# writable registers: reset value and width
WRITABLE = {
    CTRL: (0, 1),
    KP_SHIFT: (2, 5),
    KF_SHIFT: (20, 5),
    WINDOW: (0x0800, 16),
    DECAY: (5, 5),
    F_CENTER: (0x00418937, 32),
    F_STEP: (0x00001000, 32),
    TIMEOUT: (0x1000, 16),
    COUNT_BATCHES: (16, 8),
    SCORE_SHIFT: (2, 4),
    MARGIN: (0x01000000, 32),
    SEPARATION: (0x00003000, 32),
    LOCK_BATCHES: (4, 8),
}

NAMES = {
    ID: "ID", CTRL: "CTRL", STATUS: "STATUS", BATCHES: "BATCHES", EVENTS: "EVENTS",
    DROPS: "DROPS", BEST: "BEST", BEST_METRIC: "BEST_METRIC", RIVAL_METRIC: "RIVAL_METRIC",
    REVISION: "REVISION",
    KP_SHIFT: "KP_SHIFT", KF_SHIFT: "KF_SHIFT", WINDOW: "WINDOW", DECAY: "DECAY",
    F_CENTER: "F_CENTER", F_STEP: "F_STEP", TIMEOUT: "TIMEOUT",
    COUNT_BATCHES: "COUNT_BATCHES", SCORE_SHIFT: "SCORE_SHIFT", MARGIN: "MARGIN",
    SEPARATION: "SEPARATION", LOCK_BATCHES: "LOCK_BATCHES",
}


def weight_table():
    return [min(255, math.floor(64 * math.log1p(2.0 ** (i - 16)) + 0.5)) for i in range(32)]


WEIGHT = weight_table()
WEIGHT_ARRAY = np.array(WEIGHT, dtype=np.int64)
BIT_LENGTH = np.array([x.bit_length() for x in range(65536)], dtype=np.int64)


def hypothesis_location(h):
    """Lane, group and slot of hypothesis h."""
    return (h // 4) % LANES, h // 32, h % 4


def seed_frequencies(center, step):
    return np.array([(center + (h - 128) * step) & MASK32 for h in range(HYPOTHESES)],
                    dtype=np.int64)


def signed32(x):
    x &= MASK32
    return x - (1 << 32) if x & 0x80000000 else x


def batch_words(timestamps, base, clear):
    """Word sequence of one pass: (kind, d, clear) with kind 'predict' or 'event'."""
    words = []
    previous = base
    for index, t in enumerate(timestamps):
        gap = 0 if previous is None else (t - previous) & MASK32
        if gap >= 1 << 16:
            words.append(("predict", gap >> 16, False))
        words.append(("event", gap & 0xFFFF, clear and index == 0))
        previous = t
    return words


def pass_words(timestamps, base):
    """Words of one pass, idle words included."""
    return max(32, len(batch_words(timestamps, base, False)))


def rate(count, elapsed):
    if elapsed == 0:
        return 0 if count == 0 else 65535
    return min(65535, (count << 20) // elapsed)


class Lanes:
    """State of all 256 hypotheses, updated together by one word."""

    def __init__(self, center, step):
        self.phi = np.zeros(HYPOTHESES, dtype=np.int64)
        self.f = seed_frequencies(center, step)
        self.v = np.zeros(HYPOTHESES, dtype=np.int64)
        self.s = np.zeros(HYPOTHESES, dtype=np.int64)
        self.b = np.zeros(HYPOTHESES, dtype=np.int64)

    def predict(self, d):
        low = (self.f * d) & 0xFFFF
        self.phi = (self.phi + (low << 16)) & MASK32

    def event(self, d, clear, kp, kf, window, decay):
        p = (self.phi + self.f * d) & MASK32
        e = p >> 16
        e = np.where(e >= 0x8000, e - 0x10000, e)
        magnitude = np.abs(e)
        signal = magnitude <= window

        # E is p with its low half cleared, read as signed; int64 shifts are arithmetic
        error = e << 16
        self.phi = np.where(signal, (p - (error >> kp)) & MASK32, p)
        self.f = np.where(signal, (self.f - (error >> kf)) & MASK32, self.f)

        if clear:
            self.s[:] = 0
            self.b[:] = 0
        index = np.clip(BIT_LENGTH[self.s] - BIT_LENGTH[self.b] + 16, 0, 31)
        weight = WEIGHT_ARRAY[index]
        q = np.where(signal, e * e, window * window)
        c = (q * (256 - weight)) >> 8
        self.v = np.minimum(MASK32, self.v - (self.v >> decay) + c)
        self.s = np.where(signal, np.minimum(65535, self.s + 1), self.s)
        self.b = np.where(signal, self.b, np.minimum(65535, self.b + 1))

    def apply(self, words, kp, kf, window, decay):
        for kind, d, clear in words:
            if kind == "predict":
                self.predict(d)
            else:
                self.event(d, clear, kp, kf, window, decay)


class Batch:
    """Outcome of one scored batch."""

    def __init__(self, **fields):
        self.__dict__.update(fields)


class Mulloway:
    def __init__(self):
        self.registers = {address: reset for address, (reset, _) in WRITABLE.items()}
        self.score_m = [None] * HYPOTHESES
        self.score_sb = [None] * HYPOTHESES
        self.best = 0
        self.best_metric = 0
        self.rival_metric = 0
        self.best_register = (0, MASK32)
        self.pending = None
        self.records = []
        self.history = []
        self.locked = False
        self.run_count = 0
        self.batches = 0
        self.events = 0
        self.drops = 0
        self.lanes = None
        self.started = False

    def write(self, address, value):
        if address not in WRITABLE:
            return
        width = WRITABLE[address][1]
        value &= (1 << width) - 1
        if address == CTRL and value & 1 and not self.registers[CTRL] & 1:
            self.registers[CTRL] = value
            self.start()
            return
        self.registers[address] = value

    def start(self):
        self.lanes = Lanes(self.registers[F_CENTER], self.registers[F_STEP])
        self.started = True
        self.batch_number = 0
        self.base = None
        self.elapsed = 0
        self.first_scored = True
        self.previous_f = None
        self.run_count = 0
        self.locked = False
        self.batches = 0
        self.events = 0
        self.drops = 0
        self.best_register = (0, 0)
        self.best_metric = None
        self.rival_metric = None

    def count_events(self, written, dropped=0):
        """Ingest counters, for events that the case sends while RUN is 1."""
        self.events = min(MASK32, self.events + written)
        self.drops = min(MASK32, self.drops + dropped)

    def run_batch(self, timestamps):
        assert self.started and 1 <= len(timestamps) <= BATCH_EVENTS
        registers = self.registers
        timestamps = [t & MASK32 for t in timestamps]
        j = self.batch_number
        count_batches = max(1, registers[COUNT_BATCHES])
        opens_window = j % count_batches == 0

        # sequencer
        words = batch_words(timestamps, self.base, opens_window)
        last = timestamps[-1]
        start = timestamps[0] if self.base is None else self.base
        span = (last - start) & MASK32
        self.elapsed = span if opens_window else min(MASK32, self.elapsed + span)
        self.base = last
        self.batch_number += 1

        # lanes
        self.lanes.apply(words, registers[KP_SHIFT], registers[KF_SHIFT],
                         registers[WINDOW], registers[DECAY])
        lanes = self.lanes

        # scorer
        shift = registers[SCORE_SHIFT]
        separation = registers[SEPARATION]
        margin = registers[MARGIN]
        lock_batches = max(1, registers[LOCK_BATCHES])
        if self.first_scored:
            metric = lanes.v.copy()
        else:
            old = np.array(self.score_m, dtype=np.int64)
            metric = (old - (old >> shift) + (lanes.v >> shift)) & MASK32
        self.first_scored = False
        self.score_m = [int(x) for x in metric]
        self.score_sb = [int(s) << 16 | int(b) for s, b in zip(lanes.s, lanes.b)]

        best = int(np.argmin(metric))
        rival = None
        if self.previous_f is not None:
            distance = np.abs(((lanes.f - self.previous_f + (1 << 31)) & MASK32) - (1 << 31))
            candidates = np.where(distance > separation, metric, 1 << 40)
            if candidates.min() < 1 << 40:
                rival = int(np.argmin(candidates))
            leader_distance = int(distance[best])

        lead = (self.previous_f is not None and leader_distance <= separation
                and (rival is None or int(metric[rival]) - int(metric[best]) >= margin))
        self.run_count = min(255, self.run_count + 1) if lead else 0
        self.previous_f = int(lanes.f[best])
        self.best = best
        self.best_metric = int(metric[best])
        self.rival_metric = MASK32 if rival is None else int(metric[rival])
        # without a rival the specification leaves bits 15:8 of BEST free
        if rival is None:
            self.best_register = (best, 0x1_00FF)
        else:
            self.best_register = (best | rival << 8 | 1 << 16, 0x1_FFFF)

        declared = None
        if self.run_count >= lock_batches and self.pending is None:
            declared = self.handover_record(best, last)
            self.pending = declared
            self.records.append(declared)
            self.locked = True
            self.run_count = 0

        self.batches = min(MASK32, self.batches + 1)
        outcome = Batch(number=j, timestamps=timestamps, words=len(words),
                        pass_words=max(32, len(words)), best=best, rival=rival,
                        best_metric=self.best_metric, rival_metric=self.rival_metric,
                        run_count=self.run_count, locked=self.locked, declared=declared,
                        last=last, span=span, elapsed=self.elapsed, lead=lead)
        self.history.append(outcome)
        return outcome

    def handover_record(self, h, last):
        lanes = self.lanes
        phi = int(lanes.phi[h])
        f = int(lanes.f[h])
        return {
            "phase": (phi - f * last) & MASK32,
            "freq": f,
            "sig_rate": rate(int(lanes.s[h]), self.elapsed),
            "bkg_rate": rate(int(lanes.b[h]), self.elapsed),
            "index": h,
        }

    def take_handover(self):
        record = self.pending
        assert record is not None
        self.pending = None
        return record

    def status(self):
        run = self.registers[CTRL] & 1
        valid = self.pending is not None
        return int(self.locked) | int(valid) << 1 | run << 2 | self.run_count << 8

    def read(self, address):
        """Value and mask of the bits that the specification fixes (mask 0: undefined)."""
        if address == ID:
            return ID_VALUE, MASK32
        if address == REVISION:
            return REVISION_VALUE, MASK32
        if address in WRITABLE:
            return self.registers[address], MASK32
        if address == STATUS:
            return self.status(), MASK32
        if address == BATCHES:
            return self.batches, MASK32
        if address == EVENTS:
            return self.events, MASK32
        if address == DROPS:
            return self.drops, MASK32
        if address == BEST:
            return self.best_register
        if address in (BEST_METRIC, RIVAL_METRIC):
            value = self.best_metric if address == BEST_METRIC else self.rival_metric
            return (0, 0) if value is None else (value, MASK32)
        if SCORE_BASE <= address < SCORE_BASE + 2 * HYPOTHESES:
            h, word = divmod(address - SCORE_BASE, 2)
            value = (self.score_sb if word else self.score_m)[h]
            return (0, 0) if value is None else (value, MASK32)
        return 0, MASK32
