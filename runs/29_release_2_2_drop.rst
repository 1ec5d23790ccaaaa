Run 29: release 2.2's drop analysis, traced cycles and supply current views
===========================================================================

Run 28's release run of commit be29bc2 signed off both grades and then stopped, with the
session, inside its drop analysis at 130 MHz. By then it had written the droop estimate of
both grades and the average, every-memory, every-gate and shift cases of ``make drop`` at
130 MHz. The rest of the ``make signoff`` recipe, and the analyses that the recipe does not
hold, ran in the same clone and build from 2026-12-25T19:33 UTC at 8 threads:

- ``make drop`` and ``make drop-timing`` at 7.692 and 6.667 ns, each grade from its own
  sign-off folder,
- ``make drop-cycles`` at both grades, with ``POWER_DIR`` the sign-off folder,
- ``make drop-shift-fractions`` at 7.692 ns,
- ``make store-current-view``.

No layout step ran. The flow's stamps and final database keep their dates of 17:41, and the
views name the release's routed DEF (``8273e9ca875f3183``). The 130 and 150 MHz calls ran
side by side in one build, and the first ``make drop`` of each stopped on a stamp file that
the other had just replaced::

    rm: cannot remove 'build/flow/stamps/synth.new': No such file or directory
    make: *** [Makefile:78: build/flow/stamps/synth] Error 1

The stamps kept their content. The later calls of both grades built the cases that the
timing needs, and a third call, alone, ran the cases that were left (the chip case at both
grades and every memory accessed at 150 MHz). Two makes must not share a build.

Droop by case
-------------

Worst cell of each region in mV, the TopMetal1 pins held at the supply but for the chip case.
The budget is 24 mV.

===========  =======  =======  =======  =======  =======  =======  =======  =======
region       average           every gate open   chip grid         traced worst cycle
-----------  ----------------  ----------------  ----------------  ----------------
\            130 MHz  150 MHz  130 MHz  150 MHz  130 MHz  150 MHz  130 MHz  150 MHz
===========  =======  =======  =======  =======  =======  =======  =======  =======
lane 0         17.97    17.85    30.78    30.59    48.00    45.86    47.42    47.41
lane 1         16.15    16.04    26.15    25.99    48.62    42.95    32.55    32.43
lane 2         23.60    23.44    26.33    26.16    47.14    45.26    51.01    50.86
lane 3         17.56    17.45    27.60    27.43    43.61    39.93    41.57    41.45
lane 4         14.73    14.64    28.55    28.38    48.46    44.55    46.11    46.03
lane 5         15.14    15.04    30.46    30.27    48.20    42.51    36.04    36.03
lane 6         21.18    21.06    25.82    25.65    46.97    44.47    44.99    44.46
lane 7         17.01    16.89    27.61    27.45    44.29    40.84    34.27    34.15
spine           8.81    13.19    15.37    14.70    49.76    44.11    26.44    26.39
scorer          6.33     6.29    15.13    15.09    47.66    42.46    26.15    26.14
cells over        0        0      135      127   121235   121235      822      831
===========  =======  =======  =======  =======  =======  =======  =======  =======

Every memory accessed at the aligned edge gives the average case's figures at both grades.
The average cycle draws 71.64 mA at 130 MHz and 82.54 mA at 150 MHz, with a peak of 910.8
and 917.6 mA at 1.765 ns. The chip case puts 11.88 ohm and 79.2 nH in front of each of the
143 pin groups. At 130 MHz its worst cells are clock buffers, at 3.1 ns after the edge.

The traced worst cycle at 130 MHz (``make drop-cycles``)::

    worst cell g_lane[2].u_lane.u_update.decayed_u3[18]$_DFF_PN0_ (lane 2, 1468.6,1812.5 um): 51.01 mV in cycle 5594 at 1.735 ns
    cells with signal pins over the budget: 822 of 121235
    regions over the budget: lane 0, lane 1, lane 2, lane 3, lane 4, lane 5, lane 6, lane 7, spine, scorer

The trace's simulation ran through on its first build (540 s at 130 MHz and 596 s at
150 MHz). The cells' traced charge agrees with the power table within 0.05% for the block,
and the memories draw 6.52 mW traced against 1.61 mW in the table (90.75 mW for the block
at 130 MHz, 104.65 mW at 150 MHz). The layout of commit 2fb97ec, without the three port
buffers, had given 50.50 mV and 842 cells over in run 28.

