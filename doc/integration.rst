Mulloway-ACQ integration notes
==============================

Mulloway-ACQ enters the chip as one hard block, ``mulloway_acq``, in IHP SG13G2. It uses
Metal1 to TopMetal1 and leaves TopMetal2 to the chip. The timestamps enter on the west
edge, the handover record leaves on the east edge, the register port sits at the north
centre and the clocks, resets and scan ports at the south centre. The figures below come
from the layout of release 2.3, built from the sources at commit 42f7fa8 (views of commits
5e029a0 and 42f7fa8), unless another run or release is named. Run 32 built that layout, ran
the sign-off of both grades and the drop analysis on it, and wrote the supply current views,
so the sign-off, drop and current figures are run 32's. The release commit of the same
layout is a51b7b8 (run 34).

Changes in release 2.3
----------------------

Release 2.3 is a new layout of release 2.2's RTL and constraints, built by release 2.2's flow
with one change to the supply grid. For the chip:

* The block has 13 more TopMetal1 supply straps. A strap of the missing net stands beside
  every row end that the regular straps leave more than 18.9 um from a stack of that net
  (7 VDD and 6 VSS, at the memories and the core's edges), so the abstract has 78 VDD and
  78 VSS straps with 234 pin shapes each (release 2.2: 71 and 72 straps, 213 and 216
  shapes). The regular straps keep their places. The chip's TopMetal2 grid must land on the
  new straps as well (see Supplies).
* The signal pins, the outline and the memory places are unchanged, and so are the function,
  the register map and the constraints.
* The layout is placed and routed again, so the timing moves a little. The func setup slack
  at the slow corner is +0.881 ns at 130 MHz and +0.359 ns at 150 MHz (release 2.2: +1.306
  and +0.407 ns). The insertion delay at the slow corner is 2.643 ns on clk_core (2.686 ns)
  with a skew of 0.341 ns (0.332 ns). The timing models carry the new figures.
* The worst traced cycle of the workload droops 35.98 mV at 130 MHz (release 2.2:
  51.01 mV), which still misses the 24 mV budget, and the average cycle 18.04 mV
  (23.60 mV). The supply current views carry 156 pin groups. The toggle limit for the chip's
  scan shift patterns is 0.08 (release 2.2: 0.09, see Decoupling and droop).

Changes in release 2.2
----------------------

Release 2.2 is an all-layer release. Against release 2.0, the last release that these notes
described in full, it changes the following for the chip. Release 2.1 changed only the supply
grid, which release 2.2 replaces.

* An acquisition start no longer drops the event that arrives on the clk_div2 edge at which
  ingest sees RUN after 8, 24, 40 ... freed batches. The register map and the port timing are
  release 2.0's.
* 99 more clock gates in front of register banks that reload their own value lower the
  workload power to 85.97 mW at 130 MHz and 99.05 mW at 150 MHz (release 2.0: 101.8 and
  117.3 mW; sign-off ``power``, typical corner). The gates add a stage ahead of many
  registers, so the insertion delay at the slow corner is 2.686 ns on clk_core (release 2.0:
  2.203 ns) and 1.228 ns at the fast corner (1.043 ns), with a skew of 0.332 ns (0.230 ns).
  The mean arrivals at the registers move with it (Port budgets below), and the timing models
  carry the new figures in their arcs.
* The supply pins change. Each supply has twice the TopMetal1 straps of releases 1.0 to 2.1,
  one of each net every 37.8 um (71 VDD and 72 VSS straps), and the straps at the x of
  release 2.1's VDD straps now carry VSS (see Supplies). The chip's TopMetal2 grid must land
  on the new straps by the abstract. The outline, the memory places and the signal pins are
  release 1.0's.
* The grid below the pins uses only Metal1 rails, Metal5 and TopMetal1. The TopMetal1 straps
  feed the rails directly. Release 2.1's vertical Metal4 rail feeds are gone, so Metal2 to
  Metal4 carry the grid only in the stacks under the TopMetal1 straps.
* The flow repairs hold on the routed design in func as well as in shift, which adds hold
  buffers in front of registers on paths between the divided clocks. The decap plan and the
  number and kinds of spare cells are release 1.2's.
* The chip's scan patterns may change up to 9% of the scan flip-flops at a shift edge
  (release 2.1's layout: 8%), and the supply current views carry the new pin groups
  (Decoupling and droop below).

Changes in release 2.0
----------------------

Release 2.0 changes every layer. Its layout is built once from the sources at the 150 MHz
speed grade and signed off at 130 MHz and at 150 MHz. The function and the register map are
release 1.3's. For the chip:

* The block runs at either of two speed grades. clk_core is 130 MHz (7.692 ns, the grade of
  the specification's limits) or 150 MHz (6.667 ns), and clk_hk and scan_clk stay at 40 ns.
  The setup uncertainty is 3% of each period but never less than 0.23, 0.4615 and 0.923 ns on
  clk_core, clk_div2 and clk_div4, which are therefore the 150 MHz grade's figures, and the
  hold uncertainty is 50 ps at both. The port budgets that are given in nanoseconds (6.9, 15.4
  and 20 ns) are the same at both grades. The phase outputs and the scan ports in the func
  mode take half a clk_core period (3.846 or 3.333 ns), and the bounds on the crossings to and
  from clk_hk and on the reset pins one period (7.692 or 6.667 ns). The block's registers read
  the same at both grades, so the chip chooses the grade and records it.
* REVISION (0x0009) reads 1, as in release 1.3, and is now part of the RTL. Software can tell
  releases 1.0 to 1.2 (0) from later releases (1), but not release 1.3 from release 2.0, nor
  one grade from the other. The speed grade and the base-layer release are the chip's to
  record, for example in its own ID register, fuses or part number.
* The layout is synthesized, placed, repaired and routed again at 6.667 ns. The outline, the
  memory places, the pins, the power grid, the decap plan and the number and kinds of spare
  cells are release 1.2's. The abstract equals release 1.3's but for the order of its pins and
  the antenna figures of its signal pins, which change on all 263 (``clk_core`` now reaches
  1.4508 um2 of gate area, against 0.2262 um2).
* The insertion delay at the slow corner is 2.203 ns on clk_core (release 1.2: 2.226 ns) and
  1.043 ns at the fast corner (1.040 ns), with a skew of 0.230 ns (0.233 ns). The timing
  models carry the new figures in their arcs.
* Each lane registers the core reset release once more, so the lanes leave reset one
  clk_core cycle after the spine: at the seventh clk_core edge after ``core_rst_n`` rises,
  against the sixth for the spine and the divided domains. No port shows the extra cycle. The
  release nets reach their registers through buffer trees that the flow builds and holds,
  in place of the repair chains of up to 34 buffers of releases 1.0 to 1.3 (see Resets). The
  net from the pin ``hk_rst_n`` to its synchronizer is a port net, gets no tree and keeps a
  chain of 20 repair buffers. The eight lane registers join the scan chains.
* The views hold the func constraints of each grade (``func_130.sdc`` and ``func_150.sdc``)
  in place of ``func.sdc``. The timing models are one set, written at the layout's grade. Their
  arcs do not depend on the grade, and only clk_core's ``minimum_period`` does (see Timing
  model).
* The lane spare clusters stand on one grid over each row of lane fences instead of a grid
  on each fence, and no spare is used (see Spare cells).

Changes in release 1.3
----------------------

Release 1.3 was a metal-only change of release 1.2 that added the read-only register REVISION
at 0x0009, which reads 1 (bits 3:0) and reads 0 in releases 1.0 to 1.2, where the address is
unused. It changed the Metal1, Via1, Metal2, Via2 and Metal3 masks, used 13 of the 2,000 spare
cells in four clusters of the spine and rerouted 41 nets. The pins, the outline, the memory
places, the clock tree and the place of every cell were release 1.2's. Its timing models
moved by 13 ps at most at the slow corner and by 1 ps at the fast corner, and its clock report
by up to 6 ps. The sources on main no longer build the change. Release 1.3 is built at its own
commit, 657f7a0.

Changes in release 1.2
----------------------

Release 1.2 adds decoupling capacitance and spare cells to the layout of release 1.1 and
keeps its RTL, and so its function, exactly. For the chip:

* The outline, the memory places and every pin are release 1.0's. The abstract differs from
  release 1.1's only in its antenna figures.
* About 60% of the free sites hold decap cells (run 13: 90,907 cells, 3.04 nF at the typical
  corner). Their leakage is 67.8 uW at the typical corner and 251.7 uW at the fast one.
* 2,000 spare cells in 176 clusters are ready for metal-only fixes. Their list is a hand-off
  view (``mulloway_acq_spares.txt``), described under Spare cells below.
* The memory grids of lanes 1, 3, 5 and 7 reach 5 um beyond the memory's sides, so every
  crossing of Metal5 and TopMetal1 has its via. The TopMetal1 straps, which are the supply
  pins, are unchanged.
* The netlist with supply pins lists the decap cells, which hold devices, so the chip's LVS
  sees them. Fill cells are left out as before.
* The placement and clock tree differ slightly from release 1.1's. The workload power is
  101.4 mW (101.2), the insertion delay at the slow corner 2.226 ns on clk_core (2.138) and
  1.040 ns at the fast corner (1.015), the skew 0.233 ns (0.256). The timing models are
  written again and their arcs move with these figures.
* The droop at a clk_core edge is estimated for the first time, and the estimate misses its
  budget. The chip's supply design must take the block's charge at the edge into account
  (see Supplies).

Changes in release 1.1
----------------------

Release 1.1 adds clock gates in front of the register banks that hold in most cycles and
keeps release 1.0's function exactly. For the chip:

* The outline, the memory places and every pin are release 1.0's. The abstract differs from
  release 1.0's only in its antenna figures, and the chip's floorplan stands.
* The workload power falls from 159.6 mW to 101.2 mW (sign-off ``power`` of runs 09 and 11,
  typical corner), about 84 mA at 1.2 V. The static drop stays below 0.09%.
* The insertion delay at the slow corner falls from 2.374 ns to 2.138 ns on clk_core, and
  from 1.117 ns to 1.015 ns at the fast corner. The chip's tree must allow for the new
  figures, which the timing models carry in their arcs.
* Both timing models are written again from the gated layout. Their arcs move by the change
  in insertion delay, and the worst port slacks of the block are in the README.
* The clock gates are open while ``scan_en`` is high, so scan shift is unchanged, and they
  follow their enables in capture. The scan chains keep their lengths and their order rule.

Outline and pins
----------------

The die is 2733.12 um by 1833.30 um (5.01 mm2), with its long side east to west. The core
is 2712.96 um by 1810.62 um and sits 10.08 um inside the east and west edges and 11.34 um
inside the north and south edges. The derivation of the outline is in the specification,
section Floorplan and size.

Every signal pin is a rectangle at the die edge. North and south pins are on Metal2, east
and west pins on Metal3. Positions are pin centres from the die's lower left corner.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - shape (um)
     - range along the edge (um)
     - least pitch (um)
   * - west
     - ``ts_valid``, ``ts_data[31:0]``, ``ts_div2_phase``
     - 34
     - Metal3
     - 0.72 x 0.20
     - y 730.38 to 780.78
     - 0.84
   * - east
     - ``ho_valid``, ``ho_ready``, ``ho_phase[31:0]``, ``ho_freq[31:0]``,
       ``ho_sig_rate[15:0]``, ``ho_bkg_rate[15:0]``, ``ho_index[7:0]``, ``ho_div4_phase``
     - 107
     - Metal3
     - 0.72 x 0.20
     - y 729.54 to 1089.06
     - 0.84
   * - north
     - ``hk_req``, ``hk_we``, ``hk_addr[15:0]``, ``hk_wdata[31:0]``, ``hk_ack``,
       ``hk_rdata[31:0]``
     - 83
     - Metal2
     - 0.20 x 0.72
     - x 1236.00 to 1376.16
     - 0.96
   * - south
     - ``clk_core``, ``clk_hk``, ``scan_clk``, ``core_rst_n``, ``hk_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 39
     - Metal2
     - 0.20 x 0.72
     - x 1236.00 to 1496.16
     - 0.96

The three clock pins stand together at x 1296.48 (``clk_hk``), 1297.44 (``scan_clk``) and
1298.40 um (``clk_core``). The reset and test-mode pins are at x 1360.80 to 1362.72 um and
``scan_en`` at x 1399.20 um.

The west pins lie below the event buffer, within the spine, and the east pins along the
spine. The north and south pins lie in the gap between the two middle lane memories of their
row. Every signal pin stays at its place in the abstract of release 1.0 (commit b584499).
``flow/release_1_0_places.txt`` lists these places with the outline and the memory places,
``flow/pins.tcl`` places each pin at its shape there, and the floorplan check fails on any
pin, memory or outline of the placed layout that differs from the table. The LEF view is the
reference for the positions.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 3.28 um wide, which run over the full die
height. Each supply has a regular strap every 37.8 um, VSS from x = 22.04 um and VDD 18.9 um
east of each VSS strap. Beside every row end that this pattern leaves more than 18.9 um from
a stack of its net, at the memories and at the core's edges, a rail end strap of the missing
net is placed as near the end as a 4 um spacing to the other straps allows.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - layer
     - straps
     - of them at rail ends
     - first strap (x, um)
     - last strap (x, um)
     - pin shapes
   * - VSS
     - TopMetal1
     - 78
     - 6
     - 22.04 to 25.32
     - 2705.84 to 2709.12
     - 234
   * - VDD
     - TopMetal1
     - 78
     - 7
     - 10.08 to 13.36
     - 2717.46 to 2720.74
     - 234

The rail end straps are centred at x = 11.72, 579.08, 1259.46, 1471.70, 1939.86, 2152.10 and
2719.10 um (VDD) and at x = 110.90, 768.06, 791.30, 942.50, 1788.66 and 2620.26 um (VSS).
Every Metal1 rail end therefore reaches a stack of its own net within 18.9 um, as a point
inside a row does. The floorplan check holds this on all 1,636 rail ends (worst 17.56 um, a
VSS end, and every VDD end within 5.3 um, run 32).

Below the straps lie the Metal1 rails of the rows and horizontal Metal5 straps (1.8 um wide,
60.48 um pitch), both joined to the TopMetal1 straps of their net by via stacks. Over each
memory a finer set of Metal5 straps (15.12 um pitch) joins the memory's Metal4 supply columns
to the TopMetal1 straps. The routed DEF lists three pin shapes for each strap, the whole strap
and a stub at each die edge (``flow/supply_pins.txt``). The block draws nothing on TopMetal2.

The chip feeds the block from its own TopMetal2 grid, whose straps cross the block at right
angles to the TopMetal1 straps and connect down with TopVia2 where they cross a strap of their
net. TopMetal2 is free over the whole block for that grid and for the chip's wires. The
TopMetal2 straps of each net must land on every TopMetal1 strap of that net, the rail end
straps included, at most 200 um apart. A TopMetal1 strap is about 8.6 mohm/um at the slow
corner, and at the block's peak current of about 1.2 A, some 15 mA a strap, the strap's own
drop between two landings 200 um apart stays under 1 mV. Fed at its two ends only, it would
reach about 30 mV. The block's analyses hold every strap at the supply along its length, so
this drop is the chip's.

The limit on static drop is 3% on VDD and on VSS. The block and the chip split it between
them, because their drops add. The block's own share is given below.

.. list-table:: Static drop of the block (run 32, sign-off ``ir``)
   :header-rows: 1

   * - net
     - worst drop at 130 MHz
     - worst drop at 150 MHz
     - left to the chip at 150 MHz
   * - VDD
     - 0.033% (0.399 mV)
     - 0.038% (0.460 mV)
     - 2.96%
   * - VSS
     - 0.033% (0.391 mV)
     - 0.038% (0.451 mV)
     - 2.96%

The analysis is static, at 1.2 V, with the instance power of the testbench's workload run at
each grade (86.36 mW at 130 MHz and 99.50 mW at 150 MHz at the typical corner, sign-off
``power`` of run 32). The specification's budget leaves the chip 2.68% for its grid down to
the block's TopMetal1 straps, from a block share of 0.16% on either rail. The block's figure
treats all 234 TopMetal1 pin shapes of each supply as ideal sources at once, so each strap is
held at the supply along its whole length. It is therefore optimistic when the chip feeds
fewer points, and the drop along the TopMetal1 straps between the chip's vias belongs in the
chip's analysis. The specification's droop budget holds VDD and VSS together to 3%, since a
cell sees their sum.

Decoupling and droop
~~~~~~~~~~~~~~~~~~~~

The decap plan is release 1.2's, about 60% of the block's free sites. In release 2.3's layout
it is 88,756 cells with 2.96 nF at the typical corner: 0.22 to 0.25 nF in each lane fence,
0.16 nF in the channels and 0.90 nF in the spine (``make spare-check``, run 32). The committed
decap view (``views/mulloway_acq_decap.tsv``) gives 2.82 nF at the slow corner by region.

The specification budgets 24 mV for the droop at a clock edge below the block's pins (section
Power grid and decoupling). Its figure of record is the worst cycle of a per-cycle trace of
the workload on the routed netlist (``make drop-cycles``), with the TopMetal1 pins held at the
supply. That cycle misses the budget in every lane and in the scorer at both grades. The worst
cycles are those in which all eight lane memories are accessed, and the worst cell, lane 2's
``g_lane[2].u_lane.u_update.decayed_u3[19]`` at (1435.0, 1782.3) um, sees 35.98 mV in cycle
5594 at 130 MHz. The workload's average cycle, at the clk_core edge on which clk_div2 and
clk_div4 also rise, stays within the budget at the analysis's rail step of 7.56 um and at half
of it. The cycle with every memory accessed gives the same figures as the average cycle.

.. list-table:: Droop at a clock edge (mV, run 32 unless a row names run 36, the chip grid rows from run 34's record, pins held at the supply unless named)
   :header-rows: 1

   * - case
     - grade
     - lanes
     - spine
     - scorer
     - cells over 24 mV
   * - worst traced cycle (record)
     - 130 MHz
     - 29.10 to 35.98
     - 16.98
     - 24.31
     - 423
   * - worst traced cycle (record)
     - 150 MHz
     - 29.03 to 35.86
     - 16.97
     - 24.31
     - 418
   * - workload's traced cycles, data pins at their data's arrival (run 36)
     - 130 MHz
     - 21.05 to 26.90
     - 14.60
     - 19.84
     - 12
   * - workload's traced cycles, data pins at their data's arrival (run 36)
     - 150 MHz
     - 20.95 to 26.79
     - 14.63
     - 19.83
     - 12
   * - six other functional runs of the testbench, their worst traced cycles (run 36)
     - 130 MHz
     - 27.57 to 36.54
     - 16.29 to 21.17
     - 23.36 to 27.57
     - 352 to 440
   * - six other functional runs of the testbench, their worst traced cycles (run 36)
     - 150 MHz
     - 27.49 to 37.27
     - 16.79 to 18.31
     - 23.36 to 27.57
     - 338 to 440
   * - register run, its worst traced cycles (run 36)
     - 130 MHz
     - 33.05 to 44.62
     - 24.05
     - 26.10
     - 1,706
   * - register run, its worst traced cycles (run 36)
     - 150 MHz
     - 40.88 to 52.95
     - 26.28
     - 26.50
     - 3,724
   * - two reset runs, their worst traced cycles (run 36)
     - 130 MHz
     - 43.40 to 54.29
     - 29.62 to 29.73
     - 38.54 to 41.25
     - 4,716 and 7,922
   * - two reset runs, their worst traced cycles (run 36)
     - 150 MHz
     - 41.22 to 49.57
     - 29.85 to 33.08
     - 37.21 to 37.95
     - 5,027 and 6,424
   * - average cycle
     - 130 MHz
     - 12.76 to 18.04
     - 6.93
     - 6.08
     - 0
   * - average cycle
     - 150 MHz
     - 12.67 to 18.10
     - 10.70
     - 6.05
     - 0
   * - average cycle, rail nodes at 3.78 um
     - 130 MHz
     - 12.86 to 17.79
     - 6.91
     - 6.41
     - 0
   * - average cycle, rail nodes at 3.78 um
     - 150 MHz
     - 12.75 to 17.85
     - 10.61
     - 6.38
     - 0
   * - every clock gate open (bound)
     - 130 MHz
     - 22.97 to 27.09
     - 12.79
     - 15.21
     - 46
   * - every clock gate open (bound)
     - 150 MHz
     - 22.83 to 26.92
     - 12.75
     - 14.54
     - 42
   * - average cycle through the chip grid
     - 130 MHz
     - 43.15 to 48.99
     - 49.48
     - 48.13
     - every cell
   * - average cycle through the chip grid
     - 150 MHz
     - 39.65 to 45.80
     - 43.95
     - 42.70
     - every cell
   * - scan shift, every flip-flop toggling (bound)
     - both
     - 145.26 to 207.78
     - 23.89
     - 34.91
     - 19,111

The traced cycles come from ``make drop-cycles``, the data-pin arrival case from ``make
drop-cycles-arrival``, the other runs from ``make trace-runs drop-runs``, the half rail step
from ``make drop-checks`` and the other rows from ``make drop``. The testbench's register and
reset runs reach cycles that draw up to 1.8 times the charge of the workload's worst cycle,
and their droop, up to 54.29 mV at 130 MHz and 52.95 mV at 150 MHz, lies well above the
workload's figure of record (run 36). How often such cycles occur in the receiver's
operation was not worked out. The planning estimate (``make droop``) stays a bound
far above these figures (lanes 118.6 to 126.5 mV at 130 MHz). Setup and hold with each cell's
supply lowered by its drop in the average, every-gate and both shift cases are met at both
corners and both grades (``make drop-timing``). The worst slacks over these cases and over
both ways in which the drop is applied are +0.753 ns of setup and +0.137 ns of hold at the
slow corner and +2.400 and +0.062 ns at the fast corner at 130 MHz, and +0.241, +0.137, +1.888
and +0.062 ns at 150 MHz. The droop stays an open item of the sign-off.

The analysis's own checks (``make drop-checks``) fail at both grades. Without the decap
cells, lane 7's worst droop is 12.75 mV against 12.76 mV with them at 130 MHz, and 12.65 mV
against 12.66 mV at 150 MHz, where the check requires every region to rise. The fall comes
from lane 7's own decap cells, which delay that cell's droop by a picosecond or two without
lowering its peak (``make drop-decap-split``, run 35); it is not the time step or the start
of the window. Half the rail step and a 5 ps time step change no region by more than 5.4% at
either grade.

For the chip's own dynamic analysis the views hold the block's current at each TopMetal1
strap over the average func cycle at each grade and over a shift cycle, in 20 ps steps, with
the average included (``views/mulloway_acq_current_*.csv``, described in the views' notes),
with 156 pin groups (78 VDD and 78 VSS straps). They are not made from the traced worst
cycle. The chip grid case joins each strap to the supply through 12.87 ohm and 85.8 nH, the
size that the budget leaves the chip, shared among 78 straps of each net (run 34's record). Its figures in the table are the chip's to confirm with
its own grid, package and decap.

In scan shift every flip-flop is clocked at the same scan_clk edge, so the droop depends on
the share of the scan flip-flops whose value changes at that edge. The share counts the
pattern shifted in and the response shifted out together. The table gives the worst droop
for several shares (``make drop-shift-fractions``, run 32, pins held at the supply). A share
of 0.50 is the shift case of ``make drop``. Shift does not depend on the speed grade, so the
figures hold at both grades.

.. list-table:: Scan shift droop by toggle share (mV, run 32)
   :header-rows: 1

   * - share of flip-flops toggling
     - lanes
     - spine
     - scorer
     - cells over 24 mV
   * - none (the clock alone)
     - 5.53 to 6.53
     - 4.49
     - 4.26
     - 0
   * - 0.08
     - 16.09 to 22.25
     - 6.00
     - 5.84
     - 0
   * - 0.10
     - 18.88 to 26.28
     - 6.38
     - 6.18
     - 3
   * - 0.25
     - 39.80 to 56.53
     - 10.64
     - 11.02
     - 1,452
   * - 0.50
     - 74.96 to 106.95
     - 13.76
     - 18.98
     - 6,899

The clock alone keeps every cell within the budget, at 6.53 mV at worst. The toggle limit for
the chip's shift patterns is 0.08: at most 8% of the 20,696 scan flip-flops may change value
at any one shift edge, where the worst cell, lane 3's
``g_lane[3].u_lane.u_records.g_slot[1].score_beat[42]`` at (2259.6, 1544.1) um, sees
22.25 mV. Above the limit the droop grows by about 2 mV for each percent, so patterns with
random fill, which toggle about half of the flip-flops, reach 106.95 mV. The pattern set must
therefore be generated with a fill that keeps adjacent scan bits equal, and checked for its
toggle share at every shift edge. Shift droop stays an open item of the sign-off while
patterns above the limit are possible. Setup and hold in shift with each cell's supply
lowered by the clock alone's drop are met (+12.245 and +0.256 ns at the slow corner, +16.428
and +0.086 ns at the fast corner, the worse of the two ways of applying the drop). The
analysis counts the whole clock network at the scan_clk rate.

Clocks
------

``clk_core`` (130 or 150 MHz by speed grade) and ``clk_hk`` (25 MHz, asynchronous) enter at
the south pins, as does ``scan_clk`` for scan shift. ``clk_div2`` and ``clk_div4`` are made
inside the block by clock gates on ``clk_core``, so the chip delivers only the three pin
clocks. The clocking is described in the specification, sections Clocks and Speed grades.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the latest and earliest arrival of the rising edge at each domain's sinks,
from the edge at the block pin, divider gate and root multiplexer included. Skew is the
spread over the domain's flip-flops. The clk_core row counts every register on the clk_core
tree, those of the divided clocks included. The figures are those of the clock report of
release 2.3's layout (the view ``clock_report.txt`` of ``make views`` in run 32, commit
42f7fa8), which ``make clock-report`` writes on the routed layout with the technology LEF's
via resistances. The report is written at the layout's grade, and neither its figures nor its
limits depend on the period. The 343 clock gates (the two dividers and 341 in front of
register banks) see the clock between 0.965 and 2.057 ns at the slow corner and between 0.428
and 0.967 ns at the fast corner, ahead of the registers that they clock, and count toward
neither figure.

.. list-table:: Insertion delay and skew (ns, release 2.3, run 32)
   :header-rows: 1

   * - domain
     - registers
     - memories
     - slow earliest
     - slow latest
     - slow skew
     - fast earliest
     - fast latest
     - fast skew
   * - clk_core
     - 20,609
     - 10
     - 2.141
     - 2.643
     - 0.341
     - 0.979
     - 1.187
     - 0.145
   * - clk_div2
     - 1,613
     - 2
     - 2.234
     - 2.643
     - 0.246
     - 1.024
     - 1.187
     - 0.120
   * - clk_div4
     - 559
     - 0
     - 2.425
     - 2.575
     - 0.150
     - 1.054
     - 1.136
     - 0.082
   * - clk_hk
     - 93
     - 0
     - 2.344
     - 2.400
     - 0.056
     - 1.077
     - 1.098
     - 0.021

Where clk_core meets a divided clock, the skew between launching and capturing registers is
at most 0.226 ns (clk_div2) and 0.198 ns (clk_div4) at the slow corner and 0.098 and
0.080 ns at the fast corner. The limits are 3.0 ns of insertion delay and 0.6 ns of skew. In
scan shift, scan_clk reaches its 20,702 registers at 2.765 ns with a skew of 0.341 ns at the
slow corner and at 1.343 ns with 0.145 ns at the fast corner, for which no limit is set.

Port budgets
~~~~~~~~~~~~

Every input and output delay of the block's SDC is counted from the mean arrival of its
clock at the block's registers, not from the clock pin. The sign-off's Tcl procedure
``at_mean_arrival``, which ``constraints/func.sdc`` and ``constraints/shift.sdc`` call, takes
as reference the register whose arrival stays nearest to the domain's mean over all corners.
An input delay of 6.9 ns on ``ts_data`` therefore means that the data must be stable at the
pin no later than 6.9 ns after the clk_div2 edge reaches the block's registers, which at
the slow corner is 2.2 to 2.6 ns after the edge at the ``clk_core`` pin (clk_div2 in the
table above). The budgets are the same at both speed grades, except the half-period budgets
of the phase and scan ports, for which the table gives both.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min (ns)
     - output delay max / min (ns)
   * - ``ts_valid``, ``ts_data``
     - clk_div2
     - 6.9 / 0
     -
   * - ``ho_ready``
     - clk_div4
     - 15.4 / 0
     -
   * - ``ho_valid``, ``ho_phase``, ``ho_freq``, ``ho_sig_rate``, ``ho_bkg_rate``, ``ho_index``
     - clk_div4
     -
     - 15.4 / 0
   * - ``ts_div2_phase``, ``ho_div4_phase``
     - clk_core
     -
     - 3.846 / 0 at 130 MHz, 3.333 / 0 at 150 MHz
   * - ``hk_req``, ``hk_we``, ``hk_addr``, ``hk_wdata``
     - clk_hk
     - 20 / 0
     -
   * - ``hk_ack``, ``hk_rdata``
     - clk_hk
     -
     - 20 / 0
   * - ``scan_in``, ``scan_out`` in functional operation
     - clk_core
     - 3.846 / 0 at 130 MHz, 3.333 / 0 at 150 MHz
     - 3.846 / 0 at 130 MHz, 3.333 / 0 at 150 MHz
   * - every data port in scan shift
     - scan_clk
     - 20 / 0
     - 20 / 0

The reset pins are bounded to one clk_core period (7.692 ns at 130 MHz, 6.667 ns at
150 MHz) without a hold check, because they assert asynchronously and are released through
synchronizers.

.. list-table:: Mean clock arrival at the registers (ns, run 34, sign-off ``clocks``, both grades)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - port registers, largest distance from the mean at the slow corner
   * - clk_core
     - 2.414
     - 1.517
     - 1.002
     - 0.101 (30 registers)
   * - clk_div2
     - 2.512
     - 1.573
     - 1.028
     - 0.124 (35 registers)
   * - clk_div4
     - 2.462
     - 1.534
     - 0.996
     - 0.072 (107 registers)
   * - clk_hk
     - 2.328
     - 1.481
     - 0.998
     - 0.030 (85 registers)
   * - scan_clk, shift
     - 2.547
     - 1.659
     - 1.146
     - 0.091 (257 registers)

The arrivals do not depend on the grade, and both sign-offs of run 34 give the same figures.
In scan shift the port registers see scan_clk within 0.09 ns of
the mean at the slow corner, within the 1.2 ns that the shift budgets allow. The
clk_hk root carries delay buffers, so that clk_hk ends close to the longer clk_core tree in
the func mode, and in shift those buffers lie on scan_clk's path to the port registers.

The sign-off extracts its own parasitics at maximum RC, so its arrivals can differ from the
clock report's, which uses the flow's nominal rules, by a few tens of picoseconds.

For the chip this has three consequences.

* The block's insertion delay belongs to neither side of a budget. The neighbour's share
  is its own clock-to-output or setup time, the wire, and the difference between the clock
  arrival at its registers and the block's mean arrival.
* A neighbour whose registers see the edge later than the block's mean loses the
  difference from its setup budget on paths into the block and from its hold margin on paths
  out of it. A neighbour whose registers see the edge earlier loses it from its hold margin
  on paths into the block, since the minimum delays are 0, and from its setup budget on
  paths out of it.
* The chip should therefore balance the clocks of the block and its neighbours at their
  registers, near the block's mean arrivals, rather than at the pins. The front end and the
  tracker are built to the same 3.0 ns insertion limit as the block.

Divider phase outputs
~~~~~~~~~~~~~~~~~~~~~

The neighbours run on ``clk_core`` and learn from the block which of its edges are divided
edges. ``ts_div2_phase`` is high in each clk_core cycle that ends at a clk_div2 rising edge,
and ``ho_div4_phase`` in each that ends at a clk_div4 edge. Each comes from its own clk_core
register in the block's clock unit, in step with the divider enables, and each neighbour
samples it on a clk_core register of its own. The block and the neighbour take half a
clk_core period each, hence the output budget of 3.846 ns at 130 MHz and 3.333 ns at
150 MHz.

The front end launches ``ts_valid`` and ``ts_data`` at the clk_core edge that ends a cycle in
which ``ts_div2_phase`` is high. The tracker samples the record and ``ho_valid``, and drives
``ho_ready``, at the clk_core edge that ends a cycle in which ``ho_div4_phase`` is high. Both
outputs are low while ``core_rst_n`` is low and follow the phase counter from its release on,
at the second clk_core edge after ``core_rst_n`` rises. The counter starts again after every
core reset, so the neighbours must align to the outputs again after each one. The rules of
each port are given in the interface description, sections Timestamp input and Handover
output.

Handover record
~~~~~~~~~~~~~~~

``ho_phase`` is the survivor's phase referred to timestamp 0, so the tracker computes the
phase at its own time ``t`` as ``ho_phase + ho_freq * t``. That phase is right at the
survivor's last event, but ``ho_freq`` carries the loop's frequency noise, and the phase
error then grows with every slot after that event.

.. list-table:: Handover frequency error, ``ho_freq`` minus the true frequency (register units, 900 scenes)
   :header-rows: 1

   * - gain corrections
     - mean
     - standard error
     - standard deviation
     - 5% / median / 95%
     - minimum / maximum
   * - rounded down, as specified
     - +5.9
     - 1.9
     - 32.2
     - -46 / +6 / +51
     - -81 / +194
   * - rounded to nearest, in the model only
     - -4.0
     - 1.9
     - 32.2
     - -57 / -4 / +41
     - -92 / +184

``python3 model/frequency_error.py`` measured these figures with the reference model. It
runs a shortened handover_hold sequence (five batches, six batches and a handover) for scene
seeds 100 to 399, each with its true clock on hypotheses 45, 128 and 200, and takes the
survivor's record at the handover. The three scenes of one seed share its random draws, so
the standard error is taken over the 300 seeds. A standard deviation of 32.2 units is
7.6 ppm of the slot frequency. Rounding down raises the mean by 9.9 units, all of it in the
frequency correction, because ``E`` has 16 zero low bits and the phase correction at the
default KP_SHIFT is exact. The error is therefore the loop's noise. Its mean lies within a
few units of zero under either rounding (three standard errors high when rounded down, two
low when rounded to nearest), so the rounding is kept. In the handover_hold case of the
testbench the two records are 54 and 78 units high (13.7 and 19.7 ppm), within that spread.
The first record, taken 4,117 slots after its last event, is 0.056 slot off when it is taken.

.. list-table:: Phase error of the handover_hold records when taken (slot)
   :header-rows: 1

   * - record
     - at the last event
     - when taken in the case
     - 0.1 ms later
     - 1 ms later
     - 10 ms later
     - 0.1 slot reached after
     - 0.5 slot reached after
   * - 0, declared at batch 4
     - 0.000
     - +0.056 (4,117 slots)
     - +0.055
     - +0.55
     - +5.5
     - 7,327 slots
     - 36,624 slots
   * - 1, declared at batch 11
     - +0.003
     - +0.003 (at once)
     - +0.082
     - +0.79
     - +7.9
     - 4,905 slots
     - 25,187 slots

``model/handover_error.py`` computed these figures. It regenerates the case with the
reference model, checks it against the committed stimulus, and compares
``ho_phase + ho_freq * t`` of each record with the true slot phase of the clock that
generated the case's timestamps. A record counts as taken at the last timestamp offered
before the testbench takes it. The block does not fix the length of a tick, so the times are
for a slot of 25 ns, at which events about ten slots apart (as the register defaults assume)
arrive at the rated 4 million events per second, and scale with the number of slots waited.
In the sweep above, the frequency error alone moves the phase by 0.1 slot within 6,600
slots of the last event in 5% of the records, within 5,000 slots in 4 of 900, and after
2,100 slots in the worst. A tracker that needs the phase within 0.1 slot should therefore
take the record within about 5,000 slots of the survivor's last event (0.12 ms at a 25 ns
slot), and ``ho_valid`` rises only after that batch has been scored. A record held longer
can be taken and discarded, because a new survivor is declared at the first batch end after
the take while the lead holds (batch 11 in the case).

Register port
~~~~~~~~~~~~~

A register access takes at most 10.5 clk_hk cycles (420 ns) from ``hk_req`` to ``hk_ack``
at the ports in simulation, and the interface description (section Register port) gives the
longer score-table reads and a time-out that covers every access. The port crosses to the
clk_div4 register file through two-flop synchronizers, so ``clk_hk`` needs no phase relation
to ``clk_core``.

Timing model
~~~~~~~~~~~~

The block's timing model for the chip is ``views/mulloway_acq_slow.lib``
(slow_1p08V_125C cells and memories, maximum RC) and ``views/mulloway_acq_fast.lib``
(fast_1p32V_m40C cells, fast_1p32V_m55C memories, minimum RC). Each was written in a session
of its own from the routed database and the SPEF view of its corner, with the func
constraints at the layout's grade (6.667 ns) less ``set_driving_cell``, so no driver of the
clock port is counted into the arcs. The models hold the func mode only.

The models are one set for both speed grades. Their setup, hold, clock-to-output and
clock-tree arcs do not depend on the period. The only attributes that name a period are the
``minimum_period`` of ``clk_core`` and of ``clk_hk``. That of ``clk_core`` (6.442 ns at the
slow corner, which is 6.667 ns less the worst setup slack of the views at 150 MHz, and
2.700 ns at the fast corner, run 32) was taken at 6.667 ns and is therefore the 150 MHz
grade's figure. The periods of both grades lie above it. That of ``clk_hk`` (9.776 and
4.305 ns) lies far below its 40 ns period.

