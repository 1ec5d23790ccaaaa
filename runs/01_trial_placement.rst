Run 01: trial synthesis and placement
=====================================

The full design at ``LANES = 8`` was synthesized and placed on the floorplan derived from
its per-unit areas, with 8 threads, at RTL commit e0feb70 (``make place``, about 52 s
wall). Scan flip-flops were swapped in after the floorplan (20,666 registers, the six
synchronizer first stages left plain) and stitched into sixteen chains of 1,291 to 1,292
registers after global placement.

Synthesis gave 123,606 cells and 1,957,768 um2 of cells (``flow/unit_area.txt``). The die
is 2668.32 x 1787.94 um with a core of 2648.16 x 1765.26 um, and detailed placement holds
140,784 instances at 65% utilization.

Slow-corner setup in ``func``, ideal clocks, estimated wires:

=========  =======================  =========================
clock      after global placement   after detailed placement
=========  =======================  =========================
clk_core   -0.376                   +0.283
clk_div2   +1.716                   +1.656
clk_div4   +2.103                   +1.050
clk_hk     +5.165                   +5.001
all        -0.376 / TNS -4.521      +0.283 / TNS 0
=========  =======================  =========================

After global placement the worst endpoints were recovery checks on lane 6 from the common
reset release (``u_clocks.release_q``) before the reset net was buffered::

    g_lane[6].u_lane.u_update.state_variance[20]$_DFF_PN0_/RESET_B   7.06   7.43   -0.38

After repair and detailed placement the worst clk_core path is the seed adder::

    g_lane[7].u_lane.u_seed.group_seed[31]$_DFFE_PP0P_/D   required 7.105   arrival 6.911   slack 0.194

Causes and fixes along the way:

- A broadcast leaf register of the sequencer was placed about 1 mm from lane 6 and gave
  -1.157 ns. The leaf registers (977 of them) and the repair buffers are now adopted into
  the fence of the lane whose pins they drive (``flow/adopt_cells.tcl``), which gave the
  figures above.
- Every region kind acted as a hard fence in this placer, so a full tiling of the core
  left no room for the spine (GPL-0303). Only the lanes are fenced, with 20 um channels.
- The first grid failed PDN-0179. Metal5 straps now sit between two rails and row pieces
  shorter than 80 um are removed.

Not run: clock trees, hold, global routing, parasitics and the ``shift`` mode in the flow.
The handover's cells were placed west of centre although its ports are on the east edge,
which the next floorplan changes. The picture ``runs/placed.png`` shows this run.
