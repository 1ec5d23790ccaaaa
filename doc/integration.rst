Mulloway-ACQ integration notes
==============================

Mulloway-ACQ enters the chip as one hard block, ``mulloway_acq``, in IHP SG13G2. It uses
Metal1 to TopMetal1 and leaves TopMetal2 to the chip. The timestamps enter on the west
edge, the handover record leaves on the east edge, the register port sits at the north
centre and the clocks, resets and scan ports at the south centre. The figures below come
from the layout of release 1.2 as run 13 signed it off, unless another run is named or
they concern release 1.3.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only change of release 1.2. It adds the read-only register REVISION
at 0x0009, which reads 1 (bits 3:0) from this release on and 0 in releases 1.0 to 1.2, where
the address is unused. Nothing else changes at the ports: the pins, their shapes and order,
the outline, the memory places, the clock tree and the placement of every cell are release
1.2's, and a read of any other address returns what it returned in release 1.2.

* The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. The base layers and
  Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 are release 1.2's (sign-off's frozen
  check of the change).
* The change uses 13 of the 2,000 spare cells, in four clusters of the spine, and reroutes
  41 nets. The spare list marks the used spares with the net that each now drives.
* The abstract equals release 1.2's but for the order of its pins. The timing models are
  written again from the change's layout. Their values move by 13 ps at most at the slow
  corner (a figure of 6.35 ns on ``clk_hk``) and by 1 ps at the fast corner, and the tables
  of four pins have other index points. The clock report moves by up to 6 ps (clk_div4 insertion
  at the slow corner 2.158 ns, against 2.152), since the new wires run beside clock wires in
  the spine.
* Test patterns come from release 1.3's netlist: a capture with the register file in its
  PERFORM state at address 0x0009 captures a 1 in read data bit 0.

Software tells the releases apart by REVISION: 0 means release 1.0, 1.1 or 1.2, and 1 means
release 1.3. ID is the same in all of them. A later release that changes the base layers
defines the field again in its own notes.

Changes in release 1.2
----------------------

Release 1.2 adds decoupling capacitance and spare cells to the layout of release 1.1 and
keeps its RTL, and so its function, exactly. For the chip:

* The outline, the memory places and every pin are release 1.0's. The abstract differs from
  release 1.1's only in its antenna figures.
* About 60% of the free sites hold decap cells (run 13: 90,907 cells, 3.04 nF at the typical
  corner). Their leakage is 67.8 uW at the typical corner and 251.7 uW at the fast one.
* 2,000 spare cells in 176 clusters are ready for metal-only fixes. Their list is a hand-off
  view (``mulloway_acq_spares.txt``), described under Spare cells below.
* The memory grids of lanes 1, 3, 5 and 7 reach 5 um beyond the memory's sides, so every
  crossing of Metal5 and TopMetal1 has its via. The TopMetal1 straps, which are the supply
  pins, are unchanged.
* The netlist with supply pins lists the decap cells, which hold devices, so the chip's LVS
  sees them. Fill cells are left out as before.
* The placement and clock tree differ slightly from release 1.1's. The workload power is
  101.4 mW (101.2), the insertion delay at the slow corner 2.226 ns on clk_core (2.138) and
  1.040 ns at the fast corner (1.015), the skew 0.233 ns (0.256). The timing models are
  written again and their arcs move with these figures.
* The droop at a clk_core edge is estimated for the first time, and the estimate misses its
  budget. The chip's supply design must take the block's charge at the edge into account
  (see Supplies).

Changes in release 1.1
----------------------

Release 1.1 adds clock gates in front of the register banks that hold in most cycles and
keeps release 1.0's function exactly. For the chip:

* The outline, the memory places and every pin are release 1.0's. The abstract differs from
  release 1.0's only in its antenna figures, and the chip's floorplan stands.
* The workload power falls from 159.6 mW to 101.2 mW (sign-off ``power`` of runs 09 and 11,
  typical corner), about 84 mA at 1.2 V. The static drop stays below 0.09%.
