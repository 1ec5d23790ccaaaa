Mulloway-ACQ interface
======================

This description covers what is seen at the ports of ``mulloway_acq``: the signals, their
clocks and protocols, and the outcome wherever two requests can meet on one register,
memory or unit. The behaviour behind the ports and the register map are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``ts_valid``
     - in
     - 1
     - clk_div2
     - west
     - a timestamp is offered in this clk_div2 cycle
   * - ``ts_data``
     - in
     - 32
     - clk_div2
     - west
     - timestamp in front-end ticks
   * - ``ts_div2_phase``
     - out
     - 1
     - clk_core
     - west
     - high in the clk_core cycle that ends at a clk_div2 rising edge
   * - ``ho_valid``
     - out
     - 1
     - clk_div4
     - east
     - a handover record is presented
   * - ``ho_ready``
     - in
     - 1
     - clk_div4
     - east
     - the tracker takes the record at this clk_div4 edge
   * - ``ho_phase``
     - out
     - 32
     - clk_div4
     - east
     - survivor phase referred to timestamp 0
   * - ``ho_freq``
     - out
     - 32
     - clk_div4
     - east
     - survivor frequency
   * - ``ho_sig_rate``
     - out
     - 16
     - clk_div4
     - east
     - signal count rate, counts per 2\ :sup:`20` ticks
   * - ``ho_bkg_rate``
     - out
     - 16
     - clk_div4
     - east
     - background count rate, counts per 2\ :sup:`20` ticks
   * - ``ho_index``
     - out
     - 8
     - clk_div4
     - east
     - survivor hypothesis index
   * - ``ho_div4_phase``
     - out
     - 1
     - clk_core
     - east
     - high in the clk_core cycle that ends at a clk_div4 rising edge
   * - ``hk_req``
     - in
     - 1
     - clk_hk
     - north
     - register request, four-phase
   * - ``hk_we``
     - in
     - 1
     - clk_hk
     - north
     - 1 for a write, held with ``hk_req``
   * - ``hk_addr``
     - in
     - 16
     - clk_hk
     - north
     - word address, held with ``hk_req``
   * - ``hk_wdata``
     - in
     - 32
     - clk_hk
     - north
     - write data, held with ``hk_req``
   * - ``hk_ack``
     - out
     - 1
     - clk_hk
     - north
     - access done; read data valid while high
   * - ``hk_rdata``
     - out
     - 32
     - clk_hk
     - north
     - read data
   * - ``clk_core``
     - in
     - 1
     - none
     - south
     - core clock, 130 MHz or 150 MHz by speed grade
   * - ``clk_hk``
     - in
     - 1
     - none
     - south
     - 25 MHz housekeeping clock, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - none
     - south
     - 25 MHz scan shift clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hk_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static per pattern
     - south
     - selects scan_clk at both clock roots and shifts the chains
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - chain outputs

Timestamp input
---------------

The front end drives ``ts_valid`` and ``ts_data`` from clk_div2. Its launch edge is the
clk_core edge that ends a cycle in which ``ts_div2_phase`` is high. The block registers both
signals at that edge. The budget is 6.9 ns of input delay from the mean clock arrival at the
block's registers, at both speed grades (of a 15.385 or 13.333 ns clk_div2 cycle). There is no backpressure. An event offered while ``core_rst_n`` is low,
while the core side is leaving reset, or while CTRL.RUN is 0 is ignored and counted nowhere.
An event that finds the buffer full is dropped and counted in DROPS.

Handover output
---------------

The record leaves on clk_div4 with a valid/ready handshake. ``ho_valid`` and the record
change only at a clk_div4 edge, that is at the clk_core edge that ends a cycle in which
``ho_div4_phase`` is high. A record is taken at the first such edge with ``ho_valid`` and
``ho_ready`` both high. While ``ho_valid`` is high and the record has not been taken, the
record does not change. ``ho_ready`` may be high without ``ho_valid``. The budget is 15.4 ns
on the outputs and on ``ho_ready`` at both speed grades. ``ho_valid`` is low during ``core_rst_n`` and falls
there even with a record pending.

Register port
-------------

An access follows four phases:

1. The controller raises ``hk_req`` with ``hk_we``, ``hk_addr`` and ``hk_wdata`` stable.
2. The block raises ``hk_ack``. For a read, ``hk_rdata`` is valid from that edge until
   ``hk_ack`` falls.
3. The controller lowers ``hk_req``.
4. The block lowers ``hk_ack``. The next request may rise after that.

The register map is in the specification. The read-only register REVISION at 0x0009 reads
0x00000001 in releases 1.3 and 2.0 and 0 in releases 1.0 to 1.2, where the address is
unused; a write to it is acknowledged and changes nothing. Release 1.3 added it by a
metal-only change, and release 2.0 has it in the RTL with the same value, because it keeps
release 1.3's register map and function. Every register decodes all 16 address bits.

All port signals are timed on clk_hk with 20 ns budgets. Inside the block, each access
crosses to the clk_div4 register file and back through two-flop synchronizers. A score-table
read also waits for a free memory cycle of the scorer, which under load is at most the
length of one record drain (64 clk_div2 cycles).

