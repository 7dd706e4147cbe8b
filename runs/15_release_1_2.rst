Release 1.2: area and power recovery, and a reset tree
======================================================

Release 1.1 placed 1,245,166 um2 of cells and drew 55.84 mW over the workload's peak-load window. Release 1.2 keeps the die, the pads, the macro placement, the clock and the function, and must come down to at most 1,180,000 um2 and 50.0 mW with every other target held. The census of release 1.1 (``14_census_release_1_1.rst``) gave the causes, and the plan's section on area and power derives the fixes. This record gives the runs that decided them and the whole run of the release.

Fixes in the layout flow
------------------------

The first round changed only the flow and ran on the release 1.1 netlist (commit b182df8, medium-effort synthesis as in release 1.1):

- After the first global placement the core reset gets a buffer tree by place, five levels of 8-load groups, and the scan-enable tree takes ``sg13g2_buf_1`` at its leaves.
- Each constant takes a tie cell for every eight of its loads, placed at their centre, in place of the single tie-high cell behind which repair had put 974 buffers and inverters, and the 841 tie cells of the SRAM mask pins.
- The 2,419 fanout buffers of synthesis are removed before the first placement.
- The spare groups take the kit copies that the share needs, one or two a group.
- Hold is repaired without the padding for crosstalk that the repair adds by default. The constraints' 0.05 ns hold uncertainty stays, and the SRAM clock pins keep a further 0.1 ns during the repairs after the clock tree.
- After routing, a power recovery round sizes down cells on paths with over 0.5 ns of setup slack on the extracted wires, routes their nets again, and repair rounds follow to 0.47 ns of setup and 0 ns of hold. The final flow runs the recovery at falling margins (0.65, 0.58 and 0.52 ns), because the repair takes a recovery back whole when it ends a few picoseconds under its margin. On the final netlist a single margin of 0.5 ns was taken back at 0.495 ns and left 6,810 um2 unrecovered.

On the release 1.1 netlist this gave 1,192,859 um2 and, in a sign-off power run of that layout, 54.89 mW. The sign-off timing subset of the same layout passed 36 of 36 slack items and 19 of 19 electrical items, with setup +0.871 ns at the slow corner and hold +0.029 ns at the fast one. The flow's own extraction read the worst setup path 0.39 ns more pessimistically than sign-off (+0.483 ns on the same path), so the recovery margin is safe against the 0.43 ns target.

Power fell by only 0.96 mW, since flops and the clock tree, not repair buffers, draw the power. The recovery gave 9,391 um2 on that netlist.

Trials that were not taken
--------------------------

Each was judged on the routed layout against the run before it, with one setting changed in a scratch copy of the flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cell area against the run before
     - Taken
   * - SRAM clocks 1.0 ns ahead of the register leaves in place of 0.5 ns, to cut hold buffers at the SRAM inputs
     - -272 um2; hold buffers moved from the clock tree stage to global routing
     - no
   * - Timing-driven placement without its repair passes
     - no gain: repair after placement inserted 6,342 buffers in 2,990 nets in their place; stopped at the clock tree
     - no
   * - Leaf clusters of 160 um in place of 100 um
     - +1,379 um2, with 1,648 leaf buffers in place of about 2,090
     - no
   * - Setup repair on global routes only below -0.4 ns
     - +300 um2, since repair on global routes mostly sizes for slew and load
     - no
   * - Recovery margin 0.40 ns in place of 0.5 ns
     - -81 um2
     - no
   * - A repair setting of the layout tool that gives slack beyond the target to area, in placement and setup repair
     - -925 um2
     - no, for so little a setting of one tool
   * - Synthesis at high effort
     - -6,851 um2, and 0.56 ns more setup slack before the recovery
     - yes
   * - Synthesis at the highest effort
     - -3,186 um2 of synthesized cells, but 1,173,705 um2 placed against 1,173,111 um2 at high effort, for about twice the synthesis time
     - no

Clock gates in the RTL
----------------------

The census gave 7,205 flops without a clock gate drawing 32.65 mW. Gates went into the four units with the most idle flops whose load conditions come from registers: ``mbist`` (one gate on ``busy``, 548 flops), ``register_file`` (10 gates, 295 flops), ``packet_buffer`` (6 gates, 288 flops) and ``fft_engine`` (7 gates, 426 flops). The registers keep their load conditions behind the gates, so synthesis keeps a load multiplexer in front of each bit.

We also dropped the load condition from 652 flops whose gate enable equals it (commits 2119b58, 7b40bcf and 18ad209). That took 7,775 um2 off the synthesized cells and gave 1,170,865 um2 of placed cells with 0.567 ns of flow setup slack (layout of commit 8af5ee9). Its function sign-off (commit 8af5ee9, while the machine was loaded) then caught 25 of 30 mutants over all modules, one under the bar::

   FAIL  mutants      1 of 2 items passed, 1799 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
         note: survivor 20 (all): rtl/complex_multiplier.sv:67: u_core.u_fft_engine.u_complex_multiplier.product_re is never reset