* The insertion delay at the slow corner falls from 2.374 ns to 2.138 ns on clk_core, and
  from 1.117 ns to 1.015 ns at the fast corner. The chip's tree must allow for the new
  figures, which the timing models carry in their arcs.
* Both timing models are written again from the gated layout. Their arcs move by the change
  in insertion delay, and the worst port slacks of the block are in the README.
* The clock gates are open while ``scan_en`` is high, so scan shift is unchanged, and they
  follow their enables in capture. The scan chains keep their lengths and their order rule.

Outline and pins
----------------

The die is 2733.12 um by 1833.30 um (5.01 mm2), with its long side east to west. The core
is 2712.96 um by 1810.62 um and sits 10.08 um inside the east and west edges and 11.34 um
inside the north and south edges. The derivation of the outline is in the specification,
section Floorplan and size.

Every signal pin is a rectangle at the die edge. North and south pins are on Metal2, east
and west pins on Metal3. Positions are pin centres from the die's lower left corner.

.. list-table:: Signal pins of releases 1.0 and 1.1
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - shape (um)
     - range along the edge (um)
     - least pitch (um)
   * - west
     - ``ts_valid``, ``ts_data[31:0]``, ``ts_div2_phase``
     - 34
     - Metal3
     - 0.72 x 0.20
     - y 730.38 to 780.78
     - 0.84
   * - east
     - ``ho_valid``, ``ho_ready``, ``ho_phase[31:0]``, ``ho_freq[31:0]``,
       ``ho_sig_rate[15:0]``, ``ho_bkg_rate[15:0]``, ``ho_index[7:0]``, ``ho_div4_phase``
     - 107
     - Metal3
     - 0.72 x 0.20
     - y 729.54 to 1089.06
     - 0.84
   * - north
     - ``hk_req``, ``hk_we``, ``hk_addr[15:0]``, ``hk_wdata[31:0]``, ``hk_ack``,
       ``hk_rdata[31:0]``
     - 83
     - Metal2
     - 0.20 x 0.72
     - x 1236.00 to 1376.16
     - 0.96
   * - south
     - ``clk_core``, ``clk_hk``, ``scan_clk``, ``core_rst_n``, ``hk_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 39
     - Metal2
     - 0.20 x 0.72
     - x 1236.00 to 1496.16
     - 0.96

The three clock pins stand together at x 1296.48 (``clk_hk``), 1297.44 (``scan_clk``) and
1298.40 um (``clk_core``). The reset and test-mode pins are at x 1360.80 to 1362.72 um and
``scan_en`` at x 1399.20 um.

The west pins lie below the event buffer, within the spine, and the east pins along the
spine. The north and south pins lie in the gap between the two middle lane memories of their
row. Every pin stays at its place in the abstract of release 1.0 (commit b584499).
``flow/release_1_0_places.txt`` lists these places with the outline and the memory places,
``flow/pins.tcl`` places each pin at its shape there, and the floorplan check fails on any
pin, memory or outline of the placed layout that differs from the table. The LEF view is the
reference for the positions.

Supplies
--------

The block's supply pins are its TopMetal1 straps. Each supply has 36 vertical straps,
3.28 um wide and 75.6 um apart, that run over the full die height. VSS and VDD alternate
37.8 um apart.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - layer
     - straps
     - first strap (x, um)
     - last strap (x, um)
     - pitch (um)
   * - VSS
     - TopMetal1
     - 36
     - 22.04 to 25.32
     - 2668.04 to 2671.32
     - 75.6
   * - VDD
     - TopMetal1
     - 36
     - 59.84 to 63.12
     - 2705.84 to 2709.12
     - 75.6

Below them, the Metal1 rails of the rows and horizontal Metal5 straps (1.8 um wide,
60.48 um pitch) connect up to the TopMetal1 straps. Over each memory a finer set of Metal5
straps (15.12 um pitch) joins the memory's Metal4 supply columns to the TopMetal1 straps.
The routed DEF lists three pin shapes for each strap, the whole strap and a stub at each die
edge, which gives 108 shapes for each supply. The block draws nothing on TopMetal2.

