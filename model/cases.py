"""Writes the testbench's cases into tests/cases: python3 model/cases.py

Every case is generated from fixed seeds, so a second run rewrites identical files.
"""

import pathlib
import sys

import numpy as np

import mulloway as model
from mulloway import MASK32

COMMAND = "python3 model/cases.py"
ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_FOLDER = ROOT / "tests" / "cases"

OP_END = 0
OP_EVENT = 1
OP_WRITE = 2
OP_READ = 3
OP_WAIT = 4
OP_WAIT_BATCHES = 5
OP_HANDOVER = 6
OP_READ_MASKED = 7
OP_READ_EITHER = 8

# sequencer cost in clk_div2 cycles and the margins of the batch plan
FULL = model.BATCH_EVENTS
START_DELAY = 32
OCCUPANCY_FACTOR = 1.05
OCCUPANCY_LATENCY = 64
CLOSING_FACTOR = 1.5
CLOSING_LATENCY = 512
SLOT_LIMIT = 7

# rough clk_core cost of one register access or handover, for the size estimate
PORT_ACCESS = 60


def batch_cost(words):
    return 16 * max(32, words)


def seed_frequency(h, center=0x00418937, step=0x1000):
    """Frequency of hypothesis h, fractional h lying between two seeds."""
    return center + (h - 128) * step


class Scene:
    """Photon timestamps of a PPM downlink: signal on slot boundaries, uniform background."""

    def __init__(self, seed, frequency, start=0, mean_gap=10.0, signal_fraction=0.75,
                 jitter=0.005):
        self.rng = np.random.default_rng(seed)
        self.period = 2.0 ** 32 / frequency
        self.start = start
        self.jitter = jitter
        self.slot = 0
        self.signal_time = self.rng.normal(0.0, jitter) * self.period
        self.set_rate(mean_gap, signal_fraction)
        self.background_time = self.rng.exponential(self.background_gap)

    def set_rate(self, mean_gap, signal_fraction):
        self.slot_probability = signal_fraction / mean_gap
        self.background_gap = mean_gap * self.period / (1.0 - signal_fraction)

    def silence(self, slots, background=False):
        """Skip whole slots of signal, and the background too unless it goes on."""
        self.slot += slots
        self.signal_time = (self.slot + self.rng.normal(0.0, self.jitter)) * self.period
        if not background:
            while self.background_time < self.signal_time:
                self.background_time += self.rng.exponential(self.background_gap)

    def take(self, count):
        times = []
        for _ in range(count):
            if self.signal_time <= self.background_time:
                times.append(self.signal_time)
                self.slot += int(self.rng.geometric(self.slot_probability))
                self.signal_time = (self.slot + self.rng.normal(0.0, self.jitter)) * self.period
            else:
                times.append(self.background_time)
                self.background_time += self.rng.exponential(self.background_gap)
        return [(self.start + int(round(t))) & MASK32 for t in times]

    def batches(self, sizes):
        return [self.take(n) for n in sizes]


