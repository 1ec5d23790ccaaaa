Run 16: release 1.3 from a clean checkout under the release bars
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 657f7a0 with an
empty ``build/`` and the default 8 threads. It rebuilt synthesis and every stage of release
1.2's flow, the metal-only change on its routed database, the synthesis of the patched copy,
the hand-off views of release 1.3 and the timing models, ran the project's checks on both
layouts, then ``signoff run signoff/mulloway_acq.toml --release``, ``signoff run
signoff/mulloway_acq_eco.toml --release`` and both droop estimates. It took 67 min 11 s of wall
time on 15 cores, the first 21 minutes beside a CI run from another clean clone of the same
commit (CI passed in 21 min 15 s). Commit 657f7a0 is release 1.3.

Both layouts equal the ones of run 15 byte for byte: release 1.2's routed DEF has the
checksum ``755bc260...`` of every rebuild, the change's routed DEF ``b0fd41be...``, and the
built abstract, spare list and clock report equal the committed ones and run 15's.

Release 1.2's configuration passes 29 checks and fails ``parasitics`` on the listed net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 321 s
         fail slow_1p08V_125C: 1 of 119974 loaded nets have no or partial parasitics
         (unrouted or open?): spare_lane5_3_3_tie_net_1 [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mulloway_acq (not signed off): 29 passed; failed: parasitics;
     not applicable: frozen, rebuilt, levels, faults

The change's configuration:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   FAIL  parasitics   0 of 3 items passed, 313 s
         fail slow_1p08V_125C: 1 of 119987 loaded nets have no or partial parasitics
         (unrouted or open?): spare_lane5_3_3_tie_net_1 [open: tool: on the change's layout, ...]
   PASS  frozen       13 of 13 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 738 s
   PASS  rtl          7 of 7 items passed, 902 s
   PASS  lvs          12 of 12 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  routing      6 of 6 items passed, 1560 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_events_per_us=4.051 synth_cells=99883 ... power_mw=101.38 period_ns=7.692
     setup_slack_ns=0.64434 hold_slack_ns=0.074628 ...
   SIGNOFF FAIL mulloway_acq_eco (not signed off): 31 passed; failed: parasitics;
     not applicable: levels, faults

The release bars allow no open item, so both verdicts are SIGNOFF FAIL, each on the
``tool:`` item alone, and release 1.3 is not signed off, as release 1.2 is not. Every
recorded figure was measured again and lies within the record of run 15 (``record``).

The project's checks passed in the same run on both layouts: on release 1.2's, the floorplan
and scan check, the stage check, the clock report, the equivalence proof, the four-state reset
and scan shift simulations, the random-start reset over 32 seeds, the gate activity runs, the
spare check and the view parasitics' connectivity; on the change's, the equivalence proof
against the patched RTL, the four-state reset and scan shift simulations, the random-start
reset over 32 seeds, the gate activity runs, the spare check, the patched bench's register
run on release 1.2's netlist (19 reads of REVISION return 0 there), the views with their
read-back check, the view parasitics' connectivity and the timing model check. Both droop
estimates gave run 13's figures and miss their budget, as listed, so ``make signoff`` ends
with an error after both sign-offs, as it must while items are open.

Not run: a dynamic drop analysis, the kit's extra DRC rules and density, test pattern
generation. ``make eco-equiv-fault`` was not part of the run; its proof of release 1.2's
netlist against the change's came after the release commit (run 15's record).