The chip feeds the block from its own TopMetal2 grid, whose straps cross the block at right
angles to the TopMetal1 straps and connect down with TopVia2 where they cross a strap of their
net. TopMetal2 is free over the whole block for that grid and for the chip's wires.

The limit on static drop is 3% on VDD and on VSS. The block and the chip split it between
them, because their drops add. The block's own share is given below.

.. list-table:: Static drop of the block (run 13, sign-off ``ir``)
   :header-rows: 1

   * - net
     - worst drop
     - where
     - left to the chip
   * - VDD
     - 0.136% (1.63 mV)
     - buffer at (936.07, 763.28) um
     - 2.86%
   * - VSS
     - 0.076% (0.91 mV)
     - lane 7 register at (2620.26, 49.44) um
     - 2.92%

The analysis is static, at 1.2 V, with the instance power of the testbench's workload run
(101.4 mW at the typical corner, sign-off ``power`` of run 13, about 84 mA). That leaves
the chip about 2.9% (35 mV) for its grid down to the block's TopMetal1 straps. The block's
figure treats all 108 TopMetal1 pin shapes of each supply as ideal sources at once, so each
strap is held at the supply along its whole length. It is therefore optimistic when the chip
feeds fewer points, and the drop along the TopMetal1 straps between the chip's vias belongs
in the chip's analysis. The specification's droop budget holds VDD and VSS together to 3%,
since a cell sees their sum.

Decoupling and droop
~~~~~~~~~~~~~~~~~~~~

About 60% of the block's free sites hold decap cells: 90,907 cells (80,456
``sg13g2_decap_8`` and 10,451 ``sg13g2_decap_4``, 1.10 mm2) with 3.04 nF at the typical
corner, 0.24 to 0.26 nF in each lane fence and 0.85 nF in the spine. With the cells that do
not switch, each lane holds about 0.42 nF. The decap leaks 67.8 uW at the typical corner and
251.7 uW at the fast corner.

At each clk_core edge a lane draws about 55 pC for its registers, clock gates, clock tree and
memory, and the block 527 pC (``make droop``, run 13). Drawn from the block's own
capacitance alone, that would drop the supply by 130 to 135 mV in the lanes, against the
24 mV that the specification budgets for the droop at an edge (section Power grid and
decoupling). The block cannot hold that charge by itself: a lane would need 2.3 nF, and its
whole fence holds 1.3 nF as decap. The estimate leaves out the package and the chip's grid
and decap, which deliver part of the charge within the edge, and the timing of the current.
The chip's dynamic drop analysis must therefore take the block's charge at the clock edge
into account. No dynamic drop analysis of the block was run.

Clocks
------

``clk_core`` (130 MHz) and ``clk_hk`` (25 MHz, asynchronous) enter at the south pins, as does
``scan_clk`` for scan shift. ``clk_div2`` and ``clk_div4`` are made inside the block by clock
gates on ``clk_core``, so the chip delivers only the three pin clocks. The clocking is
described in the specification, section Clocks.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the latest and earliest arrival of the rising edge at each domain's sinks,
from the edge at the block pin, divider gate and root multiplexer included. Skew is the
spread over the domain's flip-flops. The clk_core row counts every register on the clk_core
tree, those of the divided clocks included. The figures are those of
``runs/13_clock_report.txt``, written by ``make clock-report`` on the routed layout of run 13,
with the technology LEF's via resistances. The 244 clock gates (the two dividers and 242 in
front of register banks) see the clock between 0.863 and 1.830 ns at the slow corner and
between 0.425 and 0.875 ns at the fast corner, ahead of the registers that they clock, and
count toward neither figure.

