Run 19: release 2.0's layout signed off at 130 MHz and 150 MHz, recorded
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 8108c22 with the default 8 threads. It
took the layout that the flow had built at 6.667 ns from the sources of commit 89232d0 (the
routed DEF has the checksum ``47a641ef79323225...`` in two builds, one in a separate clone),
ran the project's checks on it, then ``signoff run signoff/mulloway_acq.toml --record``
(130 MHz), ``signoff run signoff/mulloway_acq_150.toml --record`` (150 MHz) and the droop
estimate at each period.

Two earlier attempts of this run stopped on faults that the checks found and that were
mended before it: the model check failed on ``core_rst_n`` (the reset pins' bound also
ended at the lanes' test-mode reset multiplexers, which the model cannot carry; commit
813c0d4), and sign-off's electrical check found a fanout of 9 on the phase counter's reset,
which the release tree script had held as a net of seven reset pins (commit 89232d0).

130 MHz
-------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_events_per_us=4.051 synth_cells=1.0102e+05 die_area_um2=5.0106e+06
     cell_area_um2=2.2971e+06 wire_length_um=7.5062e+06 power_mw=101.82 period_ns=7.692
     setup_slack_ns=1.3119 hold_slack_ns=0.068373
   SIGNOFF PASS mulloway_acq: 30 passed; not applicable: frozen, levels, faults, record

150 MHz
-------

``signoff/mulloway_acq_150.toml`` includes the same locked limits, with the func mode at
6.667 ns and the bench at ``+period_ns=6.667`` (``design_150.json``):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.15%, VSS 0.07%)
   PASS  lvs          12 of 12 items passed
   figures: bench_events_per_us=4.674 synth_cells=1.0102e+05 die_area_um2=5.0106e+06
     power_mw=117.34 period_ns=6.667 setup_slack_ns=0.49118 hold_slack_ns=0.068373
     max_delays_ns=6.667
   SIGNOFF PASS mulloway_acq_150: 30 passed; not applicable: frozen, levels, faults, record

Both configurations wrote their figures to ``runs/signoff.csv`` (15 each); the 150 MHz
configuration has no earlier record, so neither run compared them.

Slack by mode and corner
------------------------

.. list-table:: Worst slack (ns), sign-off's timing
   :header-rows: 1

   * - check
     - 130 MHz
     - 150 MHz
   * - setup, func, slow / typical / fast
     - +1.312 / +2.248 / +2.787
     - +0.491 / +1.736 / +2.275
   * - hold, func, slow / typical / fast
     - +0.244 / +0.147 / +0.078
     - +0.244 / +0.147 / +0.078
   * - setup, shift, slow / typical / fast
     - +12.319 / +14.949 / +16.401
     - +12.319 / +14.949 / +16.401
   * - hold, shift, slow / typical / fast
     - +0.244 / +0.147 / +0.068
     - +0.244 / +0.147 / +0.068

The shift mode runs on scan_clk at 40 ns in both configurations, so its figures are the
same. At 150 MHz the worst setup path is inside lane 2's variance stage
(``u_update.scale_u4`` to ``state_variance``), the class that was worst but one on release
1.2's layout (run 17).

Reset release
-------------

Recovery at the slow corner and removal at the fast corner of each domain's reset pins,
with the cells on the worst path counted from the release register's output (``make
reset-release`` for release 2.0; the same script on release 1.2's rebuilt layout, run 17).
The clk_core row counts the spine's own 2,102 registers, without those of the divided
clocks.

.. list-table:: Recovery, slow corner (ns; cells on the worst path)
   :header-rows: 1

   * - domain
     - release 1.2, 130 MHz
     - release 1.2, 150 MHz
     - release 2.0, 130 MHz
     - release 2.0, 150 MHz
   * - lanes (16,320 pins)
     - +1.480 (36)
     - +0.456 (36)
     - +4.586 (6)
     - +3.561 (6)
   * - spine clk_core (2,102)
     - +2.043 (32)
     - +1.019 (32)
     - +4.566 (6)
     - +3.542 (6)
   * - clk_div2 (1,612)
     - +2.247 (36)
     - +1.222 (36)
     - +4.437 (6)
     - +3.412 (6)
   * - clk_div4 (559)
     - +1.781 (36)
     - +0.756 (36)
     - +3.934 (6)
     - +2.909 (6)
   * - clk_hk (93)
     - +6.010 (9)
     - +4.985 (9)
     - +4.482 (20)
     - +3.457 (20)

.. list-table:: Removal, fast corner (ns; cells), the same at both grades
   :header-rows: 1

   * - domain
     - release 1.2
     - release 2.0
   * - lanes
     - +0.607 (10)
     - +0.567 (5)
   * - spine clk_core
     - +0.470 (7)
     - +0.382 (3)
   * - clk_div2
     - +0.480 (7)
     - +0.679 (6)
   * - clk_div4
     - +0.192 (3)
     - +0.685 (6)
   * - clk_hk
     - +0.352 (3)
     - +0.480 (4)

The release trees of the flow log: each lane's release reaches 2,039 loads through three
levels (292 buffers), the common release 4,271 loads through four (833 buffers), the phase
counter's reset 9 loads through one (2 buffers) and the clk_hk side's release 91 loads
through two (18 buffers); the 3,795 repair buffers that global placement had put on these
nets were removed first. Six cells now lie between the common release register and any
register: the register itself, the test-mode multiplexer and four tree buffers. The clk_hk
row's worst recovery path is not a release net: it runs from the ``hk_rst_n`` pin at the
south edge through 20 repeaters to the clk_hk synchronizer at the register port, which the
one-period bound on the reset pins times.

Project checks in the same run
------------------------------

.. code-block:: text

   router check: PASS (0 violations, 0 rings, 0 "Tie" joints, 0 opens, 0 dead ends)
   PASS global_route_overflow: overflow 0 at 5_1_grt
   PASS clock report: 0 check(s) failed   (clk_core 2.203 / 1.043 ns, skew 0.230 / 0.126 ns)
   model check PASS: 0 port paths beyond the tolerance or on one side only
   equivalence with the RTL: exit 0 after 8 s
   rtl and netlist, reset orders 0 to 4: exit 0, unknown samples: 0
   16 chains, 2650 shifts, 0 chains failed
   random-start reset: 32 of 32 seeds passed
   gate activity: 10 of 10 runs passed
   spare check: PASS (2000 free, 0 used, farthest logic cell 175.7 um)
   spef connectivity: PASS (119732 nets, 0 with unconnected pins, both views)

   droop at a clk_core edge: 135 to 144 mV in the lanes, 73 mV spine, 102 mV scorer, at
   7.692 and 6.667 ns alike (budget 24 mV, listed in signoff/pending)

Mutants
-------

27 of 30 caught in the draw over all modules and 15 of 20 in control logic (bars 26 and
14). The survivors are those of release 1.3's draw but one: the register port's idle branch
for ``port_address`` is no longer drawn, and lane 6's new release register stuck at 1 (mutant
90) survives. Under that mutant the lane's registers never see the reset in functional
operation, and no bench run fails. ``make xcheck-release-fault`` runs the
four-state reset check on the RTL with that edit, which fails in reset orders 0 to 3 on the
lane's ``word_cadence`` assertion, so the project's own check finds it.
