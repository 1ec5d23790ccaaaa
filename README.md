# Mulloway-ACQ

Mulloway-ACQ is the slot-clock acquisition engine of a deep-space optical receiver. It
takes photon timestamps from the front end, tests them against 256 frequency hypotheses,
each a second-order loop on the PPM slot clock, in eight update lanes, ranks the hypotheses
after every batch of 64 events, and hands the survivor's phase, frequency and count rates to
the slot tracker. It is one flat block, `mulloway_acq`, in IHP SG13G2 with ten SRAM macros,
a `clk_core` of 130 MHz or, in the faster speed grade, 150 MHz, and on-block /2 and /4
clocks.

![routed layout of release 2.3, cells coloured by unit, decap pale, spares black](runs/routed_2_3.png)

The picture shows the routed layout of release 2.3: lanes 0 to 3 north and 4 to 7 south,
each with its state memory on the die edge facing inward, the event buffer halfway up the
west end of the spine with ingest around it, the score table at its centre with the scorer
around it, the register file above the table's west half, the sequencer's broadcast
registers along the lane edges, and the handover unit at the east end by its pins. Decap
cells (pale) fill most of the free sites, and the spare-cell clusters are the black specks
on an even grid. It was drawn by `scripts/layout_picture.py` (`make picture-routed`) from the
routed DEF of commit 42f7fa8 (run 32); `runs/routed_2_2.png` is release 2.2's.

Release 2.3 is the release on main. Its RTL, constraints, register map, outline, memory
places and signal pins are release 2.2's, and so is the flow but for the supply grid:

- 99 clock gates stand in front of the register banks that reload their own value in most
  cycles. The workload power is 86.36 mW at 130 MHz and 99.50 mW at 150 MHz. A comparison run
  of release 2.1's RTL beside this RTL (`make release-compare`) holds every output and gated
  register to release 2.1's in the testbench's runs, none of which restarts an acquisition in
  the case that the next item changes.
- Ingest's copies of the sequencer's batch counts clear on the clk_div2 edge at which a start
  clears its own count, so no event is lost at a start, and the RTL's assertions stay off from
  a scan shift until the next reset (Status; the faults and their runs are in run 28's
  record).
- The supply grid keeps to the layers that the requirements give it: Metal1 rails, Metal5
  and TopMetal1. The TopMetal1 straps, which are the block's supply pins, lie one of each net
  every 37.8 um, and a strap of the missing net stands beside every row end that this pattern
  leaves more than 18.9 um from a stack of its net, at the memories and the core's edges (13
  straps). The abstract has 78 VDD and 78 VSS straps. This is the change of release 2.3: it
  brings the droop of the workload's worst traced cycle from 51.01 to 35.98 mV at 130 MHz
  (run 32), still over the 24 mV budget.

The flow also repairs hold on the routed database in func at the fast corner, after the
repair in scan shift, gives every input port that the clock tree's timing repairs left without
its own buffer a buffer again and holds the port nets from there on, and drives scan_clk's
feed to the root multiplexers with two strong buffers. The layout is built once, synthesized,
placed, repaired and routed at 6.667 ns, and signed off twice on the same layout: at the
specification's 130 MHz with its locked limits (`signoff/mulloway_acq.toml`) and at 150 MHz
with a configuration of its own (`signoff/mulloway_acq_150.toml`). The reset release is
retimed by a register in each lane and reaches every register through a buffer tree that the
flow builds and holds. The droop's figure of record is the worst cycle of a per-cycle trace of
the workload on the routed netlist, which misses its budget (see Status). Its release run
(run 34) passed at both grades.

## Targets

The figures come from run 34, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of
commit a51b7b8 (8 threads), which runs both configurations on release 2.3's layout after the
project's own checks, unless the row names another source. Both configurations passed every
check under the release bars. Run 32 made the same recipe on the same layout (routed DEF
`4c339d30114a1457`), with the same sign-off figures, and the drop analysis's figures are its
own. Figures that do not depend on the period are given once.

