Run 08: sign-off from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 2616bb6 with an empty
``build/`` and the default 8 threads, with nothing else of the build machine's state. It
rebuilt synthesis and every stage of the flow to the GDS, then ran the project's own checks
and the whole sign-off, and took 31 min 43 s of wall time on 15 cores (peak 12.4 GB for one
process). The RTL is that of the freeze at commit 7775905.

The sign-off ends in SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  lvs          12 of 12 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 1371 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mulloway_acq: 30 passed; not applicable: frozen, levels, faults, record

The 15 figures written to ``runs/signoff.csv`` are equal to those that run 06 recorded, and
the routed DEF and netlist are equal to run 06's, so the layout repeated exactly. The goals
check holds the die area of 5,010,629 um2 to the outline's goal of at most 5,011,000 um2 and
the event rate of 4.051 events/us to at least 4.0.

Every script of the project that ``make signoff`` runs passed:

.. code-block:: text

   views check: 0 faults
   stage check: setup slow 0.733, hold slow 0.274, hold fast 0.087 at 6_final; overflow 0 at
                5_1_grt; drc 0, antennas 0, unrouted 0 at 6_final
   PASS clock report: 0 check(s) failed
   model check PASS: 0 port paths beyond the tolerance or on one side only
   equivalence with the RTL: exit 0 (EQUIVALENT)
   rtl and netlist, reset orders 0 to 4: exit 0, unknown samples: 0
   16 chains, 2648 shifts, 0 chains failed
   random-start reset: 32 of 32 seeds passed, 121 s

The floorplan and scan check passed as well. The stage summary:

.. code-block:: text

   stage            setup slow         hold slow         hold fast overflow   drc antennas unrouted
   4_1_cts         +0.888/0.00       +0.180/0.00       +0.100/0.00        -     -        -        -
   5_1_grt         +0.737/0.00       +0.144/0.00       +0.037/0.00        0     -        -        -
   6_final         +0.733/0.00       +0.274/0.00       +0.087/0.00        -     0        0        0
   shift          +15.600/0.00       +0.274/0.00       +0.087/0.00

Worst paths of the sign-off, by mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow
     - typical
     - fast
   * - func setup
     - +0.732 ns, lane 5 ``u_seed.loading`` to ``u_seed.group_seed[31]``
     - +2.164 ns, ``u_clocks.ho_div4_phase`` to the ``ho_div4_phase`` output
     - +2.738 ns, the same path
   * - func hold
     - +0.293 ns, lane 6 ``memory_write_data[23]`` to its state memory
     - +0.168 ns, lane 7 ``memory_write_data[3]`` to its state memory
     - +0.067 ns, lane 7 ``memory_write_data[26]`` to its state memory
   * - shift setup
     - +15.351 ns, ``hk_req`` to ``u_regs.u_port.port_address[10]``
     - +16.714 ns, the same path
     - +17.489 ns, the same path
   * - shift hold
     - +0.293 ns, as in func
     - +0.168 ns, as in func
     - +0.067 ns, as in func

Against run 06
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (``rebuilt`` new)
   * - setup, func, slow / typical / fast (ns)
     - +0.732 / +2.164 / +2.738
     - +0.732 / +2.164 / +2.738
   * - hold, func and shift, slow / typical / fast (ns)
     - +0.293 / +0.168 / +0.067
     - +0.293 / +0.168 / +0.067
   * - setup, shift, slow (ns)
     - +15.351
     - +15.351
   * - static drop, VDD / VSS
     - 0.081% / 0.076%
     - 0.081% / 0.076%
   * - power, workload
     - 159.6 mW
     - 159.6 mW
   * - coverage, lines / branches
     - 97.6% / 94.4%
     - 97.8% / 94.6%
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - clock report, slow insertion clk_core / clk_div2 / clk_div4 (ns)
     - 2.311 / 2.311 / 2.273
     - 2.374 / 2.374 / 2.343
   * - clock report, slow skew within the domains (ns)
     - 0.266 / 0.099 / 0.091
     - 0.229 / 0.096 / 0.091
   * - clock report, slow skew where clk_core meets clk_div2 / clk_div4 (ns)
     - 0.185 / 0.152
     - 0.177 / 0.139
   * - stage check, routed setup slow / hold fast (ns)
     - +0.742 / +0.103
     - +0.733 / +0.087

Every sign-off figure repeated. Coverage rose with the testbench's new checks of records after
resets and of whole score-table words. The clock report and the stage check moved because
their extraction now takes the technology LEF's via resistances, ten times those of the
flow's wire settings, as the SPEF views do, not because the layout changed. The clock report
is ``08_clock_report.txt``.

A first clean-checkout run of commit bf32053, before the testbench, view and report changes,
had given the same sign-off figures in 29 min 18 s (SIGNOFF PASS, 30 passed, record compared
within its bounds).

Not run here: the kit's extra DRC rules and density (left out by the configuration at this
size), and an LVS of the hand-off netlist with supply pins.
