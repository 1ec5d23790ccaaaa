Run 13: decap and spare cells, release 1.2
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit f4ed137 with the default 8 threads, on
the RTL of release 1.1 (commit cdd8cb3). The layout adds decap cells before detailed routing,
keeping nine free sites at the start of every run of free sites, and 2,000 spare cells in 176
clusters after the clock tree (the specification's sections Spare cells and Power grid and
decoupling). The memory grids of lanes 1, 3, 5 and 7 reach 5 um to the sides, which leaves
no crossing of Metal5 and TopMetal1 without a via (16 in release 1.1, PDN-0110).

Sign-off passed 29 checks and failed one, ``parasitics``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 327 s
         fail slow_1p08V_125C: 1 of 119974 loaded nets have no or partial parasitics
         (unrouted or open?): spare_lane5_3_3_tie_net_1
   PASS  lvs          12 of 12 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 1499 s
   PASS  routing      6 of 6 items passed, 1643 s
   SIGNOFF FAIL mulloway_acq (not signed off): 29 passed; failed: parasitics;
     not applicable: frozen, levels, faults, record

The net is a spare cluster's tie net of nine pins. In sign-off's SPEF its resistors form two
groups, the tie cell with the flip-flop's pins and the NOR3 with the multiplexer's pins, with
no resistor between them. The routed DEF joins them through a Metal2 segment at a junction
of four segments and a pin via, the router reports no violation, sign-off's routing and LVS
checks pass, and the flow's extraction of the same layout with the same rules joins all nine
pins (view SPEFs, and a session from the DEF alone). The item is listed as a fault of the
command (``tool:``), and ``make spef-connectivity`` stands in: every net of both view SPEFs
is joined by its resistors (0 of 119,974 split), and the check fails on a copy with one
resistor taken out.

The project's own checks passed in the same run: floorplan and scan check, stage check (no
overflow, no router violation, antenna or unrouted net), clock report, equivalence of the
routed netlist, four-state reset and scan shift simulations, the random-start reset run (32
of 32 seeds), the gate activity check (10 of 10 runs), the spare check, the views with their
read-back check and the timing model check (worst 4.2 ps slow, 1.3 ps fast).

Decap and spares
----------------

.. code-block:: text

   [INFO FLW-0781] spare cells: 2000, with 576 tie cells
   [INFO FLW-0791] decap cells: 90907 placed, 9 sites kept free at the start of every run
   [INFO FLW-0771] hold repair: 415 new cells, 671 nets rewired
   [INFO FLW-0773] hold repair: all 90907 decap cells kept

``make spare-check``: 160 spares in each lane (16 clusters) and 720 in the spine (48
clusters), 1.68% of the 118,939 logic cells, the widest cluster 39.1 um across, the farthest
logic cell 178.5 um from a full cluster (reach 180 um). Decap by fence: 0.237 to 0.257 nF in
the lanes, 0.854 nF in the spine, 0.205 nF in the channels, 3.041 nF in all (90,907 cells,
1.10 mm2). The check failed on a cluster moved 700 um east and on a spare output put on a
signal net (``make spare-check-fault``).

Three well-founded attempts were made at the droop budget. The plan's rule (nine free sites
a run) gave 0.29 nF of decap in each lane. A trial layout of the same flow with four free
sites a run gave 115,074 decap cells, 0.33 nF a lane, and a shift hold margin of +0.046 ns
after the repair (309 new cells); its droop, from this run's charge, is about 121 mV. The
bound, a lane fence filled with decap and nothing else, is 1.3 nF and 38 mV. None reaches
24 mV, and the row ``droop_at_clock_edge`` in ``signoff/pending`` lists the miss.

Before and after
----------------

Release 1.1 is run 11 (its release run 12 equal to it), release 1.2 is this run. Slacks are
sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, slow / typical / fast (ns)
     - +0.610 / +2.222 / +2.474
     - +0.644 / +2.133 / +2.432
   * - hold, func, slow / typical / fast (ns)
     - +0.258 / +0.153 / +0.081
     - +0.233 / +0.145 / +0.075
   * - setup, shift, slow / typical / fast (ns)
     - +14.055 / +16.005 / +17.111
     - +14.796 / +16.423 / +17.330
   * - hold, shift, slow / typical / fast (ns)
     - +0.258 / +0.153 / +0.061
     - +0.233 / +0.145 / +0.075
   * - workload power (mW)
     - 101.24
     - 101.38
   * - sequential / clock / combinational / memories (mW)
     - 62.74 / 17.83 / 19.05 / 1.61
     - 62.74 / 17.91 / 19.12 / 1.61
   * - leakage (mW)
     - 0.029
     - 0.097
   * - utilization without / with decap (%)
     - 58.6 / 58.6
     - 59.5 / 81.9
   * - cell area without decap and fill (um2)
     - 2,237,440
     - 2,284,783
   * - decap cells, capacitance
     - none
     - 90,907, 3.04 nF
   * - spare cells and ties
     - none
     - 2,000 and 576
   * - insertion delay, clk_core, slow / fast (ns)
     - 2.138 / 1.015
     - 2.226 / 1.040
   * - skew, clk_core, slow / fast (ns)
     - 0.256 / 0.104
     - 0.233 / 0.117
   * - static drop, VDD / VSS
     - 0.082% / 0.088%
     - 0.136% / 0.076%
   * - detailed route, global route (s)
     - 6.8, 10.0
     - 10.9 (with the decap insertion), 14.4
   * - shift hold repair, cells (worst before)
     - 131 (-0.018 ns)
     - 415 (-0.512 ns)
   * - droop at a clk_core edge, lanes / spine / scorer (mV)
     - 441 to 454 / 456 / 432
     - 130 to 135 / 75 / 129

The router times are those of the flow's logs of a clean CI clone of release 1.1 and of this
run. The droop figures come from ``make droop`` on the power tables of run 11 and of this
run (budget 24 mV). The placement differs a little from release 1.1's, since the global
placer reads the wider memory grids' routing blockages: with release 1.1's grid the same
flow gave release 1.1's clock tree and 115 hold repair cells. The longer tree puts ten delay
buffers at the clk_hk root against seven, and in scan shift the register port's registers
see scan_clk 0.79 ns after the mean (0.10 ns in release 1.1, limit 1.2 ns), which the shift
hold repair makes up for.

Not run here: a dynamic drop analysis, a trial metal-only fix on the spares, the kit's extra
DRC rules and density.