.. list-table:: Insertion delay and skew (ns, run 13)
   :header-rows: 1

   * - domain
     - registers
     - memories
     - slow earliest
     - slow latest
     - slow skew
     - fast earliest
     - fast latest
     - fast skew
   * - clk_core
     - 20,584
     - 10
     - 1.837
     - 2.226
     - 0.233
     - 0.863
     - 1.040
     - 0.117
   * - clk_div2
     - 1,612
     - 2
     - 1.844
     - 2.226
     - 0.091
     - 0.908
     - 1.040
     - 0.039
   * - clk_div4
     - 559
     - 0
     - 2.056
     - 2.152
     - 0.097
     - 0.963
     - 1.014
     - 0.051
   * - clk_hk
     - 93
     - 0
     - 2.068
     - 2.090
     - 0.022
     - 0.953
     - 0.963
     - 0.010

Where clk_core meets a divided clock, the skew between launching and capturing registers is
at most 0.200 ns (clk_div2) and 0.126 ns (clk_div4) at the slow corner and 0.096 and
0.072 ns at the fast corner. The limits are 3.0 ns of insertion delay and 0.6 ns of skew.

Port budgets
~~~~~~~~~~~~

Every input and output delay of the block's SDC is counted from the mean arrival of its
clock at the block's registers, not from the clock pin. The sign-off's Tcl procedure
``at_mean_arrival``, which ``constraints/func.sdc`` and ``constraints/shift.sdc`` call, takes
as reference the register whose arrival stays nearest to the domain's mean over all corners.
An input delay of 6.9 ns on ``ts_data`` therefore means that the data must be stable at the
pin no later than 6.9 ns after the clk_div2 edge reaches the block's registers, which is
about 2.34 ns after the edge at the ``clk_core`` pin at the slow corner.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min (ns)
     - output delay max / min (ns)
   * - ``ts_valid``, ``ts_data``
     - clk_div2
     - 6.9 / 0
     -
   * - ``ho_ready``
     - clk_div4
     - 15.4 / 0
     -
   * - ``ho_valid``, ``ho_phase``, ``ho_freq``, ``ho_sig_rate``, ``ho_bkg_rate``, ``ho_index``
     - clk_div4
     -
     - 15.4 / 0
   * - ``ts_div2_phase``, ``ho_div4_phase``
     - clk_core
     -
     - 3.846 / 0
   * - ``hk_req``, ``hk_we``, ``hk_addr``, ``hk_wdata``
     - clk_hk
     - 20 / 0
     -
   * - ``hk_ack``, ``hk_rdata``
     - clk_hk
     -
     - 20 / 0
   * - ``scan_in``, ``scan_out`` in functional operation
     - clk_core
     - 3.846 / 0
     - 3.846 / 0
   * - every data port in scan shift
     - scan_clk
     - 20 / 0
     - 20 / 0

The reset pins are bounded to one clk_core period (7.692 ns) without a hold check, because
they assert asynchronously and are released through synchronizers.

.. list-table:: Mean clock arrival at the registers (ns, run 13, sign-off ``clocks``)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - port registers, largest distance from the mean at the slow corner
   * - clk_core
     - 2.059
     - 1.313
     - 0.878
     - 0.046 (29 registers)
   * - clk_div2
     - 2.149
     - 1.377
     - 0.922
     - 0.035 (35 registers)
   * - clk_div4
     - 2.064
     - 1.325
     - 0.895
     - 0.035 (108 registers)
   * - clk_hk
     - 2.033
     - 1.300
     - 0.890
     - 0.014 (85 registers)
   * - scan_clk, shift
     - 2.908
     - 1.792
     - 1.153
     - 0.788 (257 registers)

In scan shift the register port's registers see scan_clk up to 0.79 ns after the mean at the
slow corner (release 1.1: 0.10 ns), within the 1.2 ns that the shift budgets allow. The
clk_hk root carries ten delay buffers in release 1.2 against seven, so that clk_hk ends with
the longer clk_core tree in the func mode, and in shift those buffers lie on scan_clk's path
to the port registers.

The sign-off extracts its own parasitics at maximum RC, so its arrivals can differ from the
clock report's, which uses the flow's nominal rules, by a few tens of picoseconds.

For the chip this has three consequences.

