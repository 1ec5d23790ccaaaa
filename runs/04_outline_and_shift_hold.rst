Run 04: outline from the frozen placed area, shift hold repaired on the routed design
=====================================================================================

The flow of commit e6ba9a3 (RTL at commit 7775905, 8 threads) sizes the core from the
placed area of the frozen RTL, 3,041,585 um2 after detailed placement in run 03, at 62% and
1.5:1. The die is 2733.12 x 1833.30 um (5.01 mm2) against 2669.28 x 1791.72 um before, and
141,897 instances are placed at 62%. The flow from the floorplan to the GDS took two and a half
minutes.

Shift hold
----------

In run 03 one shift-mode hold path missed at the fast corner (-0.029 ns, from the clk_hk
request register to the first stage of its clk_div4 synchronizer), since the flow repairs
hold in func alone, where the two clocks are asynchronous. A new stage after the fill cells
(``flow/eco_hold.tcl``) loads both corners and the shift constraints on the extracted routed
design, takes the fill out, repairs hold with a margin of 0.05 ns, legalises the new cells
among locked ones, reroutes the touched nets incrementally and puts the fill back:

.. code-block:: text

   before: shift hold wns -0.010 ns, tns -0.010 ns
   [INFO FLW-0771] hold repair: 99 new cells, 209 nets rewired
   after: shift hold wns 0.099 ns, tns 0.000 ns

The router ended the incremental route with 0 violations and check_antennas found none.

Global-route overflow
---------------------

The congestion report located each overflow. Every idea was judged on the first global
route, each from its own placement:

.. list-table::
   :header-rows: 1

   * - layout
     - threads
     - overflow (tracks)
     - where
   * - new outline alone (score table at centre + 40 um, register file in the east fence)
     - 8
     - 5
     - west edge of the east fence (3, horizontal), both ends of the score table
   * - table's west end on the global-routing grid
     - 8
     - 7
     - east fence edge, above the table's east end, table corner
   * - as above, east fence 400 um wide
     - 6
     - 7
     - the moved fence edge, both table ends
   * - register file out of the east fence
     - 7 / 8
     - 5 / 3
     - the table's west end only, where lane 6 had a 20 um passage
   * - as above, table 120 um further east
     - 7
     - 8
     - the table's west end
   * - as above, 60 um channel under the table
     - 7
     - 32
     - the spine above the table
   * - register file free, table centred on the spine (committed)
     - 7 / 8
     - 1 / 1
     - south-east corner of the event buffer
   * - as committed, west channel beside the event buffer 80 um instead of 40
     - 7
     - 5
     - the moved corner of the event buffer (3), both table ends

Two router settings were tried on the committed placement and left out: 100 congestion
iterations (4 tracks) and Metal1 as a routing layer (2 tracks). The remaining track lies
where the nets of lane 0 pass the east end of the event buffer, which spans that lane's
whole width; the detailed route finishes with no violation. It stays in ``signoff/pending``.
The overflow moves by one or two tracks between thread counts, so the figures above compare
only within a row.

Stage summary (``make stage-report``):

.. code-block:: text

   stage            setup slow         hold slow         hold fast overflow   drc antennas unrouted  time s  peak MB
   4_1_cts         +0.870/0.00       +0.238/0.00       +0.100/0.00        -     -        -        -      42     2125
   5_1_grt         +0.865/0.00       +0.230/0.00       +0.034/0.00        1     -        -        -      11     1333
   6_final         +0.829/0.00       +0.258/0.00       +0.099/0.00        -     0        0        0      28     2091
   shift          +15.698/0.00       +0.258/0.00       +0.099/0.00

The clock report of this layout is ``04_clock_report.txt``: insertion 2.445 ns at the slow
corner on all three related clocks (the larger die added 0.3 ns), skew 0.159, 0.062 and
0.071 ns, and 0.130 and 0.129 ns where clk_core meets clk_div2 and clk_div4.

Whole sign-off
--------------

``signoff run signoff/mulloway_acq.toml -j 8 --record`` (27 minutes) on this layout:

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid, antenna, equiv,
         parasitics, electrical, corners, slack, macros, exceptions, clocks, constrained,
         sdc, power, routing, ir, lvs, gatesim, drc, rtl, mutants, goals
   FAIL  crossings    6 of 8 items passed
     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.u_port.port_write_data[14]
          (clk_hk) to scan_out[15] (clk_core)
   SIGNOFF FAIL mulloway_acq (not signed off): 28 passed; failed: crossings

The stitching by location now ends the clk_hk chain on another register of the port unit,
and the crossing entry had named ``hk_rdata``. The entry now names the port unit's registers
by pattern, and ``--only crossings`` passed with it (8 of 8). Slack passed in both modes at
every corner: setup +0.784 ns (func, slow), hold +0.078 ns (func and shift, fast). The
testbench changed during this run (a new reset sweep), so its bench and mutant results are
not quoted; run 05 repeats the whole sign-off on the committed state.

Not checked in this run: the kit's extra DRC rules and metal density fill.
