"""Writes the release comparison's own cases into a folder: python3 scripts/release_cases.py FOLDER

A window written between batches and during a stream of batches, and RUN written low and high
while batches are in flight. The block's records are not predicted across a window write in
traffic or a restart, so these cases take no record and check EVENTS and DROPS alone; the
comparison with release 2.1 checks the rest.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import cases as C  # noqa: E402
import mulloway as model  # noqa: E402

# clk_div2 cycles after the last restart, enough for three full batches at the default TIMEOUT
RESTART_DRAIN = 20000


def window_change():
    case = C.Case("window_change", "WINDOW written between batches")
    scene = C.Scene(5, C.seed_frequency(100), start=0x00100000, signal_fraction=0.4)
    case.write(model.WINDOW, 0x0200)
    case.start()
    for window in (0x0600, 0x0100, None):
        case.send(scene.batches([C.FULL] * 2), spacing=2)
        case.wait_batches()
        if window is not None:
            case.write(model.WINDOW, window)
    case.end()
    return case


def window_stream():
    case = C.Case("window_stream", "WINDOW written in a stream of full batches")
    scene = C.Scene(7, C.seed_frequency(100), start=0x00300000, signal_fraction=0.2)
    case.write(model.WINDOW, 0x0200)
    case.start()
    for window in (0x0700, 0x0080, None):
        case.send(scene.batches([C.FULL] * 3), spacing=15)
        if window is not None:
            case.op(C.OP_WRITE, model.WINDOW, window)
    case.wait_batches()
    case.end()
    return case


def restart():
    case = C.Case("restart", "RUN written low and high twice while batches are in flight")
    scene = C.Scene(9, C.seed_frequency(60), start=0x00200000, signal_fraction=0.5)
    case.start()
    for sizes in ([C.FULL] * 3, [C.FULL] * 2, [C.FULL] * 2):
        if case.in_flight:
            case.op(C.OP_WRITE, model.CTRL, 0)
            case.op(C.OP_WRITE, model.CTRL, 1)
        case.send(scene.batches(sizes), spacing=1)

    # batch numbering restarts with RUN, which the model does not follow, so the case waits
    # for a fixed time rather than for a count of batches
    case.op(C.OP_WAIT, RESTART_DRAIN, 0)
    case.in_flight = False
    case.end()
    return case


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for build in (window_change, window_stream, restart):
        case = build()
        case.save(folder)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