* The block's insertion delay belongs to neither side of a budget. The neighbour's share
  is its own clock-to-output or setup time, the wire, and the difference between the clock
  arrival at its registers and the block's mean arrival.
* A neighbour whose registers see the edge later than the block's mean loses the
  difference from its setup budget on paths into the block and from its hold margin on paths
  out of it. A neighbour whose registers see the edge earlier loses it from its hold margin
  on paths into the block, since the minimum delays are 0, and from its setup budget on
  paths out of it.
* The chip should therefore balance the clocks of the block and its neighbours at their
  registers, about 1.98 to 2.05 ns after the block pin at the slow corner and 0.84 to
  0.89 ns at the fast corner, rather than at the pins. The front end and the tracker are
  built to the same 3.0 ns insertion limit as the block.

Divider phase outputs
~~~~~~~~~~~~~~~~~~~~~

The neighbours run on ``clk_core`` and learn from the block which of its edges are divided
edges. ``ts_div2_phase`` is high in each clk_core cycle that ends at a clk_div2 rising edge,
and ``ho_div4_phase`` in each that ends at a clk_div4 edge. Each comes from its own clk_core
register in the block's clock unit, in step with the divider enables, and each neighbour
samples it on a clk_core register of its own. The block and the neighbour take half a
clk_core period each, hence the output budget of 3.846 ns.

The front end launches ``ts_valid`` and ``ts_data`` at the clk_core edge that ends a cycle in
which ``ts_div2_phase`` is high. The tracker samples the record and ``ho_valid``, and drives
``ho_ready``, at the clk_core edge that ends a cycle in which ``ho_div4_phase`` is high. Both
outputs are low while ``core_rst_n`` is low and begin to alternate when the phase counter
leaves reset, within eight clk_core cycles of the release. The rules of each port are given
in the interface description, sections Timestamp input and Handover output.

Handover record
~~~~~~~~~~~~~~~

``ho_phase`` is the survivor's phase referred to timestamp 0, so the tracker computes the
phase at its own time ``t`` as ``ho_phase + ho_freq * t``. That phase is right at the
survivor's last event, but ``ho_freq`` carries the loop's frequency noise, and the phase
error then grows with every slot after that event.

.. list-table:: Handover frequency error, ``ho_freq`` minus the true frequency (register units, 900 scenes)
   :header-rows: 1

   * - gain corrections
     - mean
     - standard error
     - standard deviation
     - 5% / median / 95%
     - minimum / maximum
   * - rounded down, as specified
     - +5.9
     - 1.9
     - 32.2
     - -46 / +6 / +51
     - -81 / +194
   * - rounded to nearest, in the model only
     - -4.0
     - 1.9
     - 32.2
     - -57 / -4 / +41
     - -92 / +184

``python3 model/frequency_error.py`` measured these figures with the reference model. It
runs a shortened handover_hold sequence (five batches, six batches and a handover) for scene
seeds 100 to 399, each with its true clock on hypotheses 45, 128 and 200, and takes the
survivor's record at the handover. The three scenes of one seed share its random draws, so
the standard error is taken over the 300 seeds. A standard deviation of 32.2 units is
7.6 ppm of the slot frequency. Rounding down raises the mean by 9.9 units, all of it in the
frequency correction, because ``E`` has 16 zero low bits and the phase correction at the
default KP_SHIFT is exact. The error is therefore the loop's noise. Its mean lies within a
few units of zero under either rounding (three standard errors high when rounded down, two
low when rounded to nearest), so the rounding is kept. In the handover_hold case of the
testbench the two records are 54 and 78 units high (13.7 and 19.7 ppm), within that spread.
The first record, taken 4,117 slots after its last event, is 0.056 slot off when it is taken.

