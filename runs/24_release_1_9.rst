Release 1.9: sync decisions near half-bin frequency offsets
===========================================================

Release 1.9 mends the sync-word decisions of fine sync in the model and in the RTL alike (commit 0134d44), adds bench cases for them (commits e9ee9d2 and a37b361), and lays out both chips again. It also carries the detection rules of release 1.8, whose whole runs had not yet given a verdict of one commit.

Wrong records under most sync words
-----------------------------------

Under a SYNC_WORD whose sync symbols lie away from the band edges, noise-free SF7 and SF8 packets within the guaranteed offsets were often closed with a CRC error or wrong bytes. Under SYNC_WORD 0x5A, an SF7 packet at -12.5 bins with its first chip at sample 3000.2 gave status 1, word 0 0x0804802E and payload 01 03 03 04 05 06 07 08. Under 0x12 the same packet decoded.

The preamble jobs put the whole upchirp residual into the timing, so up to the start of frame the context's timing carries the frequency offset F. Near a half bin the context therefore samples half a chip off the packet's chips. The chirp of a sync symbol s wraps at chip N - s, and half a chip off, the dechirped tone turns by half a cycle there. For s between about N/5 and 4N/5 the two parts of the window nearly cancel in bin s, and the peak falls on s - 1 or s + 1. The sync test still passed, and the residual of about one bin moved the timing by about a sample. The start of frame, which takes the upchirp residual as zero, then split that error between timing and frequency, and header and payload were read about a bin off. Under 0x12 the sync symbols are 8 and 16, whose wraps lie near the symbol's end.

The mend
--------

A sync decision now takes the residual into the timing only where the sync symbol is near an edge, s <= N/8 or s >= 7N/8, and otherwise tests the value and leaves the timing. Under 0x12 both symbols are near an edge at every SF, and at SF10 every sync symbol is, so those packets are handled as before.

The first form of the mend (commit 4434f3c) left the timing at both sync decisions for every sync word. Case generation then refused the formats run: its SF7 packet with a -1000 ppm sample clock, whose timing walks 0.13 samples a symbol, was no longer decoded by the model, since the walk over the two sync symbols went into the start of frame's split. Taking only the fraction where the peak fell on its value decoded it, but lost one of 160 random SF8 packets at 20 ppm: in mid-window the wrap biases the fraction as well, by a quarter bin in that packet. The rule by position (commit 0134d44) decodes both. At 20 ppm the timing walks at most 0.02 samples over two SF9 symbols, the largest SF whose sync symbols can lie away from the edges.

Failing and passing runs
------------------------

Bench cases (commits e9ee9d2 and a37b361):

- ``tests/cases/sync_words.json``, appended to the record_race run of every configuration: six segments of four noise-free SF7 packets, one a channel at 2 MHz, with SF7 detection only. Two segments hold the eight 0x5A points and two the eight 0x34 points, each packet with its frequency offset, timing fraction, phase and CR, 8-byte payload 01 to 08 and amplitude 70. The last two hold the eight 0x5A points under SYNC_WORD 0x12, which decoded before the mend as well.
- The segments first ran at 1 MHz a channel, which made the record_race run 59 ms of chip time long. At 2 MHz it needs 30 ms, below the core_reset run's 35 ms.

The bench was run from fresh clones of commit a37b361, once with ``rtl/fine_sync.sv`` of commit d514842 (release 1.8) and once as committed:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL of release 1.8
     - RTL of 0134d44
   * - ``lapwing``
     - 15 of 16: record_race "record 11 word 0 is 0804802e (channel 0 SF7 length 8 status 1), expected 0800802a (channel 0 SF7 length 8 status 0)"
     - 16 of 16
   * - ``lapwing16``
     - 16 of 17, the same message
     - 17 of 17
   * - ``lapwing16_133``
     - 16 of 17, the same message
     - 17 of 17

