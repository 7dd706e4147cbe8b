Surviving mutants
=================

The mutant draw of the sign-off command left six survivors at commit b31bff6, listed with their reasons in the bench and mutant record: 2, 9, 22, 23, 99 and 100. We went through each again on the RTL, looked for a legal stimulus that shows it, and simulated the mutated design. One of them, 99, is now caught. For the other five we found no stimulus, and the reasons below replace the earlier ones where they were incomplete.

Context 7 timeout (mutant 99)
-----------------------------

Mutant 99 holds bit 3 of the timeout count of context 7 at 0, so the count wraps at 8 and context 7 never times out. Only the formats run let a context time out, and its stopped SF9 packet always took context 0. A run that waits 17 ms for its own timeouts would have added about 9 s of bench time, so we kept the wait of the formats run, which its later phases already fill, and changed which context waits.

- Channel 1 now streams first, with detection at SF7 to SF9. After its SF8 packet it carries two packets of each of SF7, SF8 and SF9 and stops when all six hold a context (contexts 0 to 5, in preamble, sync or header state, so none leaves a record). The second packet of each SF starts after the first one's start of frame, half a symbol off its timing and at 0.75 to 0.8 of its amplitude. The first packet then still sees its own peak above the second's preamble, and the second's preamble still stands out of the split symbols of the first in the detection windows. Channel 1 runs at a sample every 4 and then every 7 bus cycles, so that the FFT keeps up with three detection streams and six contexts.
- Channel 2 then decodes its SF9 packet with sync word 0x34 in context 6, and the stopped 255-byte SF9 packet takes context 6 again. A second SF9 packet at 0.75 of its amplitude starts after its start of frame and takes context 7. Both stop together, and the timeout mark is set there as before. Channel 2 slows from a sample every 2 to every 3 bus cycles while both packets are decoded.
- The timeout check read CONTEXTS once right after the last timeout record. A context that holds no record is freed without a trace, up to one prescaler tick later, so the bench now polls CONTEXTS until 16 ticks after the mark and fails if any context is still in use.
- The case generator now draws no random number for a packet that names its own carrier phase, so the new packets leave the noise and phases of the existing packets unchanged. Every case generated before the change came out byte for byte the same.

The new check failed on the mutated design, as intended::

   BENCH FAIL at 25682304 ns: 1 contexts still in use 2118269 core cycles after the streams stopped

The formats run now takes 24.7 ms of chip time instead of 20.3 ms, because the timeout mark moves from 3.4 ms to 7.7 ms.

Butterfly saturation (mutant 22)
--------------------------------

Mutant 22 inverts one bit of the butterfly's saturation constant, which only matters when a halved sum leaves 16 bits. We checked whether a legal sample stream can drive it there: full-scale samples, hard-clipped chirps and the sample pattern that drives the interpolator weights to their limit. None can. The bound follows from the tables alone:

- The weights of every interpolator phase add up to at most 320/256 in magnitude, so from 8-bit samples \|y\| <= 160.
- The derotator gives each component at most (160 x (\|cos\| + \|sin\|) + 64) >> 7 = 3,619.
- Each stage adds the upper point to the twiddle product and halves. With \|Wr\| + \|Wi\| at most 32,767 in the first two stages and 46,340 after them, a component can grow by at most 1.207 per stage.

.. list-table::
   :header-rows: 1

   * - Point
     - Bound on a component
     - Largest seen, SF10
   * - Dechirp output
     - 3,619
     - 3,187
   * - Stage 1, 2, 3
     - 3,619, 3,619, 4,368
     - 2,895, 2,895, 2,895
   * - Stage 4, 5, 6
     - 5,272, 6,364, 7,682
     - 2,884, 2,883, 2,588
   * - Stage 7, 8, 9, 10
     - 9,273, 11,193, 13,511, 16,309
     - 2,588, 2,587, 2,587, 2,564

A stage saturates only from 32,768, twice the last bound, and the true growth is far smaller because the twiddle does not add to the modulus. The largest values seen come from the bit-exact model with a full-scale chirp, the same chirp clipped hard and the weight-limit pattern, each at timing fractions 0 and 0.5. Since every transform loads all its points before the first stage, no bank word left by BIST reaches a butterfly. The interface specification does not say what saturation gives, and no legal input reaches it, so no check of it can be written. The new model test ``tests/model/test_fft_headroom.py`` keeps the bound and the simulated maxima. It failed as intended when the sine table was scaled by 8 (bounds up to 74,185).

Resets and handshakes (mutants 2, 9, 23 and 100)
------------------------------------------------