``clk_core`` and ``clk_hk`` are the model's clock pins, and their insertion delay is inside
the arcs. ``clk_div2`` and ``clk_div4`` exist only inside the block, so every arc of the
``ts_*`` and ``ho_*`` ports refers to ``clk_core`` and includes the divider and its tree. The
neighbours' registers on those ports are enabled by the phase outputs, so the chip must
constrain them as multicycle paths of clk_core, with the divided clock's setup uncertainty.
That is 0.4615 ns for the timestamps and 0.923 ns for the handover at both grades, because 3%
of the divided periods at 150 MHz (0.400 and 0.800 ns) lies below the specification's floor.

.. list-table:: Multicycle paths at the chip for the divided-clock ports
   :header-rows: 1

   * - ports
     - direction
     - setup
     - hold
   * - ``ts_valid``, ``ts_data``
     - into the block
     - ``-end 2``
     - ``-end 1``
   * - ``ho_ready``
     - into the block
     - ``-end 4``
     - ``-end 3``
   * - ``ho_valid``, ``ho_phase``, ``ho_freq``, ``ho_sig_rate``, ``ho_bkg_rate``,
       ``ho_index``
     - out of the block
     - ``-start 4``
     - ``-start 3``

The model's clock-to-output arcs are written without the 5% derate of the block's
constraints, so the chip must apply the same ``set_timing_derate`` of 0.95 and 1.05. The
reset pins and the path from the clk_hk registers to ``scan_out[15]`` are bounded in the block
with ``set_max_delay -ignore_clock_latency``, which the model does not carry. At the chip the
bound is one clk_core period of the grade (7.692 or 6.667 ns) less the block's clock arrival
at the capturing register.

