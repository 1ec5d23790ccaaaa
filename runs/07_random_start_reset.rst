Run 07: reset run from a random start
=====================================

The testbench's reset run from a random start state (``+test=reset +seed=2
+verilator+rand+reset+2``) passed for the Verilator seed that sign-off uses and failed for
most others. The bench of commit bf32053 was built as sign-off builds it (Verilator 5.046,
``--x-initial unique --x-assign unique``, the kit's memory models and the clock cells from
the Liberty) and run with ``+verilator+seed+N`` for N = 1 to 32. Seeds 2, 4, 5, 7, 10, 11,
12, 15, 16, 17, 18, 20, 21, 23, 27, 28, 29, 31 and 32 stopped on an RTL assertion at the
first clk_core edge (3.846 ns), for example::

   [4.000 ns] %Error: acq_lane.sv:483: Assertion failed in tb_mulloway_acq.dut.g_lane[3].u_lane.word_cadence: 'assert' failed.

Cause
-----

The reset run holds ``core_rst_n`` and ``hk_rst_n`` high for 50 to 450 ns from the random
start before it asserts the first reset, so no reset has acted at that edge. Every RTL
assertion is disabled by the core reset that the release register ``u_clocks.release_q``
drives. Where that register starts at 1 the assertions are live at the first edge and judge
random state. A copy of the bench with a probe bound into it, which failed on the same seeds
and assertions, printed the registers at that edge:

.. list-table::
   :header-rows: 1

   * - seed
     - assertion
     - random values at the edge
     - ``phase_rst_n``, ``release_q``
   * - 2, 5, 29, 32
     - ``word_cadence`` of lanes 3, 4, 3, 2
     - ``cadence_seen`` 1, ``first_a`` 1, ``slot_b`` 0
     - 1, 1
   * - 4, 11, 28
     - ``word_cadence`` of lanes 5, 0, 3
     - ``cadence_seen`` 1, ``first_a`` 0, ``slot_b`` 3
     - 1, 1
   * - 7, 15, 23
     - ``word_cadence`` of lanes 1, 2, 1
     - ``cadence_seen`` 1, ``first_a`` 1, ``slot_b`` 2
     - 1, 1
   * - 10, 18, 21
     - ``word_cadence`` of lanes 3, 2, 1
     - ``cadence_seen`` 1, ``first_a`` 1, ``slot_b`` 2
     - 0, 1
   * - 17
     - ``word_cadence`` of lane 6
     - ``cadence_seen`` 1, ``first_a`` 1, ``slot_b`` 1
     - 0, 1
   * - 12, 31
     - ``u_scorer.entry_free``
     - ``beat_valid`` 1, ``beat_tag`` 0x13 and 0x0d (score beat), ``entry_valid`` 1,
       ``issue`` 0
     - 1, 1
   * - 27
     - ``u_scorer.loop_follows_score``
     - ``beat_valid`` 1, ``beat_tag`` 0x1f, ``score_held`` 1, ``beat_index`` 111 against
       ``score_index`` 8
     - 1, 1
   * - 16, 20
     - ``u_sequencer.batch_length_legal``
     - ``begin_batch`` 1 with ``u_ingest.batch_length`` 92 (slot 4) and 69 (slot 2)
     - 0, 1

In every failing seed ``core_rst_n`` and ``hk_rst_n`` were high, no reset had been asserted
and ``release_q`` was 1. In all 13 passing seeds ``release_q`` was 0 at that edge. Seeds 10,
16, 17, 18, 20 and 21 started with the phase synchronizer's output ``phase_rst_n`` already
low under a release register at 1. The register's clear is a level in the cells, but the
simulator acts on its falling edge, which never comes, so the register keeps its 1 until
the first clk_core edge. That is also why lowering the resets ahead of the first edge did
not remove every failure. No failure pointed at the design.

Fix
---

The testbench switches the RTL assertions off at time 0 and on one clk_core cycle after the
first reset is asserted, by which edge the release register has been cleared. This holds for
the reset run and for the bring-up of every other run. From then on the assertions stay on,
through every later reset, where their own reset disables them. The resets are applied as
before, as levels with all clocks running, for the specification's minimum length. No seed
or check was dropped.

``make reset-seeds`` builds the bench once in the simulator and runs the random-start reset
case for seeds 1 to 32, four at a time. A seed passes with exit 0 and the bench's own
``BENCH PASS`` line. The simulator draws other random values than Verilator, so its failing
seeds differ.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - Verilator build, seeds 1 to 32
     - 19 failed
     - all passed (seeds 1 to 40)
   * - ``make reset-seeds``, seeds 1 to 32
     - 12 failed (5, 6, 10, 11, 14, 15, 16, 24, 25, 26, 29, 32)
     - all passed, 69 s
   * - all ten bench runs of the design, Verilator
     - passed
     - passed
   * - the eight case runs with ``+verilator+rand+reset+2``, Verilator seeds 1 to 6
     - passed
     - passed

Not checked: the clk_hk side has no RTL assertions, so its random start is judged only by
the bench's port checks. Sign-off still runs the random-start case with one Verilator seed.