| target | limit, 130 MHz / 150 MHz | 130 MHz | 150 MHz | source |
|---|---|---|---|---|
| clk_core period | 7.692 ns / at most 6.667 ns | 7.692 ns | 6.667 ns | sign-off `goals` |
| sustained event rate | at least 4.0 / 4.6 events/us | 4.051 | 4.674 | testbench workload run at each period |
| workload power | at most 120 / 138 mW; goals 90 / 104 mW | 86.36 mW | 99.50 mW | sign-off `power` and `goals` |
| setup, func, slow / typical / fast | no negative slack | +0.881 / +2.004 / +2.403 ns | +0.359 / +1.492 / +1.890 ns | sign-off `slack` |
| hold, func, slow / typical / fast | no negative slack | +0.258 / +0.155 / +0.086 ns | the same | sign-off `slack` |
| setup, shift, slow / hold, shift, fast | no negative slack | +12.246 / +0.086 ns | the same | sign-off `slack` |
| recovery of the reset release, slow, lanes / spine / clk_div2 / clk_div4 | no negative slack | +4.359 / +3.935 / +3.835 / +3.429 ns | +3.335 / +2.911 / +2.810 / +2.404 ns | `make reset-release` |
| removal, fast, lanes / spine / clk_div2 / clk_div4 / clk_hk | no negative slack | +0.562 / +0.352 / +0.782 / +0.820 / +0.565 ns | the same | `make reset-release` |
| insertion delay, clk_core / clk_div2 / clk_div4, slow / fast | at most 3.0 ns | 2.643 / 2.643 / 2.575 ns; 1.187 / 1.187 / 1.136 ns | the same | clock report |
| scan_clk in scan shift, insertion / skew, slow; fast | no limit | 2.765 / 0.341 ns; 1.343 / 0.145 ns | the same | clock report |
| skew within a domain, clk_core / clk_div2 / clk_div4, slow | at most 0.6 ns | 0.341 / 0.246 / 0.150 ns (fast 0.145 / 0.120 / 0.082) | the same | clock report |
| skew where clk_core meets clk_div2 / clk_div4, slow / fast | at most 0.6 ns | 0.226 / 0.198 ns; 0.098 / 0.080 ns | the same | clock report |
| static IR drop, VDD / VSS | at most 3% | 0.033% / 0.033% (fed at all strap pins) | 0.038% / 0.038% | sign-off `ir` |
| supply grid layers | Metal5 and TopMetal1 over the Metal1 rails; TopMetal2 free | rails on Metal1, straps on Metal5 and TopMetal1, Metal2 to Metal4 in via stacks only, nothing on TopMetal2 | the same | `make check-floorplan` (grid straps, grid layers) |
| rail ends | each within 18.9 um (half the TopMetal1 strap pitch) of a stack of its net | 1,636 ends, worst 17.56 um (a VSS end); every VDD end within 5.3 um | the same | `make check-floorplan` (rail end feeds) |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | the same | `make check-floorplan` |
| die area (outline goal) | at most 5,011,000 um2 | 5,010,629 um2 | the same | sign-off `goals` |
| synthesized cells | at most 300,000 (1.5 x 200,000) | 99,094 | the same | sign-off `size` |
| DRC (without extra rules), LVS, routing, antennas, gate simulation | clean | pass | pass | sign-off |
| parasitics of every loaded net | every net | every net | every net | sign-off `parasitics` |
| router's own rule and wiring check | no violation, ring or "Tie" joint | 0 violations, 0 rings, 0 joints, 0 opens, 0 dead ends | the same | `make router-check` |
| global-route overflow, router violations, antennas | none | 0, 0, 0 | the same | `make check-stages` |
| spare cells | the full plan, reach 180 um | 2,000 placed, none used; farthest logic cell 173.5 um from a full cluster | the same | `make spare-check` |
| equivalence of the routed netlist with the RTL | proved | proved (exit 0) | the same | `make equiv`, sign-off `equiv` and `rtl` |
| function against release 2.1 | every output and gated register equal | 13 of 13 runs, no difference | (130 MHz only) | `make release-compare` |
| acquisition start while events arrive, after 7, 8, 16 and 24 freed batches | DROPS 0, every event from ingest's RUN edge buffered, scores as a clean start's | 4 of 4 runs pass; the fault planted back fails 2 of 2 | (130 MHz only) | `make start-events start-events-fault` |
| RTL assertions in a scan shift in mid-acquisition and the capture cycles after it | none fires; the block works after both resets | 3 of 3 runs pass; the old disable condition fails 3 of 3 | (130 MHz only) | `make scan-midrun scan-midrun-fault` |
| both resets in mid-acquisition with every clock stopped low, test_mode low and high | every register of each lane's update pipeline at its reset value before any clock edge; the block works after the release | 2 of 2 runs pass (328 registers, 32 or more of 41 in each lane away from reset before it); `phase_u4` without its reset fails 2 of 2 | (130 MHz only) | `make reset-clear reset-clear-fault` |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 26 / 16 | 26 / 16 | sign-off `mutants` |
| coverage, lines / branches | at least 90% | 97.3% / 91.6% | 97.3% / 91.6% | sign-off `coverage` |
| four-state reset, scan shift, random-start reset, gate activity | every order, every chain, 32 seeds, ten runs | pass | the same netlist | `make xcheck scan-sim reset-seeds gate-activity` |
| timing model against the block | within 10 ps | pass at the layout's grade | pass | `make model-check` |
| committed views against rebuilt ones | equal | LEF, both Liberty models and the spare list | the same | sign-off `rebuilt` |
| droop at a clk_core edge, worst traced cycle of the workload (record) | at most 24 mV | 35.98 mV worst cell (lane 2), lanes 29.1 to 36.0, spine 17.0, scorer 24.3 mV, 423 cells over: **missed**, listed | 35.86 mV, lanes 29.0 to 35.9, spine 17.0, scorer 24.3 mV, 418 over: **missed**, listed | `make drop-cycles`, run 32 |
| droop of the workload's traced cycles, data pins at their data's arrival | at most 24 mV | 26.90 mV (lane 2), 12 cells over: **missed**, listed | 26.79 mV, 12 over: **missed**, listed | `make drop-cycles-arrival`, run 36 |
| droop of the testbench's other runs, their worst traced cycles | at most 24 mV | six functional runs 34.39 to 36.54 mV, register run 44.62, reset runs 51.09 and 54.29 mV: **missed**, listed | 34.28 to 37.27, 52.95, 49.02 and 49.57 mV: **missed**, listed | `make trace-runs drop-runs`, run 36 |
| droop of the average cycle at the aligned edge | at most 24 mV | 18.04 mV worst cell (lane 2), lanes 12.8 to 18.0, spine 6.9, scorer 6.1 mV | 18.10 mV, lanes 12.7 to 18.1, spine 10.7, scorer 6.1 mV | `make drop`, run 32 |
| the same at half the rail step (3.78 um) | at most 24 mV | lane 2 17.79 mV | lane 2 17.85 mV | `make drop-checks`, run 32 |
| droop bounds: every clock gate open / scan shift, half and all toggling | at most 24 mV | every gate open: lanes 23.0 to 27.1 mV, 46 cells over; shift: lanes 75.0 to 107.0 and 145.3 to 207.8 mV: **missed**, listed | every gate open: lanes 22.8 to 26.9 mV, 42 over; shift the same: **missed**, listed | `make drop`, run 32 |
| scan shift toggle limit for the chip's patterns | every cell within 24 mV | 0.08 of the flip-flops (22.25 mV; the clock alone 6.5 mV) | the same | `make drop-shift-fractions`, run 32 |
| setup / hold with each cell's drop, worst of the drop cases, slow and fast | no negative slack | +0.753 / +0.137 ns slow, +2.400 / +0.062 ns fast | +0.241 / +0.137 ns slow, +1.888 / +0.062 ns fast | `make drop-timing`, run 32 |
| droop estimate (planning bound) | at most 24 mV | lanes 118.6 to 126.5, spine 30.8, scorer 50.6 mV: **missed** (a bound) | lanes 118.6 to 126.4, spine 30.7, scorer 50.3 mV | `make droop`, run 32 |
| CI | aim: 30 minutes | 24 min 25 s at commit ecc803d, alone; 24 min 49 s at dcfbd1a, beside the other runs' traces | | CI |

