Run 05: whole sign-off, recorded
================================

The layout of run 04 was signed off again on the state of commit 14c55b5, with the crossing
entry for the clk_hk chain's scan_out by pattern and the new reset sweep in the testbench:
``signoff run signoff/mulloway_acq.toml -j 8 --record``, 31 minutes.

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, grid, antenna, crossings, coverage,
         equiv, macros, parasitics, electrical, corners, slack, exceptions, constrained,
         clocks, sdc, power, routing, gatesim, ir, lvs, drc, mutants, rtl, goals
   N/A   frozen, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_events_per_us=4.051 synth_cells=1.239e+05 die_area_um2=5.0106e+06
            core_area_um2=4.9121e+06 cell_area_um2=2.3945e+06 wire_length_um=7.6822e+06
            power_mw=159.55 period_ns=7.692 setup_slack_ns=0.78411 hold_slack_ns=0.078165
   SIGNOFF PASS mulloway_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack at each mode and corner (``report.json``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.784 / +2.334 / +2.815
     - +0.273 / +0.158 / +0.078
   * - shift
     - +15.446 / +16.781 / +17.559
     - +0.273 / +0.158 / +0.078

The worst setup path runs in a lane's update pipeline, from
``g_lane[2].u_lane.u_update.partial_sum_u2[1]`` to ``magnitude_u3[8]`` (slow, +0.784 ns).
The worst hold path, in both modes at the fast corner, ends at a lane memory's data input,
from ``g_lane[7].u_lane.memory_write_data[22]`` (+0.078 ns). Mutants: 27 of 30 over all modules and 16 of 20 in control logic
were caught. Coverage reached 97.6% of lines and 94.4% of branches. Static IR drop was
0.070% with ideal supplies at all 108 TopMetal1 pin shapes of each supply, and power on the
workload 159.5 mW.

The run's notes that bear on the project's own work:

.. code-block:: text

   note: not proved here, and so in need of the project's proof or assertion: the multicycle
         paths, or false paths inside one clock, at constraints/func.sdc:109, constraints/func.sdc:110
   note: not a full proof: 1 of 67622 compare points rest on 20000 random cycles
         (g_lane[4].u_lane.u_update.partial_sum_u2[31])
   note: listed with a reason, and not verified: other/u_regs.u_port.*
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
         10,000 cells
   note: density was not checked

The multicycle path of the event buffer read is held by the sequencer's assertion that reads
are at least four cycles apart, which every bench run checks. The project's stage check
still reports the first global route's overflow of 1 track (run 04), listed in
``signoff/pending``.

Not checked in this run: the kit's extra DRC rules and metal density.