``make model-check`` times a top whose only cell is the model, with the func budgets counted
from virtual clocks whose latency is the block's arrival at each budget's reference register
(run 32, slow corner, late, with the drivers of the func constraints: clk_core 2.605 ns,
clk_div2 2.610 ns, clk_div4 2.699 ns, clk_hk 2.455 ns), and compares every port path's setup
and hold slack with the block's own timing on the same parasitics, at the layout's grade. Both
sides are compared without drivers, clock uncertainty and the block's credit for the clock
path that a port register shares with the reference register, to a tolerance of 10 ps. The
tolerance covers the interpolation between the load points of the model's output tables. The
difference as constrained is larger and is reported apart.

The check of release 2.3's views passes (``make model-check``, run 32). Every port path agrees
within the tolerance and none is on one side only. The largest difference is 6.3 ps at the
slow corner (setup of ``hk_rdata[21]``) and 3.0 ps at the fast corner (setup of
``scan_out[12]``). The reset pins agree to within 0.1 ps at both corners, since their bound in
the block ends at the registers. The model cannot carry the common-path credit, so the top is
pessimistic on outputs by up to 167 ps at the slow corner (``hk_rdata`` and ``hk_ack``, 157 ps
on the handover outputs and 155 ps on ``scan_out``, run 32). It also lumps each pin's internal
net into the pin capacitance, which moved slack by up to 34 ps on functional ports and 63 ps
on the scan ports in release 1.0's check.