.. list-table:: Phase error of the handover_hold records when taken (slot)
   :header-rows: 1

   * - record
     - at the last event
     - when taken in the case
     - 0.1 ms later
     - 1 ms later
     - 10 ms later
     - 0.1 slot reached after
     - 0.5 slot reached after
   * - 0, declared at batch 4
     - 0.000
     - +0.056 (4,117 slots)
     - +0.055
     - +0.55
     - +5.5
     - 7,327 slots
     - 36,624 slots
   * - 1, declared at batch 11
     - +0.003
     - +0.003 (at once)
     - +0.082
     - +0.79
     - +7.9
     - 4,905 slots
     - 25,187 slots

``model/handover_error.py`` computed these figures. It regenerates the case with the
reference model, checks it against the committed stimulus, and compares
``ho_phase + ho_freq * t`` of each record with the true slot phase of the clock that
generated the case's timestamps. A record counts as taken at the last timestamp offered
before the testbench takes it. The block does not fix the length of a tick, so the times are
for a slot of 25 ns, at which events about ten slots apart (as the register defaults assume)
arrive at the rated 4 million events per second, and scale with the number of slots waited.
In the sweep above, the frequency error alone moves the phase by 0.1 slot within 6,600
slots of the last event in 5% of the records, within 5,000 slots in 4 of 900, and after
2,100 slots in the worst. A tracker that needs the phase within 0.1 slot should therefore
take the record within about 5,000 slots of the survivor's last event (0.12 ms at a 25 ns
slot), and ``ho_valid`` rises only after that batch has been scored. A record held longer
can be taken and discarded, because a new survivor is declared at the first batch end after
the take while the lead holds (batch 11 in the case).

Register port
~~~~~~~~~~~~~

A register access takes about 420 ns from ``hk_req`` to ``hk_ack`` (testbench register run),
and a score-table read can wait a further 64 clk_div2 cycles for a free memory cycle of the
scorer. The port crosses to the clk_div4 register file through two-flop synchronizers, so
``clk_hk`` needs no phase relation to ``clk_core``.

Timing model
~~~~~~~~~~~~

The block's timing model for the chip is ``views/mulloway_acq_slow.lib``
(slow_1p08V_125C cells and memories, maximum RC) and ``views/mulloway_acq_fast.lib``
(fast_1p32V_m40C cells, fast_1p32V_m55C memories, minimum RC). Each was written in a session
of its own from the routed database and the SPEF view of its corner, with the func
constraints less ``set_driving_cell``, so no driver of the clock port is counted into the
arcs. The models hold the func mode only.

``clk_core`` and ``clk_hk`` are the model's clock pins, and their insertion delay is inside
the arcs. ``clk_div2`` and ``clk_div4`` exist only inside the block, so every arc of the
``ts_*`` and ``ho_*`` ports refers to ``clk_core`` and includes the divider and its tree. The
neighbours' registers on those ports are enabled by the phase outputs, so the chip must
constrain them as multicycle paths of clk_core, with the divided clock's setup uncertainty
(0.46 ns for the timestamps, 0.92 ns for the handover).

.. list-table:: Multicycle paths at the chip for the divided-clock ports
   :header-rows: 1

   * - ports
     - direction
     - setup
     - hold
   * - ``ts_valid``, ``ts_data``
     - into the block
     - ``-end 2``
     - ``-end 1``
   * - ``ho_ready``
     - into the block
     - ``-end 4``
     - ``-end 3``
   * - ``ho_valid``, ``ho_phase``, ``ho_freq``, ``ho_sig_rate``, ``ho_bkg_rate``,
       ``ho_index``
     - out of the block
     - ``-start 4``
     - ``-start 3``

The model's clock-to-output arcs are written without the 5% derate of the block's
constraints, so the chip must apply the same ``set_timing_derate`` of 0.95 and 1.05. The
reset pins and the path from the clk_hk registers to ``scan_out[15]`` are bounded in the block
with ``set_max_delay -ignore_clock_latency``, which the model does not carry. At the chip the
bound is one clk_core period less the block's clock arrival at the capturing register.

