Release 1.0: whole run, release run and hand-off
================================================

The whole run was made three times, each from a fresh clone with an empty build folder and ``make signoff``, with sign-off command 1.6d.

.. list-table::
   :header-rows: 1

   * - Commit
     - Verdict
     - What failed or stayed open
   * - b31bff6
     - SIGNOFF FAIL, 27 passed
     - record (figures of an older layout, bench figures never recorded); routing top_layer open
   * - 3dc636c
     - SIGNOFF FAIL, 27 passed
     - record (timed_endpoints, exceptions, excepted_endpoints, max_delays_ns and packets_short_of_contexts never recorded); routing top_layer open
   * - 2f167c5
     - SIGNOFF OPEN, 28 passed
     - routing top_layer open, listed as a fault of the command

After each of the first two runs the missing figures were written with signoff run --only ... --record on that run's build and committed. The layout, the netlists and every figure are the same in all three runs, because the flow runs on a fixed thread count and repeats exactly. The third run is the release's whole run::

   OPEN  routing      5 of 6 items passed, 2491 s
         fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, ...
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN lapwing (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed on its final netlist and DEF: scan shift through the four chains (15,330 shift cycles at 20 MHz, 0 mismatches), the march BIST with a stuck cell in each of the nine macros, the four-state reset on the RTL and on the final netlist, the floorplan check (51 of 51) and the target check (5 of 5).

Release run
-----------

``signoff run signoff/lapwing.toml --release`` was run on commit 2f167c5, on a build copied from the whole run of commit 3dc636c (the same layout inputs, so no layout step was redone) with the GDS made again. Its release bars allow nothing open, so the listed routing item fails it::

   FAIL  routing      5 of 6 items passed, 2640 s
         fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, ...
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL lapwing (not signed off): 28 passed; failed: routing

With the top-layer row open no release run of this chip can pass. The row stays as the command reports it, and nothing in the design or the configuration works round it.

Hand-off
--------

``make handoff`` on the checkout of the whole run, after it was brought to commit 904b18c (the commits after 2f167c5 change only the checklist script, its tests, documents and run records, which no sign-off check reads), built every view in 23 s: the GDS of the sign-off run (151 MB), the LEF, Liberty at the three corners, both netlists, SPEF at three corners, SDC for func and shift, the pinout (64 pads in the floorplan's order), the IR report and the checklist. The checklist found every input file of the run unchanged in that checkout and named commit 904b18c. The excerpts below come from a first build at commit 37214fc, whose checklist listed the sign-off row by the whole-run row that has since been dropped; the build at 904b18c gave the same 51 pass, 2 listed and 0 miss, with the sign-off row listed by the top-layer row.

IR report, excerpt::

   Sign-off run: build/signoff (verdict OPEN), commit 37214fc
   Power: 55.84 mW, the total of the test=workload bench run (5 ms of chip time at peak load), mode func, corner typ_1p20V_25C
   Limit: 2.0% of the supply at 1.25 times peak-load power. Static drop is linear in the current, so the limit at the measured power is 2.0% / 1.25 = 1.6%.

   Rail   Worst mV     Mean mV  Worst %  Limit %  x1.25 %  Limit %  Result Worst node
   VDD       3.872       3.070    0.323      1.6    0.403      2.0  pass   _050680_ at (1046.4, 1746.78) um
   VSS       3.315       2.518    0.276      1.6    0.345      2.0  pass   clkbuf_6_10_0__000479_ at (1428.24, 729.15) um


Checklist, excerpt (53 rows: 51 pass, 2 listed, 0 miss; the rows for the sign-off checks that no target reads, all pass or n/a, are left out here)::

   target,result
   Core clock,pass
   Hold,pass
   Sample and ring clocks,pass
   Asynchronous clocks,pass
   Modes,pass
   Sample bus budget,pass
   Ring and interrupt budgets,pass
   Port register skew,pass
   Slew, capacitance, fanout,pass
   Outline,pass
   Pads,pass
   Core supply pads,pass
   Static IR drop,pass
   Power grid,pass
   Antenna,pass
   Density fill,pass
   Decap and filler,pass
   Spare cells,pass
   Final GDS DRC,pass
   Final GDS LVS,pass
   Signal routing layers,listed
   Placement and routing,pass
   FFT, 1,024 points,pass
   Contexts,pass
   Packets in flight,pass
   Sample overruns at peak load,pass
   Macro area,pass
   Size,pass
   Floorplan,pass
   Scan,pass
   BIST,pass
   Reset,pass
   Testbench,pass
   Gate-level simulation,pass
   Coverage,pass
   Mutants,pass
   Equivalence to synthesis,pass
   Equivalence to RTL,pass
   Sign-off,listed

The two listed rows are the signal routing layers and the sign-off verdict, both listed by the top-layer row of ``signoff/pending`` at commit 904b18c.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run of commit 2f167c5
   * - Setup slack, slow corner
     - +0.697 ns (sample ring 0 read into the BIST capture register)
   * - Hold slack, worst corner
     - +0.076 ns (fast)
   * - Core clock skew, insertion delay, slew
     - 0.332 ns, 2.008 ns, 69.6 ps
   * - Power and static drop
     - 55.8 mW; VDD 0.32%, VSS 0.28% (limit 1.6%)
   * - Synthesized cells
     - 53,734
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.4% and 97.3%
   * - Bench simulator time
     - 80.1 s (40 s aimed at)

CI (``.ci/run``) took 538 s with an empty HOME on commit 2d72ad2, against the 20 minutes aimed at, and passed all nine steps.

What failed or went unchecked
-----------------------------

- The routing top-layer item, a fault of the command, is open, so the design is not signed off and the release run fails.
- The bench takes 80 s of simulator time against the 40 s aimed at (listed in ``signoff/pending``).
- The kit's extra DRC rules and its stricter antenna deck were not run. The rtl check rests 233 of 32,573 compare points on random cycles. Power leaves glitch power out, and the IR check the pads' own current.
- The lock check was not applicable in these runs, because the clones stood outside the project's usual place.