- 2, ``u_mbist.pass`` never reset. Every reset returns the BIST state to idle at once, and ``pass`` is then cleared at the first ``clk`` edge. In operation the port and compare registers are still held by the reset synchronizer at that edge. In test mode the reset follows the pin, and that edge loads the stale ``pass`` into the BIST write data and the compare copies, but only while the BIST enables, the memory enables and the compare enable are low. We simulated the mutated design with two extra resets during the second, checkerboard pass of a BIST run, a pin reset with ``clk`` stopped in operation and a pin reset in test mode 700 us into the run. It passed like the original. These resets are not in the bench.
- 9, ``steps_left`` of the fine-sync divider never reset. With ``clk`` running the counter reaches 0 within nine cycles, and every reset lasts longer. If ``clk`` stops during a pin reset that lands inside a division, the count left over after the three release cycles of the reset synchronizer makes ``done`` pulse once after the core leaves reset. Fine sync then writes its reset values to context 0 (state free, no job in flight, no symbol). Context 0 is free at that moment and no detection can take it within the next four windows, so no output changes. We checked this on a copy of the RTL with the reset removed by hand, stopping ``clk`` for a pin reset one and three cycles after a division started (9 and 7 steps left). The copy wrote context 0 once after the reset and the original did not, while ``irq``, ``ring_out`` and ``ring_out_frame``, sampled every ``ring_clk`` cycle for 30 us, were the same. The assertion in ``context_table`` that every fine-sync write finds a job in flight stops on that write, but the sign-off command simulates mutants without assertions.
- 23, clock pin of context 1's symbol-slot 0 gate inverted. The slot register then takes the write data on the falling edge of the write cycle instead of the next rising edge. The data and the enable are register outputs and hold through the cycle, so the value is the same. Slot 0 is never the last slot of a block, and a block is handed off only after its last slot, so nothing reads slot 0 in that half cycle. Only a timing analysis, which sees a half-cycle path, can show it.
- 100, ``u_register_file.settled`` inverted. After each core reset the register file takes the reset value of its request synchronizer for a request and acknowledges it as stale for two ``clk`` cycles. The ring side samples that acknowledge and the core's reset state on the same ``ring_clk`` edges, so it sees the acknowledge at the latest in the first cycle in which it sees the core out of reset. In that cycle a request can at most be waiting to launch, and it waits one cycle more. The answer still comes within the 5 to 12 cycles that the specification allows, and the reset sweep, which sends core writes 0 to 11 cycles after each release, passes on the mutated design.

Results
-------

Sign-off runs with ``--only lock,design,bench,coverage,mutants`` (``make function``):

::

   PASS  mutants      2 of 2 items passed, 422 s
   mutants all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   coverage lines   98.372 % (at least 90), 3444 of 3501 covered
   coverage branches 97.266 % (at least 90), 1352 of 1390 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit b31bff6
     - Commit 94dd550
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - Line coverage
     - 98.315 % (3442 of 3501)
     - 98.372 % (3444 of 3501)
   * - Branch coverage
     - 97.194 % (1351 of 1390)
     - 97.266 % (1352 of 1390)
   * - Chip time of all runs
     - 59.4 ms
     - 63.8 ms
   * - CPU time of all runs, one idle machine, same build
     - 55.5 s
     - 62.1 s
   * - rtl_simulation_s of the sign-off run
     - 90.2 s
     - 76.2 s

The machine was shared with other jobs during both sign-off runs (load average about 30 during the first and up to 15 during the second), so their rtl_simulation_s says little. We therefore ran the nine runs of both commits one after the other on the same build while the machine was idle, which gave the CPU row. That machine took 55.5 s for runs that took 31.8 s when the bench and mutant record measured them, so the new bench should take about 35.5 s on that machine, under the 40 s allowed. Every run but formats kept its chip time, and formats went from 18.9 s to 24.7 s of CPU time.

Survivor fates at commit 94dd550:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fate
   * - 2
     - ``u_mbist.pass`` never reset (mbist.sv:79)
     - Survives. No legal stimulus shows it; resets during the second BIST pass, in operation and in test mode, were simulated.
   * - 9
     - ``u_fine_sync.u_divider.steps_left`` never reset (iterative_divider.sv:26)
     - Survives. Even with ``clk`` stopped through a reset inside a division, it only writes reset values to the free context 0.
   * - 22
     - bit 0 of the butterfly saturation constant inverted (butterfly.sv:16)
     - Survives. No legal input can reach the saturation branch (bound 16,309 against 32,768).
   * - 23
     - clock pin of context 1's slot 0 gate inverted (clock_gate.sv:9)
     - Survives. The slot takes the same value half a cycle early, which only timing analysis shows.
   * - 99
     - bit 3 of context 7's timeout count stuck at 0 (context_table.sv:299)
     - Caught by test=formats, where context 7 must time out.
   * - 100
     - ``u_register_file.settled`` inverted (register_file.sv:84)
     - Survives. The phantom acknowledge can delay one request by one ``ring_clk`` cycle, within the specified answer time.

What was not checked
--------------------

- The gate-level simulation of the changed formats run was not run.
- The resets used to check mutants 2 and 9 ran only in debug copies of the bench and, for mutant 9, of the RTL. They are not part of the bench, since neither can fail on any design that meets the specification.
- Only contexts 6 and 7 are shown to time out by a check of their own. Contexts 0 to 5 time out silently about 3.7 ms before them, and the check only sees that they are free at the end.
- The butterfly lines of the saturation branch stay in the coverage check's list of uncovered lines.
