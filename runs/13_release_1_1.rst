Release 1.1: the record interrupt finding, the withdrawn ECO and the whole run
==============================================================================

Design review L-4 said that a record closing in the cycle in which the host reads the last word of another record would leave RECORD_COUNT unchanged and set no interrupt bit. We planned release 1.1 as a metal-only ECO that sets IRQ_STATUS bit 0 from the close itself, and wrote the test first. The test could not fail on the release 1.0 RTL, and a proof showed why. Release 1.1 therefore keeps the release 1.0 layout and RTL, and adds the test, the proof and the corrected specification.

Record race run
---------------

``+test=record_race`` streams ten identical SF7 packets (length 0, coding rate 4/8) on channel 0. The bench lengthens one low phase of ``smp_clk`` before each packet and one of ``ring_clk`` before each timed request, so that the samples and the last nibble of a request reach the chip at a fixed phase of ``clk``, and it plans in core cycles by counting ``clk`` edges. Record 0 and the register latency are bracketed through the ``irq`` pin, records 1 to 5 close against RECORD_DATA reads on an empty buffer that halve the bracket, and records 6 to 9 close while the host reads the last word of the record before. Every record must raise ``irq`` and IRQ_STATUS bit 0, leave RECORD_COUNT at 1 and read back whole.

On the release 1.0 RTL the run passes (sign-off bench, Verilator, 3.7 ms of chip time)::

   record race: first close 2577 to 2588 core cycles after its reference, request latency 46 to 57 cycles
   record race: record 2 (...): RECORD_DATA on an empty buffer, last nibble in core cycle 141622, 2536 after the reference, returns 00030027
   record race: a read with its last nibble 2534 cycles after the reference meets the close
   record race: record 6 (...): last word of record 5 read, last nibble in core cycle 300224, 2534 after the reference
   record race: record 7 (...): last word of record 6 read, last nibble in core cycle 339874, 2533 after the reference
   test=record_race: 72 checks
   BENCH PASS

A simulation probe, not committed, showed what happened inside. Record 7 closed in core cycle 339926, the host's read of record 6's last word asked for the release in the same cycle, and the release came in 339927. Record 9 and record 8 met the same way (419228 and 419229). Records 6 and 8 were released one cycle after their closes. The close and the release never fell in one cycle.

The reason is in the packet buffer. A close is a decoder write (``word_write`` with ``word_close``), and the memory read that releases a record is issued only in a cycle without a decoder write. So RECORD_COUNT rises with every close, and the comparator of release 1.0 sets bit 0 one cycle later for every record. The proof in ``tests/formal`` shows by k-induction that the two never meet, and fails, as its test shows, on a copy whose read ignores the decoder's write. On a scratch copy of the RTL that released a record at the read decision, the run failed as intended::

   BENCH FAIL at 2554449 ns: record 6 (channel 0 SF7 length 0 status 0, timestamp 17864) closed without an interrupt (last word of record 5 read, last nibble in core cycle 300224, 2534 after the reference): RECORD_COUNT 1, IRQ_STATUS 00, irq 0

So there is no failing test and no reason to change the frozen RTL. L-4 is withdrawn, and the interface specification gives the real outcome.

The calibration reads found a second point where the specification was wrong (L-5). A RECORD_DATA read on an empty buffer is decided two core cycles after the core takes the access, so a record that closes in the cycle of the access or in the next one is returned by it. Records 2 and 5 came back that way (``00030027`` is their first word). The read then takes the whole record in order, so nothing is lost, and the specification now says so.

The withdrawn ECO
-----------------

The metal-only ECO was built and run on the release 1.0 database before the test result was known. It stands in the history up to commit 15fa0cf and was withdrawn in commit 3815d14, with the RTL patch, its sign-off configuration and its recorded figures. What it did, for a later change that has a reason:

- An edit session found the status bit's merge gate (an OAI), the ``word_write`` and ``word_close`` registers and the nearest unused spare NAND by query. ``spare_24_33`` at (1912.32, 584.01) um took the close, and its output replaced the comparator at the merge gate.
- The comparator and the five ``record_count_previous`` registers became dead: 16 cells, left in place, the registers still in their scan chains and on the clock tree. Their 14 inputs from live nets were tied to the nearest spare tie nets with room under the fanout limit, 154 to 226 um away.
- A routing session from the DEF held every other signal net as fixed special wiring and routed the 13 touched nets that still had loads, with 0 router markers. Their wires were spliced into the patched DEF. Every other net's routing, the special nets and the components were byte for byte those of release 1.0.

