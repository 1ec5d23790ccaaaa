Run 26: release 2.2's gates, routed trial
=========================================

Release 2.1's power report (``make power-report`` on run 24's 130 MHz sign-off) ranks 398
register banks by the saving of a clock gate, and the 344 that load at under a quarter of
their clock's edges would save about 18 mW, most of it the clock pins of banks that reload
their own value in every cycle. Release 2.2 gates them with 99 ``acq_clock_gate`` instances
(specification, Release 2.2 gates), and the flow gives scan_clk a driven feed to its root
multiplexers. The trial ran the whole flow at 8 threads from synthesis on the RTL of commit
6fe7a2d with the flow of commit 66d4bd8, then the stage report, the clock report, ``make
path-classes`` at 150 MHz and sign-off's ``power`` check alone at each grade
(``signoff run ... --only power``).

The first placement stopped in the release trees: every new gate is open while its unit is in
reset, so each release net now also feeds the gates' enable logic, and synthesis had put a
buffer on the spine's release for those loads, whose pins the tree's buffers could not take.
The release trees now take such a buffer as a load of its own (``flow/release_tree.tcl``).

==========================================  ===============  ===============
figure                                      release 2.1      trial
==========================================  ===============  ===============
synthesized cells (sign-off ``size``)       101,022          99,115
clock gate cells                            244              343
workload power, 130 MHz (sign-off)          102.01 mW        86.19 mW
workload power, 150 MHz (sign-off)          117.56 mW        99.30 mW
setup, func, slow, 150 MHz (stage report)   +0.499 ns        +0.476 ns
hold, fast (stage report, shift)            +0.070 ns        +0.068 ns
global-route overflow, router violations    0, 0             0, 0
insertion, clk_core, slow / fast            2.204 / 1.058    2.587 / 1.191
skew, clk_core, slow                        0.241 ns         0.279 ns
skew clk_core to clk_div2 / clk_div4, slow  0.158 / 0.120    0.241 / 0.217
scan_clk insertion in shift, slow / fast    3.815 / 1.674    2.850 / 1.391
==========================================  ===============  ===============

Release 2.1's figures are run 24's sign-off and clock report, and its stage report that of
run 22's trial D. The power by unit, from ``make power-report`` on each sign-off's power table
(130 MHz, mW):

=================  ===============  ===========  ===============  ===============  ===============
unit               flip-flops       clock gates  clock tree       logic            total
=================  ===============  ===========  ===============  ===============  ===============
lanes (8)          53.86 / 47.18    0.43 / 0.63  10.27 / 9.52     18.32 / 18.16    83.41 / 76.01
u_sequencer        3.53 / 1.66      0.09 / 0.12  0.96 / 0.49      0.41 / 0.31      4.99 / 2.58
u_scorer           3.68 / 1.27      0.00 / 0.04  1.23 / 0.57      0.70 / 0.31      6.41 / 2.98
other units        1.52 / 0.53      0.02 / 0.02  0.58 / 0.30      0.11 / 0.13      2.56 / 1.35
shared tree        0 / 0            0 / 0        4.44 / 3.16      0.21 / 0.10      4.64 / 3.26
block              62.59 / 50.65    0.54 / 0.81  17.47 / 14.04    19.73 / 19.01    102.01 / 86.19
=================  ===============  ===========  ===============  ===============  ===============

Each cell gives release 2.1 (run 24's sign-off power) and the trial. The memories stay at
1.61 mW; other units are ingest, the event buffer, the handover, the register unit and the
clock unit. The registers carry most of the saving (11.9 mW), and the clock tree falls by
3.4 mW, since the new gates stop their subtrees in the cycles in which they are closed. The
power report of the trial ranks the remaining banks under a quarter at 3.55 mW, mostly ``magnitude_u3`` and the
U2 to U4 flags, which the specification leaves ungated with their reasons.

At 150 MHz the slowest paths are the lane recurrence (+0.476 ns), the variance into and out
of ``square_u4`` (+0.537 ns) and the seed load (+0.589 ns), against +0.490 ns on release 2.1;
no gate enable is among the 1,252 endpoints under 1.0 ns at the slow corner. The clock
report passes every limit at both corners, with clk_core's insertion 0.38 ns longer at the
slow corner than release 2.1's.

The scan_clk feed is now a port buffer of drive 16 beside the pin and a second one halfway to
the multiplexers, where release 2.1 had the port buffer of drive 1 and two small inverters
that the repairs placed: the multiplexers' A1 input is reached at 0.43 ns at the slow corner
(release 2.1: 1.69 ns). ``make clock-feed`` lists the stages.

Not run on the trial: the full sign-off, the drop analysis and the per-cycle trace, which run
27 takes on the release. The RTL of the trial is that of release 2.2; the flow's files differ
only in a comment of ``flow/release_tree.tcl``.