In scan shift, with half and with all of the flip-flops toggling at a scan_clk edge, the
lanes reach 86.1 to 110.2 mV (7,585 cells over) and 167.4 to 216.6 mV (21,734 over). The
worst cell is lane 4's ``partial_carry_u2[25]`` at (20.4, 557.5) um, beside the core's west
edge. The droop estimate (``make droop``) gives 118.6 to 128.1 mV in the lanes, 31.0 mV in
the spine and 46.9 mV in the scorer at 130 MHz, and 118.5 to 128.0, 31.1 and 45.9 mV at
150 MHz.

Cause of the worst cells
------------------------

Reading the routed DEF beside the worst cell of the traced cycle shows why the rails west of
the memories of lanes 2 and 6 droop most. Rows stop 20 um short of every memory (the
placement halo), so the Metal1 rails west of lane 2's memory end at x = 1476.96 um. The VDD
TopMetal1 strap there spans 1477.34 to 1480.62 um, 0.38 um past the rails' ends, and has no
stack on them in the rows beside the memory (its stacks run from y = 151.2 to 1678.3 um).
The VDD rails of those rows reach their nearest stack at x = 1441.18 um, 35.8 um from their
ends. The VSS strap at 1460.08 um lands on its rails, 16.9 um from their ends. Lane 6's
memory, the mirror image in the south, has the same gap. At the core's west edge the rails
start at 10.08 um and the first VDD stack stands at 42.58 um.

Two fixes follow from this, and neither was tried: rails that reach into the halo by 4 um,
where no cell stands, so that the strap lands on them; or a TopMetal1 offset that puts a
strap of each net inside each rail end. The second moves every supply pin.

Timing with the drop
--------------------

``make drop-timing`` lowers each cell's supply by its drop in the average and every-gate
cases (func) and in the shift cases, at both corners, in the project's timer session on the
sign-off parasitics. Worst slack in ns, setup / hold:

====================  ==================  ==================  ==================  ==================
case                  130 MHz slow        130 MHz fast        150 MHz slow        150 MHz fast
====================  ==================  ==================  ==================  ==================
func, no drop         +1.129 / +0.262     +2.481 / +0.085     +0.407 / +0.262     +1.968 / +0.085
func, average         +1.125 / +0.258     +2.475 / +0.085     +0.374 / +0.258     +1.962 / +0.085
func, every gate      +1.101 / +0.245     +2.466 / +0.084     +0.315 / +0.245     +1.954 / +0.084
shift, half           +12.625 / +0.219    +16.517 / +0.084    the same            the same
shift, all            +12.529 / +0.073    +16.489 / +0.053    the same            the same
====================  ==================  ==================  ==================  ==================

Each row with the drop is the worse of the two derates (every delay, late delays only).
Every case is met.

Scan shift toggle share
-----------------------

``make drop-shift-fractions`` at 130 MHz::

    region         0.00     0.09     0.10     0.25     0.50
    block          7.82    22.97    25.10    57.02   110.21
    over              0        0        2     1833     7585
    toggle limit: 0.09, worst 22.97 mV; 0.10 gives 25.10 mV

The limit rises from 0.08 on release 2.1's layout (run 25) to 0.09. Shift timing with the
clock alone's drop is met: +12.714 / +0.257 ns slow, +16.544 / +0.085 ns fast.

Supply current views
--------------------

``make store-current-view`` wrote the three current tables and the decap table into
``views/`` from this run's average cases at both grades and the shift case with half of the
flip-flops toggling. They hold 143 pin groups (71 VDD and 72 VSS straps) and 89,167 decap
cells with 2.831 nF at the slow corner. They replace run 27's tables of the layout of commit
b524fd0.

Not run
-------

The drop analysis's own checks (``make drop-checks``), the data-pin arrival case
(``make drop-cycles-arrival``) and the other testbench runs' traces (``make trace-runs``)
were not run on this layout. The droop stays an open item of the sign-off.

``runs/29_drop_func_150.png`` is the average case at 150 MHz (white 0 to dark red 48 mV) and
``runs/29_drop_shift.png`` scan shift with half toggling (white 0 to dark red 118 mV).
