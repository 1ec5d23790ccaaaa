Run 06: no global-route overflow
================================

The flow of commit 692b8fd (RTL at commit 7775905, 8 threads) differs from run 04 in two
places. The event buffer stands halfway up the spine instead of at its top edge, where it
spanned all of lane 0's width and left lane 0's nets only its east end. A hook after the
global route's repairs routes every net again, because the repairs' incremental routes had
left one track at the score table's east end.

.. code-block:: text

   first global route          Total  3665599  1059505  28.90%   0 /  0 /  0
   after the repairs           [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks
   whole route of the hook     Total  3665599  1060356  28.93%   0 /  0 /  0

The same placement change had been tried at 7 threads first, where it too gave a clean
first route and one track after the repairs. With the buffer halfway up, a west channel of
80 um instead of 40 was also tried (7 threads) and gave 5 tracks, so the channel stays.

Stage summary (``make stage-report``):

.. code-block:: text

   stage            setup slow         hold slow         hold fast overflow   drc antennas unrouted  time s  peak MB
   4_1_cts         +0.888/0.00       +0.180/0.00       +0.100/0.00        -     -        -        -      34     1975
   5_1_grt         +0.737/0.00       +0.144/0.00       +0.037/0.00        0     -        -        -      10     1331
   6_final         +0.742/0.00       +0.270/0.00       +0.103/0.00        -     0        0        0      25     2087
   shift          +15.652/0.00       +0.271/0.00       +0.103/0.00

The shift hold repair added 255 cells (worst shift hold from -0.000 to +0.103 ns on the
flow's extraction), and 141,615 instances are placed at 61.6%. The clock report is
``06_clock_report.txt``: insertion 2.311, 2.311 and 2.273 ns at the slow corner, skew
0.266, 0.099 and 0.091 ns, and 0.185 and 0.152 ns where clk_core meets clk_div2 and
clk_div4, all inside 3.0 and 0.6 ns.

The floorplan check judged memory orientation by the die's middle line and failed the
event buffer, whose centre now lies 1.6 um below it. A spine memory now passes when its pin
edge faces at least 40 um of the spine's rows; the check failed on a copy of the placed DEF
with the score table turned pins-down.

Whole sign-off
--------------

``signoff run signoff/mulloway_acq.toml -j 8 --record`` on the state of commit 692b8fd,
28 minutes:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, grid, antenna, crossings, coverage,
         equiv, macros, parasitics, electrical, corners, slack, exceptions, constrained,
         clocks, sdc, power, routing, gatesim, ir, lvs, drc, mutants, rtl, goals
   N/A   frozen, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_events_per_us=4.051 synth_cells=1.239e+05 die_area_um2=5.0106e+06
            core_area_um2=4.9121e+06 cell_area_um2=2.3996e+06 wire_length_um=7.7942e+06
            power_mw=159.62 period_ns=7.692 setup_slack_ns=0.73225 hold_slack_ns=0.066923
   SIGNOFF PASS mulloway_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.732 / +2.164 / +2.738
     - +0.293 / +0.168 / +0.067
   * - shift
     - +15.351 / +16.714 / +17.489
     - +0.293 / +0.168 / +0.067

The worst setup path is a lane's seed adder, from ``g_lane[5].u_lane.u_seed.loading`` to
``group_seed[31]``. The worst hold path, in both modes at the fast corner, ends at lane 7's
state memory, from ``memory_write_data[26]``. Against run 05 the setup slack fell by 52 ps
and the fast hold slack by 11 ps. Mutants: 27 of 30 and 16 of 20 caught, with the same seven
survivors. Coverage 97.6% of lines and 94.4% of branches. Static IR drop 0.081% with ideal
supplies at all 108 TopMetal1 pin shapes of each supply, power 159.6 mW. The RTL check now
rests two of 67,622 compare points on 20,000 random cycles, a lane's
``u_update.partial_sum_u2[31]`` in lanes 2 and 4, against one in run 05.

Not checked in this run: the kit's extra DRC rules and metal density.