Resets
------

Both resets assert asynchronously and are released through synchronizers inside the block.
Each must stay low for at least 160 ns (four clk_hk periods) with all clocks running, which
covers the synchronizer chains of the register port and the phase counter. They may be
asserted alone or together. The behaviour is given in the specification, section Resets.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 160 ns
     - The acquisition units, the register file and the handover unit return to their reset
       state. ``ho_valid`` falls even with a record pending, ``ts_valid`` is ignored and the
       event buffer is emptied. The register port abandons an access in flight and
       acknowledges none until the core side has left reset, except one that the register
       file completed just before the reset, which can still be acknowledged in the first two
       clk_hk cycles. A request still raised after the reset is performed again.
   * - ``hk_rst_n``
     - 160 ns
     - The clk_hk front end of the register port returns to idle with ``hk_ack`` low. A
       write in flight has either taken effect in full or not at all. Acquisition, registers
       and handover continue.

After ``core_rst_n`` rises, the phase counter leaves reset at the second clk_core edge and
the release register rises at the fifth. The spine's clk_core registers and both divided
domains take their first clock edge out of reset at the sixth, which is also a clk_div2 and
clk_div4 edge. Each lane registers the release once more and takes its first edge out of
reset at the seventh. The register port acknowledges again within about four clk_hk cycles.
The first access after either reset may be raised in the first clk_hk cycle after it, and it
is acknowledged once both sides are out of reset. In test mode (``test_mode`` high) both
reset pins reach the registers directly, past the synchronizers and the lanes' registers.