The draw had moved with the edited expressions, and survivor 20, in a file that the change did not touch, was left undecided. ``product_re`` loads in every cycle from registers that reset, so the mutant differs only in the first cycle of a reset, when nothing reads it, and no stimulus at the ports shows it. An RTL change of this release must keep the bars, and the locked bench cannot take a new test, so the change was taken back in commit f56dbe0. With the conditions kept, the function sign-off of commit 0075243 passed, 26 of 30 and 19 of 20.

Each changed unit is proved equal to its release 1.1 RTL by k-induction at every port and at every register of the same name, with the clock gate modelled as a latch and an AND (``tests/formal/clock_gating``, run in CI). The BIST captures and the packet buffer's SRAM write data and read capture now hold in cycles where release 1.1 loaded them and nothing reads them; the proofs leave these registers out of the comparison and compare the write data only in write cycles. The FFT engine's proof takes its unchanged datapath modules as cut points, and the BIST controller's proof needs the invariant that its run registers hold zero outside BIST, which it shows in both copies. Reset, ``scan_en`` and every input are free in every step. Each proof is seen to fail on a copy whose gate misses a load.

With the four units gated, a sign-off power run of the layout of commit 0075243 gave 45.39 mW, against the 54.89 mW of the flow changes alone. Gates in six more units (``context_table``, ``peak_search``, ``sample_ring``, ``fine_sync``, ``job_scheduler``, ``dechirp``) were written and proved on a side branch, and estimated at about 7 mW more, but not taken: power was met without them, each gate adds a cell and a clock subtree, and cell area was the binding target.

The reset tree
--------------

In the first runs with gated units, repair buffered the long nets of the reset tree's upper levels again (``load_slew`` and ``fanout`` buffers) and left paths of up to 18 levels. The nets inside the tree are now kept from repair too. On the netlist of commit 0075243 that gave five levels on every path and 6,239 um2 less cell area.

On the final layout (commit 62eec3a), from ``make reset-report`` with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, slow
     - Release 1.1, fast
     - Release 1.2, slow
     - Release 1.2, fast
   * - Buffers, levels
     - 1,412, 6 to 29
     - 1,412, 6 to 29
     - 828, 5 on every path
     - 828, 5 on every path
   * - Insertion delay (late)
     - 1.668 to 6.281 ns
     - 0.664 to 2.459 ns
     - 1.531 to 3.026 ns
     - 0.639 to 1.239 ns
   * - Skew (spread of insertion)
     - 4.613 ns
     - 1.795 ns
     - 1.495 ns
     - 0.600 ns
   * - Recovery slack
     - +1.672 ns
     - +5.660 ns
     - +4.281 ns
     - +6.703 ns
   * - Removal slack
     - +1.546 ns
     - +0.566 ns
     - +1.404 ns
     - +0.473 ns

The skew left is that of the tree's geometry, whose five levels span the core, and it is 18% of the period at the slow corner. The tree's 828 buffers take 6,980 um2, against 11,781 um2 for repair's 1,412 in release 1.1. The base reset of the core clock (159 flops) is under the 300-load threshold and keeps repair's buffering, up to 11 levels deep, as do the ring (145 flops, up to 6 levels) and sample (33 flops, up to 8 levels) resets.

Mutants
-------

The clock gates changed the text of four units, so the draw moved. With the gates of commit 0075243 the benches caught 26 of 30 mutants over all modules and 19 of 20 in control logic. The survivors are these:

- 4, bit 21 of the FFT busy-cycle counter stuck at 0. It needs 2^21 busy cycles between clears, and the workload run has 1.52 million cycles, of which the FFT is busy in 56%.
- 10, ``steps_left`` of the fine-sync divider never reset, the survivor 9 of release 1.1 under a new number, for the reason given in ``11_mutant_survivors.rst``.
- 11, ``element == 3'd0`` stuck at 1 in the BIST's write decision, so that the march writes in every element and never compares. On fault-free memories it still passes. Only a stuck cell shows it, which the netlist BIST check has and the RTL bench does not. The bench is locked for this release, so no run with a stuck cell was added to it.
- 23, one bit of the butterfly's saturation constant, the survivor 22 of release 1.1, which no legal sample stream reaches (the FFT headroom test in ``tests/model``).
- 101 (control), ``u_register_file.settled`` inverted, the survivor 100 of release 1.1.

Figures ahead of the release run
--------------------------------

