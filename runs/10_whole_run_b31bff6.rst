Whole sign-off run of commit b31bff6
====================================

``make signoff`` was run from a fresh clone of commit b31bff6 with an empty build folder, with sign-off command 1.6d. It rebuilt synthesis, the layout, the final-stage ECO, fill and the GDS (about 10 minutes), ran the whole sign-off (42 minutes) and then the project's own checks on the final netlist and DEF (8 minutes).

::

   PASS  design, size, placement, structure, antenna, bench, equiv, crossings, parasitics,
         electrical, grid, corners, slack, macros, constrained, clocks, sdc, exceptions,
         coverage, rtl, gatesim, power, mutants, ir, drc, lvs, goals
   OPEN  routing      5 of 6 items passed
         fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, ...
   FAIL  record       5 of 8 items passed
         fail listed: 16 figures are not in runs/signoff.csv (--record writes them)
         fail cell_area_um2: 1.2452e+06, recorded as 1.2013e+06 (within 2.4e+04)
         fail setup_slack_ns: 0.69737, recorded as 0.42639 (within 0.169)
   SIGNOFF FAIL lapwing (not signed off): 27 passed; failed: record; open: routing

Every check that the final-stage ECO and the row change had left stale passed on the final database of one commit: LVS 24 of 24, power, IR drop, gate-level simulation of all nine bench runs on the synthesized and the final netlists from four starts (18 of 18), equivalence of the final netlist to the synthesized one (6 of 6) and to the RTL (rtl 7 of 7, with no retimed entry). The own checks passed on the same database: scan shift through all four chains (2,554 to 2,555 flops), the march BIST with a stuck cell in each of the nine macros, the four-state reset on the RTL and on the final netlist (0 unknown of 4,152 samples), the floorplan check of the final DEF and the target check (spares 3.71% of cell area, farthest point 224.9 um from a group, free row space 100.0% filled).

Diagnosis
---------

- Record. ``runs/signoff.csv`` still held the figures of commit 42869fb, and the bench figures had never been recorded. The figures were renewed with ``signoff run --only size,routing,slack,power,bench --record`` and ``--only placement --record`` on the same build, and the file is committed with this record.
- Routing top layer. Tried again with command 1.6d, the check still counts the chip's 37 signal ports as nets above Metal5, at their TopMetal2 bond pads. The router's signal wiring is on Metal2 to Metal5 (no wire on TopMetal1 or TopMetal2 in the check's own wire-length figures), and the floorplan check of the final DEF finds 0 of 69,109 routed signal nets with a wire or via above Metal5 and no signal port shape above Metal5 away from a pad. The row stays in ``signoff/pending`` as a fault of the command.

Worst paths
-----------

Setup at the slow corner is bound by the SRAM read. Sample ring 0's clock-to-output is 6.77 ns of the 8.474 ns period, and its data then crosses 0.56 ns of buffer and wire to the BIST capture register::

   1.7082 ^ u_core.u_sample_ram_0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   8.4773 ^ u_core.u_sample_ram_0.u_macro/A_DOUT[63]
   9.0339 ^ u_core.u_mbist.sample_ram_capture[63]$_DFF_P_/D
   capture clock 10.3406, uncertainty -0.25, pessimism +0.1269, setup -0.4862
   0.6974   slack (MET)

The macro is clocked 0.63 ns ahead of the capture register by the SRAM tap of run 09, without which the slack would be about +0.07 ns. No logic stands on it, so a further gain would need a register in the SRAM's output path or a faster macro, neither of which the margin calls for. Hold is worst at the fast corner, +0.076 ns from a symbol register of context 3 to one of context 0 in the context table. Recovery at the slow corner has 1.86 ns of slack, but the core reset reaches its 5,767 flops through a chain of about 30 repair buffers (5.7 ns), which a buffer tree built for the reset net would shorten. It is left as it is, because it passes at every corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 42869fb (subset runs)
     - Commit b31bff6 (whole run)
   * - Setup slack, slow corner
     - +0.426 ns
     - +0.697 ns
   * - Hold slack, worst corner
     - +0.109 ns
     - +0.076 ns (fast)
   * - Core clock skew, insertion delay, slew
     - 0.309 ns, \-, \-
     - 0.332 ns, 2.008 ns, 69.6 ps
   * - Power, typical corner, peak-load window
     - 50.8 mW (300 ms workload, commit 28fc43d)
     - 55.8 mW (6.41 to 11.38 ms of the workload)
   * - Static drop, VDD and VSS
     - 0.29% (commit 28fc43d)
     - 0.32% and 0.28% (limit 1.6%)
   * - Synthesized cells
     - 54,216
     - 53,734
   * - Cell area without fill
     - 1,201,270 um2
     - 1,245,170 um2
   * - Wire length
     - \-
     - 4,927,908 um
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - \-
     - 98.3% and 97.2%

What failed or went unchecked
-----------------------------

- The bench took 82 s of simulator time in the whole run and 67 s in a run of the bench alone, against the 40 s aimed at. The same nine runs took 31.8 s in the function run of commit b319af4 on the previous build host. The simulator here covers 0.8 to 1.0 ms of chip time a second instead of 1.5, and the runs need 61 ms of chip time in all.
- The sign-off DRC left the kit's extra rules out (a design of over 10,000 cells), and 891 markers where bond pads meet their I/O cells inside the kit's pad cells were not counted. The kit's stricter antenna deck was not run. The antenna check could not judge the inputs of the bond pads and output pads, whose LEF has no gate area.
- The rtl check rests 233 of 32,573 compare points, all in the dechirp's derotator sums, on 20,000 random cycles rather than a proof.
- Power leaves glitch power out (activity from a zero-delay run), and the IR check leaves the pads' own current out and does not analyse IOVDD and IOVSS.
