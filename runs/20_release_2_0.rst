Run 20: release 2.0 from a clean checkout under the release bars
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 5020a98 with an
empty ``build/`` and the default 8 threads. It synthesized the sources at 6.667 ns, ran every
stage of the flow, wrote the hand-off views and timing models, ran the project's checks,
then ``signoff run signoff/mulloway_acq.toml --release`` (130 MHz), ``signoff run
signoff/mulloway_acq_150.toml --release`` (150 MHz) and the droop estimate at each period. It
took 60 min 5 s of wall time on 15 cores (exit 0), the first 24 minutes beside a CI run from
another clean clone of the same commit, which passed in 23 min 39 s. Commit 5020a98 is
release 2.0.

The routed DEF equals run 19's byte for byte (checksum ``47a641ef79323225...``), and the
built abstract, timing models and spare list equal the committed ones (``rebuilt``).

.. code-block:: text

   130 MHz
   PASS  rebuilt      4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_events_per_us=4.051 synth_cells=1.0102e+05 die_area_um2=5.0106e+06
     power_mw=101.82 period_ns=7.692 setup_slack_ns=1.3119 hold_slack_ns=0.068373
   SIGNOFF PASS mulloway_acq: 31 passed; not applicable: frozen, levels, faults

   150 MHz
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   figures: bench_events_per_us=4.674 synth_cells=1.0102e+05 die_area_um2=5.0106e+06
     power_mw=117.34 period_ns=6.667 setup_slack_ns=0.49118 hold_slack_ns=0.068373
   SIGNOFF PASS mulloway_acq_150: 31 passed; not applicable: frozen, levels, faults

Every recorded figure of both configurations was measured again and lies within run 19's
record. The project's checks passed in the same run: the router check (no violation, ring
or joint), the floorplan, stage, reset release and clock reports, the model check, the
equivalence proof (exit 0), the four-state reset and scan shift simulations (16 chains, 2,650
shifts), the random-start reset over 32 seeds, the gate activity runs, the spare check and
the view parasitics' connectivity. The droop estimate gives the figures of run 19 (lanes up
to 143.7 mV at 130 MHz, 143.6 mV at 150 MHz, against 24 mV), which ``signoff/pending``
lists. The drc check ran without the kit's extra rules and density, which the release bars
allow above 10,000 cells; no test patterns were generated.
