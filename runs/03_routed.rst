Run 03: routed layout with balanced clock roots
===============================================

The committed flow (commit 3d2e763, RTL at commit 7775905, 8 threads) took the design from
synthesis to GDS in about three minutes. The fences are released before the tree, ingest
and the register and handover units are held at their ends of the spine during global
placement, and ten buffers at the clk_hk root bring its tree to the latency of clk_core.
The die is 2669.28 x 1791.72 um with 142,688 placed instances at 65% utilization.

Flow stage summary (``make stage-report``, func mode unless marked, one corner a session):

.. code-block:: text

   stage            setup slow         hold slow         hold fast overflow   drc antennas  time s  peak MB
   4_1_cts         +0.808/0.00       +0.210/0.00       +0.086/0.00        -     -        -      58     2571
   5_1_grt         +0.679/0.00       +0.189/0.00       +0.081/0.00        5     -        -      15     1331
   6_final         +0.757/0.00       +0.161/0.00       +0.045/0.00        -     0        0      23     1756
   shift          +14.775/0.00       +0.161/0.00       +0.043/0.00

Clock report (``make clock-report`` on the extracted routed design), excerpt:

.. code-block:: text

   corner slow
   domain     registers memories  earliest   latest insertion    skew
   PASS slow insertion clk_core: 2.118 ns, limit 3.0 ns
   PASS slow skew clk_core: 0.285 ns, limit 0.6 ns
   PASS slow insertion clk_div2: 2.118 ns, limit 3.0 ns
   PASS slow skew clk_div2: 0.111 ns, limit 0.6 ns
   PASS slow insertion clk_div4: 2.002 ns, limit 3.0 ns
   PASS slow skew clk_div4: 0.037 ns, limit 0.6 ns
   PASS slow skew clk_core to clk_div2 at the registers where they meet: 0.194 ns, limit 0.6 ns
   PASS slow skew clk_core to clk_div4 at the registers where they meet: 0.118 ns, limit 0.6 ns
   PASS fast insertion clk_core: 0.938 ns, limit 3.0 ns
   PASS fast skew clk_core: 0.121 ns, limit 0.6 ns
   PASS fast skew clk_core to clk_div2 at the registers where they meet: 0.098 ns, limit 0.6 ns
   PASS fast skew clk_core to clk_div4 at the registers where they meet: 0.045 ns, limit 0.6 ns

Sign-off timing (``signoff run --only slack,clocks``) on this layout:

.. code-block:: text

   FAIL  slack        35 of 37 items passed, 558 s
     fail hold/shift/fast_1p32V_m40C: -0.029194 ns, u_regs.u_port.port_request$_DFFE_PP0P_/Q
          to u_regs.u_file.u_request_sync.first_stage$_DFF_PP0_/D; 1 of 41778 endpoints miss
   setup_slack_func_slow_1p08V_125C_ns 0.690409      hold_slack_func_fast_1p32V_m40C_ns 0.017608
   hold_slack_func_slow_1p08V_125C_ns  0.1812        hold_slack_shift_slow_1p08V_125C_ns 0.1469
   clock_latency_ns 2.592 (scan_clk, shift)          clock_skew_ns 0.364    clock_slew_ps 98.26

Against run 02 the shift hold misses fell from 49 endpoints and -0.813 ns to one endpoint
at -0.029 ns, and the output hold misses of ``hk_rdata`` are gone. The remaining path runs
from the clk_hk side's request register to the clk_div4 synchronizer, and the flow repairs
hold in func alone, where the two clocks are asynchronous. The next step repairs hold in the
shift mode as well, by an ECO stage on the routed database.

The first global route overflows by 5 tracks (4 after its repairs) at the east end of the
score table and in the east fence. The detailed route still finishes with no violation,
but the plan calls for no overflow before detailed routing, so the item stays open.

Not checked in this run: the kit's extra DRC rules, metal density fill.

Whole sign-off of this layout (``signoff run signoff/mulloway_acq.toml -j 5``, 39 minutes,
with the DRC deck's extra rules left out):

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, coverage, grid, crossings,
         equiv, parasitics, electrical, corners, rtl, lvs, power, macros, drc, routing,
         exceptions, constrained, clocks, sdc, gatesim, ir, mutants, goals
   FAIL  slack        35 of 37 items passed
     fail hold/shift/fast_1p32V_m40C: -0.029194 ns, 1 of 41778 endpoints miss
   ERROR record       runs/signoff.csv has no row for mulloway_acq
   figures: bench_events_per_us=4.051 synth_cells=1.239e+05 die_area_um2=4.7826e+06
            cell_area_um2=2.3975e+06 power_mw=158.51 setup_slack_ns=0.69041
            hold_slack_ns=-0.029194 ir_drop_pct=0.085
   SIGNOFF FAIL mulloway_acq (not signed off): 28 passed; failed: slack, record

The run read the pending list as it stood before the output-hold row was removed, so it
also reported that row as having nothing under it; the committed list no longer has it.
The drop of 0.085% is fed over all 105 block pins on TopMetal1 at once, which the chip's
real supply points may not match.
