Run 28: release 2.2, its two RTL faults, the grid trials and the release run
============================================================================

Release 2.2's candidate of run 27 (commit b524fd0) held two RTL faults and a supply grid
outside the requirements' layer plan. This run mends the faults, moves the grid onto Metal5
and TopMetal1, and makes the release run of the result.

Event lost at an acquisition start
----------------------------------

A start clears ingest's closed count and the sequencer's started and freed counts on one
clk_div2 edge, but the copies that ingest reads (``started_count``, ``freed_count``) took the
old counts on that edge and cleared one clk_div2 cycle later. After 8, 24, 40 ... freed
batches the ring then read full (0 - 8 = 8) with no batch open, and the event that ingest took
on that edge was dropped. The copies now load 0 on the ``div2_last`` edge at which the
sequencer's start is high, which is always the edge at which ingest clears its count (the new
assertion ``start_on_div2_edge``). The timeout rule's comparison of the closed count with
``started_count`` had the same lag. Mending ``freed_count`` alone already passed every case
below: in the lagging cycle no batch is open, since the start clears it on the same edge, so
the timeout rule cannot act. This rests on reasoning and on 64 simulated cases (1 to 24
batches, TIMEOUT 1 to 20, two clk_hk phases), in which every register read was equal with and
without the ``started_count`` half of the mend; no proof was run.

``make start-events`` (``tb/tb_start_events.sv``) offers an event in every clk_div2 cycle
across the write of RUN from 0 to 1 after 7, 8, 16 and 24 freed batches, and checks DROPS,
EVENTS against the events offered between the write's request and its acknowledge, and every
score against a second start from reset that offers the same events after the acknowledge.
On the RTL of commit 4b000db::

    batches_8: FAIL (exit 0) ... BENCH FAIL
    restart after 8 batches: 39 events offered, 7 before the request of RUN, 4 after its acknowledge; EVENTS 17, DROPS 1
    ERROR: DROPS reads 1 after the restart, expected 0
    scores: 258 of 516 values differ from the reference

and the same after 24 batches; 7 and 16 pass. On the mended RTL all four pass, and ``make
start-events-fault`` plants the old copies back into a copy of the RTL and sees 2 of 2 fail.

Assertions in scan shift
------------------------

Every assertion was disabled by its reset alone, while in scan shift every register loads on
scan_clk with its gate open, so ``beat_order`` in the scorer fired at the first scan_clk edges
of a legal shift. Each module's checks now sit in a block that synthesis does not read, are
off while ``scan_en`` is high, and stay off from a shift until the next reset, by a flag that
the pass actions of three always-true properties set and clear. Sign-off's design check passes
with the block ("assertions aside"). ``make scan-midrun`` (``tb/tb_scan_midrun.sv``) stops the
clocks in mid-acquisition, shifts 64 scan_clk edges, runs capture cycles and then both resets
and a short acquisition, in three runs (test_mode low, raised for the shift, held through
capture). On commit 4b000db all three failed (36, 58 and 38 failed assertions, the first
``u_scorer.beat_order`` each time); on the mend all three pass, and ``make scan-midrun-fault``
sees the old disable condition fail 3 of 3. No scan run fires a check in ``acq_lane`` or
``acq_handover``, so a mend missing in those files alone would not be found.

Supply grid
-----------

Release 2.1 added vertical Metal4 straps to the core grid as rail feeds (run 22), which the
requirements' layer plan (the grid on Metal5 and TopMetal1) does not allow. The trials below
ran the whole flow at 8 threads in clones of the RTL of commit f38e6cd (the first grid trial)
and of main at the grid commit (the rest), with the same drop case: func at 130 MHz, the
average cycle at the aligned edge, pins held, from sign-off's power of each trial's own
layout (``make drop``; the static report left out of the trials after the first two).

============================================  ========  ===========  ==========  ==============
grid                                          overflow  Metal2 res.  setup slow  worst cell (mV)
                                                        (tracks)     6.667 ns
============================================  ========  ===========  ==========  ==============
release 2.1: Metal4 feeds, TopMetal1 75.6          0      577,768     +0.502     24.22, lane 4,
                                                                                 1 cell over
TopMetal1 37.8, stacks of 8 cuts                   1      488,426     +0.630     19.00
the same, Metal2 at 0.4 in the last route          1      594,447     not run    not run
TopMetal1 37.8, stacks of 4 cuts                   0      593,923     +0.549     30.26, lane 2,
                                                                                 22 cells over
TopMetal1 37.8, stacks of 6 cuts                   1      556,408     +0.440     23.44, lane 2
the same, Metal4 at 0.05 in the last route         0      556,408     +0.432     23.42, lane 2
stacks of 7 cuts, Metal4 at 0.05                   0      not read    +0.352     24.28, lane 2,
                                                                                 1 cell over
============================================  ========  ===========  ==========  ==============

Setup is the stage report's at the final database (``make check-stages``), overflow the
global route's as that check counts it (the overflow of the six-cut trial was on Metal4, the
others on Metal2). The trials' placements differ, and the worst cell moves by a few mV with
them: every trial's worst cell is lane 2's ``decayed_u2[9]`` or a neighbour, west of lane 2's
memory, where the VDD strap falls inside the halo and the rail's nearest VDD stack is 34 um
away. Six cuts with Metal4 at 0.05 was taken (commit 2fb97ec), with 0.58 mV to the budget in
the average cycle. Its routed DEF equals the trial's (``fca374afcc36f757``).

