Run 14: release 1.2 from a clean checkout under the release bars
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 13f0d88 with an
empty ``build/`` and the default 8 threads. It rebuilt synthesis and every stage of the flow
to the GDS, the decap and spares, the shift-hold repair, the hand-off views and the timing
models, ran the project's own checks and then ``signoff run signoff/mulloway_acq.toml
--release``. It took 35 min 17 s of wall time on 15 cores, 20 minutes of it beside a CI run
from another clean clone of the same commit (CI passed in 19 min 31 s). The RTL is that of
commit cdd8cb3. Commit 13f0d88 is release 1.2.

The sign-off under the release bars passes 30 checks and fails ``parasitics`` on the one net
that ``signoff/pending`` lists as a fault of the command. The release bars allow no open
item, so the verdict is SIGNOFF FAIL and release 1.2 is not signed off:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 301 s
         fail slow_1p08V_125C: 1 of 119974 loaded nets have no or partial parasitics
         (unrouted or open?): spare_lane5_3_3_tie_net_1 [open: tool: sign-off's extraction ...]
   PASS  lvs          12 of 12 items passed, 1231 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  routing      6 of 6 items passed, 1560 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_events_per_us=4.051 synth_cells=99879 ... power_mw=101.38 period_ns=7.692
     setup_slack_ns=0.64434 hold_slack_ns=0.074628 ...
   SIGNOFF FAIL mulloway_acq (not signed off): 30 passed; failed: parasitics;
     not applicable: frozen, levels, faults

Every recorded figure was measured again and is equal to run 13's, and the routed DEF, the
clock report and the spare check's report equal run 13's byte for byte, so the figures and
the before-and-after table of run 13's record stand for the release. The drc check ran
without the kit's extra rules and density, which the release bars allow for a block of over
10,000 cells.

The project's own checks passed in the same run: floorplan and scan check (outline,
memories and pins equal to release 1.0's), stage check, clock report at both corners, the
equivalence proof, four-state reset and scan shift simulations of the routed netlist, the
random-start reset run over 32 seeds, the gate activity check, the spare check, the view
parasitics' connectivity (0 of 119,974 nets split), the views with their read-back check
and the timing model check. ``make droop``, which ``make signoff`` runs after a passing
sign-off, was run by hand on the release's sign-off folder and gave run 13's figures:

.. code-block:: text

   region    edge pC  logic pC   decap  decap um2  decap nF  cells nF  droop mV  tile mV
   lane 0       54.9      13.9    8639     104020     0.288     0.126     132.5    675.8
   lane 6       56.1      15.1    8569     102967     0.285     0.130     135.2    370.1
   spine        46.9       4.0   15065     184433     0.512     0.113      75.0    910.5
   scorer       35.1       3.1    5766      69647     0.193     0.080     128.8    225.7
   block       527.2     122.0   90907    1097725     3.041     1.213     123.9

The committed views (abstract, both timing models, spare list) equal the built ones
(``rebuilt``, 4 of 4). Not run: a dynamic drop analysis, a trial metal-only fix, the kit's
extra DRC rules and density.
