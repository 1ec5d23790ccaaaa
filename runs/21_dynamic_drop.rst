Run 21: dynamic drop analysis of release 2.0
=============================================

Layout: release 2.0 (commit 5020a98, routed DEF 47a641ef79323225...), rebuilt from the
sources of this commit's parent tree; power tables and typical parasitics from run 20's
sign-off of both configurations. Analysis: ``scripts/drop_timing.tcl`` and
``scripts/dynamic_drop.py`` as committed with this record; the 150 MHz func cases by
``make -j4 drop CORE_PERIOD_NS=6.667 POWER_DIR=build/signoff/mulloway_acq_150``, the 130 MHz
func case, scan shift, the chip case and the three checks by the same script with the same
options from a working folder (the chip case with four windows, as ``make drop`` runs it).
Supply 1.2 V, 10 ps steps, rail nodes every 7.56 um, budget 24 mV.

Worst droop by region, func, TopMetal1 pins held at the supply (mV)

============  ==========  ==========  ====================  ===================
region        150 MHz     130 MHz     150 MHz, chip grid    scan shift
============  ==========  ==========  ====================  ===================
lane 0        36.03       36.27       58.10                 148.88
lane 1        25.01       25.09       56.03                 111.24
lane 2        25.38       25.58       60.20                 135.64
lane 3        34.00       34.22       61.61                 154.65
lane 4        30.41       30.63       55.55                 150.22
lane 5        31.15       31.36       56.27                 125.35
lane 6        28.84       29.05       57.64                 140.99
lane 7        25.84       26.05       56.26                 162.44
spine         19.16       19.30       62.62                 28.44
scorer        15.26       15.28       59.12                 20.06
============  ==========  ==========  ====================  ===================

- Worst cell at 150 MHz: ``g_lane[0].u_lane.u_update.decayed_u2[16]$_DFF_PN0_`` at
  (103.4, 1808.7) um, 36.03 mV, 1.485 ns after the edge; 96 of 121,288 cells with signal pins
  are over 24 mV, 94 of them in the rows beside the lane memories (y above 1,700 um or below
  130 um); the interior's 99th percentile is 14.4 mV. At 130 MHz the same cell, 36.27 mV.
- Cause: in the rows beside the lane memories the Metal1 rails end at the memory halos and
  are fed by one stack. At the north-west corner the VDD rail runs from x = 10 to 120 um with
  its only stack at 61.5 um, and the VSS rail's only stack is at 99.3 um, 89 um from the
  rail's end; with 0.48 ohm/um of rail and 11.3 ohm a stack, a cell there sees 40 to 55 ohm
  to the pins. In the interior each rail reaches a stack within 37.8 um on both sides.
- Charge in the window at 150 MHz: 708.4 pC from the cells, 216.6 pC of it at the falling
  clock edge, 15.3 pC from the memories (782.7 pC with every memory accessed, which changes
  no region's worst: the memories' current enters the Metal5 straps above them, which meet
  the pins without passing the rails). Peak current at the VDD pins 1,126 mA at 1.515 ns,
  average 97.8 mA.
- Chip grid (each TopMetal1 strap joined to the supply by 6.18 ohm and 41 nH, four windows):
  55.6 to 62.6 mV in every region; the worst cell is a clock buffer of the spine. The grid's
  inductance rings with the block's 2.9 nF, so the whole block moves together.
- Scan shift: 111 to 162 mV in the lanes. The timer's propagation of half the flip-flops
  toggling gives the lane logic far more activity than any func cycle (bounded to 0.5 a
  cycle a cell), and all 21,038 flip-flops are clocked at once.

Checks (150 MHz func)

============  ========  ============  ========  ==========
region        base      half step     no decap  strap cut
============  ========  ============  ========  ==========
lane 0        36.03     34.66 (-3.8%) 37.05     73.45
lane 3        34.00     34.09 (+0.3%) 34.54     34.00
lane 4        30.41     30.18 (-0.8%) 31.65     55.36
spine         19.16     19.41 (+1.3%) 19.34     23.54
============  ========  ============  ========  ==========

No region changes by more than 3.8% at half the step. Removing the decap (2.795 nF) adds
only 0.2 to 1.3 mV: with the pins held, each rail between two stacks is on its own, and its
RC (about 15 ohm and 0.4 pF) is a few picoseconds, so the decap cannot carry an edge of 100
to 300 ps. Cutting the straps at x = 137 um doubles lane 0's figure. ``make drop-fault``
stops on a resistance file without Metal3 and on a power table cut off in a line.

Static check: the mesh's DC solution at the average current gives 3.56 mV worst and 0.188 mV
mean on VDD (1.76 and 0.188 mV on VSS), against sign-off's 1.85 and 0.157 mV (0.86 and
0.154 mV). The means differ by the slow corner's resistances (1.35 times the metals' at
125 C, less the width loss), with the via cuts, which dominate, the same; the worst figures
differ more because the memories' current here enters only at their Metal5 contacts.

Not run: the timing with each cell's supply lowered by its drop; any fix; the review of the
method; the hand-off view of the block's current and the clock report's scan_clk figures.

Pictures: ``21_drop_func_150.png`` (func, 150 MHz, white 0 to dark red 48 mV) and
``21_drop_shift.png`` (scan shift), memories blue-grey, north up.