class Timeline:
    """Arrival times of the batches since the last quiet point, against two sequencer speeds.

    A batch of 64 events closes on its count. A smaller one closes on the timeout, and the
    next event must arrive only when that has happened even with a slow sequencer, so that
    the batch's contents never depend on the design's timing.
    """

    def __init__(self):
        self.clear(0)

    def clear(self, timeout):
        self.now = 0
        self.timeout = timeout
        self.batches = []

    def schedule(self, factor, latency):
        finish = START_DELAY
        previous_start = 0
        times = []
        for first, last, count, words in self.batches:
            if count == FULL:
                close = last
            else:
                close = max(first + self.timeout, previous_start)
            start = max(close, finish)
            finish = start + int(factor * batch_cost(words)) + latency
            previous_start = start
            times.append((close, start, finish))
        return times

    def earliest_next(self):
        """First cycle at which a new batch may start arriving."""
        if not self.batches or self.batches[-1][2] == FULL:
            return self.now
        close = self.schedule(CLOSING_FACTOR, CLOSING_LATENCY)[-1][0]
        return max(self.now, close + CLOSING_LATENCY + self.timeout // 4)

    def add(self, first, last, count, words):
        if self.timeout:
            assert last - first <= self.timeout // 2, "batch arrives too slowly for the timeout"
        else:
            assert count == FULL, "a partial batch never closes without a timeout"
        assert first >= self.earliest_next(), "batch starts before the previous one closed"
        finishes = [finish for _, _, finish in self.schedule(OCCUPANCY_FACTOR, OCCUPANCY_LATENCY)]
        occupied = sum(1 for finish in finishes if finish > first)
        assert occupied + 1 <= SLOT_LIMIT, "event buffer too full for an unambiguous plan"
        self.batches.append((first, last, count, words))


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.model = model.Mulloway()
        self.lines = []
        self.records = []
        self.timeline = Timeline()
        self.timeline.clear(self.model.registers[model.TIMEOUT])
        self.in_flight = False
        self.cycles = 0

    def op(self, code, arg, data, comment=None):
        assert 0 <= arg < 1 << 28 and 0 <= data <= MASK32
        access = code in (OP_WRITE, OP_READ, OP_HANDOVER)
        if access or (code in (OP_READ_MASKED, OP_READ_EITHER) and arg != 0xFFFFFFF):
            self.cycles += PORT_ACCESS
        if comment:
            self.lines.append(f"// {comment}")
        self.lines.append(f"{code:01x}{arg:07x}{data:08x}")

    def comment(self, text):
        self.lines.append(f"// {text}")

    def write(self, address, value, comment=None):
        racing = address in (model.F_CENTER, model.F_STEP) or address not in model.WRITABLE
        assert racing or not self.in_flight, "write would race with a batch"
        self.op(OP_WRITE, address, value & MASK32, comment)
        self.model.write(address, value)
        if address == model.TIMEOUT:
            assert not self.timeline.batches
            self.timeline.timeout = self.model.registers[model.TIMEOUT]

    def start(self):
        self.write(model.CTRL, 1, "start")

    def stop(self):
        assert not self.in_flight
        self.write(model.CTRL, 0, "stop")

    def read(self, address, value=None, mask=None):
        """Reads a register; the mask leaves out bits that the specification does not fix."""
        if value is None:
            fixed = address in (model.ID, model.REVISION) or address in model.WRITABLE or (
                address < model.SCORE_BASE and address not in model.NAMES)
            assert fixed or not self.in_flight, "read would race with a batch"
            value, mask = self.model.read(address)
        if mask is None:
            mask = MASK32
        if mask == 0:
            return
        if mask == MASK32:
            self.op(OP_READ, address, value)
        else:
            self.op(OP_READ_MASKED, address, value & mask)
            self.op(OP_READ_MASKED, 0xFFFFFFF, mask)

    def read_either(self, address, before, after):
        """A read that meets an update: the whole word before it or the whole word after it."""
        if before is None or before == after:
            self.read(address, after)
        else:
            self.op(OP_READ_EITHER, address, before)
            self.op(OP_READ_EITHER, 0xFFFFFFF, after)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles, 0)
        self.timeline.now += cycles
        if not self.timeline.batches:
            self.cycles += 2 * cycles

    def send(self, batches, spacing=0):
        """Sends whole batches with spacing idle cycles before each event."""
        for timestamps in batches:
            count = len(timestamps)
            words = model.pass_words(timestamps, self.model.base)
            timeline = self.timeline
            first = timeline.now + spacing + 1
            first = max(first, timeline.earliest_next() + 1)
            last = first + (count - 1) * (spacing + 1)
            timeline.add(first, last, count, words)
            for index, t in enumerate(timestamps):
                wait = first - timeline.now - 1 if index == 0 else spacing
                self.op(OP_EVENT, wait, t)
                timeline.now += wait + 1
            self.model.count_events(count)
            self.model.run_batch(timestamps)
            self.in_flight = True

    def idle_events(self, timestamps, spacing=3):
        """Events while RUN is 0, which the block ignores."""
        assert not self.model.registers[model.CTRL] & 1
        for t in timestamps:
            self.op(OP_EVENT, spacing, t)

    def settle(self):
        finish = max([f for _, _, f in self.timeline.schedule(1.0, 0)], default=0)
        self.cycles += 2 * max(finish, self.timeline.now)
        self.in_flight = False
        self.timeline.clear(self.model.registers[model.TIMEOUT])

    def wait_batches(self):
        self.op(OP_WAIT_BATCHES, 0, self.model.batches)
        self.settle()

    def handover(self):
        assert not self.in_flight and self.model.pending is not None
        record = self.model.take_handover()
        self.op(OP_HANDOVER, len(self.records), 0,
                f"record {len(self.records)}: hypothesis {record['index']}")
        self.records.append(record)

    def check_state(self):
        """Reads whatever the specification fixes once every batch is scored."""
        assert not self.in_flight
        for address in (model.BATCHES, model.EVENTS, model.DROPS, model.BEST,
                        model.BEST_METRIC, model.RIVAL_METRIC):
            self.read(address)
        value, mask = self.model.read(model.STATUS)
        history = self.model.history
        if self.model.pending is not None and history and history[-1].declared:
            # the record may still be computing, so ho_valid is left unchecked
            mask &= ~0x2
        self.read(model.STATUS, value, mask)

    def read_score(self, hypotheses):
        for h in hypotheses:
            self.read(model.SCORE_BASE + 2 * h)
            self.read(model.SCORE_BASE + 2 * h + 1)

    def leave_pending(self):
        """Ends with the survivor's record presented, for the testbench to take later."""
        assert not self.in_flight and self.model.pending is not None
        record = self.model.take_handover()
        self.comment(f"record {len(self.records)}: hypothesis {record['index']}, left pending")
        self.records.append(record)

    def end(self):
        assert not self.in_flight
        self.op(OP_END, 0, 0)

    def expect_survivors(self, frequency, tolerance=0x1000):
        for record in self.records:
            distance = abs(model.signed32(record["freq"] - int(frequency)))
            assert distance <= tolerance, f"{self.name}: survivor {record['index']} is wrong"

    def save(self, folder):
        header = [f"// generated by {COMMAND}", f"// {self.title}"]
        stimulus = folder / f"{self.name}.stim.hex"
        stimulus.write_text("\n".join(header + self.lines) + "\n")
        expect = [f"{r['phase']:08x}{r['freq']:08x}{r['sig_rate']:04x}"
                  f"{r['bkg_rate']:04x}{r['index']:02x}" for r in self.records]
        (folder / f"{self.name}.expect.hex").write_text("\n".join(header + expect) + "\n")

    def summary(self):
        history = self.model.history
        events = sum(len(b.timestamps) for b in history)
        declared = [b.number for b in history if b.declared]
        return (f"{self.name:14} {len(self.lines):5} lines {events:5} events "
                f"{len(history):3} batches {len(self.records)} records, about "
                f"{self.cycles // 1000}k clk_core cycles, survivors declared at {declared}")