The runs are listed in [runs/runs.rst](runs/runs.rst), whose records hold excerpts of the
reports: [runs/32_rail_end_straps.rst](runs/32_rail_end_straps.rst) (release 2.3's grid change,
its layout, the drop analysis with the traced worst cycles and its own checks),
[runs/33_record.rst](runs/33_record.rst) (the recorded figures of release 2.3's layout),
[runs/34_release_2_3.rst](runs/34_release_2_3.rst) (the release run),
[runs/35_decap_probe.rst](runs/35_decap_probe.rst) (where lane 7's fall without decap comes from),
[runs/36_other_runs.rst](runs/36_other_runs.rst) (the data-pin arrival case and the testbench's other runs),
[runs/28_release_2_2.rst](runs/28_release_2_2.rst) (release 2.2's faults, grid trials and release
run), [runs/29_release_2_2_drop.rst](runs/29_release_2_2_drop.rst) (release 2.2's drop analysis
and traced cycles), [runs/21_dynamic_drop.rst](runs/21_dynamic_drop.rst) (the drop analysis of
release 2.0), [runs/24_release_2_1.rst](runs/24_release_2_1.rst) (release 2.1 with its timing with
the drop), [runs/17_paths_at_150.rst](runs/17_paths_at_150.rst) (release 1.2's paths at
6.667 ns, by class) and [runs/19_release_2_0_layout.rst](runs/19_release_2_0_layout.rst) (the
recorded sign-off of both grades of release 2.0).

## Status

Closed:

- Release 2.3 (commit a51b7b8, run 34): SIGNOFF PASS of both configurations under the
  release bars, 31 checks each, lock included.
- Every Metal1 rail end lies within 18.9 um of a stack of its own net, as a point inside a row
  does, and `make check-floorplan` holds it there. The worst traced cycle came down from
  51.01 to 35.98 mV at 130 MHz and from 50.86 to 35.86 mV at 150 MHz, below the 40.55 and
  40.41 mV listed before the grid went to Metal5 and TopMetal1 alone, and the average cycle
  to 18.04 and 18.10 mV, within the budget at the analysis's rail step and at half of it
  (run 32).
- An acquisition start with events arriving keeps every event from the clk_div2 edge at
  which ingest sees RUN, after any number of freed batches (`make start-events`), and the
  RTL's assertions hold still through a scan shift and the capture cycles after it until the
  next reset (`make scan-midrun`). Both testbenches failed on the RTL before the mend, and
  their fault runs plant each fault back into a copy of the RTL.
- The supply grid is on Metal1, Metal5 and TopMetal1 only, as the requirements' layer plan
  gives it, and `make check-floorplan` holds it there.
- The 99 clock gates of release 2.2 keep the workload power at 86.36 mW at 130 MHz and
  99.50 mW at 150 MHz (goals 90 and 104 mW), with the function held to release 2.1's by
  `make release-compare`.
- The hand-off views are all of release 2.3's layout: the abstract, both timing models and
  the spare list (commits 5e029a0 and 42f7fa8), and the supply current views and decap
  table (run 32). Setup and hold with each cell's supply lowered by its drop are met in every
  drop case at both grades.
- `make signoff` checks for every tool, Python module, kit folder and the memory it needs
  before any step (`make signoff-preflight`).

Open, listed in `signoff/pending`:

- `droop_at_clock_edge`: the workload's worst traced cycle misses the budget in every lane
  and the scorer at both grades (35.98 mV at 130 MHz and 35.86 mV at 150 MHz, run 32), and
  every clock gate open in one cycle misses it (lanes 22.8 to 27.1 mV). The testbench's
  other runs miss it too, the register and reset runs by most: up to 54.29 mV at 130 MHz and
  52.95 mV at 150 MHz (run 36).

No locked limit was found to misstate the requirements.

The sign-off command is the machine's `signoff`. It is the project's only sign-off, and the
project's own scripts cover what it does not measure. The level is flat, so flat timing
across a hierarchy does not apply. The DRC deck runs without the kit's extra rules
(`[decks] extra_rules = false`), as a release of this size does. Signal wires run on Metal2
to Metal5, with Metal1 left to the cells' pins and rails, within the requirements' range of
Metal1 to Metal5.

## Open items

- The reset pins' own nets run from the south pins to their synchronizers through repeaters
  that the flow places along the wire, which the release trees do not cover: from `hk_rst_n`
  to the clk_hk synchronizer at the register port, near the north edge, 17 cells on release
  2.3, with a recovery slack of +4.029 ns at 150 MHz (`make reset-release`). They carry the asynchronous
  assertion and the synchronizers' own release, which the one-period bound times.
- scan_clk reaches the registers in scan shift 2.765 ns after its pin at the slow corner
  (1.343 ns fast; clock report of release 2.3). The requirements name no limit for
  scan_clk. The feed from the pin to the root multiplexers takes 0.49 ns of it (`make
  clock-feed` on the layout of commit 42f7fa8).
- No test patterns exist for release 2.3. The chip's shift patterns must keep the share of
  flip-flops that change at a shift edge within 0.08, where release 2.2 allowed 0.09 (run 32,
  integration notes). At 0.10 lane 3 reaches 26.28 mV (release 2.2: 25.10 mV), at a cell in
  the middle of the lane, which points to the new placement rather than the rail ends.
- Droop at a clock edge (`signoff/pending`): the worst traced cycle of the workload misses
  the budget at both grades, in every lane and the scorer: 35.98 mV at 130 MHz and 35.86 mV
  at 150 MHz (423 and 418 cells over; run 32). Its cycles are those in which all eight lane
  memories are accessed while the update pipeline loads, and its worst cell is lane 2's
  `decayed_u3[19]`, 42 um west of the rail ends beside the lane's memory. Every rail end now has a stack of its own net within 18.9 um, so what is left is
  the charge of such a cycle on a grid whose rails reach a stack every 18.9 um at worst. Not
  tried: stacks on both nets at every rail end closer than 18.9 um, a finer TopMetal1 pitch,
  and spreading the lane memories' accesses over the cycles that the function allows. The
  trace places the switching charge at rising and falling transitions alike, takes no glitch
  charge, and ranks cycles by region, not by tile (review findings G3 to G6). With the chip's
  grid between the pins and the supply (12.87 ohm and 85.8 nH a strap) the average cycle
  reaches 43.2 to 49.0 mV in the lanes at 130 MHz and 39.7 to 45.8 mV at 150 MHz (run 34),
  which is the chip's to confirm with its own grid, package and decap. The review's findings P4, P7,
  P8, P11 and P17 (memory delays not derated, no inductance sweep, TopMetal1 held along its
  length, ideal decap, no glitch charge) are open; the integration notes ask the chip to land
  TopMetal2 on every TopMetal1 strap at most 200 um apart. `make droop` stays as the planning
  bound (lanes 118.6 to 126.5 mV at 130 MHz).
  The testbench's other runs, traced and solved in the same way (run 36), reach 34.3 to
  37.3 mV in their six functional runs, 44.62 mV (130 MHz) and 52.95 mV (150 MHz) in the
  register run and up to 54.29 mV in the reset runs, whose worst cycles draw up to 1.8 times
  the workload's worst cycle's charge; how often such cycles occur in the receiver's operation
  was not worked out. With each register's data-pin charge at its data's arrival, the
  workload's worst cycles give 26.90 and 26.79 mV.
- The supply current views in `views/` are made from the average cycle at the aligned edge,
  not from the traced worst cycle, which the per-cycle analysis does not yet write as a
  current table.
- The drop analysis's own checks (`make drop-checks`, run 32) fail at both grades on release
  2.3's layout: without the decap cells, lane 7's worst droop is 12.749 mV against 12.764 mV
  with them at 130 MHz (12.650 against 12.665 mV at 150 MHz), and the check wants no region
  to fall. The other regions rise by 0.02 to 0.15 mV, the half step and the 5 ps step change
  no region by more than 5.4%, and the cut strap and the raised cuts raise the block's worst.
  `make drop-decap-split` (run 35) finds the fall in lane 7's own decap cells: removing them
  alone gives the whole 0.015 mV, removing every other region's changes nothing there, and it
  stays at 2.5 ps steps (0.019 mV) and over three windows in a row. The cell's droop is a
  0.3 ns ramp, and the lane's decap delays it by a picosecond or two without cutting its peak.
  The check stays as it is, failing; no decap was moved for it.
- Two makes that share one build can stop on the flow's stamp files when both compare them
  at once (run 29), so runs side by side need builds of their own.
- No metal-only fix has been made on release 2.3. The reach of the spares rests on the
  Liberty tables (`make spare-reach`); on release 2.1 at 150 MHz, 1,975 setup endpoints (about 5%) have less
  than 1.2 ns of slack at the slow corner, and a fix on one of them may need a nearer cluster
  or an all-layer change. The farthest logic cell stands at 173.5 um of the 180 um reach.
- The last global route uses 55% of the Metal2 tracks, 75% of the Metal3 tracks and 95% of
  the Metal4 tracks, in place of 50%, 70% and 90%, which cleared a one-track overflow east of
  the score table on each layer. The detailed route has left no violation there.
- The rail stacks under the TopMetal1 straps keep six cuts a layer, not the eight that the
  straps' width allows, to leave Metal2 tracks in the spine.
- The mutant draw at 130 MHz (run 28, and the same draw on release 2.3 in runs 32 to 34) caught 26 of 30 and 16 of 20, at the bar of 26 for all
  modules. It holds one survivor that no earlier draw had: lane 6's `u_update.phase_u4`
  without its reset (`rtl/acq_lane_update.sv`), so that the register loads `next_phase` at
  every clk_core edge. No port can show it. `make reset-clear` (`tb/tb_reset_clear.sv`)
  stops every clock low in mid-acquisition, lets both resets fall and reads every register of
  each lane's update pipeline before any clock edge, with `test_mode` low and high; on a copy
  of the RTL whose `phase_u4` keeps its value at the reset in every lane it fails in both runs
  and names the register (`make reset-clear-fault`). Sign-off's mutant check runs the
  top-level testbench alone, which reads ports only, so its draw still counts the mutant as a
  survivor. In reset,
  `predicted_u3` and `signal_hit_u3` are cleared and `next_phase` is 0. With `test_mode` low
  the lane leaves reset only at a clk_core edge of its release register, and at that edge at
  the latest the register takes 0, whatever the start state and the length of the reset. From
  the lane's release on, every register of the mutant equals the design's. Before it, the
  register's readers are held, because `state_phase` is in reset and the record capture needs
  `running`. With `test_mode` high the reset reaches the lane directly, and only a reset
  without a rising clk_core edge keeps the old value, which the minimum length with all clocks
  running rules out. That value then runs as one slot's phase in the four-stage loop until the
  first handover after the reset loads all four slots, and `running` keeps it out of every
  record before then. A scan unload of the netlist after such a reset would show it, but the
  test sequence keeps both resets high and no patterns exist. The four-state reset check
  cannot see it, because the first clock edge in each reset clears the unknown value.

  A copy of the RTL with the mutant in lane 6 alone, and one with it in all eight lanes, ran
  beside the RTL in the testbench's ten runs in the simulator, with every output and each
  lane's record port compared at every clk_core edge. Nothing differed after the first reset.
  Lane 6's `phase_u4` differed only inside resets of the two reset runs (at 25 and 23 falling
  clk_core edges), which shows that the mutant was in place. Eight seeds of the random-start
  reset run with the lane 6 copy, built with Verilator, gave the same result. On both copies
  `make start-events` (4 of 4), `scan-midrun` (3 of 3) and `reset-seeds` (32 of 32) pass as on
  the RTL, and so does the RTL half of the four-state reset check in all five orders (the
  netlist half was not run). A power-up reset and a reset in mid-acquisition with every clock
  held low, from unknown values, left the loop of lane 6 different for 208 and 212 clk_core
  cycles with `test_mode` high and no record or output different, and nothing different with
  `test_mode` low. An RTL assertion that the update pipeline's results are 0 at every clock
  edge in reset fires on the mutant in three of the ten runs and never on the RTL, but it only
  restates the reset branch and is not in the RTL. Sign-off's mutant check was not run again.

  Run 27's new survivor, drawn again here, is the lane record control's
  `capture_slot == 2'd3` stuck at 1 (lane 6),
  a gate enable that opens too often and keeps `pending` and its kin in a state that release
  2.1 does not have; `make release-compare-fault` finds it on every lane. The other seven are
  those described below.
- Eight mutants survive sign-off's mutant check in run 19, which caught 27 of 30 and 15 of
  20 (the draw follows the RTL, so it differs from release 1.0's, whose survivors the README
  of commit b584499 describes). Sign-off's own proof did not finish on them. Seven were
  survivors of runs 11 and 13 too, and five of those of release 1.0, which were then run
  beside the unmutated netlist on all ten bench runs, twelve random-start seeds and the
  restart cases with no difference at the ports. The reasons, from reading the RTL against
  the specification, are:
  - lane 6's release register stuck at 1 (new in release 2.0), so that the lane's registers
    never see the reset in functional operation. No bench run fails under it. `make
    xcheck-release-fault` runs the four-state reset check on the RTL with that edit, and it
    fails in reset orders 0 to 3 on the lane's `word_cadence` assertion, so the project's own
    check finds it.
  - `u_scorer.survivor_pending` stuck at 0 where it holds, so that it stays high for one
    cycle only. The flag is set only in a cycle with `slot_is_read` high, and
    `div4_ending` toggles opposite to `slot_is_read` from reset, so it is low then. In the
    next cycle `div4_ending` is high and `handover_ack` is still low, because a survivor is
    declared only while the handover is idle, and the design clears the flag after one
    cycle as well.
  - `g_lane[7].u_lane.slot_b` without reset. The lane's first word boundary sets it to 0 at
    the eighth clk_core edge after the release. Before that it reaches only the slot tags
    of the update pipeline, which nothing reads until the first pass of a batch.
  - `u_scorer.start` stuck at 0 for `entry_background`. At a start the register takes the
    background count of a record whose loop beat arrives in that cycle, but `entry_valid`
    is still cleared, and the value reaches the table only with a valid flag.
  - `u_scorer.next_lane` bit 2 stuck at 0 in the arbiter's upper fallback branch, which is
    taken only when no lane offers an eligible beat and the granted lane has given its last
    record of the batch. A lane that still owes a record holds a beat, so the branch is never
    taken (no bench run reached it).
  - `u_clocks.u_phase_reset.first_stage` stuck at 1. The core domains leave reset one cycle
    earlier, which the specification allows. What the mutant removes is the synchronizer's
    protection against metastability, which an RTL simulation cannot show.
  - `u_scorer.survivor_elapsed[29]` stuck at 0. Bit 29 of a survivor's counting window is
    set only after 2^29 ticks, over 800 batches of the testbench's traffic (a slot of 1,000
    ticks and events about ten slots apart), which no bench run reaches.
  - in the new enable logic, a prefetch word's slot match stuck at 1 during a seed write.
    The word then loads once for every slot of the seed write instead of once. Phase,
    variance and count words are seeded with 0 and slot 3 ends on its own value, so for 13
    of the 16 words no port can see it, and the fault costs clock power only. `make
    gate-activity` fails on it (and on an enable held high), but sign-off's mutant check runs
    the design's bench alone and still counts it as a survivor. The gate activity check
    misses one fault of its own: a group seed enable without its start term, since no run
    starts an acquisition in a cycle in which the group seed steps.

    The gate activity testbench is not one of sign-off's extra benches, because it cannot
    work there. The mutant check simulates the RTL as Yosys reads it, flattened into the
    single module `mulloway_acq`, so the checkers that the testbench binds into `acq_lane`
    and `acq_sequencer` attach to nothing. With the testbench listed under `[[extra_bench]]`
    at commit e20773f, `signoff run --only bench,mutants` stopped before any mutant was
    run: its run with no mutant on failed, with all 242 clock gates lacking a checker.
    The checkers also read the gates' enables inside the design, which sign-off's rules for
    a testbench exclude, and a testbench that reads only the ports cannot see this mutant.
    The run time would not allow all ten runs either. The design's testbench takes 21.5 s
    of the 40 s that sign-off allows for all runs together (its bench check at e20773f).
    Nine runs of the gate activity testbench, built with Verilator from the same RTL, took
    18.3 s. That leaves 0.2 s for the tenth, the second reset run, which takes 5.8 s in the
    design's testbench alone.
    A release run would not count an extra bench in any case. From a random start state
    (the second reset run, with `+verilator+rand+reset+2`) the gate activity checker fails
    in its first clk_core cycle, because it compares each gated broadcast register with an
    ungated copy that starts from another value. `make gate-activity` runs that case from
    unknown values only, and it passes there.
- In release 1.0's draw, the mutant that inverts `confirm_count == 2'd2` in the register port
  was caught by only one or two errors in each reset run.
- The RTL check rests one of 64,070 compare points (`g_lane[5].u_lane.u_update.partial_sum_u2[31]`)
  on 20,000 random cycles instead of a proof (run 19).
- The reset runs compare handover records in full only where the model knows the traffic:
  the generated reset case, played after the first reset and taken after the hk resets, and
  played again after the core reset with a record pending and after every fourth and the
  last reset of the core and combined sweeps. The survivor of the random traffic that runs through the hk
  sweep is dropped by a core reset uncompared, so no record is compared that was computed
  while hk resets arrived. Survivors of the score-table sweep are left pending.
- The handover frequency carries the loop's noise. Over 900 scenes of a shortened
  handover_hold sequence (`python3 model/frequency_error.py`, scene seeds 100 to 399 with the
  true clock on hypotheses 45, 128 and 200), `ho_freq` minus the true frequency averages
  +5.9 units, with a standard error of 1.9 over the 300 seeds and a standard deviation of
  32.2 units (7.6 ppm). 90% of the errors lie between -46 and +51 units, and the extremes
  are -81 and +194. Rounding the frequency correction down accounts for 9.9 units of the
  mean. Rounded to nearest in the model, the mean is -4.0 with the same spread, so the
  rounding is kept. The handover_hold case's records, 54 and 78 units high (13.7 and
  19.7 ppm), lie within this spread.
- The tracker's phase `ho_phase + ho_freq * t` is right at the survivor's last event, and
  its error grows with the slots that pass before the record is taken. In the sweep, 5% of
  the records reach 0.1 slot within 6,600 slots of their last event, 4 of 900 within 5,000,
  and the worst after 2,100. In the handover_hold case the first record, taken 4,117 slots
  late, is 0.056 slot off, and the two records reach 0.1 slot after 4,900 to 7,300 slots and
  half a slot after 25,000 to 37,000, about 1 ms at a 25 ns slot.
  `python3 model/handover_error.py` computed the case's figures from the true slot phase of
  the clock that generated the case, taking each record at the last timestamp offered before
  the take.
- Sign-off's power figure comes from a gate-level run without cell delays, so glitch power is
  left out. The gate activity check runs on the RTL only.
- Sign-off's power weighs each state of a memory's enables by the product of the enables'
  average probabilities, and the per-cycle trace, which takes each edge's state, finds the
  memories drawing 6.52 mW instead of 1.61 mW at 130 MHz (run 32). With
  the trace's memory power release 2.3's workload draws 91.14 mW at 130 MHz, above the 90 mW
  goal that sign-off's figure meets, and 105.10 mW at 150 MHz against its 104 mW goal. The
  goals are judged on sign-off's figure.
- The per-cycle trace and the drop of its worst cycles do not yet run in `make signoff`;
  run 32 ran them after it, in copies of its build. The trace's build needs a C++ compiler, which
  `make signoff-preflight` does not check. Its first build in run 28 gave a program that
  stopped with a segmentation fault at its first step; a clean rebuild ran through, and the
  cause was not found. The builds of runs 29 and 32 ran through at once.
- The power report of release 2.2 ranks 3.55 mW more that gating could save, mostly
  `magnitude_u3` and the U2 to U4 flags, which the specification leaves ungated with their
  reasons (run 26).
- The locked size ceiling (200,000 cells) is twice the plan, so the size check does not hold
  the planned 100,000 placed instances.
- The static drop is fed at all TopMetal1 pin shapes of each supply at once (234 for VDD,
  234 for VSS), which the chip's supply points may not match.
- The hand-off SPEF corners carry the kit's Magic-derived RC spread onto the platform's
  nominal rules, and are not correlated with sign-off's corners or with silicon.
- The netlist with supply pins has not been through an LVS run of its own; sign-off's LVS
  compares the GDS with the flow's netlist.
- The timing models hold the func mode only. The chip times scan shift from the netlist
  and SPEF views with `shift.sdc`.
- Sign-off's bench runs the random-start reset case for one simulator seed; `make
  reset-seeds` runs it for 32.
- The hold repair on the routed design in shift (`flow/eco_hold.tcl`) extracts with the
  flow's via resistances, not the technology LEF's that the clock report, the stage check,
  the views and the func repair take, and times both corners in one session. Its own slack
  figures are therefore not those of sign-off, which times the result independently.
- The nine multiplexers that select the direct reset in test mode (the spine's and one in each
  lane) are built of gates and can glitch when `test_mode` and a reset change together; the
  integration notes ask the chip's test controller to change them apart.
- Not run: the kit's extra DRC rules and metal density fill, which are left to the chip.

## Release

Each release is named by its commit on main. The repository carries no tags.

| release | commit | built by | release run | verdict | workload power | what changed |
|---|---|---|---|---|---|---|
| 1.0 | b584499 | `git checkout b584499 && make gds` | 09, [runs/09_release.rst](runs/09_release.rst) | SIGNOFF PASS, 31 checks, nothing open | 159.6 mW | first release |
| 1.1 | c13782f | `git checkout c13782f && make gds` | 12, [runs/12_release_1_1.rst](runs/12_release_1_1.rst) | SIGNOFF PASS, 31 checks, nothing open | 101.2 mW | clock gates on the banks that hold; function, outline, memory places and pins unchanged |
| 1.2 | 13f0d88 | `git checkout 13f0d88 && make gds` | 14, [runs/14_release_1_2.rst](runs/14_release_1_2.rst) | SIGNOFF FAIL, 30 checks pass, parasitics fails on the listed `tool:` item: not signed off | 101.4 mW | decap and 2,000 spare cells; RTL, outline, memory places and pins unchanged |
| 1.3 | 657f7a0 | `git checkout 657f7a0 && make eco` | 16, [runs/16_release_1_3.rst](runs/16_release_1_3.rst) | change: SIGNOFF FAIL, 31 checks pass; release 1.2's layout: 29 pass; each fails only on the listed `tool:` parasitics item: not signed off | 101.4 mW | REVISION at 0x0009 by a metal-only change (Metal1 to Metal3, Via1, Via2) with 13 spare cells; no cell, pin or other mask changed |
| 2.0 | 5020a98 | `git checkout 5020a98 && make gds` | 20, [runs/20_release_2_0.rst](runs/20_release_2_0.rst) | SIGNOFF PASS at 130 MHz and at 150 MHz, 31 checks each, the droop estimate listed | 101.8 mW at 130 MHz, 117.3 mW at 150 MHz | 150 MHz speed grade on all layers; REVISION in the RTL; reset release retimed in each lane and distributed by held trees; outline, memory places, pins, grid, decap and spare plan of release 1.2 |
| 2.1 | 23ca9b5 | `git checkout 23ca9b5 && make gds` | 24, [runs/24_release_2_1.rst](runs/24_release_2_1.rst) | SIGNOFF PASS at 130 MHz and at 150 MHz, 31 checks each, the droop's bound cases listed | 102.0 mW at 130 MHz, 117.6 mW at 150 MHz | Metal4 rail feeds in the supply grid; function, constraints, outline, memory places, pins, decap and spare plan of release 2.0 |
| 2.2 | be29bc2 | `git checkout be29bc2 && make gds` | 28 to 31, [runs/28_release_2_2.rst](runs/28_release_2_2.rst), [runs/29_release_2_2_drop.rst](runs/29_release_2_2_drop.rst), [runs/30_release_2_2_whole.rst](runs/30_release_2_2_whole.rst), [runs/31_release_2_2_new_machine.rst](runs/31_release_2_2_new_machine.rst) | SIGNOFF PASS at 130 MHz and at 150 MHz | 86.0 mW at 130 MHz, 99.0 mW at 150 MHz | 99 clock gates on the banks that reload their value; the start fault and the RTL checks in shift mended; supply grid on Metal5 and TopMetal1 with TopMetal1 straps every 37.8 um (new supply pins); func hold repair after routing; outline, memory places, signal pins, decap and spare plan of release 2.1 |
| 2.3 | a51b7b8 | `git checkout a51b7b8 && make gds` | 32 to 34, [runs/32_rail_end_straps.rst](runs/32_rail_end_straps.rst), [runs/33_record.rst](runs/33_record.rst), [runs/34_release_2_3.rst](runs/34_release_2_3.rst) | SIGNOFF PASS at 130 MHz and at 150 MHz, 31 checks each | 86.4 mW at 130 MHz, 99.5 mW at 150 MHz | a TopMetal1 strap of the missing net beside every rail end more than 18.9 um from a stack of its net (13 straps, new supply pins); RTL, constraints, outline, memory places, signal pins, decap and spare plan of release 2.2 |

Release 2.3 (commit a51b7b8) ran `make signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty `build/` at 8 threads and the locked limits' folder beside it (run 34), started at 2026-12-26T06:48:57 UTC, with CI of the same commit beside its first 31 minutes and two of the drop analysis's solves beside its 150 MHz sign-off. The project's checks passed, among them the floorplan check's new rail end check, and both sign-offs passed every check under the release bars (SIGNOFF PASS, 31 checks each, lock included; frozen, levels and faults not applicable), with every recorded figure within run 33's record. The routed DEF equals run 32's (`4c339d30114a1457...`). The recipe ended with exit 0 after 5,971 s. Its droop estimate, drop cases, timing with the drop and current views equal run 32's, but for the chip grid case, which now takes the share of 78 straps, and the current views equal the committed ones. Run 32 had made the same recipe on commit 42f7fa8, with the same layout, and failed only the 130 MHz record of the setup slack, which release 2.2's figures still held; run 33 recorded the new layout's figures. The drop analysis's traced cycles and own checks ran in copies of run 32's build (run 32). The commits after a51b7b8 record the runs and change no design, constraint or layout file; 33aeda7 adds a probe to the drop analysis (`make drop-decap-split`), which changes none of its other figures.

Release 2.2 (commit be29bc2) ran `make signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty `build/` at 8 threads (run 28), started at 2026-12-25T17:36:39 UTC. The project's checks passed, and the 130 MHz sign-off passed every check under the release bars (SIGNOFF PASS, 30 checks, lock, frozen, levels and faults not applicable). The 150 MHz sign-off of the same layout passed as well (SIGNOFF PASS, 30 checks). Its droop estimate ran in the recipe; the recipe was stopped in its drop analysis, whose remaining steps, the timing with the drop and the supply current views then ran in the same build (run 29). An earlier release run of the same RTL (commit 5c4c2ec) failed sign-off's electrical check on `core_rst_n`'s port buffer at both grades and was stopped; the flow's fix is commit caa9877. CI passed at commit 66a7c04 in 36 min 52 s, beside the release run. Run 30 made the whole recipe again from a clean clone of commit f505f37 (the same layout, with documents, views and the simulator's build threads changed), alone, in 89 min 46 s: SIGNOFF PASS at both grades, with every figure, drop case and supply current view equal to runs 28 and 29. Run 31 made the recipe once more on a replaced machine of the same kind, from a clean clone of commit 63a88b0 (documents changed since f505f37) with the locked limits' folder beside it, in 95 min 43 s with CI beside its first 26 minutes: SIGNOFF PASS at both grades with 31 checks each (lock included), the same routed DEF, the same sign-off figures and the same worst cells of every drop case, and the committed views equal to the built ones.

An earlier candidate of release 2.2 (commit b524fd0, run 27), with the start fault, the
assertions that fired in shift and release 2.1's grid, failed its release run on the power
record alone and is not a release.

Release 2.1 (commit 23ca9b5) ran `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty `build/` at 8 threads (run 24). The project's checks passed, the 150 MHz
sign-off passed (31 checks), and the 130 MHz sign-off was ended by the machine's
out-of-memory killer while another run's analysis ran beside it; run alone again in the same
tree with `--release`, it passed (31 checks). The routed DEF equals run 23's byte for byte
(`4e560a64f1065888...`), every recorded figure lies within `runs/signoff.csv`, and the
committed views equal the built ones. The first clean-checkout run (run 23, commit 964f60e)
had failed only the record of the 130 MHz setup slack, which the rail feeds raised by
0.203 ns. CI passed at commit 964f60e in 24 min 13 s and at 54567ca in 22 min 19 s. The commits after 23ca9b5 fix the drop
analysis's Makefile targets, record the runs and the supply current views, and change no
design, constraint or layout file.

Release 2.0 (commit 5020a98) ran `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty `build/` at 8 threads (run 20) in 60 minutes, which signs off the one layout in
both configurations: SIGNOFF PASS at 130 MHz and at 150 MHz, 31 checks each, with every
recorded figure within run 19's record and the routed DEF equal to run 19's byte for byte.
The project's checks passed in the same run, and CI passed at the same commit in 23 min
39 s. The droop estimate misses its budget and stays listed in `signoff/pending`. The
commits after it record the run and change no design, constraint or layout file.

Release 1.3 (commit 657f7a0) ran `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty `build/` at 8 threads (run 16) in 67 minutes, which runs both configurations.
The change's sign-off passed 31 checks, among them frozen, rebuilt, goals and record, and
release 1.2's layout passed 29; each failed only `parasitics`, on the one net that
`signoff/pending` lists as a fault of the command, so both verdicts are SIGNOFF FAIL and
release 1.3 is not signed off. Both routed DEFs equal run 15's byte for byte, and every
recorded figure lies within its record. The project's checks passed on both layouts. CI
passed at the same commit in 21 min 15 s. The commits after it record the run and change no
design, constraint or layout file; one of them adds the proof of release 1.2's netlist
against the change's (`make eco-equiv-fault`) to `make signoff` and CI. Releases 1.0, 1.1
and 1.2 stay buildable at their commits.

Release 1.2 (commit 13f0d88) ran `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty `build/` at 8 threads (run 14) in 35 minutes: 30 checks passed and sign-off's parasitics check failed on
the one net that `signoff/pending` lists as a fault of the command, so the verdict is SIGNOFF
FAIL and release 1.2 is not signed off. Every recorded figure was equal to run 13's, and the
routed DEF and the clock report equal run 13's byte for byte. The commits after it record
the run and change no design, constraint or layout file.

Release 1.1 (commit c13782f) passed `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty `build/` at 8 threads in 26.5 minutes (run 12): SIGNOFF PASS, 31 checks passed,
nothing open, every recorded figure equal to run 11's and the routed layout equal to it
byte for byte. The commits after it record the run and change no design, constraint or
layout file.

Release 1.0 is the first state of the repository that chip integration can take as it
stands. At commit b584499 `make signoff SIGNOFF_FLAGS=--release`, which runs
`signoff run signoff/mulloway_acq.toml --release`, passed from a clean clone with an empty
`build/` at 8 threads, in 36 minutes: SIGNOFF PASS, 31 checks passed, nothing open, and every
recorded figure measured again and equal to its record. The run is recorded in
[runs/09_release.rst](runs/09_release.rst), with the view list and sizes. Its drc check ran
without the kit's extra rules and density, which the release bars allow for a block of over
10,000 cells; the integration notes leave both to the chip. The commit stays buildable as it
is.

## Hand-off views

`make views` builds every view into `build/views/` from the final database of the flow, at
the layout's speed grade, each in a tool session of its own:

| view | file |
|---|---|
| GDS, the merged stream that sign-off reads | `mulloway_acq.gds` |
| abstract with antenna areas on every signal pin, supply pins on the TopMetal1 straps, TopMetal2 free | `mulloway_acq.lef` |
| timing model, slow_1p08V_125C and maximum RC / fast_1p32V_m40C and minimum RC | `mulloway_acq_slow.lib`, `mulloway_acq_fast.lib` |
| routed netlist, without and with supply pins | `mulloway_acq.v`, `mulloway_acq.pg.v` |
| parasitics, maximum RC slow / minimum RC fast | `mulloway_acq_slow.spef`, `mulloway_acq_fast.spef` |
| constraints of the func mode at 130 MHz and at 150 MHz and of the shift mode, with every exception's reason | `func_130.sdc`, `func_150.sdc`, `shift.sdc` |
| insertion delay and skew by domain at both corners | `clock_report.txt` |
| spare cells and their ties, with cell, place, orientation, region, dont_touch and use | `mulloway_acq_spares.txt` |
| current at the supply pins by pin group over the workload's average func cycle at each grade and a shift cycle, and decap by region (needs the sign-off's power tables; committed) | `mulloway_acq_current_func_130.csv`, `..._func_150.csv`, `..._shift.csv`, `mulloway_acq_decap.tsv` |

