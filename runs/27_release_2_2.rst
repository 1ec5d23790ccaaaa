Run 27: release run of release 2.2's candidate
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit b524fd0 with an empty
``build/`` at 8 threads, from 02:34 to 03:50 (4,511 s). The check for tools, modules and
memory passed first ("every tool and module found, 41 GB of memory available"). The
resident memory of the clone's processes, summed every 10 s, peaked at 32.5 GB, in the
130 MHz sign-off. The run was not alone on the machine: the per-cycle analysis of release
2.1 (run 25, up to 6 GB in four processes) ran beside it throughout, and sign-off's power
check with ``--record`` on the trial's layout (run 26, the same DEF) ran beside its drop
analysis.

The project's checks passed: the router check (0 violations, 0 wiring faults), the floorplan,
stage and clock reports, the reset release, the model check, equivalence, the four-state
reset and scan shift simulations, 32 random-start seeds, the gate activity, the comparison
with release 2.1 (13 of 13 runs, no difference) and its three faults, the spare check (none
used, farthest logic cell 176.2 um) and the view parasitics. Both sign-offs failed on one
item of one check::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 86.188, recorded as 101.82 (within 2.04)
    SIGNOFF FAIL mulloway_acq (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults
    ...
            fail power_mw: 99.304, recorded as 117.34 (within 2.35)
    SIGNOFF FAIL mulloway_acq_150 (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

The record held release 2.1's power, and the gates were made to lower it; the commit was cut
before the record was renewed, as run 23's was before its slack record. Sign-off's power
check with ``--record`` on the same layout renewed it (commit 4210e82). Every other figure
lies within the record, and the goals of 90 and 104 mW pass. Release 2.2 is not signed off
until a release run of the renewed commit passes.

==========================================  ==================  ==================
figure (sign-off, slow corner unless named)  release 2.1 (run 24)  release 2.2 (run 27)
==========================================  ==================  ==================
workload power, 130 / 150 MHz               102.01 / 117.56 mW  86.19 / 99.30 mW
setup, func, 130 / 150 MHz                  +1.515 / +0.490 ns  +1.396 / +0.380 ns
hold, func, slow / fast                     +0.248 / +0.078 ns  +0.258 / +0.083 ns
hold, shift, fast                           +0.049 ns           +0.066 ns
synthesized cells                           101,022             99,115
cell area                                   2,300,400 um2       2,292,400 um2
insertion, clk_core, slow / fast            2.204 / 1.058 ns    2.587 / 1.191 ns
scan_clk insertion in shift, slow / fast    3.815 / 1.674 ns    2.850 / 1.391 ns
static IR, VDD / VSS, 150 MHz               0.054% / 0.048%     0.092% / 0.042%
mutants, all / control                      27 of 30 / 15 of 20  26 of 30 / 16 of 20
coverage, lines / branches                  97.5% / 94.1%       97.6% / 92.9%
==========================================  ==================  ==================

The 130 MHz setup figure is a scan input path (``scan_in[15]`` to a prefetch word's scan
data pin); at 150 MHz it is the record head's load from the record control's ``index``
(``g_lane[3].u_lane.u_records.index[1]`` to ``rec_data[63]``), which the new control gate
now clocks, 0.11 ns below release 2.1's worst path. The static drop's worst point is a clock buffer in lane 0
(``clkbuf_8_14__f__2363_``, 0.95 mV at 130 MHz), far within its 3%.

Drop analysis (``make drop``, pins held at the supply; the average cycle at the aligned
edge, release 2.1's case of record)::

    == func (130 MHz)
    worst cell g_lane[2].u_lane.u_update.decayed_u3[19]$_DFF_PN0_ (lane 2, 1969.2,1812.5 um): 20.41 mV at 1.695 ns
    regions over the budget: none

==================  ===================  ===================
case                130 MHz (mV)         150 MHz (mV)
==================  ===================  ===================
average cycle       lanes 16.2 to 20.4,  lanes 16.0 to 20.3,
                    spine 8.6, scorer    spine 9.9, scorer
                    7.7                  7.7
every gate open     lanes 26.2 to 33.7   lanes 26.1 to 33.5
                    (531 cells over)     (489 over)
shift, half / all   lanes 94.2 to 101.2  the same
toggling            / 183.6 to 195.8
chip grid           lanes 43.6 to 49.0   lanes 39.3 to 44.9
==================  ===================  ===================

The shift cases now count the whole clock network at the scan_clk rate (run 25); release
2.1's 79 to 102 mV counted 29% of it. Timing with the drop (``make drop-timing``) is met in
every case at both corners: the worst setup is +1.270 ns at 130 MHz and +0.246 ns at 150 MHz
(every gate open, slow), and the worst hold +0.074 ns (shift, fast).

Per-cycle trace
---------------

``make drop-cycles`` ran in the release's tree after the run, at both grades side by side,
with the trace scripts of commit c5018dd copied in. The first attempt stopped when the
machine's disk filled; it ran again from the start. The routed netlist ran the workload to
its end and passed the testbench (8 min 8 s at 130 MHz, 0.55 GB), and the solve of the chosen
cycles took 1,130 s and 999 s.

The cells' traced charge agrees with sign-off's table within 0.11% in every region (block
84.48 mW in the table, 84.44 mW traced at 130 MHz). The memories do not: the trace gives
6.52 mW against the table's 1.61 mW, since the table weighs a memory's states by the product
of its enables' average probabilities, where the trace takes each edge's state. With the
trace's memory power the block draws 90.97 mW at 130 MHz, above the 90 mW goal that
sign-off's figure of 86.19 mW meets.

=======  ====================  ==============  ====================  ==============
region   130 MHz traced        release 2.1     150 MHz traced        release 2.1
         (average)             traced          (average)             traced
=======  ====================  ==============  ====================  ==============
lanes    34.0 to 40.6          31.2 to 44.4    33.1 to 40.4          31.1 to 44.2
         (16.2 to 20.4)                        (16.0 to 20.3)
spine    22.6 (8.6)            20.3            22.5 (9.9)            20.3
scorer   25.7 (7.7)            21.5            25.7 (7.7)            21.5
=======  ====================  ==============  ====================  ==============

The worst cell is lane 2's ``decayed_u3[19]`` beside its memory, 40.55 mV at 130 MHz in cycle
37,386 and 40.41 mV at 150 MHz, with 922 and 948 cells over the budget in all eight lanes and
the scorer. Every lane's worst cycles are again cycles in which all eight lane memories are
accessed, and they draw about the charge of release 2.1's (lane 0: 122.0 pC against 123.0 pC),
so the gates lowered the lanes' worst cell by 3.8 mV but left those cycles over the budget.
The spine's worst cycles now fall in reset (cycles 5 to 25, 85.9 pC, 2.9 times its mean),
since every new gate is open in reset. The scorer, whose mean charge the gates halved, draws
five times its mean in its worst cycles and now misses the budget.

Not run: a release run of the renewed commit, alone on the machine; the trace of the
testbench's other runs on release 2.2; the supply current of the traced worst cycle.