def traffic():
    case = Case("traffic", "multi-batch traffic, long gaps at batch boundaries, restart")
    truth = seed_frequency(140)
    scene = Scene(11, truth, start=0xFFF00000)

    case.start()
    case.send(scene.batches([FULL] * 4), spacing=2)
    case.wait_batches()
    case.check_state()

    for slots in (70, 300, 0, 1200):
        scene.silence(slots)
        case.send(scene.batches([FULL]), spacing=2)
    case.wait_batches()
    case.check_state()
    case.handover()

    case.comment("continuous flow")
    for index in range(8):
        if index in (2, 5):
            scene.silence(90 * index)
        case.send(scene.batches([FULL]), spacing=23)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.read_score(range(model.HYPOTHESES))

    case.stop()
    case.read(model.STATUS)
    # an odd window makes the low bits of every weighted product count in the table
    case.write(model.WINDOW, 0x07FF)
    case.start()
    case.comment("second acquisition")
    case.read_score([0, 31, 140, 255])
    scene.silence(5000)
    case.send(scene.batches([FULL] * 4), spacing=1)
    case.wait_batches()
    case.check_state()
    case.send(scene.batches([FULL] * 2), spacing=5)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.read_score(range(model.HYPOTHESES))
    case.end()
    case.expect_survivors(truth)
    return case


