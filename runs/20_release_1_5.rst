Release 1.5: the 133 MHz grade of lapwing16
===========================================

Release 1.5 closes ``lapwing16``'s layout at 7.5 ns and signs the one layout off twice, as ``lapwing16`` at 118 MHz and as ``lapwing16_133`` at 133 MHz. The core period is now a variable of the constraints (``CORE_PERIOD_NS``, read by ``constraints/core_period.sdc``), which each level's flow settings and each grade's sign-off modes set. The clock, the bounds between clocks and the pin reset bound follow it, and both grades read the same SDC files. The RTL did not change, so ``lapwing`` rebuilt to the final DEF of release 1.4 byte for byte (sha256 fce45b4d...).

Census of the release 1.4 layout at 7.5 ns
------------------------------------------

Sign-off timing of the release 1.4 layout (final DEF of commit 444acca) at 7.5 ns gave +0.0008 ns, as expected from its +0.975 ns at 8.474 ns. Its five worst setup paths on ``clk``, slow corner:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_fft_engine.side_pipe[2]``
     - ``u_fft_engine.u_complex_multiplier.im_im_low[24]``
     - +0.0008
   * - ``u_fft_engine.side_pipe[2]``
     - ``u_fft_engine.u_complex_multiplier.im_im_low[23]``
     - +0.0009
   * - ``u_sample_ram_1.u_macro``
     - ``u_mbist.sample_ram_capture[114]``
     - +0.0015
   * - ``u_dechirp.u_interpolator_1.sum_i[9]``
     - ``u_dechirp.u_derotator_1.sum_im[20]``
     - +0.0299
   * - ``u_dechirp.job_drift[1]``
     - ``u_dechirp.pair_advance[1]``
     - +0.0314

``scripts/path_census.tcl`` (``make path-census``) grouped the 1,087 endpoints within 1.0 ns of the worst. The plan's section on the grade gives the table and a planned fix for each group, and no group needed an RTL change: every SRAM read, the BIST capture included, reaches its first register through buffers alone.

Closure at 7.5 ns
-----------------

``flow/levels/lapwing16.tcl`` sets ``clock_core_period`` to 7.5 ns, so that synthesis, placement, the clock tree and every repair work at the grade's period, and the final repair keeps 0.42 ns (5% of 7.5 ns and 45 ps for the difference between the flow's extraction and sign-off's). Nothing else changed. Flow timing by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Placement (ideal clocks)
     - -0.74
     - \-
   * - Clock tree, repaired
     - +0.305
     - +0.038
   * - Global route, repaired
     - +0.076
     - +0.037
   * - Detailed route
     - +0.402
     - +0.025
   * - Final, after power recovery and two repair rounds
     - +0.402
     - +0.027

Synthesis at 7.5 ns gave 56,090 cells (55,719 at 8.474 ns). The global route overflowed the adjusted capacity by 203 tracks in 157 gcell edges (release 1.4: 233 in 220), none over the real capacity, and detailed routing ended with 0 violations. This first layout met the grade, so the raise of the macro clock lead that the plan held in reserve was not made (design review R6-1). Sign-off timing of it, in the recording runs of commit 41808ea:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Setup, slow (ns)
     - Hold (ns)
     - Goal
   * - ``lapwing16``
     - 8.474 ns
     - +1.394
     - +0.055
     - at least 0.43
   * - ``lapwing16_133``
     - 7.5 ns
     - +0.420
     - +0.055
     - at least 0.375

Whole runs
----------

All three configurations were run from fresh clones of commit 89c3c5e with empty build folders: ``make signoff`` for ``lapwing`` and ``make LEVEL=lapwing16 signoff``, which judges ``lapwing16`` and ``lapwing16_133`` side by side on one build. The two makes ran side by side, so three sign-off runs shared the machine's 15 cores and 47 GB.

The first attempt (started at 09:06) built both layouts. ``lapwing``'s final DEF equals that of release 1.4 (sha256 fce45b4d...), and ``lapwing16``'s equals the DEF of the recording runs (189aa919...). All three sign-off runs reached the final DRC step, in which each starts the kit's main, density and six extra decks at once, and the kernel ended them one after another for want of memory (about 9 GB for each run's own process, and 1 to 5 GB for each deck). Every check that had finished passed, the routing ``top_layer`` item apart, and ``lapwing``'s own checks all passed on its build (scan 4 chains of 2,553 flops, 51,064 bits, 0 mismatches; BIST clean and each stuck cell failing its own macro; 73 outputs known in 4,152 samples; 37 of 37 pad nets).

