Run 30: release 2.2's whole release recipe, alone
=================================================

Runs 28 and 29 signed off release 2.2 and finished its drop analysis in two parts, and run 28
shared the machine with CI. This run makes the whole recipe in one call, alone, on the
sources at commit f505f37. Against be29bc2 that commit changes documents, the committed supply
current views, the simulator's build thread count and the tree under ``eco/``, which no make
target reads, so the layout is the same.

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone with an empty ``build/`` at 8
threads, from 2026-12-25T21:30:51 UTC, with nothing else running on the machine. It ended with
exit 0 after 5,386 s::

    signoff: every tool and module found, 46 GB of memory available
    router check: PASS
    random-start reset: 32 of 32 seeds passed, 166 s
    gate activity: 10 of 10 runs passed, 47 s
    release compare: 13 of 13 runs passed, 64 s
    spare check: PASS
    spef connectivity: PASS
    SIGNOFF PASS mulloway_acq: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS mulloway_acq_150: 30 passed; not applicable: lock, frozen, levels, faults

=============================  =========================
step                           finished (UTC)
=============================  =========================
layout (GDS)                   21:34:40
project's checks               21:43:22
sign-off, 130 MHz              22:09:43
sign-off, 150 MHz              22:35:14
droop estimate, both grades    22:35:34
drop, drop timing, views       23:00:37
=============================  =========================

The routed DEF equals run 28's (``8273e9ca875f3183``). Every figure of both sign-off reports
equals run 28's but for the run time of the RTL simulation. Every drop case, the droop
estimates and every timing with the drop equal run 29's line for line (their run times
aside), and the supply current views and decap table that the run wrote equal the committed
ones byte for byte. The sampled memory of the run's processes peaked at 16.1 GB, with at
least 15.2 GB left free.

Not part of the recipe, and so not run here: the traced worst cycles (``make drop-cycles``)
and the scan shift toggle shares (``make drop-shift-fractions``), which run 29 made on the
same layout, and the drop analysis's own checks.