The multiplexer that selects the direct reset in test mode is built of gates and can glitch
when ``test_mode`` and a reset change together, so the chip's test controller must change
them apart.

Reset release
~~~~~~~~~~~~~

Every release net with more than eight loads, counting every pin of the net, reaches its
registers through a tree of buffers that the flow builds after global placement and holds
(``dont_touch``) through the timing repairs, so that every load sits the same number of
buffers below its release register. By the flow log of run 32, each lane's tree has three
buffer levels (2,044 to 2,048 loads), the spine's tree of the common release four (4,282
loads), the phase counter's reset one (9 loads, seven reset pins and the two divider enables)
and the clk_hk side's two (91 loads). A release net of eight loads or fewer is held as it
stands, which in this layout is only the tie of the scan lockup latch (one load). A reset
net that a reset pin drives directly keeps its buffers and gets no tree.
``make reset-release`` reports the worst recovery (slow corner) and removal (fast corner) of
each domain's reset pins at both grades and fails on a negative slack.

.. list-table:: Recovery and removal of the reset pins (ns, run 32, ``make reset-release``)
   :header-rows: 1

   * - domain
     - reset pins
     - recovery at 130 MHz
     - recovery at 150 MHz
     - removal at 130 and 150 MHz
     - cells on the worst path, recovery / removal
   * - clk_core, lanes
     - 16,336
     - 4.359
     - 3.335
     - 0.562
     - 6 / 5
   * - clk_core, spine
     - 2,102
     - 3.935
     - 2.911
     - 0.352
     - 6 / 4
   * - clk_div2
     - 1,613
     - 3.835
     - 2.810
     - 0.782
     - 6 / 6
   * - clk_div4
     - 559
     - 3.429
     - 2.404
     - 0.820
     - 6 / 6
   * - clk_hk
     - 93
     - 5.054
     - 4.029
     - 0.565
     - 17 / 4