A bench run stops at its first failure, so each failing run shows the first 0x5A point, whose word 0 and status are those of the report. The model of release 1.8 gives status 1 at all sixteen 0x5A and 0x34 points and status 0 at the eight under 0x12. Model tests: 83 passed. Among them, one keeps the residual at every sync decision and checks that case generation then refuses the 0x5A points, and the rule's own test was seen to fail with N/4 in place of N/8. The receiver's control unit bench (``make -C tests/unit/receiver all``, SYNC_WORD 0x12) passes on the new RTL.

Model figures before and after
------------------------------

The model of release 1.8 (commit d514842) and the mended one (commit 0134d44) ran the same inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.8 model
     - Mended model
   * - ``scripts/sync_word_sweep.py``: 240 sync words, six noise-free 8-byte packets per SF and word, random CR, fraction and phase, offsets uniform within N/8 bins
     - wrong: 199 of 1,440 at SF7 (97 words), 190 at SF8 (98 words), 2 at SF9, 0 at SF10
     - 0 at every SF
   * - The same with half-bin offsets
     - wrong: 599 at SF7 (128 words), 574 at SF8 (122 words), 5 at SF9, 0 at SF10
     - 0 at every SF
   * - ``--sync-word 0x5A 0x34 0x12 --sf 7 --mode half --packets 400``
     - wrong: 347, 79 and 0 of 400
     - 0, 0 and 0
   * - ``scripts/detection_sweep.py --sync-word 0x12``, 16,696 clean packets at SF7 to SF10
     - each recorded once (release 1.8 record)
     - each recorded once
   * - ``--sync-word 0x34``
     - 255 lost at SF7
     - each recorded once
   * - ``--sync-word 0x5A``
     - 1,266 lost at SF7, 897 at SF8
     - each recorded once
   * - ``scripts/snr_limits.py --packets 200``, 0x12: every packet down to / 80% down to, SF7 to SF10
     - -2, -5, -9, -11 / -5, -8, -11, -14 dB (release 1.8 record)
     - the same
   * - The same under 0x34
     - none in range at SF7 and SF8, -9, -11 / -5, -8, -11, -14 dB
     - none in range at SF7 and SF8 (199 of 200 at -2 and -5 dB), -9, -11 / -5, -8, -11, -14 dB
   * - The same under 0x5A
     - none in range at SF7 and SF8, -8, -12 / none, none, -11, -14 dB (145 of 200 at the top points of SF7 and SF8)
     - none in range at SF7 and SF8 (199 of 200), -8, -12 / -5, -8, -11, -14 dB
   * - ``scripts/false_detections.py --samples 4000000`` at 6, 19 and 60 LSB rms
     - 0 (release 1.8 record)
     - 0 detections, contexts and records
   * - ``scripts/tail_pairs.py --grid`` (1,824 pairs), ``--random 1200``, ``--random 4000 --seed 2``
     - 0 lost, 0 recorded twice (release 1.8 record)
     - 0 lost, 0 recorded twice in each

No run recorded a packet twice. The packets that the mended model loses under 0x34 and 0x5A at the top of the low-SNR range end in a CRC error after passing the sync word, and decode without noise and with five other noise seeds. Under 0x12 the same script loses one packet of 200 at -3 dB at SF7. The false-detection and tail-pair scripts run under 0x12: no false detection takes a context, and the tail pairs' sync symbols are near the edges, where nothing changed.

Layouts and recording runs
--------------------------