The abstract, both Liberty models, the spare list and the supply current views are also committed in `views/`; for the first four sign-off's
`rebuilt` check compares them with the built ones (`make abstract store-timing-models
spare-list` stores new ones). The timing models are written at the layout's grade; their
arcs do not depend on it, and only clk_core's `minimum_period` attribute does. [views/README.rst](views/README.rst)
describes each view and how it was made, and the integration notes
([doc/integration.rst](doc/integration.rst)) tell the chip team how to use them.

## Building and testing

The test command is

    make ci

It runs, in this order:

1. the model's self-test and the weight-table check, and the dynamic drop analysis on two bad
   inputs (a resistance file without a layer and a power table cut off in a line), which must
   stop it (`make drop-fault`),
2. `signoff run signoff/mulloway_acq.toml --only lock,design,bench,coverage,mutants`, and
   `signoff run signoff/mulloway_acq_150.toml --only lock,design,bench` (the bench at
   6.667 ns), and three directed RTL testbenches of the project's own: an acquisition start
   while events arrive after 7, 8, 16 and 24 freed batches (`make start-events`,
   `tb/tb_start_events.sv`), a scan shift in mid-acquisition with the RTL's assertions on
   (`make scan-midrun`, `tb/tb_scan_midrun.sv`), and both resets in mid-acquisition with
   every clock stopped, which reads every register of each lane's update pipeline before any
   clock edge (`make reset-clear`, `tb/tb_reset_clear.sv`),
