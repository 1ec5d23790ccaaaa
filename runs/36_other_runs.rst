Run 36: the data-pin arrival case and the testbench's other runs on release 2.3
===============================================================================

Run 32 solved the workload's traced worst cycles on release 2.3's layout but did not run the
data-pin arrival case or trace the testbench's other runs. This run does both at both grades
and solves the worst cycles of every other run that draws more than the workload in a region,
as the specification's Charge of each cycle asks. It changes nothing in the design.

What was run
------------

In the copies of run 32's build, one a grade, at commit 33aeda7 (its analysis differs from release
2.3's only in run 35's probe options), on release 2.3's layout (routed DEF
``4c339d30114a1457``), the workload's trace and ranking of run 32 kept::

    make -j3 drop-cycles-arrival trace-runs DROP_PERIOD_NS=7.692
    make -j3 drop-cycles-arrival trace-runs DROP_PERIOD_NS=6.667 POWER_DIR=build/signoff/mulloway_acq_150
    make -j4 drop-runs DROP_PERIOD_NS=7.692
    make -j4 drop-runs DROP_PERIOD_NS=6.667 POWER_DIR=build/signoff/mulloway_acq_150

The first pair started at 2026-12-26T09:55 UTC and ended with exit 0 at 10:59 (130 MHz) and
10:58 (150 MHz); each of the nine runs' traces printed ``BENCH PASS``. The traces took 165 to
1,811 s a run. ``drop-runs`` followed and ended with exit 0 at 11:44 and 11:39; each run's
solution took 348 to 1,368 s.

Data pins at their data's arrival
---------------------------------

``make drop-cycles-arrival`` solves the workload's worst cycles with each register's
data-pin charge spread over its data's arrival window in place of its clock's edge::

    130 MHz  worst cell g_lane[2].u_lane.u_update.decayed_u3[19] (lane 2): 26.90 mV in cycle 5594 at 1.715 ns
             12 of 121244 cells over; lanes 21.05 to 26.90, spine 14.60, scorer 19.84 mV
    150 MHz  the same cell: 26.79 mV in cycle 5607; 12 cells over; lanes 20.95 to 26.79, spine 14.63, scorer 19.83 mV

The figure of record (data pins at the clock's edge, run 32) stays 35.98 and 35.86 mV.

The other runs
--------------

``make trace-runs`` ranks every cycle of the nine other runs by region against the workload
(charge of the worst cycle in pC, 130 MHz)::

    run               cycles   lanes             spine   scorer    block
    workload           48185   121.41 - 127.47   90.50   107.34  1041.07
    traffic           170629   120.84 - 127.32   90.50   108.87  1015.11
    rates             172938   122.81 - 128.31   90.50   106.73  1034.47
    overflow           35080   118.48 - 125.47   90.50   107.62  1039.07
    long_gap           33104   120.91 - 130.11   90.50   108.17  1035.64
    neighbours         14981   115.92 - 125.63   90.50   106.86  1001.75
    handover_hold      60551   120.03 - 126.75   90.50   107.62  1004.73
    registers          61679   149.16 - 157.64   91.05   107.14  1376.44
    reset_1           354169   192.19 - 211.00  116.65   152.01  1839.74
    reset_2           345915   148.03 - 174.38  128.18   142.61  1382.24

Every run but ``neighbours`` draws more than the workload in some region at both grades, so
``make drop-runs`` solved the worst cycles of eight runs, and of ``neighbours`` as well since
every run is in the list that the target solves. The worst cell of each run, in mV:

==============  ==============================  ==============================
run             130 MHz                         150 MHz
==============  ==============================  ==============================
traffic         35.35 lane 6, 440 cells over    35.24 lane 6, 440 over
rates           34.47 lane 6, 411 over          34.36 lane 6, 402 over
overflow        36.54 lane 6, 360 over          36.44 lane 6, 355 over
long_gap        34.39 lane 6, 399 over          34.28 lane 6, 403 over
neighbours      36.28 lane 2, 388 over          36.32 lane 2, 370 over
handover_hold   35.10 lane 0, 352 over          37.27 lane 0, 338 over
registers       44.62 lane 4, 1,706 over        52.95 lane 2, 3,724 over
reset_1         51.09 lane 7, 4,716 over        49.02 lane 7, 5,027 over
reset_2         54.29 lane 5, 7,922 over        49.57 lane 4, 6,424 over
==============  ==============================  ==============================

Lane 6's worst cell in the functional runs is ``decayed_u4[21]`` at (1543.9, 160.6) um, by
lane 6's memory. The worst cycles of the register run draw 149 to 158 pC in every lane at
once (a ``batch scored`` cycle with no memory access, 1,376 pC in the block), and the reset
runs' worst cycles by charge draw up to 211 pC in a lane (1,840 pC in the block), most of
them with all eight lane memories accessed. Every run misses the 24 mV budget in the lanes:
the six other functional runs about as much as the workload does (34.3 to 37.3 mV), the
register and reset runs by about twice as much (44.6 to 54.3 mV).

What it means
-------------

The droop's figure of record is the workload's worst traced cycle (35.98 mV at 130 MHz and
35.86 mV at 150 MHz, run 32), as the specification gives it. The testbench's register and
reset runs reach cycles that draw up to 1.8 times the workload's worst cycle's charge, and
their droop (up to 54.29 mV at 130 MHz and 52.95 mV at 150 MHz) lies above the 40.55 and
40.41 mV at which the workload's figure was listed before release 2.3. This is listed beside
the droop's open item. Whether these cycles occur in the receiver's operation as often as in
the testbench's reset and register sweeps was not worked out. No earlier release had its
other runs solved at both grades (release 2.1's were solved at 130 MHz only and are not on
record), so there is no earlier figure to hold them to.

Not run: the chip grid case, the every-gate bound and timing with the drop on these cycles.
