Release 1.8: one context per packet, and DETECTIONS_DROPPED once a run
=======================================================================

Release 1.8 mends two faults of the receiver's detection rules that release 1.6 left, in the model and in the RTL alike (commit 3c5d618), and lays out both chips again. The derivative's layout takes a larger macro clock lead (commit 6625d64).

A packet recorded twice
-----------------------

A context that a zero tail takes goes on into a packet that follows on the same symbol grid. Its job on the silent symbol before that packet holds only the first few samples of the packet's first upchirp at its end, and the peak can fall at bin 2, which passes the PREAMBLE test. The whole residual then moves the context by almost three samples, one more than the two within which a detection matches it. The next window, the packet's first, gave a detection that matched no context and took a second one. After one more job each, both contexts were on the packet's timing. The later detections marked the lower-numbered one only, and the other reached its ninth preamble symbol, one short of the limit, so both passed the sync word and each closed a record. In the SF8 case of the bench both records have word 0 0x06118053 and timestamp 10123.

A detection now marks the lowest-numbered matching context and discards every other match. The context table sets a discard flag on each later match of its scan, and frees that context when it next waits for a job. A context whose job is in flight is freed at its fine-sync write, whose result is dropped. Only contexts in PREAMBLE or SYNC match, and their writes close no block, so no record is lost. The model frees the other matches at the detection.

DETECTIONS_DROPPED once a run
-----------------------------

Since release 1.6 every window of a run from the fourth on is a detection, and each one that found no free context was counted, five for one preamble of eight upchirps. A packet was also counted when its first windows found no context and a later one took a context just freed. Peak search now flags the run's first detection, the window that brings the match count to 4, and only that detection is counted when it finds no free context. One lost preamble counts once, as before release 1.6.

Failing and passing runs
------------------------

Bench cases (commit ec0d53e):

- ``tests/cases/detection.json`` (core_reset run, every configuration): a segment with four pairs, an empty-payload packet and one that follows a symbol after its end at -5.4 bins, at SF8 and SF7 with the first packet at CR 1 and CR 3, one pair a channel.
- ``tests/cases/overload_c12.json`` (``lapwing``): a peak-load segment in which the four SF10 preambles find no free context, pinned at DETECTIONS_DROPPED 4. Its first segment and ``overload_c16.json`` pin their one lost preamble at 1.
- Case generation fails when the model records a packet more than once or when a pinned count differs from the model's count.

The bench of the new cases was run with the RTL of commit 27da919 (release 1.7) and of 3c5d618:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 27da919
     - RTL of 3c5d618
   * - ``lapwing`` bench
     - 14 of 16: "DETECTIONS_DROPPED is 5, expected 1" (overload), "record not expected: channel 1 SF7 length 6 status 0, word 0 06418044, timestamp 5259" (core_reset)
     - 16 of 16
   * - ``lapwing16`` and ``lapwing16_133`` benches
     - 15 of 17 each, the same two messages
     - 17 of 17 each
   * - Each pair alone (``lapwing``)
     - SF8 CR 1, SF7 CR 1, SF8 CR 3 and SF7 CR 3: "record not expected" of the following packet (timestamps 10123, 5259, 10635, 5515)
     - pass
   * - Peak-load segment alone (``lapwing``)
     - "DETECTIONS_DROPPED is 20, expected 4"
     - pass

A run of the bench stops at its first failure, so the runs of the whole bench show one pair and the overload run's first segment. Model tests: 69 passed, among them one that keeps the matched contexts as release 1.7 did and checks that case generation then refuses all four pairs as "recorded 2 times". Each new test was seen to fail on a wrong expectation.

Model figures before and after
------------------------------

