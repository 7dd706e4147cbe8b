Release 1.4: lapwing16, the 16-context derivative
=================================================

Release 1.4 adds ``lapwing16``, the same core with 16 demodulator contexts on its own outline, built by the same flow scripts as ``lapwing`` with the chip chosen by ``make LEVEL=lapwing16``. What differs between the chips is the top module (generated from ``lapwing``'s by ``scripts/make_derivative_top.py``), a settings file for each chip in ``flow/levels`` (top, frozen core side, FFT gap) and a sign-off configuration for each that includes the shared ``signoff/chip.toml``. A reading of the plan with the derivative's section found that detection windows starve behind demodulation jobs at peak load. That fault is in both chips, so the job scheduler changed and ``lapwing`` was rebuilt and signed off again with it.

Derivative layout
-----------------

The derivative's netlist first gave 979,941 um2 of cells at the floorplan, and after the scheduler change 977,161 um2 (55,755 synthesized cells, 11,416 registers). With the macros' 999,009 um2 at 56% that gives a core side of 1,878.53 um, so a 1,878.72 x 1,878.66 um core and a 2,600 um square die, which is the outline fixed at the RTL freeze. Pads, macros, grid, spare groups and scan chains follow from the die by the same queries as on ``lapwing`` (``doc/plan.rst``, section on the derivative).

The first layout ran to the GDS without a change to the flow. Its global route overflowed the adjusted capacity by 2 to 4 tracks in 153 gcells against 44 on ``lapwing``, nearly all along the pin edges of the FFT banks (around (800, 1,400) um and (1,200 to 1,800, 1,000) um), and detailed routing finished with 0 violations. Flow timing closed at +0.686 ns setup and +0.030 ns hold. A sign-off run without the decks then failed one item of its own:

::

   FAIL  electrical   17 of 19 items passed, 141 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_enable_0_8_buffer/X 336.1 fF (at most 300)

That leaf of the scan enable tree drives eight scan flops spread over 1,678 um (half perimeter), where the snake order of the tree wraps round a row. The tree's cells are kept from repair while it is built, and the final repair reported the driver (RSZ-9601) but could not touch it. The final stage now gives a tree driver that is still over its slew or capacitance limit back to the repair, with its output net, before each repair round. On ``lapwing16`` that released the leaf, which was then sized up; ``lapwing`` has no such driver and rebuilt to the same final DEF as release 1.3.

Detection starvation and the scheduler change
---------------------------------------------

The scheduler took a detection window only after a whole round of NUM_CONTEXTS cycles with no ready demodulation job. The plan's section on the derivative worked two bursts through that rule, and the review confirmed them: 16 SF10 packets whose symbols come due together (82,880 cycles of transforms) and the peak mix of one packet at each SF on each channel aligned on 1,024 samples (36,428 cycles). Both exceed the SF7 window's deadline of 30,208 cycles. The random packet timing of the workload run never lines up so, and passed with 0 overruns.

Detection windows now go ahead of demodulation jobs. Detection takes at most about 30% of the engine, and a demodulation job may wait 225,616 cycles before its samples are dropped, so demodulation is not starved. ``make directed`` runs the aligned cases outside the sign-off bench with a probe on the scheduler:

.. list-table::
   :header-rows: 1

   * - Case, chip
     - Overruns before
     - Overruns after
     - Longest SF7 wait after (cycles)
     - Longest SF10 wait after (cycles)
   * - 16 aligned SF10 packets, ``lapwing16``
     - 318 (302 SF7 and 131 SF8 windows skipped)
     - 0
     - 11,457
     - 38,783
   * - Aligned peak mix, ``lapwing16``
     - 67 (67 SF7 windows)
     - 0
     - 10,184
     - 28,570
   * - 12 aligned SF10 packets, ``lapwing``
     - 172 (158 SF7 and 56 SF8)
     - 0
     - 11,457
     - 38,783

Skips of several windows in one cycle count once in SAMPLE_OVERRUNS, which is why the counts are lower than the windows. The bench's workload run now checks that the case holds as many packets as the chip has contexts, that all of them are in use at once (so every context index is taken), that SAMPLE_OVERRUNS is 0 and, at 16 contexts, that no detection was dropped.

The 16-context overload case failed before the change too, with 12 contexts in use at the end where the case expected 13. It sent samples at twice the peak rate, so the chip overran as the specification allows, and the model frees a context only at the end of its packet where the chip frees it once its record finds no buffer space. The case now runs at the peak rate with SF8 payloads that fit the buffer (design review R5-2).

Whole runs
----------

Both chips ran ``make signoff`` from fresh clones with empty build folders, side by side: ``lapwing`` of commit 6c691ce and ``lapwing16`` of commit 3d2b997, which adds only ``lapwing16``'s rows to ``runs/signoff.csv``. Both final DEFs are byte for byte those of the builds in the working tree from which the figures were recorded.

``lapwing`` (6c691ce), 7,072 s of it in the drc check::

   SIGNOFF FAIL lapwing (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       22 of 24 items passed, 0 s
           fail excepted_endpoints: 1062, recorded as 1102 (within 0.02)
           fail setup_slack_ns: 0.682, recorded as 0.92529 (within 0.169)

Every other check passed, and every own check passed. The recorded figures were still those of release 1.3, and the scheduler change moved the worst setup path (+0.682 ns against the 0.43 ns target) and the excepted endpoints. The figures were recorded again from the identical build (commit 444acca), and a second whole run of ``lapwing`` was started on that commit; it had not finished when this record was committed.

``lapwing16`` (3d2b997), 7,278 s of it in the drc check. Its record lacked the power and wire length, which were recorded at commit 39bae24 from the identical build (48.4908 mW and 4,935,110 um, equal to the run's own figures), and a whole run of 444acca was started::

   SIGNOFF FAIL lapwing16 (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       21 of 22 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): power_mw, wire_length_um

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lapwing`` release 1.3 (ca5d6da)
     - ``lapwing`` release 1.4 (6c691ce)
     - ``lapwing16`` release 1.4 (3d2b997)
   * - Setup slack, slow corner
     - +0.925 ns
     - +0.682 ns
     - +0.975 ns
   * - Hold slack, worst
     - +0.027 ns
     - +0.052 ns
     - +0.057 ns
   * - Power, peak-load window, typical
     - 45.33 mW
     - 45.21 mW
     - 48.49 mW
   * - Cell area, placed cells
     - 1,173,111 um2, 64,655
     - 1,169,900 um2, 64,393
     - 1,284,007 um2, 69,706
   * - Wire length
     - 4,496,912 um
     - 4,502,231 um
     - 4,935,110 um
   * - Static IR drop, VDD / VSS
     - 0.27% / 0.24%
     - 0.27% / 0.24%
     - 0.29% / 0.26%
   * - Core clock skew, insertion
     - 0.333 ns, 2.054 ns
     - 0.332 ns, 2.090 ns
     - 0.411 ns, 2.099 ns
   * - FFT busy, packets in flight, overruns
     - 56%, 12, 0
     - 56%, 12, 0
     - 60%, 16, 0
   * - Mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 15 of 20
   * - Lines, branches covered
     - 98.4%, 96.6%
     - 98.4%, 96.7%
     - 98.2%, 96.4%
   * - drc check time
     - 5,729 s
     - 7,072 s
     - 7,278 s

The own checks of ``lapwing`` gave floorplan 55 of 55, targets with 0 failed (spares 2.09%, farthest point 229.7 um, fill 100.00%), scan through four chains of 2,553 flops with 51,064 bits and 0 mismatches, BIST clean and failing each stuck macro alone, 73 outputs known in 4,152 samples after reset, and 37 of 37 pad nets. The own checks of ``lapwing16`` gave floorplan 55 of 55 (56.0% of the synthesized netlist at the frozen 1,878.53 um side, a 2,600 um die, no signal net above Metal5 of 68,908), targets with 0 failed (spares 2.06% in 44 groups, farthest point 236.9 um, fill 100.00% of 1,185,580 um2), scan through four chains of 2,854 flops with 57,084 bits and 0 mismatches, BIST clean and failing each stuck macro alone, 73 outputs known in 4,152 samples after reset, and 37 of 37 pad nets.

``make handoff`` on the two build folders: ``lapwing``'s checklist has 55 rows, 52 pass, 1 listed (routing top layer) and 2 miss (the verdict and the record check). ``lapwing16``'s has 55 rows, 50 pass, 2 report (power and cell area, not bounded), 1 listed and 2 miss (the same two).

Not run
-------

- The stricter copy of the kit's antenna deck, as in release 1.3, since both chips are flat.
- ``make directed`` is not part of CI or ``make signoff``: a bench build takes about 15 minutes.
- ``make units`` was not run again after the scheduler change, so the plan's table by unit was from before it. It ran after the release (``runs/19_after_release_1_4.rst``).

Whole run of commit 444acca, ``lapwing``, from a fresh clone with an empty build folder (7552 s)::

   SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every own check of that run passed again (scan, BIST, reset, floorplan with 0 failures, targets with 0 failed, 37 of 37 pad nets), and its final DEF is byte for byte that of the run of 6c691ce, so the figures above stand. ``make handoff`` on that build gives a checklist of 55 rows: 53 pass, 2 listed (both by the top-layer row), 0 miss.

Whole run of commit 444acca, ``lapwing16``, from a fresh clone with an empty build folder (7,858 s)::

   SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every own check of that run passed again (floorplan with 0 failures, targets with 0 failed, scan, BIST, reset, 37 of 37 pad nets). ``make LEVEL=lapwing16 handoff`` on that build gives a checklist of 55 rows: 51 pass, 2 report (power and cell area, not bounded), 2 listed (both by the top-layer row), 0 miss.
