Release 1.3: the kit's whole DRC rule set and its antenna deck
==============================================================

Releases 1.0 to 1.2 checked the final GDS with the kit's main and density rules only. The sign-off command leaves the kit's extra rules out over 10,000 cells unless the limits ask for them, and the kit's own KLayout antenna deck had never run. The sign-off antenna check reads antenna gate areas from the LEF views, which give none for the inputs of the bond pads and of ``sg13g2_IOPadOut16mA``, so the nets into the output pads had never been judged. Release 1.3 runs both decks on the release 1.2 design and keeps every figure of release 1.2. The design and the layout flow are unchanged.

First count on the release 1.2 GDS
----------------------------------

The limits now set ``extra_rules = true`` under ``[decks]``, and the configuration's own ``extra_rules = false`` is gone. The drc check then ran alone on the GDS of the whole release 1.2 run (commit 84986fe). It ran 863 KLayout rules, against 591 without the extra rules, and took 3,152 s::

   PASS  drc          3 of 3 items passed, 3152 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, ... sg13g2_IOPadVss (the kit's)
           note: not counted: 891 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker counts against the design, so no ``lapwing:drc:rule/NAME`` row was needed in ``signoff/pending``. By place:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers counted
     - Markers noted
   * - Pad ring: where each bond pad meets its I/O cell
     - 0
     - 891 (Pad.fR_M2 529, Pad.fR_M3, M4, M5 and TM1 64 each, Pad.fR_TM2 106)
   * - Seal ring
     - 0
     - 0
   * - Macros and their halos
     - 0
     - 0
   * - Fill
     - 0
     - 0
   * - Standard cell rows, routing and the power grid
     - 0
     - 0

The extra rules run as six single-core parts beside the main decks. The longest part (wells, implants, devices, pads and the seal ring, 179 rules) took 2,862 s, latch-up (LU.a, LU.c, LU.d and LU.d1) 379 to 1,002 s a part, and wide metal, slits and further fill 731 s. The main deck's parts took 322 to 683 s and the density deck 1,113 s. The count of the whole release run below is the same.

Markers of the kit's own cells
------------------------------

The command takes the kit's pads, bond pads and SRAMs as black boxes, whose inner shapes it does not check. An integrator who runs the kit's deck on the merged GDS sees inside them too. ``make kit-cell-drc`` runs the kit's deck, density rules aside, on each of these cells alone, and on each pad cell with its bond pad abutted as the ring places them. It then sums each pair's markers over the pads of the final DEF:

.. list-table::
   :header-rows: 1

   * - Cell or pair
     - Markers
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` alone
     - metal1_pin_Offgrid 1,024
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` alone
     - metal1_pin_Offgrid 512
   * - ``bondpad_70x70`` alone
     - Pad.kR 144
   * - Each of the six pad cells alone
     - none
   * - ``sg13g2_IOPadIn`` or ``sg13g2_IOPadVss`` or ``sg13g2_IOPadIOVss`` with its bond pad
     - Pad.kR 144, Pad.d1R 1, Pad.fR_M2 3 or 4, Pad.fR_M3 to Pad.fR_TM2 1 each
   * - ``sg13g2_IOPadOut16mA`` with its bond pad
     - Pad.kR 144, Pad.d1R 1, Pad.fR_M2 6, Pad.fR_M3 to Pad.fR_TM2 1 each
   * - ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadIOVdd`` with its bond pad
     - Pad.kR 144, Pad.d1R 1, Pad.fR_M2 24, Pad.fR_M3 to Pad.fR_TM1 1 each, Pad.fR_TM2 4
   * - Sum over the 64 pads of the final DEF
     - Pad.fR_M2 529, Pad.fR_M3, M4, M5 and TM1 64 each, Pad.fR_TM2 106, Pad.kR 9,216, Pad.d1R 64

The Pad.fR sums equal the 891 markers that the command notes, rule by rule, so every one of them comes with the kit's bond pad against the kit's pad cell. Pad.fR, Pad.kR and Pad.d1R are recommended rules of the kit's pad section, and the metal1_pin_Offgrid markers lie on the SRAMs' own pin shapes. None of them is in a shape that the project draws, and none is waived. They are listed under the integration notes' known limits.

The kit's own script (``run_drc.py``, with its default rule set and the extra rules) was also run by hand on the release GDS as a whole, with the kit's cells drawn inside, as an integrator would run it. Every table but the extra rules had ended when this record was written, with these markers and no others:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - metal1_pin_Offgrid
     - 6,656
     - the pin shapes of the nine SRAMs, 4 x 1,024 and 5 x 512, as in the runs on each SRAM alone
   * - Pad.fR_M2 to Pad.fR_TM2
     - 891 (529, 64, 64, 64, 64, 106)
     - where each bond pad meets its pad cell, as in the runs on each pair

The extra rules of that run (274 rules in one process, in the kit's deep mode) had not ended after 145 minutes on one core, and the run was stopped, so the kit's extra rules have not been run on the whole GDS with the kit's cells drawn inside. The command's own run of them, in six parts with the kit's cells as black boxes, found no marker. Pad.kR and Pad.d1R belong to the extra rules and are known only from the runs on each pair.

The kit's antenna deck
----------------------

``signoff/antenna.drc`` is the configuration's own deck (``decks.own``). It loads the kit's ``antenna.drc`` from ``$PDK_ROOT`` by path and evaluates it unchanged on the GDS and top cell that the command passes in, so each of the kit's 31 antenna rules is an item ``own/antenna/RULE``. ``tests/layout/test_antenna_deck.py``, run in CI, draws a 0.13 um2 gate whose poly is contacted to Metal1. With a 1,000 um wire the deck reports Ant.b on every metal from Metal1 to TopMetal2, and with a 2 um wire it reports nothing. The test also requires all 31 rules in each report.

On the release 1.2 GDS the deck took 2,469 s on one core and found no marker in any of its 31 rules. In the whole release run it took 44 minutes, again with no marker::

   PASS  drc          4 of 4 items passed, 5729 s
     own/antenna pass 31 rules ran

The deck judges every net that reaches a gate, 65,131 nets in the top cell as KLayout extracts the final GDS. ``make antenna-nets`` extracts the same GDS and gives, for each pad cell's core-side pin, the net that the deck judged there. All 37 reach a gate and a wire to the core. The ten output pads' nets each carry 3.66 to 3.89 um2 of gate in the pad's predriver, 5.1 to 5.2 um2 of the core driver's diffusion, and 125 to 445 um2 of metal, the most on ``irq``. The 27 input pads' nets carry the pad's own driver diffusion (2.55 or 4.57 um2) and 18 to 313 um2 of metal. The deck found none of them over a limit. The figures are those of ``make antenna-nets`` at commit 73bdddf on the release build.

No fix was needed: no marker of either deck is in a shape that the project draws. No placement, routing, fill, seal ring, pad ring or decap setting changed, and the final DEF of the release run is the same file, byte for byte, as that of release 1.2.

Mutant survivor 11
------------------

The bench is no longer locked. Mutant 11 holds ``element == 3'd0`` at 1 in the BIST's write decision, so that the march writes in every element and never compares. Fault-free memories still pass. The bench run ``bist_stuck`` compiles the stuck-cell models that the netlist BIST check uses in place of the kit's SRAM models, holds bit 41 of address 0x1C3 of sample memory 1 at 0, and requires every BIST run to end done and failed with that memory alone in the BIST_STATUS mask. It fails as it should with the kit's own models back in place of the stuck ones (BIST_STATUS 0x00000002 against 0x00000026). The design is unchanged.

In the whole release run the mutant check catches 27 of 30 mutants over all modules (90%, bar 85%) and 19 of 20 in control logic (95%, bar 70%). Mutant 11 is caught by ``bist_stuck``. The survivors are 4, 10 and 23, and 101 in control logic, for the reasons given in ``15_release_1_2.rst``. Line coverage is 98.4% and branch coverage 96.6%, as before. The bench now has 11 runs and 16 items, and gate-level simulation 22 runs over the synthesized and final netlists, ``bist_stuck`` among them.

The release run
---------------

The whole run of the release is of commit ca5d6da, from a fresh clone with an empty build folder (``make signoff``, 117 minutes on 15 cores, flow steps at 4 threads). Of the 117 minutes the drc check took 95: the kit's antenna deck ran first on its own for 44 minutes, then the main, density and extra rules side by side for 51. The flow rebuilt the layout from the RTL, and its final DEF is the same file as that of release 1.2. The sign-off command printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  crossings    12 of 12 items passed, 162 s
   PASS  grid         11 of 11 items passed, 168 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  corners      12 of 12 items passed, 184 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  macros       11 of 11 items passed, 233 s
   PASS  constrained  19 of 19 items passed, 266 s
   PASS  clocks       13 of 13 items passed, 266 s
   PASS  sdc          22 of 22 items passed, 266 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  rtl          7 of 7 items passed, 787 s
   PASS  gatesim      22 of 22 items passed, 866 s
   PASS  power        5 of 5 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1404 s
   OPEN  routing      5 of 6 items passed, 1592 s
           fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, ... [open: tool: ...]
   PASS  lvs          24 of 24 items passed, 1899 s
   PASS  drc          4 of 4 items passed, 5729 s
           note: not counted: 891 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The drc check's deck item reads ``ran 863 KLayout rules, density``, and the count by rule and place is that of the first count above. The project's own checks all passed: the floorplan check (51 items), the target check (cell area, power, spares, fill), the scan shift through the four chains of the final netlist (51,107 bits compared, 0 mismatches), the memory BIST (clean macros pass, a stuck cell in each of the nine macros fails that macro alone), the four-state reset (73 outputs and memory controls known in all 4,152 samples) and the pad nets (37 of 37 reach a gate). ``make handoff`` then built the hand-off views from that build folder, and its checklist has 55 rows: 53 pass and 2 are listed, both by the routing top-layer row.

The routing check's top-layer item counts the 37 signal ports at their TopMetal2 bond pads as nets above Metal5. It was tried again in this run with command 1.6d and is unchanged. The floorplan check finds no signal wire or via above Metal5 (0 of 63,959 routed signal nets) and no signal port shape above Metal5 away from a pad.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (whole run of 84986fe)
     - Release 1.3 (whole run of ca5d6da)
   * - Verdict
     - OPEN, 29 passed, routing top_layer open
     - OPEN, 29 passed, routing top_layer open
   * - DRC rules run, markers counted
     - 591 (main and density), 0
     - 863 (main, density and extra), 0
   * - The kit's antenna deck
     - not run
     - 31 rules, 0 markers
   * - drc check time
     - 1,653 s
     - 5,729 s (antenna deck 2,661 s)
   * - Setup slack, slow corner
     - +0.925 ns
     - +0.925 ns
   * - Hold slack, worst corner and mode
     - +0.027 ns (fast, shift)
     - +0.027 ns (fast, shift)
   * - Power, peak-load window, typical corner
     - 45.33 mW
     - 45.33 mW
   * - Cell area
     - 1,173,111 um2 in 64,655 cells
     - 1,173,111 um2 in 64,655 cells
   * - Wire length
     - 4,496,912 um
     - 4,496,912 um
   * - Static IR drop VDD / VSS
     - 0.27% / 0.24%
     - 0.27% / 0.24%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Bench runs, gate-level runs
     - 10, 20
     - 11, 22
   * - Bench time (the command's figure)
     - 87.5 s
     - 116.8 s

The bench time of this run includes the new run (1.4 s). The machine was running other decks while the bench ran, and the other runs took 5.4 to 42.4 s each (formats 42.4 s, workload 22.3 s).

What was not checked
--------------------

- The command's drc and lvs checks take the kit's pads, bond pads and SRAMs as black boxes. Their inner shapes are checked only by ``make kit-cell-drc`` and by the run of the kit's script on the whole GDS above, and neither is part of ``make signoff``. The kit's script ran by hand, once, on the release GDS, and its extra rules were stopped unfinished after 145 minutes.
- The stricter copy of the antenna deck that treats a diode joined only by a higher metal as no diode was not run. It is meant for nets that cross a hardened block's edge, and this chip is flat. Over the whole net, with no diode counted, the output pads' nets have at most 114 times their gate area in metal (``irq``, 445 um2 on 3.89 um2), under the kit's 200, but that is not the deck's layer-by-layer figure. The input pads' nets carry up to 211 um2 of metal on 0.109 um2 of core gate, and rest on the pad driver's diffusion as the kit's deck counts it.
- The pad-net figures quoted above come from ``make antenna-nets`` at commit 73bdddf, run on the release build. The release commit's own version of that report, which ran in ``make signoff``, printed a whole-net ratio against the kit's limits. The kit's deck works layer by layer, so that ratio is not the deck's, and the report no longer gives it.
- The bench's stuck-cell models stand in for the kit's SRAM models in every bench and gate-level run. They keep the kit's functional model inside, but leave out its timing branch, which the command does not compile. Only sample memory 1 has a stuck cell in the RTL bench. The other eight memories are covered by the netlist BIST check.
- CI does not run DRC, the antenna deck or the pad reports. It runs the layout tests of the antenna deck and the pad-net report.
