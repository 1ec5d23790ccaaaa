Run 02: first whole sign-off
============================

The first routed layout was signed off as a whole (``signoff run
signoff/mulloway_acq.toml -j 6``, about 38 minutes). The RTL was that of commit 7775905.
The layout came from a working state of the clock-tree and routing scripts before they
were committed in 3d2e763: it had the fences released before the tree, but the clk_hk
root was not yet balanced against clk_core.

Every check that reported passed except ``slack`` in the ``shift`` mode:

.. code-block:: text

   PASS  size, bench, placement, structure, antenna, coverage, grid, crossings, equiv,
         parasitics, electrical, corners, macros, exceptions, clocks, constrained, sdc,
         power, ir, lvs, routing, gatesim, rtl
   FAIL  slack        30 of 36 items passed, 601 s
     fail hold/shift/slow_1p08V_125C: -0.81286 ns, u_regs.u_port.port_request$_DFFE_PP0P_/Q
          to u_regs.u_file.u_request_sync.first_stage$_DFF_PP0_/D; 49 of 41778 endpoints miss
     fail output_hold/shift/slow_1p08V_125C: -0.29025 ns, u_regs.u_port.hk_rdata[5] to hk_rdata[5]
     fail hold/shift/fast_1p32V_m40C: -0.41783 ns, the same path; 50 endpoints
     fail output_hold/shift/fast_1p32V_m40C: -0.16079 ns, 8 of 156 endpoints

The run then stopped with ``SIGNOFF ERROR: there are two lists of open items`` when a
second pending file appeared in the tree, so ``drc`` and ``mutants`` gave no verdict and no
``report.json`` was written. The pending list is now ``signoff/pending`` alone.

Cause of the shift misses. In shift mode both clock roots carry scan_clk. The worst hold
path starts at a clk_hk register whose clock arrives at 2.03 ns and ends at a clk_div4
synchronizer whose clock passes the clk_core root and the divider gate and arrives at
3.24 ns. The flow repaired hold in ``func`` alone, where the two clocks are asynchronous.
The same early launch makes ``hk_rdata`` miss its output hold, whose budget counts from
the mean scan_clk arrival.

Fix. After the tree is built, buffers are added at the clk_hk root until its mean latency
is within 0.1 ns of clk_core's (``flow/post_cts.tcl``, ten buffers). Run 03 measures the
result.