The model of release 1.7 (commit 27da919) and the mended one (3c5d618) ran the same inputs. The comparison of records with the packets sent now counts a packet recorded twice as a failure, apart from a lost one.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.7 model
     - Mended model
   * - ``scripts/tail_pairs.py --grid``: SF7, B from -3.5 to +3.5 samples off A's grid in eighths, four offsets, A at CR 1 and 3, gaps of 0 and 1 symbol, without noise and with 2 LSB rms (1,824 pairs)
     - 0 lost, 9 recorded twice (4 without noise, 5 with)
     - 0 lost, 0 recorded twice
   * - ``scripts/tail_pairs.py --random 1200`` (SF7 to SF10, A at CR 1 to 4, gap 0 to 2 symbols, B within 3 samples, offsets within N/8, noise 0 or 2 LSB rms)
     - 0 lost, 7 recorded twice
     - 0 lost, 0 recorded twice
   * - ``scripts/tail_pairs.py --random 4000 --seed 2``
     - 0 lost, 19 recorded twice (5 without noise, 14 with; 3 at SF7, 6 at SF8, 5 at SF9, 5 at SF10)
     - 0 lost, 0 recorded twice
   * - ``scripts/detection_sweep.py``, 16,696 clean packets at SF7 to SF10
     - each recorded once
     - each recorded once
   * - ``scripts/detection_sweep.py --snr 10 --sf 7``, 4,248 packets
     - each recorded once
     - each recorded once
   * - ``scripts/false_detections.py --samples 4000000`` at 6, 19 and 60 LSB rms
     - 0 detections at every level and SF
     - 0 detections at every level and SF
   * - ``scripts/snr_limits.py --packets 200``
     - at least 80% down to -5, -8, -11 and -14 dB at SF7 to SF10, every packet down to -2, -5, -9 and -11 dB
     - the same table, no packet recorded twice

The detection sweep with the release 1.5 model lost 695 of the 16,696 packets (release 1.6 record). A check of each changed script was seen to fail on a copy of the model that records every packet twice and on one that drops every record. False detections do not depend on the change, since they are counted before a context is matched.

Layout
------

Both layouts were built again by the flow from the new RTL, first in scratch builds at each stage and then in the whole runs, whose final DEFs are byte for byte those of the scratch builds. No ECO script or metal patch was needed or written.

``lapwing`` closed at 8.474 ns with the flow's settings unchanged: the flow's final worst setup slack is +0.610 ns and hold +0.036 ns, and the design area grows by 4,367 um2 to 2,176,698 um2 with the macros, with 52,731 cells in the synthesis log.

``lapwing16`` at 7.5 ns first came out at +0.299 ns in the flow, under the 0.375 ns goal:

.. code-block:: text

   BIST capture   416   0.299   u_core.u_fft_bank_2.u_macro -> u_core.u_mbist.fft_bank_capture[65]
   SRAM read, FFT bank 2   32   0.340
   SRAM read, FFT bank 3   32   0.347

The path holds only the macro's pins and a buffer. The macro's clock tap arrived at 3.930 ns, after the BIST capture flops' gated clock at 3.877 ns, while at the clock stage, on placement-time wires, it had been 0.49 ns ahead of the mean register leaf. Every macro input path had +0.89 ns or more. The derivative's lead went to 0.65 ns (commit 6625d64), which moves 0.15 ns from the inputs to the reads:

.. list-table::
   :header-rows: 1

   * - Flow figure at 7.5 ns
     - lead 0.5 ns
     - lead 0.65 ns
   * - Worst setup slack, final
     - +0.299 ns
     - +0.527 ns
   * - Worst macro read or BIST capture
     - +0.299 ns (``u_fft_bank_2``)
     - +0.555 ns
   * - Worst macro input (``u_sample_ram_3`` A_MEN)
     - +0.890 ns
     - +0.964 ns
   * - Hold, final
     - +0.035 ns
     - +0.038 ns
   * - Design area with macros
     - 2,291,945 um2
     - 2,281,481 um2

Whole runs
----------

Whole ``make signoff`` runs of commit ec0d53e, each from a fresh clone with an empty build folder and one configuration a clone, ran side by side. ``lapwing`` and ``lapwing16_133`` started together and ``lapwing16`` 16 minutes later. The three DRC steps did not fit in the machine's memory together. A second swap file was added, and the ``lapwing16`` run's DRC processes were held twice, for 31 minutes in all, while memory was short. The runs took 4 h 40 min (lapwing), 5 h 2 min (lapwing16_133) and 5 h 37 min (lapwing16).