def rates():
    case = Case("rates", "timeout batches of 1 to 63 events, then full batches just below "
                "the rated rate")
    truth = seed_frequency(77)
    scene = Scene(23, truth, start=0x12345678, mean_gap=40.0)
    rng = np.random.default_rng(23)

    case.start()
    case.comment("default timeout")
    case.send(scene.batches([31, 17, 5]), spacing=7)
    case.wait_batches()
    case.check_state()

    case.write(model.TIMEOUT, 200)
    sizes = [int(n) for n in rng.permutation(np.arange(1, 32))] + [40, 63, 32]
    case.send(scene.batches(sizes), spacing=0)
    case.wait_batches()
    case.check_state()
    case.handover()

    case.stop()
    case.write(model.TIMEOUT, 0x1000)
    scene.set_rate(10.0, 0.75)
    case.start()
    case.comment("just below the rated rate")
    case.send(scene.batches([FULL] * 24), spacing=16)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.end()
    case.expect_survivors(truth)
    return case


def overflow():
    case = Case("overflow", "bursts of 600 events at full rate into an empty buffer")
    truth = seed_frequency(128)
    scene = Scene(31, truth, start=0x40000000)

    case.start()
    for _ in range(2):
        timestamps = scene.take(600)
        assert case.timeline.now == 0 and not case.in_flight
        # slot 0 is freed after at least 8 passes of 64 words, well after the burst ends
        assert len(timestamps) + 200 < FULL + batch_cost(FULL)
        for t in timestamps:
            case.op(OP_EVENT, 0, t)
        written = 8 * FULL
        case.model.count_events(written, len(timestamps) - written)
        for index in range(8):
            batch = timestamps[index * FULL:(index + 1) * FULL]
            first = index * FULL + 1
            case.timeline.batches.append((first, first + FULL - 1, FULL,
                                          model.pass_words(batch, case.model.base)))
            case.model.run_batch(batch)
        case.timeline.now = len(timestamps)
        case.in_flight = True
        case.wait_batches()
        case.check_state()
    case.handover()
    case.end()
    case.expect_survivors(truth)
    return case


def reset():
    """Played by the reset run after a core reset, from the state in which the reset leaves
    the block, so the model starts afresh with every register at its default."""
    case = Case("reset", "a survivor from the reset state, left pending for the reset run")
    scene = Scene(41, seed_frequency(64), start=0x00800000)
    # without a rival one batch of lead is enough, so the second batch declares the survivor
    case.write(model.LOCK_BATCHES, 1)
    case.write(model.SEPARATION, 0xFFFFFFFF)
    case.write(model.TIMEOUT, 24)
    case.start()
    case.send(scene.batches([12, 12]), spacing=0)
    case.wait_batches()
    case.check_state()
    case.leave_pending()
    case.end()
    assert case.model.history[1].declared and len(case.records) == 1
    return case


def workload():
    case = Case("workload", "sustained full batches offered above the rated rate")
    truth = seed_frequency(60)
    scene = Scene(53, truth, start=0x9ABC0000)
    case.start()
    case.send(scene.batches([FULL] * 22), spacing=13)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.end()
    case.expect_survivors(truth)
    return case


def long_gap():
    case = Case("long_gap", "gaps of more than 65536 ticks on a locked hypothesis")
    truth = seed_frequency(200)
    scene = Scene(61, truth, start=0x7FFF0000)
    case.start()
    case.send(scene.batches([FULL] * 6), spacing=2)
    case.wait_batches()
    case.check_state()
    case.handover()
    locked = case.records[0]["index"]

    case.comment("long gaps inside batches and before event 0")
    for slots, place in ((70, 20), (400, 0), (1000, 63), (150, 0), (3000, 31), (90, 0)):
        batch = scene.take(place)
        scene.silence(slots)
        batch += scene.take(FULL - place)
        case.send([batch], spacing=2)
    case.wait_batches()
    case.check_state()
    case.comment("signal fades for 300 slots, background goes on")
    batch = scene.take(10)
    scene.silence(300, background=True)
    batch += scene.take(FULL - 10)
    case.send([batch], spacing=2)
    case.send(scene.batches([FULL]), spacing=2)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.end()

    history = case.model.history
    assert all(b.best == locked for b in history[5:]), "long gap lost the lead"
    assert case.records[1]["index"] == locked
    case.expect_survivors(truth)
    return case