3. synthesis and the whole flow at full size through detailed routing, the hold repairs on
   the routed design in shift and in func, fill and the GDS, at the layout's speed grade of 150 MHz,
   and the router's own rule and wiring check of the final database (`make router-check`),
4. the floorplan and scan check (`scripts/check_floorplan.py`) on the placed DEF, which also
   holds the outline, the memory places and the signal pins to those of release 1.0, the
   supply pins to release 2.3's table (`flow/supply_pins.txt`), the grid's wires to Metal1,
   Metal5 and TopMetal1 and every rail end to within 18.9 um of a stack of its net, and
   sign-off's placement, macro and grid checks on the same DEF,
5. `signoff run --early` on the placed DEF,
6. the stage report and its check (`scripts/check_stages.py`), which fails on negative
   setup or hold slack of the routed design in either mode at either corner, on global-route
   overflow, router violations, antennas or unrouted nets, unless `signoff/pending` lists
   the item, and the reset release report (`make reset-release`), which fails on a negative
   recovery or removal of any domain at either grade, with its fault run at 2 ns,
7. the clock report (`scripts/clock_report.py`), which fails on an insertion delay over
   3.0 ns or a skew over 0.6 ns and gives scan_clk's insertion delay and skew in scan shift
   without a limit,
8. the equivalence proof, the four-state reset simulation and the scan shift simulation of
   the routed netlist,
