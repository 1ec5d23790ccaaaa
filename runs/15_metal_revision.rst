Run 15: the metal-only change of release 1.3, signed off with its own configuration
==================================================================================

The change adds the read-only register REVISION at 0x0009 (reads 1) to release 1.2's routed
database with 13 of its spare cells, as the specification's metal revision section plans
it. ``make eco`` built it from release 1.2's routed database, which was first rebuilt from
the repository at 8 threads. That database's DEF has the checksum
``755bc260dd4756ff7c0349bab3cf8c11429b391c2405a447c2e925aa74472e0c`` in every rebuild of this
session, and its abstract, spare list and clock report equal the committed views of
release 1.2 and run 13's clock report byte for byte, and its slow timing model equals the
committed one but for its comment lines (the fast model was not compared). Run 14's DEF itself was not kept, so the comparison with it goes through
these views.

``signoff run signoff/mulloway_acq_eco.toml --record`` ran on the built layout at commit
e2109bd (8 threads, 29 minutes): SIGNOFF OPEN, 30 checks pass, and ``parasitics`` fails only
on the net that ``signoff/pending`` lists as a fault of the command, the same tie net as on
release 1.2 (``spare_lane5_3_3_tie_net_1``). Release 1.2's configuration, run on this
checkout before the views moved to the change's layout, gave SIGNOFF OPEN with the same
single open item.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30, 15 of 20)
   PASS  goals        8 of 8 items passed
   SIGNOFF OPEN mulloway_acq_eco (not signed off): 30 passed; open: parasitics;
     not applicable: levels, faults, record

The change
----------

``flow/eco_revision.tcl`` took each gate from the nearest free spare of its kind to the mean
place of what it connects:

.. code-block:: text

   gate revision_zero_13_15  nor3      spare_spine_8_2_nor3_0      36.6 19.4 25.6 um
   gate revision_zero_11_12  nor2      spare_spine_8_2_nor2_1      65.8 47.8
   gate revision_zero_9_10   nor2      spare_spine_8_2_nor2_0      89.8 77.1
   gate revision_zero_6_8    nor3      spare_spine_8_1_nor3_0      63.7 50.5 182.8
   gate revision_zero_4_5    nor2      spare_spine_8_1_nor2_1      28.8 53.0
   gate revision_zero_1_2    nor2      spare_spine_6_2_nor2_0      124.2 47.0
   gate revision_upper_n     nand3     spare_spine_8_2_nand3_1     2.4 14.6 11.7
   gate revision_middle_n    nand2     spare_spine_8_1_nand2_1     7.4 5.7
   gate revision_lower_n     nand3     spare_spine_6_2_nand3_0     15.5 165.4 175.4
   gate revision_address     nor3      spare_spine_7_2_nor3_0      177.1 304.6 179.3
   gate revision_hit_n       nand2     spare_spine_7_2_nand2_0     8.3 168.8
   gate revision_old_data_n  inverter  spare_spine_7_2_inverter_1  110.2 124.0
   gate revision_read_data   nand2     spare_spine_7_2_nand2_1     130.7 20.5 2.9

The first version used a multiplexer with the cluster's spare tiehi for the last stage.
Sign-off's frozen check then counted one cell added (``cells_added`` 1) although placement
and base layers showed no change: the tiehi had no connection in release 1.2's netlist, so
the frozen netlist lacks it. The inverter and NAND that replaced the pair give the same
function without a constant and no cell added.

The router session (``flow/eco_route.tcl``) held 119,946 nets as special wires (2,010,071
shapes) and routed 24 whole nets and 17 branches on Metal2 and Metal3 (global and detailed
routing took 8.4 s of wall time). Two earlier
forms of the session failed. With each address net's old wires held on the net itself, the
router left the 16 address nets open (DRT-9828: a net with special wires above its top layer
stays as it is). With the old wires kept as ordinary wires and the nets' layers set to Metal2
and Metal3, the router joined the new branch to the old Metal5 wire with a new Via3, Via4
and Metal4 patch, which changes held masks. The held shapes above Metal3 of each address net
therefore go to a special net of their own, and the net keeps only its driver and new load
in the session; the router's violations there (192, all on held shapes at pins that the
session leaves unconnected) are not those of the finished layout.

The splice check (``scripts/eco_splice.py``) found every changed net's shapes from Via3 up
equal to release 1.2's and every other net's wires unchanged. On the finished layout the
router's own check counts 10 violations of the kind "Tie", where a new branch meets the old
wire of its address net at the driver's pin, and its antenna check none. Sign-off's routing,
DRC and LVS checks pass on the same layout.

Rerouted nets 41 (goal: at most 41): 16 address nets and ``u_regs.u_file._0363_`` with a
branch each, ``u_regs.u_file._0427_``, 10 tie nets and 13 new nets. Frozen check: 0 cells
added, removed, moved or resized, 0 changes to ports, clock tree, placement, base layers,
pins, pin order, outline and the layers Via3 to TopMetal1.

Paths through the new gates
---------------------------

``flow/eco_paths.tcl`` on both layouts, func mode, the flow's extraction:

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.2
     - release 1.3
   * - setup into ``file_read_data[0]``, slow
     - 10.934 ns
     - 10.051 ns
   * - hold into ``file_read_data[0]``, fast
     - 0.270 ns
     - 0.434 ns
   * - setup through the address decode, slow
     -
     - 27.012 ns
   * - hold through the new gates, fast
     -
     - 0.493 ns

Sign-off's worst paths are those of release 1.2: setup +0.644 / +2.133 / +2.432 ns (slow,
typical, fast) and hold +0.233 / +0.145 / +0.075 ns in the func mode, power 101.38 mW, static
drop 0.136% (VDD) and 0.076% (VSS).

Checks of the project on the change
-----------------------------------

The equivalence proof of the routed netlist against the patched RTL passed in 11 s. The
proof of release 1.2's routed netlist against the patched RTL, which was to fail at the read
data bit, ended without an answer (exit 2) in each of five jobs (``tools/README.rst`` gives
them). Release 1.2's routed netlist against the change's, with the registers paired, ended
unequal (exit 1) in 3 s at ``u_regs.u_file.file_read_data[0]`` alone (``make
eco-equiv-fault``, run after the release commit), and the patched bench's register run on
release 1.2's routed netlist fails with 19 reads of REVISION returning 0 (``make
eco-bench-base``). The four-state reset check (five
reset orders, RTL and netlist), the scan shift of all 16 chains (2,648 shifts), the
random-start reset run (32 of 32 seeds), the gate activity runs (10 of 10) and the spare
check (13 used, 1,987 free) pass on the change. ``make eco-spare-check-fault`` found all three
of its faults on the change's layout: a cluster moved out of its region, a free spare's
output loaded, and a used spare listed as free (``spare_spine_6_2_nand3_0/A: on
revision_zero_1_2, not on a tie net of spare_spine_6_2``). The patched bench
passes every run (registers run 1.5 s), and fails on release 1.2's RTL at the first read of
0x0009 and on RTL that aliases 0x1009, 0x0019, 0x0008, 0x0109, 0x8009 or 0x000B to it.

CI (``.ci/run`` in a clean clone of e2109bd, environment with PATH alone and an empty HOME)
passed in 25 min 38 s, beside this sign-off.

Not run: a dynamic drop analysis, the kit's extra DRC rules and density, a timing run of the
change with sign-off's parasitics at the typical corner beyond sign-off's own.