The times from the rise of ``hk_req`` to the rise of ``hk_ack`` below were measured at the
ports in an RTL simulation of the whole block with the memory and cell models, at both
grades and at twelve phases of clk_hk against clk_core. ``hk_req`` was raised after a falling
clk_hk edge, as the testbench raises it. Every register of the map was read and written. The
loads were one-event batches, full batches, and full batches with a long gap (a predict
word) before every event. A cycle is a clk_hk cycle of 40 ns.

.. list-table::
   :header-rows: 1

   * - access
     - 130 MHz
     - 150 MHz
   * - register read or write, idle or under load
     - 9.5 to 10.5 cycles (380 to 420 ns)
     - 9.5 to 10.5 cycles (380 to 420 ns)
   * - score-table read, scorer idle
     - 14.5 to 15.5 cycles (580 to 620 ns)
     - 13.5 to 14.5 cycles (540 to 580 ns)
   * - score-table read under load
     - at most 39.5 cycles (1580 ns)
     - at most 34.5 cycles (1380 ns)

A request raised elsewhere in the clk_hk cycle is taken at the next rising edge, which moves
these times by at most half a cycle. A controller that waits 41 clk_hk cycles (1640 ns) for
``hk_ack`` therefore covers every access at either grade.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - score-table read against the scorer's update of the same entry
     - The word read comes from one memory read, so it is the whole word either as the entry
       was last written before the update or as the update writes it (``m'``, ``s`` and
       ``b`` of the record being scored), never a mix of the two. SCORE_M and SCORE_SB are
       read by separate accesses and may come from different batches.
   * - read of BEST, BEST_METRIC or RIVAL_METRIC at a batch end
     - The whole value of the batch before or of the batch that ends, never a mix. Two of
       them read by separate accesses may come from different batches.
   * - write of KP_SHIFT, KF_SHIFT, WINDOW or DECAY during an acquisition
     - The new value acts from a batch boundary. Which batch is the first to use it depends
       on the timing of the write (order free). A batch never uses a mix of old and new
       values.
   * - write of SCORE_SHIFT, SEPARATION, MARGIN or LOCK_BATCHES during an acquisition
     - The new value acts from the scorer's next batch; which one is order free.
   * - write of COUNT_BATCHES during an acquisition
     - Read by the sequencer at each batch start; which batch first sees it is order free.
   * - write of F_CENTER or F_STEP during an acquisition
     - No effect until the next start.
   * - write of TIMEOUT
     - Acts on the open batch from the next clk_div2 cycle.
   * - write of CTRL.RUN from 0 to 1 while events arrive
     - Events offered up to the clk_div2 edge at which ingest sees RUN are ignored; later
       ones are buffered. Events are not counted before the start. A register read raised
       after the write's acknowledge sees DROPS, EVENTS, BATCHES and the run count cleared by
       the start, so they count this acquisition only.
   * - start (CTRL.RUN from 0 to 1) while a batch of the previous acquisition is being scored
     - The batch is either completed, with BATCHES, BEST, BEST_METRIC, RIVAL_METRIC and any
       survivor, or abandoned in full, with none of them. Which one is order free. Score-table
       entries that its records wrote before the start keep those values.
   * - an event in the cycle in which the timeout closes its batch
     - The event goes either into the closing batch or into the next one (order free).
   * - an event in the cycle in which the sequencer frees the last full slot
     - The event is either written or dropped and counted (order free).
   * - read of EVENTS, DROPS or BATCHES while they count
     - The value at one clk_div4 edge, never a mix of two counts.
   * - a new survivor while a record is held or being computed
     - The held record is never replaced. The survivor is declared at the first batch end
       after the record has been taken, if the lead still holds then.
   * - register access during ``core_rst_n``
     - Not acknowledged while the register file is in reset. An access in flight is
       abandoned, and ``hk_ack`` falls at a clk_hk edge. An access that the register file
       completed before the reset fell may still be acknowledged in the first two clk_hk
       cycles of the reset, because the clk_hk side sees the reset through two flip-flops. A request still raised after the
       reset is performed then. Registers hold their defaults.
   * - register access during ``hk_rst_n``
     - ``hk_ack`` is low. The register file side abandons the access at a clk_div4 edge: a
       write has taken effect in full before, or does not take effect. A request still raised
       after the reset is performed again.
   * - both resets together
     - As ``core_rst_n``, with ``hk_ack`` low throughout.

Resets
------

Both resets assert asynchronously and must stay low for at least 160 ns with all clocks
running. After ``core_rst_n`` rises, the spine and the divided domains take their first clock edge
out of reset at the sixth clk_core edge and the lanes at the seventh, and the register port
acknowledges again within about four clk_hk cycles. ``ts_div2_phase`` and ``ho_div4_phase``
are low during ``core_rst_n`` and follow the new phase from the release on, so the
neighbours align to them again after every core reset.
The first access after either reset ends may be raised in the first clk_hk cycle; it is
acknowledged once both sides have left reset.

Test
----

In scan shift ``scan_en`` is high: both clock roots take ``scan_clk`` and every clock gate is
open, so all registers shift on ``scan_clk``. The test controller holds ``clk_core``,
``clk_hk`` and ``scan_clk`` low around each change of ``scan_en``. ``test_mode`` high lets
the reset pins reach the registers without their synchronizers. In functional operation
``scan_en`` and ``test_mode`` are low.