9. the testbench's reset run from a random start state for 32 simulator seeds
   (`make reset-seeds`), the testbench's ten runs with a checker that holds every clock
   gate's openings to the data flow (`make gate-activity`, described in
   [tools/README.rst](tools/README.rst)), and release 2.1's RTL run beside this RTL on the
   ten runs and three cases, every output and gated register compared at every edge, with
   its three faults (`make release-compare release-compare-fault`), and the three directed
   testbenches on a copy of the RTL with each fault planted back, which must fail (`make
   start-events-fault scan-midrun-fault reset-clear-fault`),
10. the spare check (`make spare-check`, `scripts/check_spares.py`), which holds the spare
    cells of the routed layout to `flow/spares.txt` (count by kind and region, the reach,
    tied inputs, open outputs, dont_touch, no clock or scan pin) and counts the decap by
    region, and the comparison of the committed cell capacitance table with one simulated
    again (`make cell-capacitance-check`),
11. the hand-off views with their read-back check, which times the func mode at both
    grades (`make views-base`: every view but the supply current, which needs the sign-off's
    power tables), the connectivity of every net of both SPEF views (`make
    spef-connectivity`), the timing model check (`make model-check`) and sign-off's
    comparison of the committed views with the built ones (`make rebuilt-views`).

`.ci/run` installs what it needs and calls `make ci`, which took 25 min 26 s on 15 cores from a
clean clone at commit e6438e9, with an environment holding only PATH and an empty HOME, and
26 min 11 s at commit 63a88b0 on a replaced machine of the same kind, beside a release run
(run 31), and 28 min 10 s at d68c33f, alone, with the stopped-clock reset bench and its fault.
CI runs the bench at both periods (`make function-150` in `make test`) but leaves the
sign-off of the 150 MHz configuration, like the whole sign-off, to `make signoff`.

