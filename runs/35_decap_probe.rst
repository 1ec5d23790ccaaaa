Run 35: where lane 7's fall without decap comes from
=====================================================

The drop analysis's own checks (``make drop-checks``) fail on release 2.3's layout at both
grades on one rule: without the decap cells no region's worst droop may fall, and lane 7's
worst cell, ``g_lane[7].u_lane.u_update.predicted_u3[12]``, reads 12.749 mV without them
against 12.764 mV with them at 130 MHz (run 32). Run 32 ruled out the decap cells' leakage
and left the cause open. This run looks for it. It changes neither the layout nor the check.

What was run
------------

Commit 33aeda7 gave the analysis a probe: ``--no-decap-in REGION`` removes the decap cells
of one region and keeps the rest, ``--no-decap-outside REGION`` keeps only that region's,
and ``--trace-cell`` writes one cell's droop at every step. ``make drop-decap-split`` runs
the average func case on the worst cell of ``DROP_SPLIT_REGION`` (lane 7 unless given) in
eight ways, and ``scripts/decap_split.py`` sets them side by side without a verdict. It ran
in the copies of run 32's build, one a grade, at commit 33aeda7, on release 2.3's layout
(routed DEF ``4c339d30114a1457``), starting 2026-12-26T09:41 UTC::

    make -j4 drop-decap-split DROP_PERIOD_NS=7.692
    make -j4 drop-decap-split DROP_PERIOD_NS=6.667 POWER_DIR=build/signoff/mulloway_acq_150

Both ended with exit 0 by 09:51 UTC. Each first ran the base case again (``func.txt``, since the
script had changed; lane 7 the same 12.764 mV), then the eight cases, 80 to 370 s each, four
side by side at each grade.

Result
------

The summary at 130 MHz (``build/reports/drop_7.692/decap_split/summary.txt``)::

    run               worst mV   at ns  change mV  traced cell's peak mV, at ns, window
    base                12.764   1.735     +0.000  12.764, 1.735, 1
    nodecap             12.749   1.735     -0.015  12.749, 1.735, 1
    nodecap_in          12.749   1.735     -0.015  12.749, 1.735, 1
    nodecap_outside     12.764   1.735     +0.000  12.764, 1.735, 1
    base_fine           12.823   1.734     +0.059  12.823, 1.734, 1
    nodecap_fine        12.804   1.731     +0.040  12.804, 1.731, 1
    base_windows        12.764   1.735     +0.000  12.764, 1.735, 3
    nodecap_windows     12.749   1.735     -0.015  12.749, 1.735, 3

``nodecap_in`` has lane 7's 8,523 decap cells (0.269 nF) removed and the other 80,233 kept;
``nodecap_outside`` the reverse; ``_fine`` is 2.5 ps steps in place of 10 ps; ``_windows``
steps three windows in a row and reads the last. The worst cell of lane 7 is the traced cell
in every case. At 150 MHz every figure is 0.099 mV lower and the changes are the same
(12.665 mV with decap, 12.650 without, 12.650 with lane 7's decap alone removed, 12.665 with
only lane 7's kept; 12.724 against 12.705 at 2.5 ps; 12.665 against 12.650 over three
windows).

The traced cell's droop around its peak at 130 MHz, in mV::

        ns      base   nodecap  nodecap_in  nodecap_outside  base_fine  nodecap_fine
     1.545    -0.554    -0.529      -0.529           -0.554     -0.551        -0.514
     1.605     3.837     3.957       3.957            3.837      3.932         4.053
     1.665     8.418     8.539       8.539            8.418      8.513         8.634
     1.705    11.637    11.762      11.762           11.637     11.741        11.860
     1.725    12.652    12.674      12.674           12.652     12.705        12.703
     1.735    12.764    12.749      12.749           12.764     12.772        12.733
     1.745    12.513    12.465      12.465           12.513     12.487        12.423
     1.805     8.449     8.336       8.336            8.449      8.365         8.251

What it shows
-------------

- The fall comes from lane 7's own decap cells: removing them alone gives the whole
  0.015 mV, and removing every other region's changes nothing at this cell.
- It is not the time step or the start of the window: at 2.5 ps steps the fall is 0.019 mV,
  and over three windows in a row the last window gives the same figures as one window.
- The cell's droop is a ramp of about 0.3 ns, rising some 0.76 mV every 10 ps from 1.55 ns.
  With the lane's decap the whole waveform runs later by a picosecond or two: 0.12 mV lower on
  the rise, 0.11 mV higher on the fall, and 0.015 mV higher at the peak step. The decap
  delays this cell's droop and does not cut its peak.

By reasoning, not shown by a run: lane 7's decap holds 0.269 nF, about 3.4 pC at the cell's
12.8 mV, which is small against the charge that the lane draws through its rails over the
0.3 ns ramp, so the decap can shift the droop but hardly lower it; and a capacitor in a
resistor network delays part of a current's effect into a later instant, which can lift
another node's peak. Which cells' current the decap delays into this peak was not found.

Consequence
-----------

The no-decap rule of ``make drop-checks`` (no region may fall) does not hold at this cell of
release 2.3, by 0.015 mV at a droop of 12.76 mV, with the budget at 24 mV. The check stays as
it is and fails at both grades; the README and the integration notes list it. No decap was
moved and the layout is release 2.3's.