Before the release run the final layout (commit 62eec3a) went through every sign-off check but the decks, the grid, the macros and the function checks, so that runs/signoff.csv could hold its figures. All of them passed, and the routing check failed only its top-layer item, as in release 1.1. Setup slack was +0.925 ns at the slow corner (the flow's own extraction read +0.529 ns), hold +0.027 ns at the fast corner in shift and +0.042 ns in the functional mode, and power 45.33 mW.

Whole run of release 1.2
------------------------

The first whole run of this release was of commit 266208a, from a fresh clone with an empty build folder. The sign-off command gave the verdict below, 29 checks passed and routing open on its top-layer item alone, and the scan, BIST, reset and target checks passed. The project's floorplan check failed one item::

   FAIL no cell but fill and decap in a macro halo of 20 um (1 found)
        ANTENNA_7 (sg13g2_antennanp) in the halo of u_core.u_fft_bank_1.u_macro

The routing stage takes the halos' placement blockages away before fill, so that decap reaches the rows under the halos. The router then repairs antennas on its own detailed routes, and it put a diode on the input of a hold buffer at the corner of FFT bank 1 into the row below it, inside the bank's top halo. Since commit 84986fe, detailed routing and the antenna repair after it run with the hard halos back in place as blockages, in the routing stage and in each ECO round; the diode then lands one row higher, outside the halo. Cell area (1,173,111 um2) and the flow's own slack (+0.529 ns setup, +0.014 ns hold) stayed as they were.

The whole run of the release is of commit 84986fe, again from a fresh clone with an empty build folder (``make signoff``, 46 minutes on 15 cores, flow steps at 4 threads). The sign-off command printed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         11 of 11 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    12 of 12 items passed, 120 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  macros       11 of 11 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  corners      12 of 12 items passed, 195 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  constrained  19 of 19 items passed, 275 s
   PASS  clocks       13 of 13 items passed, 276 s
   PASS  sdc          22 of 22 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  gatesim      20 of 20 items passed, 687 s
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  power        5 of 5 items passed, 1002 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1371 s
   OPEN  routing      5 of 6 items passed, 1408 s
           fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, ... and 32 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  lvs          24 of 24 items passed, 1862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The project's own checks all passed: the floorplan check (keep-outs, pads, scan chains, routing layers, 0 failed), the target check (cell area, power, spares, fill, 0 failed), the scan shift through four chains of the final netlist (51,107 bits compared, 0 mismatches), the memory BIST (clean macros pass, a stuck cell in each of the nine macros fails that macro alone) and the four-state reset (73 outputs and memory controls known in all 4,152 samples). ``make handoff`` then built the hand-off views from that build folder.

The routing check's top-layer item counts the 37 signal ports at their TopMetal2 bond pads as nets above Metal5. It was tried again in this run, with command 1.6d, and is unchanged; the floorplan check finds no signal wire or via above Metal5 and no signal port shape above Metal5 away from a pad.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (whole run of d319e16)
     - Release 1.2 (whole run of 84986fe)
   * - Verdict
     - OPEN, 29 passed, routing top_layer open
     - OPEN, 29 passed, routing top_layer open
   * - Placed cells, cell area
     - 70,840, 1,245,166 um2
     - 64,655, 1,173,111 um2
   * - Flops, logic gates, inverters and buffers
     - 649,270, 347,216, 140,146 um2
     - 648,857, 346,576, 91,678 um2
   * - Clock-tree buffers, clock gates
     - 2,560 (39,238 um2), 144 gates
     - 2,666 (42,462 um2), 168 gates
   * - Hold and delay cells, tie cells, spare cells
     - 1,055 (12,481 um2), 843 (6,118 um2), 2,852 (46,238 um2)
     - 659 (9,373 um2), 620 (4,500 um2), 1,506 (24,440 um2)
   * - Synthesized cells (size check)
     - 53,734
     - 52,558
   * - Power, peak-load window, typical corner
     - 55.84 mW
     - 45.33 mW
   * - Clock network, sequential, combinational, macros
     - 15.46, 32.67, 3.08, 4.53 mW
     - 12.65, 25.27, 2.76, 4.54 mW
   * - Flops without a clock gate, and their power
     - 7,205, 32.65 mW
     - 5,519, 24.49 mW
   * - Setup slack, slow corner
     - +0.697 ns
     - +0.925 ns
   * - Hold slack, fast corner
     - +0.076 ns
     - +0.027 ns
   * - Core reset: buffers, levels, recovery at slow, removal at fast
     - 1,412, 6 to 29, +1.672 ns, +0.566 ns
     - 828, 5, +4.281 ns, +0.473 ns
   * - Core clock skew, insertion, slew
     - 0.332 ns, 2.008 ns, 69.6 ps
     - 0.333 ns, 2.054 ns, 57.0 ps
   * - Static drop, VDD and VSS
     - 0.32%, 0.28%
     - 0.27%, 0.24%
   * - Wire length
     - 4,927,910 um
     - 4,496,912 um
   * - Bench time
     - 263.9 s
     - 92.3 s

Bench time is the simulator time of the ten bench runs. The host of the release 1.2 run was faster: the same runs of the same RTL took 268 s in a whole run of commit 266208a on the host of the earlier runs, which a restart of that host cut off before its own checks, so the host, not the bench, makes most of the difference. The cell counts, areas and power groups are from ``make census`` on each build with its whole run's power table. The reset figures are from ``make reset-report`` on the flow's extraction.