A sign-off run of that layout with ``--record`` passed 29 checks and failed only the routing top-layer item, as release 1.0 does. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2f167c5)
     - ECO layout (15fa0cf)
   * - Setup slack, slow corner
     - +0.697366 ns
     - +0.697484 ns
   * - Hold slack, fast corner
     - +0.076261 ns
     - +0.076261 ns
   * - Wire length
     - 4,927,910 um
     - 4,928,884 um
   * - Power, peak-load window
     - 55.84 mW
     - 55.85 mW
   * - Frozen check
     - \-
     - 7 of 7, 0 changes in base layers, placement, pins, pin order, outline, ports and clock tree
   * - Cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0
   * - Nets routed again
     - \-
     - 15 (12 changed, 2 removed, 1 new)
   * - Base layers of the GDS against release 1.0
     - \-
     - 17 layers below Metal1 identical
   * - Spares left
     - 2,852 cells, 3.71%
     - 2,851 cells, 3.71%, farthest point 224.9 um

Two weak points came out of it. The Activ and GatPoly fill of the GDS script keeps 1.1 um from every streamed instance, routed vias included, so a via added outside the cell rows would change base-layer fill. The tie-offs of dead logic need tie nets with room, which lay over 150 um away.

Whole run of release 1.1
------------------------

``make signoff`` was run on commit d319e16 from a fresh clone beside the project, with an empty build folder and sign-off command 1.6d. It rebuilt synthesis and the layout of release 1.0 byte for byte (the synthesized netlist and the final DEF have the SHA-256 of the release 1.0 rebuild made at the start of this work), streamed the GDS, ran the whole sign-off and then the project's own checks, in 83 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 327 s
         note: the runs took 264 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 1293 s
   PASS  mutants      2 of 2 items passed, 2404 s
   OPEN  routing      5 of 6 items passed, 2405 s
         fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, ...
   PASS  drc          3 of 3 items passed, 2889 s
   PASS  lvs          24 of 24 items passed, 3241 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Against the release 1.0 whole run this is one check more: lock passes, since the clone stood beside the project's lock files. Every own check passed on the final netlist and DEF: scan shift through the four chains (2,554 to 2,555 flops, 15,330 shift cycles, 0 mismatches), the march BIST with a stuck cell in each of the nine macros, the four-state reset on the RTL and the final netlist (0 unknown of 4,152 samples), the floorplan check and the target check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2f167c5)
     - Release 1.1 (d319e16)
   * - Verdict
     - OPEN, 28 passed, lock not applicable
     - OPEN, 29 passed
   * - Setup slack, slow corner
     - +0.697 ns
     - +0.697 ns
   * - Hold slack, fast and slow corner
     - +0.076 and +0.235 ns
     - +0.076 and +0.235 ns
   * - Core clock skew, insertion, slew
     - 0.332 ns, 2.008 ns, 69.6 ps
     - 0.332 ns, 2.008 ns, 69.6 ps
   * - Power and static drop
     - 55.8 mW; VDD 0.32%, VSS 0.28%
     - 55.8 mW; VDD 0.32%, VSS 0.28%
   * - Bench runs
     - 9, 80.1 s
     - 10, 263.9 s
   * - Gate-level simulation
     - 18 of 18
     - 20 of 20
   * - Coverage, lines and branches
     - 98.4% and 97.3%
     - 98.4% and 97.3%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 (the same survivors)

Hand-off
--------

``make handoff`` on the checkout of the whole run, brought to commit 47f9a7a, built every view in 27 s. The checklist found every file that the run had read unchanged at that commit and named it: 53 targets, 51 pass, 2 listed (the signal routing layers and the sign-off verdict, both by the routing top-layer row) and 0 miss. The IR report gives VDD 0.32% (3.87 mV) and VSS 0.28% (3.31 mV) at 55.8 mW, against 1.6%.

What failed or went unchecked
-----------------------------

- The routing top-layer item, a fault of the command, stays open, so the design is not signed off. No release run was made for 1.1, since its bars allow nothing open and the layout is that of release 1.0.
- The bench took 264 s of simulator time against the 40 s aimed at. The nine runs that release 1.0 also had took about three times as long as in its whole run, with the RTL and stimulus unchanged.
- The record race run rests on clock phases and latencies measured on this RTL rather than given by the specification. If they change, its calibration fails loudly rather than passing.
- The kit's extra DRC rules and its stricter antenna deck were not run. The rtl check rests 233 compare points on random cycles, as in release 1.0.