.. code-block:: text

   SIGNOFF FAIL lapwing (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
           fail excepted_endpoints: 1102, recorded as 1130 (within 0.02)
   SIGNOFF FAIL lapwing16_133 (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
           fail excepted_endpoints: 1174, recorded as 1118 (within 0.02)
           fail setup_slack_ns: 0.58301, recorded as 0.40494 (within 0.15)
           fail wire_length_um: 5.1702e+06, recorded as 4.936e+06 (within 9.87e+04)
   SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every check but the record and the listed routing ``top_layer`` item passed, DRC (4 of 4, 14,831 s, 16,909 s and 15,817 s) and LVS included. The record check compares the main figures with ``runs/signoff.csv``, which held the figures of release 1.7, and the rebuilt layouts moved some of them beyond 2%. The count of endpoints that the crossing and reset exceptions reach follows the netlist. The derivative's setup slack moved with its larger macro clock lead, and its wire length grew by 4.7%. The recording runs that should have renewed the file before the whole runs were not made first. They were made afterwards, on the build folders of these runs, whose layouts are those of the whole runs (``signoff run --record`` with every check but DRC, LVS, antenna, coverage, mutants and gate-level simulation), and the renewed file is commit 33ed86e (lapwing, lapwing16) and b8c48c0 (lapwing16_133). No whole run of that commit was made. The ``lapwing16`` run's record check ran after the recording run in the same clone had rewritten that clone's ``runs/signoff.csv``, so it compared the run's figures with figures of the same layout and passed. Its OPEN verdict is therefore not a verdict of commit ec0d53e as committed, where its record check would have failed as the others did (excepted endpoints 1,174 against 1,118, wire length 5.17 against 4.94 m).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lapwing``, 1.7 to 1.8
     - ``lapwing16`` (8.474 ns), 1.7 to 1.8
     - ``lapwing16_133`` (7.5 ns), 1.7 to 1.8
   * - Setup, slow corner
     - +0.865 to +0.884 ns
     - +1.379 to +1.557 ns
     - +0.405 to +0.583 ns (goal 0.375)
   * - Hold
     - +0.032 to +0.050 ns
     - +0.050 to +0.061 ns
     - +0.050 to +0.061 ns
   * - Power, peak-load window
     - 45.54 to 44.76 mW
     - 48.42 to 47.99 mW
     - 52.65 to 52.21 mW
   * - Cell area
     - 1,173,322 to 1,177,689 um2 (goal 1,180,000)
     - 1,287,709 to 1,282,472 um2
     - the same layout
   * - Synthesized cells
     - 52,144 to 52,695
     - 56,079 to 56,265
     - the same netlist
   * - IR drop, VDD / VSS
     - 0.30 / 0.24 to 0.33 / 0.23%
     - 0.30 / 0.25 to 0.28 / 0.26%
     - 0.32 / 0.28 to 0.30 / 0.28%
   * - Coverage, lines / branches
     - 98.6 / 96.8 to 98.4 / 96.8%
     - 98.4 / 96.6 to 98.2 / 96.5%
     - 98.4 / 96.6 to 98.2 / 96.5%
   * - Mutants, all / control
     - 27/30, 19/20 (101) unchanged
     - 27/30, 19/20 (106) to 27/30, 19/20 (106)
     - 27/30, 19/20 (106) unchanged
   * - FFT busy at peak load, overruns
     - 56%, 0
     - 60%, 0 to 60%, 0
     - 53%, 0 unchanged

The project's own checks that ``make signoff`` runs after the sign-off command passed in each run: scan shift (51,204 bits on ``lapwing``, 57,264 on the derivative, 0 mismatches), BIST, 73 outputs known in all 4,152 reset samples, 0 signal nets above Metal5, spares 2.08% (farthest point 229.5 um on ``lapwing``, 245.2 um on the derivative), fill 100% and 37 of 37 pad nets.

Not run
-------

- A whole run of the commit that renews ``runs/signoff.csv``.
- ``make handoff`` on the layouts of release 1.8, so the integration notes' hand-off table stays that of commit 81f0ccc.
- ``make directed`` on the RTL of release 1.8, and ``.ci/run`` by hand.
- The noisy, SF9 and SF10 tail pairs in the chip bench (the model's sweeps only).