NEIGHBOUR_SEED = 28


def neighbours():
    case = Case("neighbours", "true clock midway between hypotheses 100 and 101")
    truth = seed_frequency(100.5)
    scene = Scene(NEIGHBOUR_SEED, truth, start=0x00000100)
    case.start()
    case.send(scene.batches([FULL] * 4), spacing=2)
    case.wait_batches()
    case.check_state()
    case.send(scene.batches([FULL]), spacing=2)
    case.wait_batches()
    case.check_state()
    case.read_score(range(96, 106))
    case.handover()
    case.end()

    # both neighbours pull in and score within MARGIN of each other, so the survivor is
    # declared only because the rival is sought outside SEPARATION
    lanes = case.model.lanes
    pulled = [h for h in range(model.HYPOTHESES)
              if abs(model.signed32(int(lanes.f[h]) - int(truth))) < 0x800]
    assert 100 in pulled and 101 in pulled, pulled
    assert case.model.history[-1].declared and case.records[0]["index"] in (100, 101)
    metrics = case.model.score_m
    assert abs(metrics[100] - metrics[101]) < case.model.registers[model.MARGIN]
    history = case.model.history
    assert any(b.run_count and b.best != a.best for a, b in zip(history, history[1:])), \
        "the lead never passed between the neighbours"
    case.expect_survivors(truth)
    return case


def handover_hold():
    case = Case("handover_hold", "survivor record held for a long time while batches go on")
    truth = seed_frequency(45)
    scene = Scene(83, truth, start=0xFFFD0000)
    case.start()
    case.send(scene.batches([FULL] * 5), spacing=2)
    case.wait_batches()
    case.check_state()
    case.wait(8000)
    case.send(scene.batches([FULL] * 6), spacing=23)
    case.wait_batches()
    case.check_state()
    case.wait(4000)
    case.handover()
    case.read(model.STATUS)
    case.send(scene.batches([FULL]), spacing=2)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.end()
    assert case.model.history[4].declared and case.model.history[-1].declared
    case.expect_survivors(truth)
    return case


# addresses one bit away from REVISION, two of them score-table words
REVISION_NEIGHBOURS = [model.REVISION ^ (1 << bit) for bit in range(16)]


def read_neighbours(case):
    """Score-table words that hold no record yet are left out by their mask."""
    for address in REVISION_NEIGHBOURS:
        case.read(address)


def read_map(case):
    """Every register, and the other words next to REVISION."""
    for address in [model.ID, model.REVISION] + sorted(model.WRITABLE):
        case.read(address)
    case.check_state()
    for address in REVISION_NEIGHBOURS:
        if address not in model.NAMES:
            case.read(address)


