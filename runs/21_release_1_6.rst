Release 1.6: two packet losses in preamble detection
=====================================================

Release 1.6 mends two faults of the preamble detector that lost valid packets with no record and no count, on both chips and both grades, and corrects or adds statements of the interface specification, the receiver notes, the plan, the integration notes and one design review row. The model and the RTL changed alike, so both layouts were run again from synthesis.

Cause and mend
--------------

Packet after a zero tail. A stream fired once, when its match count went from 3 to 4, and the count then stayed at 7 while the windows kept matching. The zero symbols at the end of one packet and the next packet's preamble on the same symbol grid form one run of upchirps, which gave one detection, in the first packet's tail. The context that it took counted the second packet's preamble as its own and was freed at the preamble limit of ten before the sync word, or at a noise symbol between the packets while the windows that straddle it still matched. On digital silence the second packet's own detection matched the old context and only restarted its timeout.

Preamble at a fraction near one half. Detection windows are dechirped without fraction or frequency correction. With the tone on a whole bin and a timing fraction near one half, the phase step where the symbol boundary cuts the window empties that bin, and the peak falls one bin below or above it from window to window. A jump of two bins set the count back to 1 before it reached four.

The mend, in ``model/lapwing`` and in the RTL:

- ``peak_search`` gives a detection at every passing window that leaves the count at 4 or more, and a window matches its stream within two bins.
- ``context_table`` matches a detection to a context in PREAMBLE or SYNC within two samples and marks the context, also while its job is in flight. ``fine_sync`` counts a marked context's next preamble symbol from 0, and its write says whether the decision saw the mark, so a mark that falls between the decision and the write is kept.

A context in PREAMBLE therefore reaches the limit only after ten symbols without a matching detection. A side effect is that DETECTIONS_DROPPED counts every window's detection that finds no free context, so the overload run now expects 5 where it expected 1.

Failing and passing runs
------------------------

The new bench segments (``tests/cases/detection.json``, run inside the core_reset run, since the bench takes at most twelve runs) hold the zero-tail case straight after the packet and after one symbol, each with 3 LSB of noise and on digital silence, and the half-fraction case at SF7 (three starts) and SF8 (three starts).

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After the mend
   * - Case generation (the model must decode every packet)
     - refused: 10 of 10 packets of the four segments undecoded
     - 14 records, every packet decoded
   * - Model tests
     - 1 failed, 57 passed
     - 58 passed
   * - Bench of lapwing, RTL of commit 1939a54 against the mended model's records
     - FAIL: core_reset run, "record 4 (channel 0 SF7 length 6 status 0, timestamp 5265) never arrived"; overload run, "DETECTIONS_DROPPED is 1, expected 5"
     - 16 of 16 items (commit 2fee85e)
   * - Bench of lapwing16 and lapwing16_133 (7.5 ns)
     - not run with the old RTL
     - 17 of 17 items each (commit 2fee85e)
   * - Receiver control and context table unit benches, 12, 16 and 24 contexts
     - \-
     - pass
   * - ``scripts/detection_sweep.py``, 16,696 clean packets, SF7 to SF10
     - 695 lost (172, 175, 170, 178 by SF), none reached a sync word
     - 0 lost
   * - ``scripts/detection_sweep.py --sf 7 --snr 10``
     - 139 of 4,248 lost
     - 0 lost
   * - ``scripts/false_detections.py --samples 4000000``, white noise at 6, 19 and 60 LSB rms
     - 0 detections at every level and SF
     - 0 detections at every level and SF

The lost sweep points all had the dechirped preamble on a whole bin, a timing fraction from 0.375 to 0.625 and the symbol boundary 0.28 N to 0.72 N into the window. Up to 3% of single noise windows pass the threshold (120 of 3,905 at 6 LSB and SF10), and the rule of four windows in a row keeps the false detections at zero with the two-bin match.

Layout
------

