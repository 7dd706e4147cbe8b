Release 1.7: the derivative's run at 118 MHz and a test of the detection mark
=============================================================================

Release 1.7 adds no change to the RTL or the layout of release 1.6. It completes the sign-off of commit 81f0ccc with a whole run of ``lapwing16`` at 118 MHz, adds bench segments that catch a lost detection mark, measures the model's low-SNR limits again with the mended detection, and builds the hand-off views of both chips from the whole runs of 81f0ccc.

Whole run of lapwing16 at 118 MHz
---------------------------------

The run of release 1.6 had not ended its DRC, since three DRC steps side by side did not fit in memory. A whole ``make LEVEL=lapwing16 GRADE=lapwing16 GRADES=lapwing16 signoff`` of commit 81f0ccc ran again alone, from a fresh clone with an empty build folder, which took 3 h 53 min, 11,661 s of it in the drc check. Its final DEF is byte for byte that of release 1.6 (sha256 8d41be75...).

.. code-block:: text

   SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          4 of 4 items passed, 11661 s
           note: not counted: 891 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          25 of 25 items passed, 3822 s
   PASS  record       24 of 24 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   OPEN  routing      5 of 6 items passed, 3790 s
           fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1300.000 141.500 um, ...

Its figures equal the recorded ones: setup +1.379 ns at the slow corner, hold +0.050 ns, 48.42 mW, 1,287,709 um2 in 69,201 placed cells, IR drop 0.30% (VDD) and 0.25% (VSS). The project's own checks that follow in the same run all passed: scan shift of 57,186 bits with 0 mismatches, BIST, 73 outputs known in all 4,152 reset samples, 0 signal nets above Metal5, spares 2.08% with the farthest point 247.6 um from a group, fill 100%, pad nets 37 of 37. With this run, commit 81f0ccc has a whole run of each configuration, and each has the listed routing ``top_layer`` item as its only open item.

The detection mark and control mutant 110
-----------------------------------------

On the derivative, sign-off control mutant 110 survived release 1.6: ``match_index == INDEX_BITS'(i)`` stuck at 0 in ``match_hit``. The draw takes one bit of one operator, so the mutant removes the comparator of context 13 alone (``match_index == 4'hd`` in the synthesized netlist), and context 13 is never marked by a matching detection.

A mark matters only when a context would otherwise reach the preamble limit after the last detection that could start a new context. This happens when a packet with a short zero tail (CR 1 and an empty payload, so five zero symbols) is followed straight away by another packet. The tail's context counts two tail symbols and the eight preamble upchirps of the second packet, and without the mark it is freed at the limit on the last upchirp, whose detection it has just absorbed. The model gives that trace symbol by symbol.

Two sets of bench segments were added:

- ``tests/cases/detection.json``: channels 2 and 3 of both zero-tail segments carry this pair, on the symbol grid and 1.5 samples after it, with noise and on silence. These segments run with few contexts in use, so the tail takes a low-numbered context. The core_reset watchdog went from 35 to 40 ms, so that a missing record is named before the run ends (commit c7e9dcf).
- ``tests/cases/contexts_c16.json``: a second segment holds twelve contexts with packets at SF7 to SF10 on all four channels, at 32 bus cycles a sample as in the first segment, so that with the first packet's own context the zero tail's context is number 13. The run's watchdog went from 12 to 36 ms, and the passing run ends at 30 ms (commit 2d33247).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Bench of lapwing16, every context's mark removed (``match_hit`` stuck at 0 by hand), with the detection segments
     - FAIL: core_reset run, "record 6 (channel 2 SF7 length 6 status 0, timestamp 5137) never arrived"
   * - Sign-off function run of lapwing16, commit 0907589 (detection segments only)
     - mutants pass, control mutant 110 still a survivor, since the segments never use context 13
   * - Bench of lapwing16, the mark of context 13 removed by hand, with the contexts segment
     - FAIL: contexts_c16 run, watchdog at 36 ms while the drain still waits for records (the passing run ends at 30 ms; the log does not name the record, and the model loses the adjoining packet alone); every other run passes
   * - Bench of lapwing16 with the mark, commit 2d33247
     - 17 of 17 items
   * - Model tests
     - 60 passed, among them two that remove the mark (of every context, and of context 13) and check that exactly the adjoining packets are lost
   * - Sign-off function runs (bench, coverage, mutants) of lapwing16 and lapwing16_133, commit 2d33247
     - bench 17 of 17 each; coverage 98.4% of lines and 96.6% of branches; mutants 27 of 30 (survivors 4, 10, 23) and control 19 of 20 (106) on both, 110 caught by the contexts run
   * - Sign-off function run of lapwing, commit 0907589 (its bench does not run the contexts case)
     - bench 16 of 16; coverage 98.6% and 96.8%; mutants 27 of 30 (4, 10, 23) and control 19 of 20 (101), as in release 1.6

Low-SNR limits
--------------

``scripts/snr_limits.py`` decodes random 8-byte packets (CR 1 to 4, random start within a symbol, offsets within N/8 bins, sample clock within 20 ppm) at falling in-band SNR, with fixed seeds. The same 200 packets a point were run through the model of release 1.5 (commit b76e6c3) and the mended one:

.. list-table::
   :header-rows: 1

   * - SF
     - at least 80% decoded, before and after
     - every packet decoded, before
     - every packet decoded, after
   * - 7
     - -5 dB
     - lost one at -2 dB, the top of the range
     - -2 dB
   * - 8
     - -8 dB
     - -5 dB
     - -5 dB
   * - 9
     - -11 dB
     - lost one at -8 dB, the top of the range
     - -9 dB
   * - 10
     - -14 dB
     - lost two at -11 dB, the top of the range
     - -11 dB

Over the top four SNR points of each SF, the mended detection decoded 34 packets more and lost none that the old one decoded. Most packets lost at low SNR give no detection, and those have timing fractions near one half more often. The packet's amplitude is 64 LSB, so at the 80% points 26% (SF7) to 82% (SF10) of the samples clip, and the SF9 and SF10 figures describe a nearly hard-limited input. The receiver notes give these figures.

Hand-off views
--------------

``make handoff`` ran on the build folders of the whole runs of commit 81f0ccc, with no layout step redone: ``lapwing`` in its run's clone (after ``make antenna-nets`` again, since the run's session ended in that check), ``lapwing16`` in the clone of its run above, and ``lapwing16_133``'s IR report and checklist in its own run's clone (``GRADE=lapwing16_133 GRADES=lapwing16_133``). The sign-off IR report refuses a run that judged other files than the checkout holds, and the two derivative builds' GDS files differ in their time stamps, so each grade's reports were written in its own clone. The derivative's netlists, LEF, Liberty, SPEF, pinout and SDC files from the two clones are byte for byte equal.

.. list-table::
   :header-rows: 1

   * - Checklist
     - Rows
     - Pass
     - Reported without a bound
     - Listed
   * - lapwing
     - 55
     - 53
     - 0
     - 2 (routing top layer and the verdict)
   * - lapwing16
     - 55
     - 51
     - 2 (power 48.42 mW, cell area)
     - 2
   * - lapwing16_133
     - 55
     - 51
     - 2 (power 52.65 mW, cell area)
     - 2

The integration notes give the IR drop, power, slack and area of each.

Not run
-------

- Whole runs of commits 0907589 and 2d33247, which change bench cases, a model test, a script and the receiver notes but not the RTL, the constraints or the flow. Their bench, coverage and mutants ran as listed above.
- ``make directed`` and ``.ci/run`` by hand.