The cells are those whose outputs the worst path passes, the launching register's included.
The worst recovery path of each core domain starts at the release register, and that of the
lanes ends at a lane's own release register. The worst removal path of the lanes starts at
a lane's release register, and that of the spine's clk_core registers at the phase counter's
reset synchronizer. Removal does not depend on the period and is the same at both grades.

The clk_hk row's worst recovery path is not a release path. It runs from the pin
``hk_rst_n`` through 17 cells, the input buffer included, to the second stage of the clk_hk
reset synchronizer. That is the port net of the reset pin, which no release tree covers, so
its buffers are those that the flow placed on it. It is timed against the reset pins' bound
of one clk_core period and keeps 5.054 ns at 130 MHz and 4.029 ns at 150 MHz.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Every flip-flop is a
scan flip-flop except the first stages of the six synchronizers, which leaves 20,696 of 20,702
in the chains. The even chains hold 1,294 flip-flops and the odd ones 1,293 (stitching record
of run 32). The flip-flops are chained by location, in bands 60 um high, so the order follows
the placement. The stitching record ``scan_chains.txt`` beside the routed database lists every
chain from scan input to scan output.

The 90 clk_hk scan flip-flops come last in chain 15, behind a lockup latch (``scan_lockup``,
an ``sg13g2_dllrq_1``). The latch is open while the shift clock of the preceding core register
is low, so it holds the last core bit over the skew between the two root multiplexers.

