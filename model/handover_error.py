"""Phase error of the handover records at the time they are taken: python3 model/handover_error.py"""

import argparse
import sys

import cases
import mulloway as model
from mulloway import MASK32

SCALE = 2.0 ** 32


class RecordedScene(cases.Scene):
    """A scene that keeps its clock, so the true slot phase can be computed later."""

    made = []

    def __init__(self, seed, frequency, start=0, **options):
        super().__init__(seed, frequency, start=start, **options)
        self.frequency = frequency
        RecordedScene.made.append(self)


def true_phase(scene, t):
    """Slot phase of the scene's clock at timestamp t, in units of 2^-32 slot."""
    return (int(scene.frequency) * ((t - scene.start) & MASK32)) & MASK32


def phase_error(record, scene, last, wait):
    """Error in slots of ho_phase + ho_freq * t at t = last + wait ticks, not wrapped to one slot."""
    residual = model.signed32(record["phase"] + record["freq"] * last - true_phase(scene, last))
    drift = record["freq"] - int(scene.frequency)
    return (residual + drift * wait) / SCALE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="handover_hold")
    parser.add_argument("--slot-ns", type=float, default=25.0)
    parser.add_argument("--waits-ms", type=float, nargs="+", default=[0.1, 1.0, 10.0])
    arguments = parser.parse_args()

    cases.Scene = RecordedScene
    case = getattr(cases, arguments.case)()
    scene, = RecordedScene.made

    # the regenerated case must be the committed one
    committed = (cases.CASE_FOLDER / f"{case.name}.stim.hex").read_text().splitlines()
    if [line for line in committed if not line.startswith("//")] != \
            [line for line in case.lines if not line.startswith("//")]:
        print(f"FAIL {case.name}: the model no longer generates the committed stimulus")
        return 1

    # a record counts as taken at the last timestamp offered before the bench takes it, which
    # is the earliest time the front end can have reached then
    taken = []
    offered = None
    for line in case.lines:
        if line.startswith("//"):
            continue
        code = int(line[0], 16)
        if code == cases.OP_EVENT:
            offered = int(line[8:], 16)
        elif code == cases.OP_HANDOVER:
            taken.append(offered)

    declared = [batch for batch in case.model.history if batch.declared]
    period = SCALE / scene.frequency
    slots_per_ms = 1e6 / arguments.slot_ns
    print(f"case {case.name}: true frequency 0x{int(scene.frequency):08x}, "
          f"slot {period:.2f} ticks, start 0x{scene.start:08x}")
    print(f"long waits at {arguments.slot_ns:g} ns a slot, {slots_per_ms:.0f} slots a millisecond")
    print()
    for number, (record, batch, take) in enumerate(zip(case.records, declared, taken)):
        drift = record["freq"] - int(scene.frequency)
        residual = phase_error(record, scene, batch.last, 0)
        print(f"record {number}: hypothesis {record['index']}, declared at batch {batch.number}, "
              f"last timestamp 0x{batch.last:08x}, ho_freq 0x{record['freq']:08x}, "
              f"{drift:+d} units ({drift / scene.frequency * 1e6:+.2f} ppm)")

        rows = [("ho_phase", None, model.signed32(record["phase"] - true_phase(scene, 0)) / SCALE),
                ("last event", 0, residual)]
        hold = (take - batch.last) & MASK32
        rows.append(("taken", hold, phase_error(record, scene, batch.last, hold)))
        for milliseconds in arguments.waits_ms:
            wait = round(milliseconds * slots_per_ms * period)
            rows.append((f"{milliseconds:g} ms later", wait, phase_error(record, scene, batch.last, wait)))
        for label, wait, error in rows:
            when = "at timestamp 0" if wait is None else f"{wait / period:6.0f} slots after the last event"
            print(f"  {label:12} {when:32} error {error:+8.4f} slot")
        for limit in (0.1, 0.5):
            slots = (limit * (1 if drift > 0 else -1) - residual) / (drift / SCALE) / period
            print(f"  {limit:g} slot{'':7} {slots:6.0f} slots after the last event")
    return 0


if __name__ == "__main__":
    sys.exit(main())