The four-cut trial also showed a hold miss that the flow's hold repair had not seen: -0.015 ns
at the fast corner from ``u_scorer.lead_metric[20]`` (clk_div2) to
``u_regs.u_file.confirm_count[0]/SCD`` (clk_div4) after detailed routing. The post-route
repair ran in shift only; a func pass with both corners in one session saw +0.099 ns, since
a divided clock then takes the slow corner's latency up to its gate at the fast corner too.
The func pass now runs at the fast corner alone with the technology LEF's cut resistances
(``flow/eco_hold.tcl``), adds 345 buffers on that layout, and leaves +0.098 ns.

First release run and the port buffers
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 5c4c2ec (the layout of
2fb97ec with its record) ran from 15:58. The project's checks passed, and the 130 MHz
sign-off failed one item::

    FAIL  electrical   18 of 19 items passed, 446 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    SIGNOFF FAIL mulloway_acq (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, levels, faults

The 150 MHz sign-off failed the same item, and the run was stopped in its DRC. After
placement the port drove one buffer (``rebuffer4611``); the timing repairs in the hook after
the clock tree hung the two resets of the phase counter's synchronizer on the port itself, and
release 2.1's layouts had not met the case. The hook now gives every input port whose net has
another load than one buffer a buffer of its own and holds every input port's net
(``dont_touch``) through the later repairs (commit caa9877). On this RTL it adds three buffers,
on ``core_rst_n``, ``scan_en`` and ``test_mode``. A trial of the change passed sign-off's
electrical and slack checks at 130 MHz, and its routed DEF equals main's at caa9877
(``8273e9ca875f3183``). The slack record was renewed, since the 130 MHz setup figure, a scan
input path, rose by 0.19 ns (commit be29bc2).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit be29bc2 with an empty ``build/`` at 8 threads, from 2026-12-25T17:36:39 UTC. The check for tools, modules and memory passed ("every tool and module found, 43 GB of memory available"). CI ran beside its first 35 minutes. The project's checks passed: router check (0 violations, 0 wiring faults), floorplan (supply pins against ``flow/supply_pins.txt``, grid straps on Metal1, Metal5 and TopMetal1), stage and clock reports, reset release, model check, equivalence, four-state reset and scan shift simulations, 32 random-start seeds, gate activity, the comparison with release 2.1 (13 of 13) and its faults, spare check and view parasitics.

::

    SIGNOFF PASS mulloway_acq: 30 passed; not applicable: lock, frozen, levels, faults

The 150 MHz sign-off gave::

    SIGNOFF PASS mulloway_acq_150: 30 passed; not applicable: lock, frozen, levels, faults

===============================  ==========================  ==========================
figure (sign-off)                130 MHz                     150 MHz
===============================  ==========================  ==========================
workload power                   85.97 mW                    99.05 mW
setup func slow/typ/fast (ns)    +1.306 / +2.184 / +2.456    +0.407 / +1.672 / +1.944
hold func slow/typ/fast (ns)     +0.261 / +0.149 / +0.085    +0.261 / +0.149 / +0.085
shift setup slow / hold fast     +12.716 / +0.085            +12.716 / +0.085
static IR, VDD / VSS             0.045% / 0.039%             0.051% / 0.045%
mutants, all / control           26 / 16                     26 / 16
coverage, lines / branches       97.3% / 91.6%               97.3% / 91.6%
===============================  ==========================  ==========================

The drop analysis of the release's layout at 130 MHz ran from the sign-off's power tables beside the run (``make drop`` cases func and func_gates into ``build/reports/drop_final_7.692``, without the static report): the average cycle's worst cell is lane 2's ``decayed_u3[18]`` at 23.60 mV (lanes 14.7 to 23.6, spine 8.8, scorer 6.3 mV), within the budget; every gate open gives lanes 25.8 to 30.8 mV, 135 cells over.

The per-cycle trace (``make drop-cycles``) ran on the layout of 2fb97ec with the power tables of its record runs, before the port buffers were added. Its first build of the trace's simulation stopped with a segmentation fault at the first step (exit 139); a clean rebuild ran through (708 s at 130 MHz, 751 s at 150 MHz), and the cause was not found. The cells' traced charge agrees with the power table within 0.11% in every region, and the memories again draw 6.52 mW traced against 1.61 mW in the table (90.74 mW for the block at 130 MHz)::

    worst cell g_lane[2].u_lane.u_update.decayed_u3[18]$_DFF_PN0_ (lane 2, 1468.6,1812.5 um): 50.50 mV in cycle 5594 at 1.735 ns
    cells with signal pins over the budget: 842 of 121127
    regions over the budget: lane 0, lane 1, lane 2, lane 3, lane 4, lane 5, lane 6, lane 7, spine, scorer

At 150 MHz the same cell reaches 50.35 mV (843 cells over). Against run 27's 40.55 mV on release 2.1's grid the rails that end beside the lane memories' halos and at the core's west edge are the difference: their nearest stack of their own net is up to 34 um away, and the stacks keep six cuts.

The recipe was stopped inside its drop analysis at 130 MHz, after the droop estimate of both grades. Its remaining steps, the traced worst cycles of the release's layout, the scan shift toggle shares and the supply current views ran afterwards in the same build and are recorded as run 29 (``29_release_2_2_drop.rst``).