The second attempt (started at 11:41) ran ``make signoff`` again in the same clones, whose layouts were complete, with ``lapwing``'s make at a lower priority so that its final DRC step would come later. The kernel ended ``lapwing``'s sign-off run first and then ``lapwing16``'s, both in DRC, and ``lapwing16_133``'s went on alone:

::

   (the run of lapwing16_133 had passed 27 checks, LVS and IR among them, with the top_layer item open, and was in its last DRC deck when this record was written)

``lapwing16``'s second run had passed 26 checks, LVS (25 of 25) among them, with the ``top_layer`` item open; ``lapwing``'s had passed 25, and LVS (24 of 24) had passed in its first. Their DRC, goal and record checks did not finish. Two whole runs side by side had finished in earlier releases, but here two final DRC steps at once, with a third run in its earlier checks, did not fit. These two runs are to be made again one at a time.

Five worst setup paths of each whole run
----------------------------------------

Sign-off's setup report of each run (functional mode, slow corner, clock ``clk``). The timing checks of the two runs that the kernel ended had finished and passed before DRC.

``lapwing16_133`` at 7.5 ns (whole run):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[131]``
     - +0.420
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[128]``
     - +0.428
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[129]``
     - +0.428
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[135]``
     - +0.430
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[130]``
     - +0.432

``lapwing16`` at 8.474 ns (second attempt, timing finished):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[131]``
     - +1.394
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[128]``
     - +1.402
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[129]``
     - +1.402
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[135]``
     - +1.404
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[130]``
     - +1.406

``lapwing`` at 8.474 ns (second attempt, timing finished; the same paths as in release 1.4):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[189]``
     - +0.682
   * - ``u_sample_ram_2.u_macro``
     - ``u_sample_ring.captured[183]``
     - +0.745
   * - ``u_sample_ram_2.u_macro``
     - ``u_mbist.sample_ram_capture[189]``
     - +0.770
   * - ``u_sample_ram_2.u_macro``
     - ``u_mbist.sample_ram_capture[183]``
     - +0.795
   * - ``u_sample_ram_3.u_macro``
     - ``u_mbist.sample_ram_capture[208]``
     - +0.802

Every one of them is a read of a sample ring's SRAM into its first register, with only the macro's pins between them: the macro's clock-to-output takes 6.78 ns at the slow corner. The 133 MHz grade keeps 45 ps over its goal on these paths, and more needs a larger macro clock lead, which the sample rings' read address bounds (design review R6-1).

Own checks
----------

The project's own checks ran on the release build of ``lapwing16`` (commit 89c3c5e), beside the end of the sign-off runs, and on ``lapwing``'s release build after its first attempt:

.. list-table::
   :header-rows: 1

   * - Check
     - ``lapwing``
     - ``lapwing16`` (both grades)
   * - Scan shift, final netlist
     - 4 chains of 2,553 flops, 51,064 bits, 0 mismatches
     - 4 chains of 2,854 flops, 57,084 bits after 17,124 shift cycles, 0 mismatches
   * - BIST, final netlist
     - clean macros pass, each stuck cell fails its own macro
     - the same
   * - Four-state reset
     - 73 outputs known in 4,152 samples
     - the same
   * - Pad nets from the GDS
     - 37 of 37
     - 37 of 37
   * - Floorplan and targets, final DEF
     - all pass (first attempt)
     - all pass on the identical DEF of the recording build: spares 2.07% in 44 groups, farthest point 245.2 um; fill 100.00%, 0 gaps; 0 of 69,241 signal nets above Metal5

Hand-off
--------

``make handoff`` was not run for release 1.5: it reads the whole run of every grade of a level, and two of the three runs did not finish. The SDC pair of each grade was written from the identical build of the recording runs and differs only in the period and the bounds that follow it.

What was not run
----------------

- The stricter copy of the kit's antenna deck, since both chips are flat.
- ``make directed`` in CI and in ``make signoff``, since its bench build takes about 15 minutes. It ran at 7.5 ns on ``lapwing16_133`` outside them (commit 0345b7f): 0 overruns with 16 aligned SF10 packets (longest SF7 wait 9,314 cycles) and with the aligned peak mix (9,379 cycles).
- The netlist BIST and reset checks count cycles and run at 8.474 ns only.