A test applies the controls in this order.

1. ``test_mode`` high and both resets high for the whole test.
2. ``clk_core``, ``clk_hk`` and ``scan_clk`` low, then ``scan_en`` high. Both root
   multiplexers then select ``scan_clk`` and every clock gate is open.
3. Shift on ``scan_clk`` at up to 25 MHz. ``scan_in`` changes while ``scan_clk`` is low and
   ``scan_out`` is read before the next rising edge.
4. All clocks low, then ``scan_en`` low for capture on ``clk_core`` and ``clk_hk``.

The scan shift simulation (``make scan-sim``) shifts a pattern through all 16 chains of the
routed netlist. On release 2.3's netlist (run 32) every chain delivered its first known bit
after exactly its length and no bit wrong, in 2,652 shifts. The ``shift`` mode of the sign-off
times the shift at every corner (setup +12.246 ns at the slow corner and hold +0.086 ns at the
fast corner in run 32, the same at both grades). Read back alone, release 2.3's views keep
+12.081 ns of setup at the slow corner and +0.088 ns of hold at the fast corner in the shift
mode (read-back check of run 32). The clock gates are open throughout the shift, since their
test enable is ``scan_en``.

Spare cells
-----------

2,000 spare cells stand in 176 clusters for fixes that change only metal and vias: 16 in each
lane fence (four columns by four rows) and 48 in the spine (sixteen by three). The lane
clusters of each row of lane fences stand on one pitch across the whole row, channels
included, with four columns in each fence, so logic in the channels between the fences is as
near a cluster as logic inside a fence. Every logic cell lies within 180 um of a cluster. In
release 2.3 the farthest logic cell, ``input139``, lies 173.5 um from a full cluster, and no
spare is used (spare check of run 32). A lane cluster
holds one each of ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_nand3_1``,
``sg13g2_nor3_1``, ``sg13g2_mux2_1``, ``sg13g2_dfrbp_1``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_tiehi`` and ``sg13g2_tielo``. A spine cluster holds two inverters, two of each
two-input gate, two three-input NANDs, two multiplexers and one of the rest. Every input is
tied low by a ``sg13g2_tielo`` of the cluster (one for every eight pins, 576 ties in all),
every output is open, and every spare, tie and tie net is ``dont_touch``. The spare flip-flops
are on no clock tree and in no scan chain. ``views/mulloway_acq_spares.txt`` lists each spare
and tie with its cell, place, orientation, region, ``dont_touch`` flag and use: ``free``,
``tie``, or for a spare that a change has used, the net that it now drives. Every spare of
release 2.3 is ``free`` (run 32). Release 1.3 used 13, which were no longer ``dont_touch``.
The specification (section Spare cells) gives the fixes that the pool was sized for, the delay
that a fix at full reach adds (at most 1.14 ns at the slow corner) and how a spare flip-flop
is clocked and checked in a fix. At 150 MHz, 1,975 setup endpoints of the func mode keep less
than 1.2 ns at the slow corner and 10 less than 0.6 ns in release 2.0's layout (the endpoint
report of ``make path-classes PATH_BOUND=1.2`` at commit 89232d0), a count that was not taken
again for releases 2.2 and 2.3. A fix near such an endpoint uses a nearer cluster or a
stronger spare. A metal-only fix of release 2.3 must pass sign-off at both grades.
``make spare-check`` holds the layout to the plan.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the layout that the base
flow builds at the layout's grade (``CORE_PERIOD_NS``, 6.667 ns), which is release 2.3's.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mulloway_acq.gds``
     - layout
   * - ``mulloway_acq.lef``
     - abstract, with the supply pins on the TopMetal1 straps, TopMetal2 free, and each
       signal pin with the gate and diffusion antenna areas of what it reaches inside the
       block
   * - ``mulloway_acq_slow.lib``, ``mulloway_acq_fast.lib``
     - timing model at the slow and fast corners
   * - ``mulloway_acq.v``
     - netlist without supply pins
   * - ``mulloway_acq.pg.v``
     - netlist with supply pins
   * - ``mulloway_acq_slow.spef``, ``mulloway_acq_fast.spef``
     - parasitics at the slow and fast corners
   * - ``func_130.sdc``, ``func_150.sdc``
     - constraints of the functional mode at 130 MHz and at 150 MHz
   * - ``shift.sdc``
     - constraints of scan shift
   * - ``clock_report.txt``
     - insertion delay and skew by domain at both corners
   * - ``check.txt``
     - the views read back alone, at both grades and corners
   * - ``mulloway_acq_spares.txt``
     - the spare cells and their ties, with cell, place, orientation, region,
       ``dont_touch`` and use

