Runs
====

One row for each run that decided something. Setup figures are the slow corner
(1.08 V, 125 C) in the ``func`` mode. Placement figures use ideal clocks and estimated
wires. Area is the placed cell area without the memories.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - e0feb70
     - detailed placement
     - +0.283
     - 0
     - not run
     - not run
     - not run
     - 2,382,169
     - ``01_trial_placement.rst``
   * - 02
     - 7775905
     - whole sign-off
     - +0.690 (func)
     - 0
     - -0.813 (shift)
     - not recorded
     - 0
     - not recorded
     - ``02_first_signoff.rst``
   * - 03
     - 7775905
     - whole sign-off
     - +0.690 (func)
     - 0
     - -0.029 (shift, fast)
     - 5
     - 0
     - 2,401,846
     - ``03_routed.rst``
   * - 04
     - 7775905
     - whole sign-off
     - +0.784 (func)
     - 0
     - +0.078 (fast)
     - 1
     - 0
     - 2,392,587
     - ``04_outline_and_shift_hold.rst``
   * - 05
     - 7775905
     - whole sign-off, recorded
     - +0.784 (func)
     - 0
     - +0.078 (fast)
     - 1
     - 0
     - 2,392,587
     - ``05_recorded_signoff.rst``
   * - 06
     - 7775905
     - whole sign-off, recorded
     - +0.732 (func)
     - 0
     - +0.067 (fast)
     - 0
     - 0
     - 2,388,534
     - ``06_no_overflow.rst``
   * - 07
     - 7775905
     - testbench only, reset run from a random start
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``07_random_start_reset.rst``
   * - 08
     - 7775905
     - ``make signoff`` from a clean checkout, recorded
     - +0.732 (func)
     - 0
     - +0.067 (fast)
     - 0
     - 0
     - 2,399,606
     - ``08_clean_signoff.rst``
   * - 09
     - 7775905
     - ``make signoff`` from a clean checkout, release bars
     - +0.732 (func)
     - 0
     - +0.067 (fast)
     - 0
     - 0
     - 2,399,606
     - ``09_release.rst``
   * - 10
     - 7775905
     - power analysis of run 09's sign-off data
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``10_power_analysis.rst``
   * - 11
     - cdd8cb3
     - ``make signoff``, recorded, gated release
     - +0.610 (func)
     - 0
     - +0.061 (shift, fast)
     - 0
     - 0
     - 2,237,440
     - ``11_clock_gating.rst``
   * - 12
     - cdd8cb3
     - ``make signoff`` from a clean checkout, release bars
     - +0.610 (func)
     - 0
     - +0.061 (shift, fast)
     - 0
     - 0
     - 2,237,440
     - ``12_release_1_1.rst``
   * - 13
     - cdd8cb3
     - ``make signoff``, recorded, decap and spares
     - +0.644 (func)
     - 0
     - +0.075 (func and shift, fast)
     - 0
     - 0
     - 2,284,783
     - ``13_decap_and_spares.rst``
   * - 14
     - cdd8cb3
     - ``make signoff`` from a clean checkout, release bars
     - +0.644 (func)
     - 0
     - +0.075 (func and shift, fast)
     - 0
     - 0
     - 2,284,783
     - ``14_release_1_2.rst``
   * - 15
     - cdd8cb3 and ``eco/``
     - metal-only change of release 1.3 on release 1.2's routed layout, its own sign-off,
       recorded
     - +0.644 (func)
     - 0
     - +0.075 (func and shift, fast)
     - 0
     - 0
     - 2,284,783
     - ``15_metal_revision.rst``
   * - 16
     - cdd8cb3 and ``eco/``
     - ``make signoff`` of both layouts from a clean checkout, release bars
     - +0.644 (func)
     - 0
     - +0.075 (func and shift, fast)
     - 0
     - 0
     - 2,284,783
     - ``16_release_1_3.rst``
   * - 17
     - cdd8cb3
     - release 1.2's routed layout timed at 6.667 ns (150 MHz grade)
     - -0.380
     - -49.14
     - +0.075 (fast)
     - 0
     - 0
     - 2,284,783
     - ``17_paths_at_150.rst``
   * - 18
     - 9a0c4aa
     - detailed route at 6.667 ns, same RTL synthesized and repaired for the grade
     - +0.541 (150 MHz grade)
     - 0
     - +0.065 (shift, fast)
     - 1
     - 0
     - not read
     - ``18_trial_at_150.rst``
   * - 19
     - 89232d0
     - ``make signoff SIGNOFF_FLAGS=--record``, both grades on release 2.0's layout: SIGNOFF PASS twice
     - +1.312 (130 MHz); +0.491 (150 MHz)
     - 0
     - +0.068 (shift, fast)
     - 0
     - 0
     - 2,297,123
     - ``19_release_2_0_layout.rst``
   * - 20
     - 89232d0
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 5020a98: release 2.0, SIGNOFF PASS at both grades
     - +1.312 (130 MHz); +0.491 (150 MHz)
     - 0
     - +0.068 (shift, fast)
     - 0
     - 0
     - 2,297,123
     - ``20_release_2_0.rst``
   * - 21
     - 89232d0
     - dynamic drop analysis of release 2.0's layout (``make drop``): 96 cells over 24 mV
     - +0.491 (150 MHz)
     - 0
     - +0.068 (shift, fast)
     - 0
     - 0
     - 2,297,123
     - ``21_dynamic_drop.rst``
   * - 22
     - 89232d0
     - rail feed trials A to E, routed at 150 MHz; trial D taken
     - +0.499 (stage report, trial D)
     - 0
     - +0.070 (shift, fast)
     - 0
     - 0
     - not measured
     - ``22_rail_feeds.rst``
   * - 23
     - 89232d0
     - ``make signoff SIGNOFF_FLAGS=--release`` of 964f60e: 150 MHz PASS, 130 MHz record failed on the setup slack that the feeds raised
     - +1.515 (130 MHz); +0.490 (150 MHz)
     - 0
     - +0.049 (shift, fast)
     - 0
     - 0
     - 2,300,400 (sign-off ``cell_area_um2``, 4 digits)
     - ``23_first_release_run.rst``
   * - 24
     - 89232d0
     - ``make signoff SIGNOFF_FLAGS=--release`` of 23ca9b5: release 2.1, SIGNOFF PASS at both grades; drop analysis and timing with the drop
     - +1.515 (130 MHz); +0.490 (150 MHz)
     - 0
     - +0.049 (shift, fast)
     - 0
     - 0
     - 2,300,400 (sign-off ``cell_area_um2``, 4 digits)
     - ``24_release_2_1.rst``
   * - 25
     - 89232d0
     - per-cycle trace of release 2.1 at both grades, its worst cycles' drop; scan shift by toggle share; scan_clk's feed
     - +0.490 (150 MHz, run 24's layout)
     - 0
     - +0.049 (shift, fast)
     - 0
     - 0
     - not measured
     - ``25_cycle_trace.rst``
   * - 26
     - 6fe7a2d
     - routed trial of release 2.2's gates and scan_clk feed; power at both grades
     - +0.476 (stage report, 150 MHz)
     - 0
     - +0.068 (shift, fast)
     - 0
     - 0
     - not measured
     - ``26_gating_trial.rst``
   * - 27
     - 6fe7a2d
     - ``make signoff SIGNOFF_FLAGS=--release`` of b524fd0: SIGNOFF FAIL at both grades on the power record alone; drop analysis, timing with the drop, per-cycle trace
     - +1.396 (130 MHz); +0.380 (150 MHz)
     - 0
     - +0.066 (shift, fast)
     - 0
     - 0
     - 2,292,400 (sign-off ``cell_area_um2``, 4 digits)
     - ``27_release_2_2.rst``
   * - 28
     - f38e6cd
     - grid trials (routed, drop of the average cycle); release run of 5c4c2ec stopped on sign-off's electrical check; ``make signoff SIGNOFF_FLAGS=--release`` of be29bc2: SIGNOFF PASS at 130 MHz; SIGNOFF PASS at 150 MHz; per-cycle trace of the layout of 2fb97ec
     - +1.306 (130 MHz); +0.407 (150 MHz)
     - 0
     - +0.085 (func, fast)
     - 0
     - 0
     - 2,292,800 (sign-off ``cell_area_um2``)
     - ``28_release_2_2.rst``
   * - 29
     - f38e6cd
     - the drop analysis, timing with the drop, traced worst cycles, shift toggle shares and supply current views of run 28's release layout (commit be29bc2), in run 28's build
     - +1.101 (130 MHz, every gate open's drop); +0.315 (150 MHz)
     - 0
     - +0.053 (shift, all toggling's drop, fast)
     - 0
     - 0
     - 2,292,800 (sign-off ``cell_area_um2``, run 28)
     - ``29_release_2_2_drop.rst``
   * - 30
     - f38e6cd
     - ``make signoff SIGNOFF_FLAGS=--release`` of f505f37 alone, the whole recipe: SIGNOFF PASS at 130 MHz; SIGNOFF PASS at 150 MHz; layout, figures, drop cases and current views equal to runs 28 and 29
     - +1.306 (130 MHz); +0.407 (150 MHz)
     - 0
     - +0.085 (func, fast)
     - 0
     - 0
     - 2,292,800 (sign-off ``cell_area_um2``)
     - ``30_release_2_2_whole.rst``
   * - 31
     - f38e6cd
     - ``make signoff SIGNOFF_FLAGS=--release`` of 63a88b0 on a replaced machine, with the lock check: SIGNOFF PASS at 130 MHz and at 150 MHz, 31 checks each; layout, figures and views equal to run 30; ``make drop-checks`` at both grades pass, the average cycle at half the rail step 24.46 mV (missed)
     - +1.306 (130 MHz); +0.407 (150 MHz)
     - 0
     - +0.085 (func, fast)
     - 0
     - 0
     - 2,292,800 (sign-off ``cell_area_um2``)
     - ``31_release_2_2_new_machine.rst``
   * - 32
     - f38e6cd
     - a TopMetal1 strap beside every rail end far from its net (commit 42f7fa8): layout, ``make signoff SIGNOFF_FLAGS=--release`` (SIGNOFF PASS at 150 MHz; at 130 MHz only the record of the setup slack fails), the traced worst cycles and the drop analysis's own checks at both grades; worst traced cycle 35.98 mV at 130 MHz (release 2.2: 51.01)
     - +0.881 (130 MHz); +0.359 (150 MHz)
     - 0
     - +0.086 (func, fast)
     - 0
     - 0
     - 2,292,964 (sign-off ``cell_area_um2``)
     - ``32_rail_end_straps.rst``
   * - 33
     - f38e6cd
     - ``signoff run --record`` of both configurations on run 32's layout: SIGNOFF PASS at 130 MHz and at 150 MHz, 30 checks each, the record written (not applicable); figures equal run 32's
     - +0.881 (130 MHz); +0.359 (150 MHz)
     - 0
     - +0.086 (func, fast)
     - 0
     - 0
     - 2,292,964 (sign-off ``cell_area_um2``)
     - ``33_record.rst``
   * - 34
     - f38e6cd
     - ``make signoff SIGNOFF_FLAGS=--release`` of a51b7b8, release 2.3: SIGNOFF PASS at 130 MHz and at 150 MHz, 31 checks each, record 17 of 17 at each grade; layout and sign-off figures equal to run 32
     - +0.881 (130 MHz); +0.359 (150 MHz)
     - 0
     - +0.086 (func, fast)
     - 0
     - 0
     - 2,292,964 (sign-off ``cell_area_um2``)
     - ``34_release_2_3.rst``
   * - 35
     - f38e6cd
     - ``make drop-decap-split`` (commit 33aeda7) at both grades on release 2.3's layout: lane 7's fall without decap (0.015 mV) comes from the lane's own decap cells, stays at 2.5 ps steps and over three windows; the check is kept, failing
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,292,964 (sign-off ``cell_area_um2``)
     - ``35_decap_probe.rst``
   * - 36
     - f38e6cd
     - ``make drop-cycles-arrival trace-runs drop-runs`` at both grades on release 2.3's layout: data pins at their data's arrival 26.90 mV (130 MHz); the testbench's other runs 34.3 to 37.3 mV in the functional runs, up to 52.95 mV in the register run and 54.29 mV in the reset runs, listed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,292,964 (sign-off ``cell_area_um2``)
     - ``36_other_runs.rst``