`make signoff` first checks that every tool, Python module and kit folder that its steps
call is present and that 34 GB of memory are free (`make signoff-preflight`), and stops
naming what is missing. It then builds the layout and the hand-off views, runs the project's own checks on
them (the router check, the floorplan, stage and clock reports, the model check,
equivalence, reset and scan simulations, random-start reset, gate activity, the comparison
with release 2.1, spare check and view parasitics) and then the sign-off at 130 MHz (`signoff/mulloway_acq.toml`) and at 150
MHz (`signoff/mulloway_acq_150.toml`), each followed by the droop estimate at its own
period, then the dynamic drop analysis of both grades (`make drop`), the timing with the drop
(`make drop-timing`) and the supply current view (`make current-view`), and fails if any of
them fails. `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make
global-route`, `make route`, `make gds`, `make clock-report`, `make stage-report`, `make
picture`, `make views-layout` (the views without the Liberty models), `make timing-models`,
`make store-timing-models` and `make abstract` (copy the built models and abstract into
`views/`), `make cases` (regenerates `tests/cases` from the model), `make function`
(sign-off's function checks), `make verify-faults` (the equivalence, reset, scan and gate
activity checks on bad inputs), `make power-report` (power by unit and class and the saving
of gating each register bank, from a sign-off folder given as `POWER_DIR`, by default
`build/signoff/mulloway_acq`; `make power-report-fault` runs it on a cut power table, which
must fail), `make droop` (the droop estimate by region from the same sign-off folder, at the
period `CORE_PERIOD_NS`, run by `make signoff` after each sign-off), `make drop` (the
dynamic drop analysis of the grade that `CORE_PERIOD_NS` names, from the sign-off folder
`POWER_DIR`: func at the aligned edge, every memory accessed, every clock gate open and with
the chip's grid, scan shift with half and with all of the flip-flops toggling), `make
drop-checks` (the same at half the rail step and the time step, without decap, with a strap
cut and with hot cuts), `make drop-decap-split` (one region's worst cell with and without
decap, the region's own or the others', and its droop at every step; no verdict), `make drop-timing` (setup and hold at both corners with each cell's
delay raised by its drop), `make derate-spice` (the delay factors against the kit's SPICE
models), `make store-current-view` (copies the built supply current views into `views/`), `make
drop-shift-fractions` (scan shift droop with 0, 8, 10, 25 and 50% of the flip-flops toggling,
and the toggle limit), `make trace-rank`, `make drop-cycles`, `make drop-cycles-arrival`,
`make trace-runs` and `make drop-runs` (the per-cycle trace of a sign-off run's routed netlist
at the grade that `DROP_PERIOD_NS` names, its check against the power table, the drop of
its worst cycles, and the testbench's other runs; `make trace-fault` shows the check failing
on a changed power table and a cut trace), `make clock-feed` (each clock's feed from its pin
to its root multiplexer, stage by stage), `make
router-check-fault` (the router check on a copy of the final DEF with one wire segment cut,
which must fail), `make spare-check-fault` and `make spef-connectivity-fault` (the spare and
SPEF checks on bad inputs, which must fail), `make spare-reach` (the delay that a spare at
the reach adds to a path), `make spare-list` (copies the built spare list into `views/`),
`make cell-capacitance` (simulates every kit cell's capacitance between the supplies into
`flow/cell_capacitance.txt`), `make picture-routed` and `make frozen-area` (records the
placed area from which the floorplan derives the outline; run once at an RTL freeze).
Results go to `build/`, which may be a link to a cache folder. Stages run again when the
content of their inputs changes. The thread count (`THREADS`, 8 by default) is one of those
inputs, because placement and routing repeat exactly only at a fixed count. So is the speed
grade of the layout, clk_core's period `CORE_PERIOD_NS` (6.667 ns unless given), which the
func constraints read.

## Tools

The synthesis, place-and-route, simulation and equivalence tools, their versions and the
step that each runs are named in [tools/README.rst](tools/README.rst), and everything that
names them stands in `tools/`. Also needed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, KLayout, ngspice and Python 3.11 with NumPy, SciPy and pytest. The Makefile takes
`$FLOW_HOME` and `$PDK_ROOT` from the environment and falls back to `/opt/orfs/flow` and
`/opt/pdk`, where the build machine keeps them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the case generator, the weight-table generator and the handover phase and frequency error scripts |
| `tests/` | the model's self-test; `tests/cases` holds the generated stimulus and expectations |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | flow settings and OpenROAD scripts: floorplan, memories, grid, scan, placement, and the hold repairs on the routed design in shift and in func (`eco_hold.tcl`) |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `eco/` | scripts and patches of earlier releases' layout changes, outside the build and CI: release 1.3's metal-only change (runs at commit 657f7a0, `make eco`) and release 2.1's TopMetal1 strap repair (runs at commit 23ca9b5); see [eco/README.rst](eco/README.rst) |
| `scripts/` | the project's own checks, the hand-off view scripts and the layout picture |
| `signoff/` | sign-off configurations of the 130 MHz and 150 MHz grades, the locked limits and the pending list |
| `views/` | the committed hand-off views and their description |
| `doc/` | specification, interface description, integration notes, design review |
| `runs/` | the run table and records |
