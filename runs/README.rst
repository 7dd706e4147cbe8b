Runs
====

Each row is one run of the flow or the sign-off command that decided something. Slack is the worst at the slow corner (setup) and over both corners (hold), in ns. Overflow is the global router's, DRC the router's own markers, and area the cell area without fill in um2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis and placement
     - 05e534a
     - placement
     - +0.61 (ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - 2,116,142 (with macros)
     - 01_trial_synthesis.rst
   * - Peak-load workload, first run
     - 0a204d5
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 02_workload_overruns.rst
   * - First routed layout, flow timing
     - 7488c0c
     - routed
     - +0.246
     - 0
     - +0.037
     - 0
     - 0
     - 2,192,238 (with macros)
     - 03_first_routed_layout.rst
   * - First routed layout, sign-off timing
     - 7488c0c
     - sign-off timing subset
     - -0.290
     - -0.799
     - +0.098
     - \-
     - \-
     - \-
     - 03_first_routed_layout.rst
   * - Release layout, sign-off timing
     - 404481f
     - sign-off timing subset
     - -0.370
     - -3.254
     - \-
     - \-
     - 0
     - 2,193,663 (with macros)
     - 04_signoff_timing_closure.rst
   * - First whole sign-off run
     - 28fc43d
     - GDS, whole run
     - -0.370
     - -3.254
     - +0.090
     - 0
     - 760 deck markers
     - 1,194,654
     - 05_first_full_signoff.rst
   * - Final-stage ECO, sign-off subset
     - 05a4d04
     - GDS, subset
     - +0.381
     - 0
     - +0.106
     - 0
     - \-
     - \-
     - 04_signoff_timing_closure.rst
   * - Rows kept from the macros, sign-off subset with DRC
     - 42869fb
     - GDS, subset
     - +0.426
     - 0
     - +0.109
     - 0
     - 0
     - 1,201,270
     - 05_first_full_signoff.rst
   * - Shorter bench, mutants and coverage
     - b319af4
     - bench, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 06_bench_and_mutants.rst
   * - Register names kept through synthesis, rtl check
     - 3a7396a
     - sign-off subset
     - +0.443
     - 0
     - +0.102
     - \-
     - \-
     - \-
     - 07_register_names.rst
   * - Fitted wire estimates, sign-off subset
     - 800a000
     - GDS, subset
     - +1.131
     - 0
     - +0.071
     - \-
     - \-
     - \-
     - 08_wire_estimates.rst
   * - SRAM clock taps, sign-off subset
     - cb59f56
     - GDS, subset
     - +1.231
     - 0
     - +0.072
     - \-
     - \-
     - \-
     - 09_clock_tree.rst
   * - Leaf clusters of 100 um, sign-off subset
     - c7e06dc
     - GDS, subset
     - +0.697
     - 0
     - +0.076
     - \-
     - \-
     - \-
     - 09_clock_tree.rst
   * - Whole run from a clean checkout
     - b31bff6
     - GDS, whole run
     - +0.697
     - 0
     - +0.076
     - 2,200 tracks over the adjusted capacity, none over the real one
     - 0
     - 1,245,170
     - 10_whole_run_b31bff6.rst
   * - Surviving mutants, function sign-off
     - 94dd550
     - bench, coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11_mutant_survivors.rst
   * - Whole run after the survivor tests
     - 3dc636c
     - GDS, whole run
     - +0.697
     - 0
     - +0.076
     - 2,200 tracks over the adjusted capacity, none over the real one
     - 0
     - 1,245,170
     - 12_release_1_0.rst
   * - Release 1.0 whole run
     - 2f167c5
     - GDS, whole run, SIGNOFF OPEN
     - +0.697
     - 0
     - +0.076
     - 2,200 tracks over the adjusted capacity, none over the real one
     - 0
     - 1,245,170
     - 12_release_1_0.rst
   * - Release 1.0 release run
     - 2f167c5
     - release run, SIGNOFF FAIL on the listed row
     - +0.697
     - 0
     - +0.076
     - 2,200 tracks over the adjusted capacity, none over the real one
     - 0
     - 1,245,170
     - 12_release_1_0.rst
   * - Record interrupt ECO on the release 1.0 database, sign-off with --record (withdrawn)
     - 15fa0cf
     - metal-only ECO, 15 nets routed again, sign-off 29 passed
     - +0.697
     - 0
     - +0.076
     - \-
     - 0
     - 1,245,166
     - 13_release_1_1.rst
   * - Release 1.1 whole run
     - d319e16
     - GDS, whole run, SIGNOFF OPEN
     - +0.697
     - 0
     - +0.076
     - 2,200 tracks over the adjusted capacity, none over the real one
     - 0
     - 1,245,166
     - 13_release_1_1.rst
   * - Census rebuild of release 1.1
     - 09ad252
     - routed, flow timing
     - +0.689 (flow)
     - 0
     - +0.060 (flow)
     - 1,404 tracks over the adjusted capacity in 1,089 global-routing cells
     - 0
     - 1,245,166
     - 14_census_release_1_1.rst
   * - Placement trees, ties, spares, hold and power recovery on the release 1.1 netlist
     - b182df8
     - routed, sign-off timing and power subsets
     - +0.871 (flow +0.483)
     - 0
     - +0.029
     - \-
     - 0
     - 1,192,859
     - 15_release_1_2.rst
   * - Four gated units, synthesis at high effort
     - 0075243
     - routed, sign-off power subset, function sign-off
     - +0.554 (flow)
     - 0
     - +0.031 (flow)
     - \-
     - 0
     - 1,187,637
     - 15_release_1_2.rst
   * - Load conditions dropped behind the gates (taken back)
     - 8af5ee9
     - routed, function sign-off FAIL (mutants 25 of 30)
     - +0.567 (flow)
     - 0
     - +0.008 (flow)
     - 49 tracks over the adjusted capacity in 40 global-routing cells
     - 0
     - 1,170,865
     - 15_release_1_2.rst
   * - Release 1.2 first whole run (floorplan check failed: a diode in a macro halo)
     - 266208a
     - GDS, whole run, SIGNOFF OPEN
     - +0.925
     - 0
     - +0.027
     - 64 tracks over the adjusted capacity in 58 gcell edges, none over the real one
     - 0
     - 1,173,111
     - 15_release_1_2.rst
   * - Release 1.2 whole run
     - 84986fe
     - GDS, whole run, SIGNOFF OPEN
     - +0.925
     - 0
     - +0.027
     - 64 tracks over the adjusted capacity in 58 gcell edges, none over the real one
     - 0
     - 1,173,111
     - 15_release_1_2.rst
   * - DRC with the kit's extra rules, alone, on the release 1.2 GDS (0 markers counted)
     - 52a84d0
     - drc check alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16_release_1_3.rst
   * - Release 1.3 whole run, with the kit's extra rules and antenna deck
     - ca5d6da
     - GDS, whole run, SIGNOFF OPEN
     - +0.925
     - 0
     - +0.027
     - 64 tracks over the adjusted capacity in 58 gcell edges, none over the real one
     - 0
     - 1,173,111
     - 16_release_1_3.rst
   * - lapwing16, first layout (electrical: one scan enable leaf at 336 fF, before the final repair released it)
     - 608eba4
     - GDS, sign-off without decks
     - +1.081
     - 0
     - +0.053
     - 153 congested gcells in the router's report, along the FFT banks' pin edges
     - 0
     - 1,285,649
     - 17_release_1_4.rst
   * - Release 1.4 whole run, lapwing, with the scheduler change
     - 6c691ce
     - GDS, whole run, SIGNOFF FAIL (record only)
     - +0.682
     - 0
     - +0.052
     - 199 tracks over the adjusted capacity in 167 gcell edges, none over the real one
     - 0
     - 1,169,900
     - 17_release_1_4.rst
   * - Release 1.4 whole run, lapwing16
     - 3d2b997
     - GDS, whole run, SIGNOFF FAIL (record only)
     - +0.975
     - 0
     - +0.057
     - 233 tracks over the adjusted capacity in 220 gcell edges, none over the real one
     - 0
     - 1,284,007
     - 17_release_1_4.rst
   * - Release 1.4 whole run, lapwing, with the renewed record
     - 444acca
     - GDS, whole run, SIGNOFF OPEN
     - +0.682
     - 0
     - +0.052
     - 199 tracks over the adjusted capacity in 167 gcell edges, none over the real one
     - 0
     - 1,169,900
     - 17_release_1_4.rst
   * - Release 1.4 whole run, lapwing16, with the renewed record
     - 444acca
     - GDS, whole run, SIGNOFF OPEN
     - +0.975
     - 0
     - +0.057
     - 233 tracks over the adjusted capacity in 220 gcell edges, none over the real one
     - 0
     - 1,284,007
     - 17_release_1_4.rst
   * - lapwing16 function sign-off with the contexts run
     - 174c999
     - bench, coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18_lapwing16_context_survivors.rst
   * - Whole run after release 1.4, lapwing
     - 6031b50
     - GDS, whole run, SIGNOFF OPEN
     - +0.682
     - 0
     - +0.052
     - as release 1.4 (same final DEF)
     - 0
     - 1,169,900
     - 19_after_release_1_4.rst
   * - Whole run after release 1.4, lapwing16
     - 174c999
     - GDS, whole run, SIGNOFF OPEN
     - +0.975
     - 0
     - +0.057
     - as release 1.4 (same final DEF)
     - 0
     - 1,284,007
     - 19_after_release_1_4.rst
   * - lapwing16 closed at 7.5 ns, recording runs of both grades
     - 41808ea
     - GDS, every check but DRC, LVS, antenna, coverage, mutants and gate-level simulation
     - +0.420 at 7.5 ns, +1.394 at 8.474 ns
     - 0
     - +0.055
     - 203 tracks over the adjusted capacity in 157 gcell edges, none over the real one
     - 0
     - 1,291,160
     - 20_release_1_5.rst
   * - Release 1.5 whole runs, first attempt, all three configurations side by side
     - 89c3c5e
     - ended by the kernel in DRC (out of memory), all finished checks passed
     - \-
     - \-
     - \-
     - as the recording runs (same final DEF); lapwing as release 1.4
     - 0
     - \-
     - 20_release_1_5.rst
   * - Release 1.5 whole run, lapwing16_133
     - 89c3c5e
     - GDS, whole run, not ended at this record
     - +0.420
     - 0
     - +0.055
     - as the recording runs (same final DEF)
     - 0
     - 1,291,160
     - 20_release_1_5.rst
   * - Release 1.5 whole runs, second attempt, lapwing and lapwing16
     - 89c3c5e
     - ended by the kernel in DRC (out of memory), all finished checks passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20_release_1_5.rst
   * - Release 1.6, detection mend, lapwing whole run
     - 81f0ccc
     - SIGNOFF OPEN (top_layer listed), DRC and LVS clean
     - +0.865
     - 0
     - +0.032
     - \-
     - 0
     - 1,173,322
     - 21_release_1_6.rst
   * - Release 1.6, lapwing16_133 whole run (7.5 ns)
     - 81f0ccc
     - SIGNOFF OPEN (top_layer listed), DRC and LVS clean
     - +0.405
     - 0
     - +0.050
     - \-
     - 0
     - 1,287,709
     - 21_release_1_6.rst
   * - Release 1.6, lapwing16 whole run (8.474 ns)
     - 81f0ccc
     - 26 checks passed, DRC not ended at this record
     - +1.379
     - 0
     - +0.050
     - \-
     - \-
     - 1,287,709
     - 21_release_1_6.rst
   * - Release 1.7, lapwing16 whole run (8.474 ns), alone
     - 81f0ccc
     - SIGNOFF OPEN (top_layer listed), DRC and LVS clean
     - +1.379
     - 0
     - +0.050
     - \-
     - 0
     - 1,287,709
     - 22_release_1_7.rst
   * - Release 1.7, function runs of lapwing16 and lapwing16_133 with the detection-mark segments
     - 2d33247
     - bench, coverage and mutants pass; control mutants 19 of 20 (110 caught)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22_release_1_7.rst
   * - Release 1.8, lapwing16 flow at 7.5 ns with the context-table change, macro lead 0.5 ns
     - 3c5d618
     - final (flow timing)
     - +0.299
     - 0
     - +0.035
     - \-
     - \-
     - 2,291,945 (with macros)
     - 23_release_1_8.rst
   * - Release 1.8, lapwing16 flow at 7.5 ns, macro lead 0.65 ns
     - 6625d64
     - final (flow timing)
     - +0.527
     - 0
     - +0.038
     - \-
     - 0
     - 2,281,481 (with macros)
     - 23_release_1_8.rst
   * - Release 1.8, lapwing whole run
     - ec0d53e
     - SIGNOFF FAIL (record: excepted endpoints; top_layer listed), DRC and LVS clean
     - +0.884
     - 0
     - +0.050
     - \-
     - 0
     - 1,177,689
     - 23_release_1_8.rst
   * - Release 1.8, lapwing16_133 whole run (7.5 ns)
     - ec0d53e
     - SIGNOFF FAIL (record: setup slack, excepted endpoints, wire length; top_layer listed), DRC and LVS clean
     - +0.583
     - 0
     - +0.061
     - \-
     - 0
     - 1,282,472
     - 23_release_1_8.rst
   * - Release 1.8, lapwing16 whole run (8.474 ns), record read the renewed file
     - ec0d53e
     - SIGNOFF OPEN (top_layer listed), DRC and LVS clean
     - +1.557
     - 0
     - +0.061
     - \-
     - 0
     - 1,282,472
     - 23_release_1_8.rst
   * - Release 1.8, recording runs of all three configurations on the whole runs' builds
     - ec0d53e
     - renewed runs/signoff.csv (33ed86e, b8c48c0)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23_release_1_8.rst
   * - Release 1.9, bench of the sync-word cases on the RTL of release 1.8, all three configurations
     - a37b361 with fine_sync of d514842
     - bench: 15 of 16, 16 of 17, 16 of 17 (record_race)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24_release_1_9.rst
   * - Release 1.9, lapwing flow
     - 0134d44
     - final (flow timing)
     - +0.589
     - 0
     - +0.021
     - \-
     - \-
     - \-
     - 24_release_1_9.rst
   * - Release 1.9, lapwing16 flow at 7.5 ns
     - 0134d44
     - final (flow timing)
     - +0.549
     - 0
     - +0.014
     - \-
     - \-
     - \-
     - 24_release_1_9.rst
   * - Release 1.9, lapwing recording run (no DRC, LVS, antenna, coverage, mutants, gate-level simulation)
     - a37b361
     - SIGNOFF PARTIAL (top_layer listed), bench 16 of 16; renewed runs/signoff.csv (2eecd7d)
     - +0.901
     - 0
     - +0.041
     - \-
     - \-
     - 1,175,432
     - 24_release_1_9.rst
   * - Release 1.9, lapwing16 recording run (8.474 ns)
     - a37b361
     - SIGNOFF PARTIAL (top_layer listed), bench 17 of 17; renewed runs/signoff.csv (2eecd7d)
     - +1.530
     - 0
     - +0.037
     - \-
     - \-
     - 1,288,088
     - 24_release_1_9.rst
   * - Release 1.9, lapwing16_133 recording run (7.5 ns)
     - a37b361
     - SIGNOFF PARTIAL (top_layer listed), bench 17 of 17; renewed runs/signoff.csv (2eecd7d)
     - +0.556
     - 0
     - +0.037
     - \-
     - \-
     - 1,288,088
     - 24_release_1_9.rst
