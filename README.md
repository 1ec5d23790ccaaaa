# Mulloway-ACQ

Mulloway-ACQ is the slot-clock acquisition engine of a deep-space optical receiver. It
takes photon timestamps from the front end, tests them against 256 frequency hypotheses,
each a second-order loop on the PPM slot clock, in eight update lanes, ranks the hypotheses
after every batch of 64 events, and hands the survivor's phase, frequency and count rates to
the slot tracker. It is one flat block, `mulloway_acq`, in IHP SG13G2 with ten SRAM macros,
a 130 MHz `clk_core` and on-block /2 and /4 clocks.

![placed design, cells coloured by unit](runs/placed.png)

The picture shows the placed design of run 03: lanes 0 to 3 north and 4 to 7 south, each
with its state memory on the die edge facing inward, the event buffer and ingest at the west
end of the spine, the sequencer and scorer along it, the score table east of centre, and
the handover and register units at the east end by their pins. It was drawn by
`scripts/layout_picture.py` from the placed DEF, with each unit in its own colour and the
memories in grey.

## Status

The block is not signed off. The whole sign-off run of the routed layout (run 03, RTL at
commit 7775905, flow at commit 3d2e763) passes 28 checks, DRC and LVS among them, and fails
two: one hold path in the scan shift mode misses by 29 ps at the fast corner, and the run
has no recorded figures in `runs/signoff.csv` yet. `signoff/pending` lists both, with the
first global route's overflow of 5 tracks. RTL is frozen at commit 7775905; the outline is
still the one that the floorplan derives from the synthesized area, not yet from the
frozen placed area.

| target | limit | measured | source |
|---|---|---|---|
| sustained event rate | at least 4.0 events/us | 4.051 | testbench workload run |
| setup, func, slow corner, extracted | no negative slack | +0.690 ns | run 03, sign-off `slack` |
| hold, func, slow and fast | no negative slack | +0.181 / +0.018 ns | run 03, sign-off `slack` |
| setup, shift, slow | no negative slack | +14.36 ns | run 03, sign-off `slack` |
| hold, shift, slow and fast | no negative slack | +0.147 / **-0.029 ns** (1 endpoint) | run 03, open |
| insertion delay, clk_core / clk_div2 / clk_div4, slow | at most 3.0 ns | 2.118 / 2.118 / 2.002 ns | run 03, `make clock-report` |
| skew within a domain, slow | at most 0.6 ns | 0.285 / 0.111 / 0.037 ns | run 03, `make clock-report` |
| skew where clk_core meets clk_div2 / clk_div4, slow | at most 0.6 ns | 0.194 / 0.118 ns | run 03, `make clock-report` |
| static IR drop | at most 3% | 0.085% (fed at all block pins) | run 03, sign-off `ir` |
| outline | 1.5:1 at 62% starting utilization | 2669 x 1792 um die, 1.49:1, 65% placed | run 03 |
| synthesized cells | at most 300,000 (1.5 x 200,000) | 123,606 | run 01 |
| placed instances | about 100,000 planned | 142,688 | run 03 |
| router violations and antennas | none | 0 and 0 | run 03 |
| global-route overflow | none | **5 tracks** (4 after repair) | run 03, open |
| DRC (without extra rules), LVS, routing, equivalence, gate simulation | clean | pass | run 03 |
| power, workload at 130 MHz | none | 158.5 mW | run 03 |

Figures come from the runs listed in [runs/runs.rst](runs/runs.rst), whose records hold
excerpts of the reports. The sign-off command is the machine's `signoff`; it is the
project's only sign-off, and the project's own scripts cover what it does not measure: the
clock report per domain (`scripts/clock_report.py`), the floorplan and scan check, the
stage summary check, a four-state reset simulation, a shift simulation through every chain
and an equivalence proof of the routed netlist. The level is flat, so flat timing across a
hierarchy does not apply. The DRC deck runs without the kit's extra rules (`[decks]
extra_rules = false`), as a release of this size does.

## Building and testing

The test command is

    make ci

It runs the model's self-test, `signoff run signoff/mulloway_acq.toml --only
lock,design,bench,mutants`, synthesis and the flow at full size through detailed placement,
the floorplan and scan check (`scripts/check_floorplan.py`), the placed-slack check
(`scripts/check_slack.py`), and `signoff run --early` on the placed DEF. `.ci/run` installs
what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make gds`, `make clock-report`, `make stage-report`, `make picture`, `make cases`
(regenerates `tests/cases` from the model), `make function` (sign-off's function checks).
Results go to `build/`, which may be a link to a cache folder.

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator,
KLayout and Python 3.11 with NumPy and pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the case generator and the weight-table generator |
| `tests/` | the model's self-test; `tests/cases` holds the generated stimulus and expectations |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | flow settings and OpenROAD scripts: floorplan, memories, grid, scan, placement |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface description, design review |
| `runs/` | the run table and records |

## Known gaps

- One shift-mode hold path misses by 29 ps at the fast corner, and the first global route
  overflows by 5 tracks; both are listed in `signoff/pending`.
- Mutant survivors of the last mutant run, each still without a test that catches it:
  `u_clocks.hk_down_div4` stuck at 0 (the register file side then ignores a housekeeping
  reset inside the window in which the specification leaves the write free),
  `u_scorer.survivor_pending` stuck at 0 in its own clear (not yet explained),
  an inverted slot index when a lane seeds its prefetch buffer (every slot is cleared
  either way), `g_lane[7].u_lane.slot_b` without reset (realigned by the first word), and
  four control mutants in the scorer's start and lane select, the phase reset synchronizer
  and a lane's record flush.
- The RTL check rests one compare point (`g_lane[5].u_lane.u_update.partial_sum_u2[31]`)
  on 20,000 random cycles instead of a proof.
- The reset runs check records only for protocol, not content; the random start state covers
  both resets together, and each reset alone starts from the running state.
- Score-table reads during scoring compare only the bits that the old and new values share,
  so a word torn between the two values would not be seen.
- The loop frequency settles high by about 0x30 to 0x50 units because the gain shifts round
  down, so the handover phase, which is referred to timestamp 0, carries an error that grows
  with the batch's last timestamp (about 0.1 slot in the handover_hold case).
- A register read takes about 420 ns, and a score-table read can wait a whole short batch
  under full load.