Both layouts were built again from synthesis with the settings of release 1.5 (``lapwing`` at 8.474 ns, ``lapwing16`` at 7.5 ns). No ECO beyond the flow's own final repair rounds was needed, and the tree holds no ECO script or metal patch for an older layout. Sign-off figures before (``runs/signoff.csv`` as recorded for release 1.5) and after (recording runs of commit 81f0ccc, every check but DRC, LVS, antenna, coverage, mutants, gate-level simulation and faults):

.. list-table::
   :header-rows: 1

   * - Figure
     - lapwing before
     - lapwing after
     - lapwing16 before
     - lapwing16 after
     - lapwing16_133 before
     - lapwing16_133 after
   * - Setup, slow corner (ns)
     - +0.682
     - +0.865
     - +1.394
     - +1.379
     - +0.420
     - +0.405
   * - Hold (ns)
     - +0.052
     - +0.032
     - +0.055
     - +0.050
     - +0.055
     - +0.050
   * - Power, peak-load window (mW)
     - 45.33
     - 45.54
     - 48.38
     - 48.42
     - 52.64
     - 52.65
   * - Cell area (um2)
     - 1,169,900
     - 1,173,322
     - 1,291,160
     - 1,287,709
     - same layout
     - same layout
   * - Synthesized cells
     - 52,422
     - 52,144
     - 56,090
     - 56,079
     - same netlist
     - same netlist
   * - Wire length (um)
     - 4,496,910
     - 4,525,319
     - 5,034,090
     - 4,936,006
     - same layout
     - same layout
   * - Worst static IR drop (% of 1.2 V)
     - 0.27
     - 0.30
     - 0.28
     - 0.30
     - 0.31
     - 0.32

Whole runs
----------

Whole ``make signoff`` runs of commit 81f0ccc, each from a fresh clone with an empty build folder, one configuration a clone (``make LEVEL=lapwing16 GRADE=G GRADES=G signoff`` for the derivative's grades), started 23 to 41 minutes apart:

.. code-block:: text

   SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN lapwing16_133 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          4 of 4 items passed, 13406 s   (lapwing; 14886 s on lapwing16_133)
           note: not counted: 891 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          24 of 24 items passed          (lapwing; 25 of 25 on lapwing16_133)
   PASS  record       24 of 24 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 37 nets above Metal5: clk on TopMetal2 ... [open: tool: ...]

- Both finished runs have the listed ``top_layer`` item as their only open item. Mutants: ``lapwing`` 27 of 30 (survivors 4, 10, 23) and control 19 of 20 (101); ``lapwing16_133`` 27 of 30 and control 18 of 20 (106, and 110: ``match_hit`` stuck at 0, so no detection marks a context, and no bench case fails without the mark). Coverage 98.6% and 96.8% on ``lapwing``, 98.4% and 96.6% on ``lapwing16_133``.
- The run of ``lapwing16`` at 118 MHz passed 26 checks, LVS 25 of 25, power, IR, coverage and mutants (the same survivors as ``lapwing16_133``) among them, with ``top_layer`` open. The three DRC steps side by side needed more than the machine's 47 GB with a swap file of 24 GB added, so this run's DRC decks were paused from 03:42 to 04:33 while the other two finished, and its DRC had not ended at this record. Its final DEF is byte for byte the one whose GDS passed DRC in ``lapwing16_133``'s run.
- A trial DRC and LVS of ``lapwing16``'s layout, run beside the whole runs, passed LVS 25 of 25 and was ended for memory in its extra rules.
- The project's own checks of both layouts, run on the working build whose final DEFs are those of the whole runs: scan shift 51,146 and 57,186 bits with 0 mismatches, BIST pass, 73 outputs known in all 4,152 reset samples, 0 signal nets above Metal5, spares 2.08% (229.9 um and 247.6 um farthest), fill 100%, pad nets 37 of 37.
- ``.ci/run`` of commit 81f0ccc passed 20 of 20 steps in 1,255 s beside the whole runs (aim 1,200 s).
- ``make directed GRADE=lapwing16_133`` at 7.5 ns: both aligned cases with 0 overruns (longest SF7 waits 9,314 and 9,379 cycles, as before).

Not run: ``make handoff``, and the low-SNR limits of the receiver notes.