The LEF, both Liberty files and the spare list are also committed under ``views/``, and the
sign-off's ``rebuilt`` check compares them with the built ones. How each view was made is
described in Hand-off views, beside the committed views. The parasitics carry the kit's spread
between its minimum, nominal and maximum extraction rules onto the flow's nominal rules, with
the technology LEF's via resistances, so the slow corner raises wire resistance as well as
capacitance. Read back alone, release 2.3's views give the func mode a setup slack of
+0.753 ns at 130 MHz and +0.225 ns at 150 MHz at the slow corner, and a hold slack of
+0.275 ns at the slow corner and +0.092 ns at the fast corner at both grades (read-back check
of run 32). The sign-off's corners scale capacitance only, so its setup slack can differ. In
run 32 the sign-off gave the func mode +0.881 ns of setup at 130 MHz and +0.359 ns at 150 MHz
at the slow corner, and +0.086 ns of hold at the fast corner at both grades. In run 13 the
views gave +0.531 ns against +0.644 ns in the sign-off.

The floorplan check holds the outline, the memory places and the signal pins to release
1.0's, and the supply pins to release 2.3's (78 VDD and 78 VSS straps, see Supplies). The
abstract of a later layout may therefore differ from release 2.3's only in its antenna
figures.

Not run or not checked
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the kit's extra DRC rules
     - Both sign-off configurations leave them out (``[decks] extra_rules = false`` in
       ``signoff/mulloway_acq.toml`` and ``signoff/mulloway_acq_150.toml``), because they
       run on one core for over half an hour at this size and a release over 10,000 cells
       leaves them out as well. The chip's DRC with the full deck covers them.
   * - metal density fill
     - The block's GDS carries no metal fill and its density was not checked. Fill and
       density are left to the chip.
   * - static and dynamic drop with the chip's feed points
     - The block's figures assume feeding at all TopMetal1 pin shapes of each supply at once
       (234 for VDD and 234 for VSS, see Supplies). The dynamic analysis's figure of record,
       the worst traced cycle of the workload, misses the droop budget in every lane and the
       scorer (up to 35.98 mV at 130 MHz, run 32) and stays an open item of the sign-off
       (see Decoupling and droop).
   * - the drop analysis's own checks
     - The check without decap fails in lane 7 at both grades (12.75 mV against 12.76 mV
       with the decap at 130 MHz, 12.65 against 12.66 mV at 150 MHz, run 32). The lane's
       own decap delays that cell's droop by a picosecond or two without lowering its peak
       (run 35). The check is kept as it is.
   * - test patterns
     - No test patterns have been generated for release 2.3. The scan chains are checked by
       the shift simulation and the shift timing only (see Scan).
   * - capture in test mode
     - The sign-off times functional operation with ``test_mode`` and ``scan_en`` low and
       the shift with both high. Capture with ``test_mode`` high has no mode of its own. It
       differs from functional operation only in the direct reset paths.
   * - handover phase at a late take
     - The phase error grows with the time that a record waits (see Handover record).
