Run 25: per-cycle trace of release 2.1, scan shift by toggle share, scan_clk's feed
===================================================================================

Three analyses of release 2.1's routed layout (DEF sha256 ``4e560a64f1065888...``) with run
24's sign-off outputs, before release 2.2 changed anything.

Per-cycle trace
---------------

``make trace-rank drop-cycles drop-cycles-arrival trace-runs`` with run 24's sign-off folders
as ``POWER_DIR`` at each grade (specification, Charge of each cycle). The routed netlist ran
the workload in the simulator from its first edge to its end, 48,185 clk_core cycles at
7.692 ns (9 min 23 s, 0.57 GB) and 48,176 at 6.667 ns (9 min 15 s), and passed the testbench in
both.

The cells' charge averaged over the trace agrees with sign-off's power table within 0.04% in
every region; the memories do not, since the table weighs each state of a memory's enables
by the product of their average probabilities where the trace takes each edge's state
(130 MHz, mW):

========  ============  ======  ================  ======
region    cells, table  traced  memories, table   traced
========  ============  ======  ================  ======
lane 0    10.706        10.702  0.067             0.444
lane 6    11.455        11.451  0.067             0.444
spine     7.774         7.772   0.284             1.255
scorer    4.291         4.290   0.795             1.718
block     100.307       100.270 1.612             6.524
========  ============  ======  ================  ======

The worst cycles draw 1.66 to 1.78 times a region's mean charge in the lanes (120.6 to 131.1
pC against 71.4 to 76.2) and 3.3 times in the scorer. Every one of them is a cycle in which
all eight lane memories are accessed (215 to 276 pC of memory charge in the block), most with
clk_div2 and clk_div4 rising, and the banks that draw most in them are the update pipeline's
``phase_u4`` and ``predicted_u3``, the read word and a prefetch word of each lane.

The drop of the worst cycles, cell by cell (``make drop-cycles``; the register data pins'
charge at their clock's edge), with the case of record beside it:

==========  ==============  ==================  ==============  ==================
region      130 MHz traced  130 MHz average     150 MHz traced  150 MHz average
==========  ==============  ==================  ==============  ==================
lane 0      44.36           23.42               44.21           23.26
lanes 1-7   31.17 to 38.55  15.26 to 19.23      31.06 to 38.41  15.15 to 19.10
spine       20.28           9.84                20.25           12.06
scorer      21.54           8.84                21.51           8.81
==========  ==============  ==================  ==============  ==================

891 cells are over 24 mV at 130 MHz and 897 at 150 MHz, all in the lanes, and the worst is
lane 0's ``decayed_u2[15]`` beside its memory in cycle 10,706, the same cell as the case of
record. With each register's data-pin charge spread over its data's arrival window instead
(``make drop-cycles-arrival``) the lanes reach 23.4 to 34.1 mV at 130 MHz (88 cells over) and
25.5 to 34.0 mV at 150 MHz (84 over).
Both lie above the every-gate bound of run 24 (27.0 to 35.8 mV), which raised only the
clock-pin charge of gated registers and kept the memories at their average. The memory case
of run 24, which accesses every memory at once at its highest access energy, had moved no
figure; why the traced memory charge moves the lane cells so much more was not worked out.

The testbench's other runs draw more at their worst cycles than the workload in most regions
(``make trace-runs``, 130 MHz); the reset runs most, 1,945 pC in the block against the
workload's 1,136 pC, and the register run 1,455 pC. Their worst cycles were solved only for
release 2.1 at 130 MHz by ``make drop-runs``; their figures are not part of this record.

Scan shift by toggle share
--------------------------

``make drop-shift-fractions`` with run 24's 150 MHz sign-off folder (shift does not depend on
the grade). First, the shift power was found to count 29% of the clock's charge: the
timer's activities ignore the case analysis, so the root multiplexers passed half of scan_clk
and the open clock gates passed it at their functional enables' duty. ``scripts/drop_timing.tcl``
now gives each held port its case value's duty and every clock-network output two
transitions a cycle (6.4 mW of clock power at 0% became 22.4 mW).

==========  =====  =====  =====  =====  =====
region      0.00   0.08   0.10   0.25   0.50
==========  =====  =====  =====  =====  =====
lanes       6.7 -  17.2 - 20.2 - 45.3 - 85.1 -
            8.5    22.8   26.9   57.7   109.0
spine       4.5    6.2    6.6    11.4   20.0
scorer      4.5    6.2    6.6    9.9    15.5
cells over  0      0      3      2,283  10,615
==========  =====  =====  =====  =====  =====

The clock alone stays within the budget (8.5 mV), and the toggle limit is 0.08 (22.75 mV at
lane 6's ``score_beat[40]``). Setup and hold in shift with the clock alone's drop are met
(+12.442 / +0.257 ns slow, +16.446 / +0.054 ns fast). With every flip-flop toggling the lanes
reach 164.6 to 211.6 mV (run 24: 158.0 to 204.0).

scan_clk's feed
---------------

``make clock-feed`` traced scan_clk from its pin to the root multiplexers. Of its 3.815 ns of
insertion at the slow corner, 1.69 ns lie before the multiplexers' A1 input, against 0.28 ns
for clk_core's feed: the port buffer (buf_1, 0.211 ns) and two inverters that the timing
repair placed (inv_1 0.576 ns, inv_2 0.774 ns, output slew 0.69 ns) drive 2,295 um of wire
to the multiplexers, which the tree builder had moved from beside the south pins to the
middle of the die. scan_clk is no clock in the constraints that the flow builds with, so the
tree builder left its feed alone. This is a fault of the clock structure; the fix in
``flow/post_cts.tcl`` (run 26) gives the feed a buf_16 at the pin and a second halfway.

Not run: the worst-edge bound of the specification's gate table as its own drop case, a
ranking by tile, a timed simulation of the worst cycles, and the chip case on the traced
cycles.
