import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import mulloway as model  # noqa: E402
import weight_table  # noqa: E402

DEFAULTS = {"kp": 2, "kf": 20, "window": 0x0800, "decay": 5}


def one_hypothesis(phi, f, v=0, s=0, b=0):
    lanes = model.Lanes(0, 0)
    for name, value in (("phi", phi), ("f", f), ("v", v), ("s", s), ("b", b)):
        getattr(lanes, name)[:] = value
    return lanes


def state(lanes):
    return int(lanes.phi[0]), int(lanes.f[0]), int(lanes.v[0]), int(lanes.s[0]), int(lanes.b[0])


def test_signal_event():
    # f * d = 4294967 * 1000 = 0xFFFFFED8, p = 0x00FFFED8, e = 255, class i = 3 - 2 + 16 = 17
    lanes = one_hypothesis(phi=0x01000000, f=0x00418937, v=1000000, s=5, b=2)
    lanes.event(1000, False, **DEFAULTS)
    assert state(lanes) == (0x00C03ED8, 0x00418928, 1015994, 6, 2)


def test_negative_error_shifts_arithmetically():
    # e = -1, E >>> 20 = -1, class 16 gives w = 44 and c = (1 * 212) >> 8 = 0
    lanes = one_hypothesis(phi=0, f=0x00418937)
    lanes.event(1000, False, **DEFAULTS)
    assert state(lanes) == (0x00003ED8, 0x00418938, 0, 1, 0)


def test_background_event():
    # e = 0x3FFF lies outside the window, c = 2048^2 * 186 >> 8 = 3047424
    lanes = one_hypothesis(phi=0x40000000, f=0x00418937, v=1000000, s=5, b=2)
    lanes.event(1000, False, **DEFAULTS)
    assert state(lanes) == (0x3FFFFED8, 0x00418937, 1000000 - 31250 + 3047424, 5, 3)


def test_count_clear():
    # counts restart at zero, so the class is 16 and the background event counts b = 1
    lanes = one_hypothesis(phi=0x40000000, f=0x00418937, v=0, s=900, b=7)
    lanes.event(1000, True, **DEFAULTS)
    assert state(lanes)[3:] == (0, 1)
    assert state(lanes)[2] == (2048 * 2048 * (256 - 44)) >> 8


def test_predict_word():
    # f * 3 = 0xC49BA5, so the phase advances by 0x9BA5 << 16
    lanes = one_hypothesis(phi=0x12345678, f=0x00418937, v=77, s=1, b=1)
    lanes.predict(3)
    assert state(lanes) == (0xADD95678, 0x00418937, 77, 1, 1)


def test_long_gap_words():
    words = model.batch_words([0x00020010, 0x00020020], 0xFFFFFF00, True)
    assert words == [("predict", 2, False), ("event", 0x0110, True), ("event", 0x10, False)]
    assert model.batch_words([5, 9], None, False)[0] == ("event", 0, False)


def test_saturations():
    lanes = one_hypothesis(phi=0x40000000, f=0x00418937, v=0xFFFFFFF0, s=0, b=65535)
    lanes.event(1000, False, kp=2, kf=20, window=0x0800, decay=31)
    assert state(lanes)[2:] == (0xFFFFFFFF, 0, 65535)

    lanes = one_hypothesis(phi=0x01000000, f=0x00418937, s=65535, b=0)
    lanes.event(1000, False, **DEFAULTS)
    # class min(31, 16 + 16) gives w = 255, so c = 65025 >> 8
    assert state(lanes)[2:] == (254, 65535, 0)


def test_weight_table():
    expected = [0] * 10 + [1, 2, 4, 8, 14, 26, 44, 70, 103, 141, 181, 224] + [255] * 10
    assert model.WEIGHT == expected
    assert weight_table.weight_table() == expected


def test_seeds():
    f = model.seed_frequencies(0x00418937, 0x00001000)
    assert int(f[128]) == 0x00418937
    assert int(f[0]) == 0x00418937 - 128 * 4096
    assert int(model.seed_frequencies(0x10, 0x1000)[0]) == (0x10 - 0x80000) & model.MASK32


def test_handover_record():
    acquisition = model.Mulloway()
    acquisition.write(model.CTRL, 1)
    lanes = acquisition.lanes
    lanes.phi[7] = 0x10000000
    lanes.f[7] = 0x00418937
    lanes.s[7] = 300
    lanes.b[7] = 0
    acquisition.elapsed = 3000000
    # f * 4096 mod 2^32 = 0x18937000, and 300 * 2^20 / 3000000 = 104.86
    record = acquisition.handover_record(7, 0x00001000)
    assert record == {"phase": 0xF76C9000, "freq": 0x00418937, "sig_rate": 104,
                      "bkg_rate": 0, "index": 7}
    assert model.rate(0, 0) == 0
    assert model.rate(5, 0) == 65535
    assert model.rate(65535, 1000) == 65535


def test_pending_record_and_lock(monkeypatch):
    acquisition = model.Mulloway()
    acquisition.write(model.LOCK_BATCHES, 1)
    acquisition.write(model.CTRL, 1)
    lanes = acquisition.lanes

    def fixed_scores(words, kp, kf, window, decay):
        lanes.v[:] = 0x08000000
        lanes.v[5] = 0x01000000
        lanes.v[7] = 0x01000001

    monkeypatch.setattr(lanes, "apply", fixed_scores)
    outcomes = [acquisition.run_batch([1000 * j]) for j in range(2)]
    assert [o.run_count for o in outcomes] == [0, 0]
    assert outcomes[1].declared["index"] == 5
    # hypothesis 7 lies two seeds from the leader, inside SEPARATION, so it is no rival,
    # and 0 is the best one outside
    assert (outcomes[1].best, outcomes[1].rival) == (5, 0)

    held = acquisition.run_batch([2000])
    assert held.declared is None and held.run_count == 1
    acquisition.take_handover()
    again = acquisition.run_batch([3000])
    assert again.declared["index"] == 5 and again.run_count == 0
    assert acquisition.read(model.STATUS) == (0x1 | 0x2 | 0x4, model.MASK32)


def test_register_widths():
    acquisition = model.Mulloway()
    acquisition.write(model.KP_SHIFT, 0xFFFFFFE3)
    acquisition.write(model.ID, 0)
    acquisition.write(model.REVISION, 0xFFFFFFFF)
    assert acquisition.read(model.KP_SHIFT) == (0x03, model.MASK32)
    assert acquisition.read(model.ID) == (0x4D414351, model.MASK32)
    assert acquisition.read(model.REVISION) == (1, model.MASK32)
    assert acquisition.read(0x000A) == (0, model.MASK32)


def test_lanes_match_one_by_one():
    rng = np.random.default_rng(1)
    lanes = model.Lanes(0x00418937, 0x1000)
    lanes.phi[:] = rng.integers(0, 1 << 32, model.HYPOTHESES)
    singles = [one_hypothesis(int(lanes.phi[h]), int(lanes.f[h])) for h in range(0, 256, 51)]
    for d in rng.integers(0, 1 << 16, 40):
        lanes.event(int(d), False, **DEFAULTS)
        for single in singles:
            single.event(int(d), False, **DEFAULTS)
    for single, h in zip(singles, range(0, 256, 51)):
        assert state(single) == (int(lanes.phi[h]), int(lanes.f[h]), int(lanes.v[h]),
                                 int(lanes.s[h]), int(lanes.b[h]))
