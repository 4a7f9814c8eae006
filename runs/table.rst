Runs
====

One row per run that reached a stage worth recording. Slack figures are at
the slow corner with 5% OCV and 0.25 ns of setup uncertainty unless the
record says otherwise. Hold is the worst hold slack at the stage, which
before the clock tree uses ideal clocks. Area is the design area that the run reported: cells alone at synthesis, and
at the top after placement the macros and partitions as well. Rows of a
signed-off layout give the sign-off's figures, with hold as the worst of
every mode and corner and DRC as the markers of the router and of the PDK's
deck.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01_first_synthesis
     - d5245ef (phase units not yet committed)
     - demod_branch
     - synthesis (LAGS 13 and 26)
     - +0.06
     - 0
     - n/a
     - n/a
     - n/a
     - 345,727
   * - r01_first_synthesis
     - d5245ef
     - sicuani_demod
     - synthesis
     - +0.04
     - 0
     - n/a
     - n/a
     - n/a
     - 1,249,388
   * - r02_first_placement
     - f9166b8
     - demod_branch
     - global placement
     - +1.328
     - 0
     - +0.202
     - 0
     - n/a
     - 423,895
   * - r02_first_placement
     - f9166b8
     - sicuani_demod
     - global placement
     - +0.235
     - 0
     - -0.365
     - 29 edges
     - n/a
     - 4,459,041 (with macros and partitions)
   * - r03_branch_back_end
     - 2543692
     - demod_branch
     - GDS, sign-off failed (electrical, mutants)
     - +1.254
     - 0
     - +0.016
     - 0
     - 0
     - 416,470
   * - r04_branch_recorded_signoff
     - d8df158
     - demod_branch
     - GDS and views, sign-off open (mutants)
     - +1.125
     - 0
     - +0.029
     - 0
     - 0
     - 415,251
   * - r04_branch_recorded_signoff (second run)
     - bfb6a50
     - demod_branch
     - GDS and views, sign-off open (mutants)
     - +1.125
     - 0
     - +0.029
     - 0
     - 0
     - 415,251
   * - top_congestion
     - 2a28b87
     - sicuani_demod
     - global placement
     - +1.074
     - 0
     - -0.379
     - 0
     - n/a
     - 4,314,125 (with macros and partitions)
   * - top_clock_trunk
     - d57d378
     - sicuani_demod
     - clock tree
     - +0.955
     - 0
     - +0.100
     - n/a
     - n/a
     - 4,324,078 (with macros and partitions)
   * - top_routed
     - 4054d48
     - sicuani_demod
     - GDS, sign-off groups slack, clocks, electrical and layout passed
     - +0.623 (sign-off +1.172)
     - 0
     - +0.125 (sign-off +0.062)
     - 0
     - 0 (router; deck not run)
     - 4,337,080 (with macros and partitions)
   * - r05_final_checks
     - 540c6ce
     - sicuani_demod with partitions, flat
     - GDS, flat timing of the final netlists with extracted parasitics
     - +1.055
     - 0
     - +0.080 (shift, fast)
     - n/a
     - n/a
     - n/a
   * - r06_top_whole_signoff
     - 431e0fa
     - sicuani_demod
     - GDS, whole sign-off, 28 checks passed, crossings failed on a stale entry, levels open
     - +0.581
     - 0
     - +0.113
     - 0
     - 0
     - 433,890 cells (5,393,932 die)
   * - r07_partition_whole_signoff
     - fb5ece7
     - demod_branch
     - GDS and views, sign-off open (mutants, 24 of 30)
     - +1.125
     - 0
     - +0.029
     - 0
     - 0
     - 415,251
   * - r08_top_signoff_open
     - 0f39628
     - sicuani_demod
     - GDS, whole sign-off open (levels, from the partition's mutants)
     - +0.581
     - 0
     - +0.113
     - 0
     - 0
     - 433,890 cells (5,393,932 die)
   * - r09_lags_52
     - 9d6a339
     - demod_branch
     - synthesis (LAGS 13 before and after, identical netlists, and LAGS 52)
     - +0.23 (13), +0.11 (52)
     - 0
     - n/a
     - n/a
     - n/a
     - 345,091 (13), 436,849 (52)
   * - r10_own_check_faults
     - 526e9ad
     - both
     - each own check failing on its planted fault (layouts of r07 and r06)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r11_closing_signoff
     - ce2ed0d
     - demod_branch
     - make signoff from a clean checkout, whole sign-off open (mutants, 25 of 30)
     - +1.125
     - 0
     - +0.029
     - 0
     - 0
     - 415,251
   * - r11_closing_signoff
     - ce2ed0d
     - sicuani_demod
     - make signoff from a clean checkout, whole sign-off open (levels), own checks passed
     - +1.135
     - 0
     - +0.063
     - 0
     - 0
     - 432,154 cells (5,393,932 die)
   * - r12_release_1_0
     - b982c3f
     - both
     - release bars on the build of r11: partition FAIL (mutants), top FAIL (levels)
     - +1.125, +1.135
     - 0
     - +0.029, +0.063
     - 0
     - 0
     - as r11
   * - r13_spare_cells
     - 848e964 to 3b24771
     - demod_branch
     - GDS in eight spare-cell trials; the last, as built, at 57.95% utilization (flow figures)
     - +0.999
     - 0
     - +0.042
     - 0
     - n/a
     - 422,592
   * - r14_mutant_proofs
     - 592b521
     - demod_branch
     - proofs of the surviving mutants: 7, 20 and 26 proved, 3 and 24 not proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r15_top_extra_drc
     - b982c3f (layout of r11)
     - sicuani_demod
     - DRC with the PDK's extra rules, 862 rules, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - r16_closing_with_spares
     - 17786a5
     - both
     - make signoff from a clean checkout: partition open (mutants), top FAIL on two planted faults too weak for the new layout
     - +1.106, +0.941
     - 0
     - +0.041, +0.114
     - 0
     - 0
     - 422,592 and 445,796 cells
   * - r17_closing_signoff_1_1
     - 0c0877d
     - demod_branch
     - make signoff from a clean checkout, whole sign-off open (mutants, 25 of 30)
     - +1.106
     - 0
     - +0.041
     - 0
     - 0
     - 422,592
   * - r17_closing_signoff_1_1
     - 0c0877d
     - sicuani_demod
     - make signoff from a clean checkout, whole sign-off open (levels), own checks passed
     - +0.941
     - 0
     - +0.114
     - 0
     - 0
     - 445,796 cells (5,393,932 die)
   * - r18_eco_rehearsal
     - a6c092d
     - both
     - metal-only ECO variants with a spare inverter pair in one net; frozen, equiv, rtl, DRC, LVS and timing passed
     - +1.106, +0.941
     - 0
     - +0.041, +0.114
     - 0
     - 0
     - unchanged
   * - r19_release_1_1
     - a6c092d
     - both
     - release bars on the build of r17: partition FAIL (mutants), top FAIL (levels)
     - +1.106, +0.941
     - 0
     - +0.041, +0.114
     - 0
     - 0
     - as r17
   * - r20_power_analysis
     - 0c0877d (databases of r17)
     - both
     - power by unit, register group, clock gate, clock net and SRAM; four partition trees judged after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as r17
   * - r21_top_gating_trials
     - 7056106 with the trials' edits
     - sicuani_demod
     - synthesis with inferred clock gates, five trees behind them, routed trials at the sign-off's power, slack and clocks
     - +0.540
     - 0
     - +0.105
     - 0
     - n/a
     - n/a
   * - r22_partition_power_trials
     - 7056106 with the trials' edits
     - demod_branch
     - three builds to the final layout: load conditions (two sets) and high-effort synthesis, judged by the sign-off's power, placement and slack
     - +0.869 to +1.051
     - 0
     - +0.032 to +0.058
     - 0
     - n/a
     - 414,609 to 423,238
   * - r23_closing_signoff_1_2
     - 91f7964
     - demod_branch
     - make signoff from a clean checkout, whole sign-off open (mutants, 25 of 30, and the power goal, 26.86 mW)
     - +0.937
     - 0
     - +0.046
     - 0
     - 0
     - 414,609
   * - r23_closing_signoff_1_2
     - 91f7964
     - sicuani_demod
     - make signoff from a clean checkout, whole sign-off open (levels, and the block's power goal, 143.94 mW), own checks passed
     - +0.596
     - 0
     - +0.090
     - 0
     - 0
     - 440,948 cells (5,393,932 die)
   * - r24_release_1_2
     - 7aed97c
     - both
     - release bars on the build of r23: partition FAIL (mutants, power goal), top FAIL (levels, power goal)
     - +0.937, +0.596
     - 0
     - +0.046, +0.090
     - 0
     - 0
     - as r23
   * - r25_speed_grade_analysis
     - c3514f8
     - both
     - release 1.2's final layouts (r23, built again) timed at 130 MHz with release 1.2's budgets, the project's own timing: 171 failing endpoints, flat worst -0.439
     - -0.161, -0.513
     - -1.062, -4.533
     - +0.046, +0.090
     - 0
     - 0
     - as r23
   * - r26_speed_grade_trials
     - a2f6984
     - both
     - trial layouts at 130 MHz (b2, partition synthesized at 115 MHz), sign-off timing only
     - +0.306, +0.282
     - 0
     - +0.041, +0.099
     - 0
     - 0
     - 421,082 cells (partition)
   * - r27_closing_signoff_1_3
     - 054d8f4
     - demod_branch
     - make signoff from a clean checkout, both grades open (mutants, and at 115 MHz the power goal, 27.17 mW)
     - +1.253 (115), +0.250 (130)
     - 0
     - +0.059
     - 0
     - 0
     - 420,021
   * - r27_closing_signoff_1_3
     - 054d8f4
     - sicuani_demod
     - make signoff from a clean checkout, both grades open (levels; at 115 MHz the block's power goal, 144.89 mW; at 130 MHz power and IR, whose workload fails)
     - +0.899 (115), +0.346 (130)
     - 0
     - +0.105
     - 0
     - 0
     - 436,603 cells (5,393,932 die)
   * - r28_release_1_3
     - 8cd1a63
     - both
     - release bars on the build of r27, both grades: partition FAIL (mutants; at 115 MHz the power goal), top FAIL (levels; at 115 MHz the power goal; at 130 MHz power and IR)
     - +1.253, +0.899 (115); +0.250, +0.346 (130)
     - 0
     - +0.059, +0.105
     - 0
     - 0
     - as r27
   * - r29_fifo_occupancy_analysis
     - 8a42faa
     - sicuani_demod
     - RTL of release 1.3 on the locked workload with occupancy probes: at 7.692 ns carrier 1's FIFO fills to 512 words and drops 4 (read side 0.612 words a clk_fec cycle against 0.47 to 0.49 written a clk_core cycle); no drop down to 7.693 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - r30_fifo_read_eco
     - 11d2b35
     - sicuani_demod
     - metal-only ECO of release 1.3's top for the FIFO read change, four rounds: two SRAM outputs through spare buffers, the scan chain kept; trial sign-off at 130 MHz on round 3 passed 30 checks with power and IR measured
     - +0.346 (130)
     - 0
     - +0.105
     - 0
     - 0
     - 436,603 cells, no cell added
   * - r31_closing_signoff_1_4
     - edf2783
     - demod_branch
     - make signoff from a clean checkout, layout equal to r27's, both grades open (mutants, and at 115 MHz the power goal, 27.17 mW)
     - +1.253 (115), +0.250 (130)
     - 0
     - +0.059
     - 0
     - 0
     - 420,021
   * - r31_closing_signoff_1_4
     - edf2783
     - sicuani_demod
     - make signoff from a clean checkout, release 1.3's top with the FIFO read ECO, both grades open (levels; at 115 MHz the block's power goal, 144.93 mW); power and IR measured at 130 MHz
     - +0.899 (115), +0.346 (130)
     - 0
     - +0.105
     - 0
     - 0
     - 436,603 cells (5,393,932 die)
   * - r33_top_extra_drc_1_4
     - 11d2b35
     - sicuani_demod
     - DRC with the PDK's extra rules on the released top (the GDS of r31): 862 rules, 0 markers
     - 
     - 
     - 
     - 
     - 0
     - as r31
   * - r32_release_1_4
     - a2bceb7
     - both
     - release bars on the build of r31, both grades: partition FAIL (mutants; at 115 MHz the power goal), top FAIL (levels; at 115 MHz the block's power goal)
     - +1.253, +0.899 (115); +0.250, +0.346 (130)
     - 0
     - +0.059, +0.105
     - 0
     - 0
     - as r31
   * - r34_boundary_budget_analysis
     - 8f1c386
     - both
     - outside and inside time of every partition pin on the released layouts (r31) and on those of r23 and r27, both grades, modes and corners; budgets derived; budget and view checks shown failing on bad inputs
     - 
     - 
     - 
     - 
     - 
     - as r31
   * - r35_alignment_rejoin_cases
     - 3fce60e
     - sicuani_demod
     - four alignment unit cases and one top case of a branch rejoining before the combiner has read its earlier interval: all five differ from the reference model, kept as listed misses
     - 
     - 
     - 
     - 
     - 
     - 
   * - r36_closing_signoff_1_5
     - 8e6bbe9
     - demod_branch
     - make signoff from a clean checkout, layout equal to r31's, the budgets of release 1.5, both grades open (mutants, and at 115 MHz the power goal, 27.17 mW)
     - +0.539 (115), +0.136 (130)
     - 0
     - +0.019
     - 0
     - 0
     - 420,021
   * - r36_closing_signoff_1_5
     - 8e6bbe9
     - sicuani_demod
     - make signoff from a clean checkout, layout equal to r31's, both grades open (levels; at 115 MHz the block's power goal, 144.93 mW); budget and view checks pass
     - +0.899 (115), +0.346 (130)
     - 0
     - +0.105
     - 0
     - 0
     - 436,603 cells (5,393,932 die)
   * - r37_release_1_5
     - 8e6bbe9
     - both
     - release bars on the build of r36, both grades: partition FAIL (mutants; at 115 MHz the power goal), top FAIL (levels; at 115 MHz the block's power goal); hand-off with the view and budget checks passing; CI 15 of 15 in 16.8 minutes alone
     - +0.539, +0.899 (115); +0.136, +0.346 (130)
     - 0
     - +0.019, +0.105
     - 0
     - 0
     - as r31
   * - r38_alignment_intervals
     - 3c013b5 to 72c544d
     - sicuani_demod
     - earlier runs in the alignment control, the top laid out again on release 1.5's floorplan and pins in eight trials; the last passes the budget check at 130 MHz
     - +0.122 (130, trial before the last two)
     - 0
     - +0.116
     - 0
     - 0
     - 21,381 logic cells
   * - r39_closing_signoff_1_6
     - 72c544d
     - demod_branch
     - make signoff from a clean checkout, layout and views equal to release 1.5's, both grades open (mutants, and at 115 MHz the power goal, 27.17 mW)
     - +0.539 (115), +0.136 (130)
     - 0
     - +0.019
     - 0
     - 0
     - 420,021
   * - r39_closing_signoff_1_6
     - 72c544d
     - sicuani_demod
     - make signoff from a clean checkout, the top laid out again; both grades FAIL on faults, since the regional-gate share (84.75%) and flat timing at 130 MHz (-0.015 ns) miss; levels, and at 115 MHz the block's power goal (145.37 mW)
     - +0.737 (115), +0.070 (130); flat -0.015 (130)
     - 0
     - +0.116
     - 0
     - 0
     - 502,220 cells (5,393,932 die)
   * - r40_release_1_6
     - 635d4ea (bars, hand-off); 2012b26 (unit, CI)
     - both
     - release bars of all four configurations on r39's build: the partition FAIL on mutants (and its power goal at 115 MHz), the top FAIL on levels and faults (and the block's power goal at 115 MHz); make handoff passes; make unit passes with two listed misses; CI 16 steps in 15.0 minutes
     - as r39
     - 0
     - as r39
     - 0
     - 0
     - as r39
   * - r41_clock_trees_and_release_1_7_trials
     - 76b973f to f29e306
     - sicuani_demod
     - trees behind the gates on four netlists, every region inside 1.3 to 3.3 ns; five trials of release 1.7, the last with every own check passing
     - +0.158 (130, layout)
     - 0
     - +0.135
     - 0 (232 tracks on the registered push's netlist alone)
     - 0
     - 37.6% utilization
   * - r42_closing_signoff_1_7
     - f29e306 (closing); 50fe9b9 (partition again)
     - demod_branch
     - make signoff from a clean checkout, layout and views equal to release 1.6's; failed on mutants under stale pending rows, then OPEN at 115 MHz (power goal, 27.17 mW) and PASS at 130 MHz once the rows went
     - +0.539 (115), +0.136 (130)
     - 0
     - +0.019
     - 0
     - 0
     - 420,021
   * - r42_closing_signoff_1_7
     - f29e306
     - sicuani_demod
     - make signoff from a clean checkout, the top laid out again; every own check passes and faults pass; levels failed on the partition's first verdict, and at 115 MHz the block's power goal (145.61 mW)
     - +1.053 (115), +0.149 (130); flat +0.158 (130)
     - 0
     - +0.109
     - 0
     - 0
     - 499,770 cells (5,393,900 die)
   * - r43_release_1_7
     - 50fe9b9 (bars, hand-off, unit); 61b8e53 (CI, 16 steps in 10.6 minutes)
     - both
     - release bars of all four configurations on r42's build: SIGNOFF PASS for demod_branch_130 and sicuani_demod_130; at 115 MHz the partition FAIL on its power goal and the top on levels and the block's power goal
     - as r42
     - 0
     - as r42
     - 0
     - 0
     - as r42
   * - r44_alignment_rules_and_layout_trials
     - ef645a1 to 7d1d6ec
     - sicuani_demod
     - the alignment rules' cases before and after the mend; five layout trials of the mended top, the last at +0.165 ns setup with the global route's repair at 0.5 ns and the shift stage's pad trim
     - +0.165 (130, layout)
     - 0
     - +0.139
     - 0
     - 0
     - 41.5% utilization
   * - r45_closing_signoff_1_8
     - 2a0597b
     - demod_branch
     - make signoff from a clean checkout, the partition from unchanged sources; OPEN in both grades on mutants (25 of 30, tool row) and at 115 MHz on its power goal
     - +0.539 (115), +0.136 (130)
     - 0
     - +0.019
     - 0
     - 0
     - 420,021
   * - r45_closing_signoff_1_8
     - 2a0597b
     - sicuani_demod
     - make signoff from a clean checkout, the top laid out again; OPEN on levels and at 115 MHz on the block's power goal (146.26 mW); the scan and floorplan checks fail on chains of 1,022 and 1,023 flops
     - +0.792 (115), +0.154 (130); flat +0.049 (130)
     - 0
     - +0.122
     - 0
     - 0
     - 551,552 cells (5,393,932 die)
   * - r47_slot_rule_and_scan_stitch
     - d9d8645 to 348f199
     - sicuani_demod
     - the slot rule's and restarted frame's cases before and after the mend; a trial of the mended top to global route; release 1.8's top with the new scan stitch (chains of 839 flops at most); the partition's mutant check tried again (25 of 30)
     - +0.331 (130, global route)
     - 0
     - +0.102
     - 0
     - 
     - 42.2% utilization
   * - r48_first_closing_1_9
     - 348f199
     - demod_branch
     - make signoff from a clean checkout, the partition from unchanged sources; OPEN in both grades on mutants (25 of 30, tool row) and at 115 MHz on its power goal
     - +0.539 (115), +0.136 (130)
     - 0
     - +0.019
     - 0
     - 0
     - 420,021
   * - r48_first_closing_1_9
     - 348f199
     - sicuani_demod
     - layout and the 115 MHz sign-off (FAIL on mutants, 13 of 20 in control logic); stopped during the 130 MHz sign-off to lay the top out again with R10-1 and R10-2
     - +0.882 (115)
     - 0
     - +0.045
     - 0
     - 0
     - 84.3% utilization (sign-off)
   * - r49_closing_signoff_1_9
     - e225615
     - sicuani_demod
     - the top laid out again and signed off at both grades; FAIL on mutants (13 of 20 in control logic), open on levels and at 115 MHz the block's power goal; the budget check fails on one pin
     - +1.046 (115), +0.152 (130); flat +0.089 (130)
     - 0
     - +0.097
     - 0
     - 0
     - 84.4% utilization (sign-off)
   * - r50_rebuild_and_top_cases
     - d8cf41a (layout), f5619e5 (sign-off)
     - sicuani_demod
     - make rebuilt both levels on a new machine with r48's and r49's stage figures and spare places; whole sign-off with the project's top cases as extra bench runs: mutants 27 of 30 and 16 of 20; 130 MHz SIGNOFF PASS at both levels (partition mutants 27 of 30 on this machine); the budget check fails on one pin
     - +1.046 (115), +0.152 (130); flat +0.089 (130)
     - 0
     - +0.097
     - 0
     - 0
     - 84.4% utilization (sign-off)
   * - r51_closing_signoff_1_9
     - 5772a99
     - sicuani_demod
     - the top from its route stage with the scan inputs held 0.05 ns beyond the views' hold; whole sign-off OPEN at both grades (levels, after the partition's mutant tool row at 130 MHz: 25 of 30; the block's power goal at 115 MHz); every own check passes
     - +0.992 (115), +0.152 (130); flat +0.089 (130)
     - 0
     - +0.111
     - 0
     - 0
     - 84.4% utilization (sign-off)
   * - r52_closing_signoff_1_10
     - 0844776
     - sicuani_demod
     - the top from its RTL with the slot rule by sweeps and the read's move to the latest counted frame; whole sign-off OPEN at both grades (levels, after the partition's mutant tool row at both grades: 25 of 30; the block's power goal at 115 MHz); every own check passes
     - +1.107 (115), +0.197 (130); flat +0.181 (130)
     - 0
     - +0.120
     - 0
     - 0
     - 85.3% utilization (sign-off)
