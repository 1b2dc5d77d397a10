Runs
====

One row for each run that reached a stage worth recording. Slack is the
worst at SS for setup and at FF for hold, in ps, from the flow's own
report at that stage (ideal clocks before the clock tree), or from the
sign-off's report for a sign-off run. Cells exclude taps and fill. A record of each run that decided something is in this
folder under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um²)
   * - r01_first_synthesis
     - bebe9ac
     - rpe_part, TAPS = 2
     - synthesis
     - -89
     -
     -
     -
     -
     - 13,806
     - 7,386 (cells and SRAMs)
   * - r01_first_synthesis
     - 30c8f18
     - rpe_top, partitions as boxes
     - synthesis
     - -62
     -
     -
     -
     -
     - 14,556
     -
   * - r01_first_synthesis
     - dfea9c6
     - rpe_part, TAPS = 3
     - synthesis
     - -73
     -
     -
     -
     -
     - 16,082
     - 7,617 (cells and SRAMs)
   * - r02_part_placement
     - eef656a
     - rpe_part
     - detailed placement
     - +15.1
     - 0
     - -12.0
     -
     -
     - 15,771
     - 82.08 x 198.72 die
   * - r03_top_placement
     - 3afebfd
     - rpe_top, stand-in partition views
     - detailed placement
     - +101.8 (estimate)
     - 0
     - -67.4
     -
     -
     - 15,494
     - 186.19 x 406.08 die
   * - r04_part_signoff
     - 13a8f46
     - rpe_part
     - sign-off, SIGNOFF PASS
     - +37.2
     - 0
     - +11.2
     - 0
     - 0
     - 17,565
     - 82.08 x 198.72 die
   * - r05_top_signoff
     - 4afc9e3
     - rpe_top
     - sign-off, FAIL on IR drop
     - +43.2
     - 0
     - +8.0
     - 0
     - 0
     - 22,166
     - 190.51 x 414.72 die
   * - r07_top_signoff_pass
     - 6c39d2b
     - rpe_top
     - sign-off, SIGNOFF PASS
     - +4.3
     - 0
     - +6.8
     - 0
     - 0
     - 22,006
     - 190.51 x 414.72 die
   * - r08_hold_and_clock
     - 1ccd27a
     - rpe_part
     - final stage of the flow
     - +21.5
     - 0
     - +10.5
     - 0
     - 0
     - 16,837
     - 82.08 x 198.72 die
   * - r08_hold_and_clock
     - 1ccd27a
     - rpe_top
     - final stage of the flow
     - +57.0
     - 0
     - +9.6
     - 0
     - 0
     - 19,228
     - 190.51 x 414.72 die
   * - r10_final_signoff
     - 09486e3
     - rpe_part
     - sign-off, SIGNOFF PASS
     - +29.4
     - 0
     - +12.4
     - 0
     - 0
     - 17,087
     - 82.08 x 198.72 die
   * - r10_final_signoff
     - 09486e3
     - rpe_top
     - sign-off, FAIL on ``port_buffers`` (``out_ready``)
     - +56.9
     - 0
     - +9.3
     - 0
     - 0
     - 19,239 (flow)
     - 190.51 x 414.72 die
   * - r10_final_signoff
     - 50d53ba
     - rpe_top
     - sign-off, SIGNOFF PASS
     - +41.1
     - 0
     - +9.8
     - 0
     - 0
     - 19,264
     - 190.51 x 414.72 die
   * - r11_clean_signoff
     - d450408
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS
     - +29.4
     - 0
     - +12.4
     - 0
     - 0
     - 17,087
     - 82.08 x 198.72 die
   * - r11_clean_signoff
     - d450408
     - rpe_top
     - sign-off from a clean checkout, SIGNOFF PASS
     - +41.1
     - 0
     - +9.8
     - 0
     - 0
     - 19,264
     - 190.51 x 414.72 die
   * - r12_release_1_1_layout
     - d051d91 and the crosstalk repair off (scratch build)
     - rpe_top
     - global route
     - +57.7
     - 0
     - +10.7
     - 0
     - -
     - 16,219 (flow)
     - 190.51 x 414.72 die
   * - r12_release_1_1_layout
     - d051d91 and SRAM_CLOCK_LIFT = 2 (scratch build)
     - rpe_part
     - final stage (flow)
     - +30.9
     - 0
     - +12.9
     - 0
     - 0
     - 16,767 (flow)
     - 82.08 x 198.72 die
   * - r12_release_1_1_layout
     - 0b3b0b3
     - rpe_top
     - sign-off, SIGNOFF FAIL (equiv, rtl)
     - +29.6
     - 0
     - +8.5
     - 0
     - 0
     - 16,544
     - 190.51 x 414.72 die
   * - r12_release_1_1_layout
     - 5a6c87e
     - rpe_part
     - sign-off, SIGNOFF PASS
     - +34.7
     - 0
     - +11.0
     - 0
     - 0
     - 17,097
     - 82.08 x 198.72 die
   * - r12_release_1_1_layout
     - 5a6c87e
     - rpe_top
     - sign-off, SIGNOFF PASS
     - +67.5
     - 0
     - +10.5
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r13_release_1_1_clean
     - 0de9615
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS
     - +34.7
     - 0
     - +11.0
     - 0
     - 0
     - 17,097
     - 82.08 x 198.72 die
   * - r13_release_1_1_clean
     - 0de9615
     - rpe_top
     - sign-off from a clean checkout, SIGNOFF PASS
     - +67.5
     - 0
     - +10.5
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r13_release_1_1_clean
     - 0de9615
     - rpe_part
     - sign-off with --release, SIGNOFF PASS
     - +34.7
     - 0
     - +11.0
     - 0
     - 0
     - 17,097
     - 82.08 x 198.72 die
   * - r13_release_1_1_clean
     - 0de9615
     - rpe_top
     - sign-off with --release, SIGNOFF PASS
     - +67.5
     - 0
     - +10.5
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r14_release_1_2_eco
     - d8d9c08
     - rpe_top, release 1.2 ECO
     - metal-only ECO on release 1.1's routed top, sign-off, SIGNOFF PASS
     - +67.6
     - 0
     - +10.5
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r15_release_1_2_clean
     - a484d6d
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS
     - +34.7
     - 0
     - +11.0
     - 0
     - 0
     - 17,097
     - 82.08 x 198.72 die
   * - r15_release_1_2_clean
     - a484d6d
     - rpe_top, release 1.2 ECO
     - sign-off from a clean checkout, SIGNOFF PASS
     - +67.6
     - 0
     - +10.5
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r15_release_1_2_clean
     - a484d6d
     - rpe_part
     - sign-off with --release, SIGNOFF PASS
     - +34.7
     - 0
     - +11.0
     - 0
     - 0
     - 17,097
     - 82.08 x 198.72 die
   * - r15_release_1_2_clean
     - a484d6d
     - rpe_top, release 1.2 ECO
     - sign-off with --release, SIGNOFF PASS
     - +67.6
     - 0
     - +10.5
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r16_crosstalk_release_1_2
     - 6bd0f09
     - both, release 1.2's layouts
     - crosstalk check, CROSSTALK FAIL
     - -177.4 (flat, with crosstalk)
     -
     - -24.8 (top, with crosstalk)
     - 0
     - 0
     - 16,533
     - 190.51 x 414.72 die
   * - r17_release_1_3_layout
     - aaa080f
     - rpe_part
     - layout and sign-off in the working build, SIGNOFF PASS
     - +89.9
     - 0
     - +7.8
     - 0
     - 0
     - 17,102
     - 82.08 x 198.72 die
   * - r17_release_1_3_layout
     - aaa080f
     - rpe_top
     - layout and sign-off in the working build, only ``record`` failed
     - +79.1
     - 0
     - +11.5
     - 5
     - 0
     - 17,047
     - 190.51 x 414.72 die
   * - r18_release_1_3_clean
     - 7d82e71
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS
     - +89.9
     - 0
     - +7.8
     - 0
     - 0
     - 17,102
     - 82.08 x 198.72 die
   * - r18_release_1_3_clean
     - 7d82e71
     - rpe_top
     - sign-off from a clean checkout, SIGNOFF PASS
     - +79.1
     - 0
     - +11.5
     - 5
     - 0
     - 17,047
     - 190.51 x 414.72 die
   * - r18_release_1_3_clean
     - 7d82e71
     - rpe_part
     - sign-off with --release, SIGNOFF PASS
     - +89.9
     - 0
     - +7.8
     - 0
     - 0
     - 17,102
     - 82.08 x 198.72 die
   * - r18_release_1_3_clean
     - 7d82e71
     - rpe_top
     - sign-off with --release, SIGNOFF PASS
     - +79.1
     - 0
     - +11.5
     - 5
     - 0
     - 17,047
     - 190.51 x 414.72 die
   * - r20_release_1_4_eco
     - 6397811
     - rpe_part
     - working sign-off, SIGNOFF PASS
     - +89.9
     - 0
     - +7.8
     - 0
     - 0
     - 17,102
     - 82.08 x 198.72 die
   * - r20_release_1_4_eco
     - 6397811
     - rpe_top
     - ECO on release 1.3, working sign-off, SIGNOFF PASS
     - +78.8
     - 0
     - +11.5
     - 5
     - 0
     - 17,047
     - 190.51 x 414.72 die
   * - r21_release_1_4_clean
     - d6854e5
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS; with --release, SIGNOFF PASS
     - +89.9
     - 0
     - +7.8
     - 0
     - 0
     - 17,102
     - 82.08 x 198.72 die
   * - r21_release_1_4_clean
     - d6854e5
     - rpe_top
     - sign-off from a clean checkout, SIGNOFF PASS; --release not run
     - +78.8
     - 0
     - +11.5
     - 5
     - 0
     - 17,047
     - 190.51 x 414.72 die
   * - r22_release_1_4_release
     - 343e5ef
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS; with --release, SIGNOFF PASS
     - +89.9
     - 0
     - +7.8
     - 0
     - 0
     - 17,102
     - 82.08 x 198.72 die
   * - r22_release_1_4_release
     - 343e5ef
     - rpe_top
     - sign-off from a clean checkout, SIGNOFF PASS; with --release, SIGNOFF PASS
     - +78.8
     - 0
     - +11.5
     - 5
     - 0
     - 17,047
     - 190.51 x 414.72 die
   * - r23_release_2_0_fold
     - c44e93b
     - rpe_top
     - final, laid out from the folded sources (flow's report); faults 13 of 13
     - +22.9
     - 0
     - +9.5
     - 13
     - 0
     - 17,139
     - 190.51 x 414.72 die
   * - r24_release_2_0_flat_extraction
     - 4b921f6
     - engine flat, release 1.4's layouts
     - flat extraction, flat timing and crosstalk on it, FLAT_TIMING PASS and CROSSTALK PASS
     - +75.3 (flat timing, flat SPEF)
     - 0
     - +7.9
     -
     -
     - 252,772 components
     - 190.51 x 414.72 die
   * - r25_release_2_0_margins
     - 7199ae1
     - rpe_top
     - final, seven layouts judged by the crosstalk check; the last kept
     - +48.2 (routed repair's own reading)
     - 0
     - +9.7
     -
     - 0
     - 17,207
     - 190.51 x 414.72 die
   * - r26_release_2_0_signoff
     - d1f699e
     - rpe_part
     - sign-off, SIGNOFF PASS
     - +91.4
     - 0
     - +8.2
     -
     - 0
     -
     - 82.08 x 198.72 die
   * - r26_release_2_0_signoff
     - d1f699e
     - rpe_top
     - sign-off, SIGNOFF PASS; own checks pass
     - +90.3
     - 0
     - +12.5
     -
     - 0
     - 17,207
     - 190.51 x 414.72 die
   * - r27_release_2_0_clean
     - b83b7bb
     - rpe_part
     - sign-off from a clean checkout, SIGNOFF PASS; release bars pass
     - +91.4
     - 0
     - +8.2
     -
     - 0
     -
     - 82.08 x 198.72 die
   * - r27_release_2_0_clean
     - b83b7bb
     - rpe_top
     - sign-off from a clean checkout, SIGNOFF PASS; own checks and release bars pass
     - +90.3
     - 0
     - +12.5
     -
     - 0
     - 17,207
     - 190.51 x 414.72 die
   * - r28_release_2_1_extraction_place
     - 4d557d5
     - rpe_part alone in nine orientations and places, release 2.0's layouts
     - track check PASS, and FN reads +437.3 fF and S +645.6 fF over N
     -
     -
     -
     -
     -
     - 18,464 nets
     - 82.08 x 198.72 die
   * - r29_release_2_1_causes
     - 540ae52
     - engine flat and both levels, release 2.0's layouts at 769.2 ps, copies of the parasitics and netlists
     - crosstalk sessions only, no layout; the terms read no coupling, and a trunk repeater emulated gives -31.5 flat
     - -65.7 (flat, with the crosstalk terms)
     -
     - +4.2 (with the terms)
     -
     -
     -
     - 190.51 x 414.72 die
   * - r30_release_2_1_grade_before
     - e9dd500
     - rpe_part, release 2.0's layout at 769.2 ps
     - crosstalk check, CROSSTALK FAIL
     - -2.7 (with the crosstalk terms; +18.9 plain)
     -
     - +7.2 (with the terms)
     -
     -
     -
     - 82.08 x 198.72 die
   * - r30_release_2_1_grade_before
     - e9dd500
     - rpe_top, release 2.0's layout at 769.2 ps
     - crosstalk check, CROSSTALK FAIL
     - -46.7 (with the crosstalk terms; +17.3 plain)
     -
     - +4.5 (with the terms)
     -
     -
     - 17,207
     - 190.51 x 414.72 die
   * - r30_release_2_1_grade_before
     - e9dd500
     - engine flat, release 2.0's layouts at 769.2 ps
     - FLAT_TIMING PASS, CROSSTALK FAIL, idle power 1.16% of full load
     - -65.7 (with the crosstalk terms; +17.5 flat timing)
     -
     - +5.2 (with the terms; +8.2 flat timing)
     -
     -
     -
     - 190.51 x 414.72 die
   * - r30_release_2_1_grade_before
     - e9dd500
     - engine flat, release 2.0's layouts at 841.7 ps
     - FLAT_TIMING PASS, CROSSTALK PASS, idle power 1.21%; run record r26's figures again
     - +28.4 (with the crosstalk terms; +90.0 flat timing)
     -
     - +5.2 (with the terms; +8.2 flat timing)
     -
     -
     -
     - 190.51 x 414.72 die
   * - r31_release_2_1_layout
     - 7d612b8
     - rpe_part laid out at 769.2 ps
     - sign-off extraction, CROSSTALK PASS at 769.2 ps
     - +79.2 (sign-off at 769.2 ps; +69.4 with the crosstalk terms)
     - 0
     - +9.0
     -
     - 0
     - 18,081
     - 82.08 x 198.72 die
   * - r31_release_2_1_layout
     - adbcea6
     - rpe_top laid out at 769.2 ps, row 15
     - sign-off extraction, CROSSTALK FAIL at 769.2 ps (setup with the terms only)
     - +26.9 (sign-off at 769.2 ps; -5.5 with the crosstalk terms)
     - 0
     - +11.4
     -
     - 0
     - 17,132
     - 190.51 x 414.72 die
   * - r31_release_2_1_layout
     - 890aacd
     - rpe_top laid out at 769.2 ps with the hold buffer trim, row 17
     - sign-off extraction, crosstalk at 769.2 ps, top, func
     - +44.3 (sign-off at 769.2 ps; +8.0 with the crosstalk terms)
     - 0
     - +7.2
     -
     - 0
     - 17,046
     - 190.51 x 414.72 die
   * - r32_release_2_1_clean
     - 3ecb3fb
     - rpe_part from a clean checkout, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir)
     - +108.2 at 841.7 ps, +79.2 at 769.2 ps
     - 0
     - +9.0
     -
     - 0
     - 18,081
     - 82.08 x 198.72 die
   * - r32_release_2_1_clean
     - 3ecb3fb
     - rpe_top from a clean checkout, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir, levels); every own check passes at both grades
     - +116.8 at 841.7 ps, +44.3 at 769.2 ps (+84.2 and +8.0 with the crosstalk terms)
     - 0
     - +7.2
     -
     - 0
     - 17,046
     - 190.51 x 414.72 die
   * - r33_release_2_2
     - 94ef4a2
     - rpe_part, release 2.1's layout byte for byte, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir)
     - +108.2 at 841.7 ps, +79.2 at 769.2 ps
     - 0
     - +9.0
     -
     - 0
     - 18,162
     - 82.08 x 198.72 die
   * - r33_release_2_2
     - 94ef4a2
     - rpe_top laid out again from the mended RTL, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir, levels); the crosstalk check fails on hold with its terms in shift mode at FF (-0.7 ps)
     - +120.1 at 841.7 ps, +47.6 at 769.2 ps (+78.9 and +3.1 with the crosstalk terms)
     - 0
     - +10.3
     -
     - 0
     - 16,884
     - 190.51 x 414.72 die
   * - r34_release_2_2_control
     - fdcd00c
     - rpe_part, release 2.1's layout as it stands, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir)
     - +108.2 at 841.7 ps, +79.2 at 769.2 ps
     - 0
     - +9.0
     -
     - 0
     - 18,162
     - 82.08 x 198.72 die
   * - r34_release_2_2_control
     - fdcd00c
     - rpe_top with the output stage's control gates beside their registers, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir, levels); the crosstalk check fails on hold with its terms at the flat and stitched levels (-4.1 ps, out_ready into u_output.out_data[67])
     - +121.1 at 841.7 ps, +48.6 at 769.2 ps (+79.7 and +4.0 with the crosstalk terms)
     - 0
     - +10.3
     -
     - 0
     - 16,884
     - 190.51 x 414.72 die
   * - r35_release_2_2_transfer
     - 1810de8
     - rpe_top laid out again from the mended RTL, route stage
     - flow report on estimated wires
     - -44.8
     - -2374.8
     - -7.2
     - 3 at global route
     - 0
     - 16,946
     - 190.51 x 414.72 die
   * - r35_release_2_2_transfer
     - 1810de8
     - rpe_top, final stage after the routed repair
     - flow report on the extracted wires, 769.2 ps
     - +12.7
     - 0
     - +5.6
     -
     - 0
     - 17,219
     - 190.51 x 414.72 die
   * - r35_release_2_2_transfer
     - 44f501f
     - rpe_part, release 2.1's layout as it stands, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir)
     - +108.2 at 841.7 ps, +79.2 at 769.2 ps
     - 0
     - +9.0
     -
     - 0
     - 18,162
     - 82.08 x 198.72 die
   * - r35_release_2_2_transfer
     - 44f501f
     - rpe_top laid out again from the mended RTL, both grades
     - sign-off: SIGNOFF PASS at 841.7 ps with --release, SIGNOFF OPEN at 769.2 ps (power, ir, levels); every own check passes, the crosstalk check among them
     - +119.1 at 841.7 ps, +46.6 at 769.2 ps (+80.3 and +2.6 with the crosstalk terms)
     - 0
     - +6.2
     -
     - 0
     - 17,248
     - 190.51 x 414.72 die