``make model-check`` times a top whose only cell is the model, with the func budgets counted
from virtual clocks whose latency is the block's arrival at each budget's reference register
(slow corner, late: clk_core 2.127 ns, clk_div2 2.142 ns, clk_div4 2.174 ns, clk_hk 2.133 ns),
and compares every port path's setup and hold slack with the block's own timing on the same
parasitics. Both sides are compared without drivers, clock uncertainty and the block's credit
for the clock path that a port register shares with the reference register, to a tolerance of
10 ps. The tolerance covers the interpolation between the load points of the model's output
tables. In the check of the committed views of release 1.1 the largest difference was 3.8 ps
at the slow corner (``hk_rdata[1]``) and 1.4 ps at the fast corner, and no port path was on
one side only. The difference as constrained is larger and is reported apart. The model
cannot carry the common-path credit, so the top is pessimistic on outputs by up to 189 ps at
the slow corner (the handover outputs and ``hk_rdata``). It also lumps each pin's internal
net into the pin capacitance, which moved slack by up to 34 ps on functional ports and 63 ps
on the scan ports in release 1.0's check.

Resets
------

Both resets assert asynchronously and are released through synchronizers inside the block.
Each must stay low for at least 160 ns (four clk_hk periods) with all clocks running, which
covers the synchronizer chains of the register port and the phase counter. They may be
asserted alone or together. The behaviour is given in the specification, section Resets.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 160 ns
     - The acquisition units, the register file and the handover unit return to their reset
       state. ``ho_valid`` falls even with a record pending, ``ts_valid`` is ignored and the
       event buffer is emptied. The register port abandons an access in flight and
       acknowledges none until the core side has left reset, except one that the register
       file completed just before the reset, which can still be acknowledged in the first two
       clk_hk cycles. A request still raised after the reset is performed again.
   * - ``hk_rst_n``
     - 160 ns
     - The clk_hk front end of the register port returns to idle with ``hk_ack`` low. A
       write in flight has either taken effect in full or not at all. Acquisition, registers
       and handover continue.

After ``core_rst_n`` rises, clk_core, clk_div2 and clk_div4 leave reset together within
eight clk_core cycles, and the register port acknowledges again within about four clk_hk
cycles. The first access after either reset may be raised in the first clk_hk cycle after
it, and it is acknowledged once both sides are out of reset. In test mode (``test_mode``
high) both reset pins reach the registers directly.

The multiplexer that selects the direct reset in test mode is built of gates and can glitch
when ``test_mode`` and a reset change together, so the chip's test controller must change
them apart.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Every flip-flop is a
scan flip-flop except the first stages of the six synchronizers, which leaves 20,671 of
20,677 in the chains. Chain 8 holds 1,291 flip-flops and the other fifteen 1,292 (stitching
record of run 11). The flip-flops are chained by location, in bands 60 um
high, so the order follows the placement. The stitching record ``scan_chains.txt`` beside the
routed database lists every chain from scan input to scan output.

The 90 clk_hk scan flip-flops come last in chain 15, behind a lockup latch (``scan_lockup``,
an ``sg13g2_dllrq_1``). The latch is open while the shift clock of the preceding core register
is low, so it holds the last core bit over the skew between the two root multiplexers.

A test applies the controls in this order.

1. ``test_mode`` high and both resets high for the whole test.
2. ``clk_core``, ``clk_hk`` and ``scan_clk`` low, then ``scan_en`` high. Both root
   multiplexers then select ``scan_clk`` and every clock gate is open.
3. Shift on ``scan_clk`` at up to 25 MHz. ``scan_in`` changes while ``scan_clk`` is low and
   ``scan_out`` is read before the next rising edge.
4. All clocks low, then ``scan_en`` low for capture on ``clk_core`` and ``clk_hk``.

The scan shift simulation (``make scan-sim``) shifts a pattern through all 16 chains of the
routed netlist of run 11. Every chain delivered its first known bit after exactly its
length and no bit wrong, in 2,648 shifts. The ``shift`` mode of the sign-off times the shift
at every corner (setup +14.06 ns at the slow corner and hold +0.061 ns at the fast corner
in run 11). The clock gates are open throughout the shift, since their test enable is
``scan_en``.

Spare cells
-----------