def registers():
    case = Case("registers", "register map, writes during an acquisition, score reads "
                "during scoring")
    case.comment("reset values")
    for address in [model.ID, model.STATUS, model.BATCHES, model.EVENTS,
                    model.DROPS, model.BEST, model.BEST_METRIC, model.RIVAL_METRIC,
                    model.REVISION]:
        case.read(address)
    for address in sorted(model.WRITABLE):
        case.read(address)
    unused = [0x000A, 0x000F, 0x001C, 0x00FF, 0x0300, 0x8000, 0xFFFF]
    for address in unused:
        case.read(address)
    read_neighbours(case)

    case.comment("read-only and unused addresses ignore writes")
    for address in [model.ID, model.STATUS, model.BATCHES, model.EVENTS, model.DROPS,
                    model.BEST, model.BEST_METRIC, model.RIVAL_METRIC, model.REVISION, 0x0100,
                    0x02FF]:
        case.write(address, 0xA5A5A5A5)
    for address in [model.ID, model.STATUS, model.BATCHES, model.BEST, model.REVISION]:
        case.read(address)

    # all ones and an even value, so that a write reaching CTRL would change RUN both before
    # and during an acquisition
    revision_writes = [0xFFFFFFFF, int(np.random.default_rng(9).integers(1 << 32)) & ~1]
    for value in revision_writes:
        case.write(model.REVISION, value, "write to REVISION")
        read_map(case)

    case.comment("bits above each width read as 0")
    for address in sorted(model.WRITABLE):
        if address != model.CTRL:
            case.write(address, 0xFFFFFFFF)
            case.read(address)

    case.comment("events are ignored while RUN is 0")
    truth = seed_frequency(96.25, 0x00400000, 0x1200)
    scene = Scene(97, truth, start=0x0000A000)
    case.idle_events(scene.take(10))
    case.read(model.EVENTS)

    settings = {model.KP_SHIFT: 0xFFFFFFE3, model.KF_SHIFT: 19, model.WINDOW: 0x0A00,
                model.DECAY: 4, model.F_CENTER: 0x00400000, model.F_STEP: 0x00001200,
                model.TIMEOUT: 0x0800, model.COUNT_BATCHES: 6, model.SCORE_SHIFT: 3,
                model.MARGIN: 0x01000000, model.SEPARATION: 0x00004000,
                model.LOCK_BATCHES: 3}
    for address, value in settings.items():
        case.write(address, value)
        case.read(address)
    case.write(model.CTRL, 0xFFFFFFFF, "start")
    case.read(model.CTRL)

    case.send(scene.batches([FULL] * 3), spacing=4)
    case.wait_batches()
    case.check_state()

    case.comment("REVISION and its neighbours with the score table written and RUN set")
    for value in revision_writes:
        case.write(model.REVISION, value, "write to REVISION")
        read_map(case)

    case.comment("score reads and writes while a batch is scored")
    probes = [0, 3, 29, 96, 97, 224, 255]
    old = {h: (case.model.score_m[h], case.model.score_sb[h]) for h in probes}
    old_metric = case.model.best_metric
    case.send(scene.batches([FULL]), spacing=0)
    for h in probes:
        case.read_either(model.SCORE_BASE + 2 * h, old[h][0], case.model.score_m[h])
        case.read_either(model.SCORE_BASE + 2 * h + 1, old[h][1], case.model.score_sb[h])
    case.read_either(model.BEST_METRIC, old_metric, case.model.best_metric)
    case.write(model.F_CENTER, 0x00418937)
    case.write(model.F_STEP, 0x00000C00)
    case.read(model.F_CENTER)
    case.read(model.F_STEP)
    case.read(model.ID)
    case.write(model.REVISION, 0xFFFFFFFF)
    case.read(model.REVISION)
    case.wait_batches()
    case.check_state()
    case.read_score(probes)
    case.handover()

    case.comment("new settings from a batch boundary")
    for address, value in {model.WINDOW: 0x0700, model.DECAY: 6, model.SCORE_SHIFT: 1,
                           model.LOCK_BATCHES: 0, model.COUNT_BATCHES: 0,
                           model.KP_SHIFT: 2}.items():
        case.write(address, value)
    batch = scene.take(FULL)
    # one event older than its predecessor counts as a forward gap of nearly 2^32
    batch[40] = (batch[39] - 700) & MASK32
    case.send([batch], spacing=4)
    case.send(scene.batches([FULL] * 3), spacing=4)
    case.wait_batches()
    case.check_state()
    case.handover()

    case.stop()
    case.read(model.STATUS)
    case.idle_events(scene.take(5))
    case.read(model.EVENTS)

    case.comment("second acquisition with the seeds written during the first")
    truth_second = seed_frequency(170, 0x00418937, 0x00000C00)
    second = Scene(101, truth_second, start=0xC0000000)
    case.write(model.MARGIN, 0x00100000)
    case.write(model.LOCK_BATCHES, 2)
    case.write(model.TIMEOUT, 0)
    case.start()
    case.read_score(probes)
    case.send(second.batches([FULL] * 6), spacing=6)
    case.wait_batches()
    case.check_state()
    case.handover()
    case.end()

    for record in case.records[:2]:
        assert abs(model.signed32(record["freq"] - int(truth))) <= 0x1200
    assert abs(model.signed32(case.records[-1]["freq"] - int(truth_second))) <= 0xC00
    return case


CASES = [traffic, rates, overflow, reset, workload, long_gap, neighbours, handover_hold,
         registers]


def main():
    CASE_FOLDER.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build()
        case.save(CASE_FOLDER)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