Both layouts were built again by the flow from the RTL of commit 0134d44, with the settings of release 1.8. The flow's final timing was +0.589 ns setup and +0.021 ns hold on ``lapwing`` and +0.549 ns and +0.014 ns on ``lapwing16`` at 7.5 ns. No ECO script or metal patch was needed or written. Recording runs of commit a37b361 on these layouts (``signoff run --record`` with every check but DRC, LVS, antenna, coverage, mutants and gate-level simulation) renewed ``runs/signoff.csv`` (commit 2eecd7d). Each gave 22 checks passed, the listed routing ``top_layer`` item open and the record not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - lapwing, release 1.8 (whole run)
     - lapwing, release 1.9 (recording run)
     - lapwing16, 1.8
     - lapwing16, 1.9
     - lapwing16_133, 1.8
     - lapwing16_133, 1.9
   * - Setup slack (ns)
     - +0.884
     - +0.901
     - +1.557
     - +1.530
     - +0.583
     - +0.556
   * - Hold slack (ns)
     - +0.050
     - +0.041
     - +0.061
     - +0.037
     - +0.061
     - +0.037
   * - Power (mW)
     - 44.76
     - 45.05
     - 47.99
     - 47.82
     - 52.21
     - 51.99
   * - Cell area (um2)
     - 1,177,689
     - 1,175,432
     - 1,282,472
     - 1,288,088
     - 1,282,472
     - 1,288,088
   * - Synthesized cells
     - 52,695
     - 52,854
     - 56,265
     - 56,327
     - 56,265
     - 56,327
   * - Wire length (m)
     - 4.48
     - 4.44
     - 5.17
     - 4.95
     - 5.17
     - 4.95
   * - Worst static IR drop
     - 0.33%
     - 0.27%
     - 0.28%
     - 0.29%
     - 0.30%
     - 0.32%
   * - Excepted endpoints
     - 1,102
     - 1,038
     - 1,174
     - 1,074
     - 1,174
     - 1,074
   * - Bench runs' time (s)
     - 272
     - 355
     - 450
     - 539
     - 515
     - 587

The bench times of release 1.9 come from recording runs with three runs and model sweeps on the machine at once, those of release 1.8 from the whole runs.

Whole runs and a surviving mutant
---------------------------------

Whole ``make signoff`` runs of commit 2eecd7d started from fresh clones with empty build folders, one configuration a clone, three side by side. Their final DEFs are byte for byte those of the layouts above. When this record was written none had ended. Every check that had ended passed, apart from the listed routing ``top_layer`` item: on every configuration lock, design, size, structure, antenna, placement, equivalence, grid, crossings, electrical, parasitics, slack, corners, bench, constraints, exceptions, SDC, clocks, macros, coverage, RTL equivalence, gate-level simulation (22 of 22 on ``lapwing``, 24 of 24 on the derivative) and LVS (24 of 24, 25 of 25), with power on all three, IR on ``lapwing`` and ``lapwing16``, and mutants on ``lapwing``. DRC was still running on all three.

The ``lapwing`` run's mutants check passed with survivors 4, 8, 11 and 23 over all modules and 101 in control logic. 4, 11 (release 1.8's 10) and 23 survived before. Survivor 8 is new, in the new rule: bit 5 of ``points`` held at 1 in ``points - (points >> 3)``, the upper-edge bound of the first sync symbol. It changes the rule only at SF7, for sync symbols 112 and 120, which no case used. A segment of four SF7 packets under SYNC_WORD 0xEF with a +1000 ppm sample clock was added (commit 48fd8c4), where the near-edge rule corrects the timing walk over the sync word. With mutant 8 written into ``fine_sync.sv`` by hand the ``lapwing`` bench fails ("record 29 word 0 is 08008037 (channel 0 SF7 length 8 status 0), expected 0800803d"), and as committed it passes 16 of 16. The ``lapwing16`` and ``lapwing16_133`` benches of commit 6900beb pass 17 of 17 each. The mutants check itself has not run on a commit that holds the segment.

Not run
-------

- The end of the whole runs of commit 2eecd7d: DRC, the derivative's mutants and the project's own checks (scan, BIST, reset, spares, fill, routing layers, pad nets) on the release 1.9 layouts, and the verdicts. Since commit 48fd8c4 changes the bench, the release needs whole runs of a commit that holds it.
- ``make handoff`` and a timed ``.ci/run``.

``make directed`` ran from fresh clones of commit 71f95cc, on ``lapwing`` at 8.474 ns and on ``lapwing16_133`` at 7.5 ns, and passed: no sample overrun, no window skipped and no job dropped, with 12 SF10 packets in flight on ``lapwing`` (FFT busy 58%), 16 on the derivative (59%), and the derivative's peak mix on 1,024 samples (55%). The longest SF10 window wait was 38,783 core cycles on ``lapwing`` and 31,623 on the derivative.