2,000 spare cells stand in 176 clusters for fixes that change only metal and vias: 16 in each
lane fence (four by four) and 48 in the spine (sixteen by three), so every logic cell lies
within 180 um of a cluster. A lane cluster holds one each of ``sg13g2_inv_2``,
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``,
``sg13g2_mux2_1``, ``sg13g2_dfrbp_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_tiehi`` and
``sg13g2_tielo``. A spine cluster holds two inverters, two of each two-input gate, two
three-input NANDs, two multiplexers and one of the rest. Every input is tied low by a
``sg13g2_tielo`` of the cluster (one for every eight pins), every output is open, and every
spare, tie and tie net is ``dont_touch``. The spare flip-flops are on no clock tree and in no
scan chain. ``views/mulloway_acq_spares.txt`` lists each spare and tie with its cell, place,
orientation, region, ``dont_touch`` flag and use: ``free``, ``tie``, or for a spare that a
change has used, the net that it now drives (13 spares in release 1.3, which are no longer
``dont_touch``). The specification (section Spare cells) gives
the fixes that the pool was sized for, the delay that a fix at full reach adds (at most
1.14 ns at the slow corner) and how a spare flip-flop is clocked and checked in a fix.
``make spare-check`` holds the layout to the plan.

Views
-----

``make views`` builds the hand-off views of release 1.3 into ``build/views/``, from the
layout of the metal-only change.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mulloway_acq.gds``
     - layout
   * - ``mulloway_acq.lef``
     - abstract, with the supply pins on the TopMetal1 straps, TopMetal2 free, and each
       signal pin with the gate and diffusion antenna areas of what it reaches inside the
       block
   * - ``mulloway_acq_slow.lib``, ``mulloway_acq_fast.lib``
     - timing model at the slow and fast corners
   * - ``mulloway_acq.v``
     - netlist without supply pins
   * - ``mulloway_acq.pg.v``
     - netlist with supply pins
   * - ``mulloway_acq_slow.spef``, ``mulloway_acq_fast.spef``
     - parasitics at the slow and fast corners
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes
   * - ``clock_report.txt``
     - insertion delay and skew by domain at both corners
   * - ``mulloway_acq_spares.txt``
     - the spare cells and their ties, with cell, place, orientation, region,
       ``dont_touch`` and use

The LEF, both Liberty files and the spare list are also committed under ``views/``, and the
sign-off's ``rebuilt`` check compares them with the built ones. ``views/README.rst`` says how each view
was made. The parasitics carry the kit's spread between its minimum, nominal and maximum
extraction rules onto the flow's nominal rules, with the technology LEF's via resistances,
so the slow corner raises wire resistance as well as capacitance. The views alone therefore
give a slow-corner setup slack of +0.531 ns in the func mode, against +0.644 ns in the
sign-off, whose corners scale capacitance only (run 13).

The pins, the outline and the memory places are those of release 1.0 and are held by the
floorplan check, so the abstract of a later layout may differ from release 1.0's only in its
antenna figures.

Not run or not checked
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the kit's extra DRC rules
     - The sign-off configuration leaves them out (``[decks] extra_rules = false`` in
       ``signoff/mulloway_acq.toml``), because they run on one core for over half an hour
       at this size and a release over 10,000 cells leaves them out as well. The chip's DRC
       with the full deck covers them.
   * - metal density fill
     - The block's GDS carries no metal fill and its density was not checked. Fill and
       density are left to the chip.
   * - static drop with the chip's feed points
     - The block's figure assumes feeding at all 108 TopMetal1 pin shapes of each supply at
       once (see Supplies). Dynamic drop was not analysed, and the droop estimate misses its
       budget (see Decoupling and droop).
   * - capture in test mode
     - The sign-off times functional operation with ``test_mode`` and ``scan_en`` low and
       the shift with both high. Capture with ``test_mode`` high has no mode of its own. It
       differs from functional operation only in the direct reset paths.
   * - handover phase at a late take
     - The phase error grows with the time that a record waits (see Handover record).
