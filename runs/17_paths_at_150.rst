Run 17: release 1.2's paths at 150 MHz, and the same RTL laid out at 6.667 ns
==============================================================================

Release 1.2's routed layout was rebuilt from commit 56f703b at 8 threads (DEF checksum
``755bc260dd47...``, as in runs 15 and 16) and timed with the 150 MHz constraints
(``CORE_PERIOD_NS=6.667``, commit 3feddde):
``signoff run signoff/mulloway_acq_150.toml --only slack,clocks`` on that layout, and
``scripts/endpoint_slack.tcl`` with ``scripts/endpoint_classes.py`` on the same database,
with the flow's extraction.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.3799 ns (at least 0),
     g_lane[7].u_lane.u_update.predicted_u3[23]$_DFF_PN0_/Q to
     g_lane[7].u_lane.u_update.phase_u4[31]$_DFF_PN0_/D; 417 of 42035 endpoints miss,
     by 49.14 ns in all

   setup_slack_func_typ_1p20V_25C_ns  1.620539
   setup_slack_func_fast_1p32V_m40C_ns 1.919352
   hold_slack_func_fast_1p32V_m40C_ns 0.074628

Failing endpoints by class, slow corner (the fast corner has none below 0):

.. code-block:: text

   class                                  endpoints  worst ns  worst path
   ports                                          0
   reset recovery                                 0
   memory access                                  0
   crossings among the related clocks             0
   seed load                                     42    -0.359  g_lane[4].u_lane.u_seed.loading -> .u_seed.group_seed[31]
   variance                                     157    -0.333  g_lane[2].u_lane.u_update.scale_u4[7] -> .state_variance[27]
   lane recurrence                              141    -0.374  g_lane[7].u_lane.u_update.predicted_u3[23] -> .phase_u4[31]
   metric buses into the scorer                   0
   event broadcast                                0
   other                                          4    -0.233  u_sequencer.base_valid -> u_sequencer.span[29]
   all                                          344

By endpoint register, with the margin of 0.3 ns, every stage of the lane update is close:
U1 ``decayed_u2`` -0.231 ns, U2 ``magnitude_u3`` -0.238 ns, U3 ``phase_u4`` -0.374 ns,
``square_u4`` -0.331 ns and ``frequency_u4`` -0.316 ns, U4 ``state_variance`` -0.333 ns and
the records' ``score_beat`` -0.194 ns. A move of logic from one stage to the next could
not close them all. The paths run 36 to 45 cells, all of them within one lane, over sums and
the shifter: the netlist had been synthesized and repaired for 7.692 ns, and synthesis had
given these operators small carry networks.

The reset release on the same layout, recovery at the slow corner and removal at the fast
one (cells counted from the release register's output):

.. code-block:: text

   clk_core lanes 16312 pins slack 0.456 cells 36 u_clocks.release_q -> g_lane[2]...frequency_u3[26]
   clk_core spine  4273 pins slack 0.756 cells 36 u_clocks.release_q -> u_regs.u_file.file_acknowledge
   clk_div2 spine  1612 pins slack 1.222 cells 36 u_clocks.release_q -> u_scorer.read_word[24]
   clk_hk   spine    93 pins slack 4.985 cells  9 hk_rst_n -> u_clocks.u_hk_reset.first_stage
   fast: lanes +0.607, spine +0.192, clk_div2 +0.480, clk_hk +0.352

What it decided
---------------

Every failing endpoint is arithmetic inside one clk_core cycle, in the lanes and the
sequencer, and the netlist was built for 7.692 ns. Run 18 tries the same RTL synthesized
and repaired at 6.667 ns. The classes count 344 endpoints with the flow's extraction against
sign-off's 417: the two extractions differ by a few picoseconds on these paths, and in the
flow's timing 428 endpoints lie below +0.03 ns.
