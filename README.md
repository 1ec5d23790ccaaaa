# Mulloway-ACQ

Mulloway-ACQ is the slot-clock acquisition engine of a deep-space optical receiver. It
takes photon timestamps from the front end, tests them against 256 frequency hypotheses,
each a second-order loop on the PPM slot clock, in eight update lanes, ranks the hypotheses
after every batch of 64 events, and hands the survivor's phase, frequency and count rates to
the slot tracker. It is one flat block, `mulloway_acq`, in IHP SG13G2 with ten SRAM macros,
a 130 MHz `clk_core` and on-block /2 and /4 clocks.

![placed design, cells coloured by unit](runs/placed.png)

The picture shows the placed design of run 01: lanes 0 to 3 north and 4 to 7 south, each
with its state memory on the die edge; the event buffer at the west end of the spine and
the score table east of centre. It was drawn by `scripts/layout_picture.py` from the placed
DEF.

## Status

The block is not signed off. The RTL, model, testbench and the flow through detailed
placement are complete; clock trees, routing, GDS and the whole sign-off run are open.

| target | limit | measured | source |
|---|---|---|---|
| sustained event rate | at least 4.0 events/us | 4.051 | testbench workload run, sign-off `bench` |
| clk_core setup, slow corner, placed (ideal clocks, estimated wires) | WNS at least -0.38 ns for this step | +0.283 ns | run 01 |
| setup and hold, func and shift, slow and fast, extracted | no negative slack | not run | |
| insertion delay, related clocks | at most 3.0 ns | not run | |
| skew within a domain and at core/divided crossings | at most 0.6 ns | not run | |
| static IR drop | at most 3% | not run | |
| outline | 1.5:1, 62% starting utilization | 1.49:1, 65% placed | run 01 |
| synthesized cells | at most 300,000 (1.5 x 200,000) | 123,606 | run 01 |
| placed instances | about 100,000 planned | 140,784 | run 01 |
| DRC, LVS, antennas | clean | not run | |

Figures come from the runs listed in [runs/runs.rst](runs/runs.rst). Open items stand in
`signoff/pending` and `tb/pending`, and the gaps known so far are listed below.

## Building and testing

The test command is

    make ci

It runs the model's self-test, `signoff run signoff/mulloway_acq.toml --only
lock,design,bench,mutants`, synthesis and the flow at full size through detailed placement,
the floorplan and scan check (`scripts/check_floorplan.py`), the placed-slack check
(`scripts/check_slack.py`), and `signoff run --early` on the placed DEF. `.ci/run` installs
what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`, `make cases`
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

- Only the flow through detailed placement runs; clock trees, routing and the GDS are open.
- The reset runs check records only for protocol, not content; the random start state covers
  both resets together, and each reset alone starts from the running state.
- Score-table reads during scoring compare only the bits that the old and new values share,
  so a word torn between the two values would not be seen.
- The loop frequency settles high by about 0x30 to 0x50 units because the gain shifts round
  down, so the handover phase, which is referred to timestamp 0, carries an error that grows
  with the batch's last timestamp (about 0.1 slot in the handover_hold case).
- A register read takes about 420 ns, and a score-table read can wait a whole short batch
  under full load.
