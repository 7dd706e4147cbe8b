Bench time and surviving mutants
================================

The sign-off command's bench check took 238.5 s of simulator CPU time for the ten runs of commit f5eeb20, against the 40 s that it allows all runs together. The gate-level simulation and the mutants repeat every run, so the time mattered well beyond the bench check.

::

   run.test=workload.log:  $finish at 300ms; walltime 189.339 s; speed 1.588 ms/s
   run.test=overload.log:  $finish at 37ms; walltime 25.004 s; speed 1.511 ms/s
   run.test=formats.log:   $finish at 12ms; walltime 8.905 s; speed 1.514 ms/s

Cause
-----

The simulator covers about 1.5 ms of chip time per second whether the core is idle or busy, so the time follows the chip time of each run. Three things made it long:

- The workload ran twelve 120-byte packets at SF8 to SF10 to their end. An SF10 symbol at 500 kHz lasts 2 ms, so the run needed 300 ms, although every context was in use after 11 ms.
- The overload run waited 16 to 17 ms for its contexts to time out with nothing else to do, and then decoded a whole 255-byte packet.
- The other runs played a default tail of 2,048 samples after their last packet. The sample driver changed the bus 10 ns after each rising edge of ``smp_clk``, which gave the simulator a time step of its own in every bus cycle.

Fix
---

We kept each check and moved it to the shortest stimulus that still exercises it.

- Workload. Four channels at 500 kHz with detection at SF7 to SF10 carry one SF7, one SF8 and one SF9 packet each. The starts are placed so that SF8 packets take contexts 0 to 2 and 9, SF9 packets contexts 3 to 6, and SF7 packets contexts 7, 8, 10 and 11. All 12 contexts are in use from 6.4 ms. The busy window runs from then to the first SF7 record, and the streams stop after the last SF7 record, at 12.7 ms. A core reset then ends the run at 13.0 ms. The figures are read before that reset, and the run also prints the window's bounds (``busy_from_ns``, ``busy_to_ns``), which a power window can name.
- Buffer run (new). Eight packets with 120-byte payloads, SF7 and SF8 on every channel, stream with the reader off until their headers are decoded. BUFFER_FREE must then read 8 and RECORDS_DROPPED 0, so each 120-byte record holds exactly one block. This takes over the 120-byte guarantee of design review finding DR-2 from the workload. It holds eight records at once rather than twelve, because twelve need SF9 headers, which come 20 ms after the start at 500 kHz.
- Overload. The 255-byte packets stream at 1 Msps per channel instead of 500 kHz, and the run ends with a core reset once the drops are counted. BUFFER_FREE must read 1, the 15 blocks of the five kept records. The whole 255-byte packet of its second segment is gone.
- Formats. Its first phase stops a 255-byte SF9 packet after its header. The record closes by timeout at the end of the run and is read across its three blocks, which replaces both the overload run's timeout and its whole 255-byte packet. The other format phases, the ring battery with bus quirks (formerly test=ring) and both sample soft resets (formerly test=sample_reset) play during the 17 ms wait. A new SF7 packet with a -1000 ppm sample clock makes the interpolator follow a large drift within each symbol.
- The reset sweep runs dropped their first packet, every last segment plays 300 samples of tail, and the sample driver changes the bus on the falling edge of ``smp_clk``. The timeout check no longer waits a fixed millisecond after the first record.

One check was added. The case generator records how many contexts the model still holds when a segment's last stream ends (less those of packets whose record found no space, which the chip frees at the header). The bench reads CONTEXTS after the last records and fails when the count differs for 2 ms, so a context that is never freed is seen. It failed once on the overload run, before the generator allowed for the dropped records, and it fails on mutant 101 below.

Results
-------

Chip time and CPU time of each run in the sign-off command's bench check, commit f5eeb20 before and commit b319af4 after. The last row sums the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Chip time before (ms)
     - CPU before (s)
     - Chip time after (ms)
     - CPU after (s)
   * - test=workload
     - 299.9
     - 188.8
     - 13.0
     - 6.9
   * - test=overload
     - 36.8
     - 24.4
     - 5.8
     - 3.1
   * - test=buffer
     - \-
     - \-
     - 3.7
     - 2.1
   * - test=formats
     - 12.0
     - 7.9
     - 20.3
     - 10.9
   * - test=resets +seed=1 and +seed=2
     - 4.6 each
     - 2.7, 3.0
     - 3.5 each
     - 1.8, 1.8
   * - test=core_reset
     - 3.8
     - 2.5
     - 3.5
     - 1.9
   * - test=bist
     - 3.6
     - 3.3
     - 3.3
     - 1.7
   * - test=pin_reset
     - 3.1
     - 2.0
     - 2.8
     - 1.5
   * - test=ring and test=sample_reset
     - 3.2, 2.5
     - 2.2, 1.6
     - \-
     - \-
   * - All runs (CPU is rtl_simulation_s)
     - 374.1
     - 238.5
     - 59.4
     - 31.8

The simulator now covers 1.76 to 1.94 ms of chip time per second, against 1.51 to 1.67 before, which we put down to the sample bus change. The workload still prints the locked figures: ``fft1024_cycles`` 5180, ``contexts`` 12, ``packets_in_flight`` 12, ``sample_overruns`` 0 and ``fft_busy_pct`` 56, the same busy figure as the 300 ms run. The coverage check passed at commit b319af4.

Mutants
-------

The draw of commit f5eeb20 caught 26 of 30 over all modules and 17 of 20 in control logic. We simulated each survivor on the mutated netlist of that draw before each sign-off run, and added checks where a legal stimulus can show the change. The shorter workload first lost two mutants that the 300 ms run had caught in contexts 7 and 11, which we won back by choosing which packet takes which context.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fate at commit b319af4
   * - 1
     - symbol-slot gate enable of context 7 stuck at 1 (context_table.sv:435)
     - Caught by test=workload. Context 7 decodes an SF7 packet at CR2, where a wrong symbol is not corrected, and the record never arrives.
   * - 2
     - ``u_mbist.pass`` never reset (mbist.sv:79)
     - Survives, and no stimulus can show it. ``pass`` is cleared in every cycle in which the march is not running, and every reset stops the march. The value kept over a reset reaches only the BIST write data and compare controls of the next cycle, while the memory enables and the compare enable are low.
   * - 9
     - ``u_fine_sync.u_divider.steps_left`` never reset (iterative_divider.sv:26)
     - Survives, and no stimulus can show it. The counter runs down to zero within nine ``clk`` cycles while ``start`` is held low, and every reset of the core domain lasts longer with ``clk`` running.
   * - 22
     - bit 0 of the saturation constant inverted (butterfly.sv:16)
     - Survives, and no stimulus can show it. The dechirp output stays below 3,700 in magnitude and every stage halves, so no butterfly result leaves 16 bits. The coverage check lists the saturation branch as never reached.
   * - 23
     - clock pin of the symbol-slot gate of context 1 inverted (clock_gate.sv:9)
     - Survives, and a zero-delay simulation cannot show it. The slot register takes the same data half a cycle early, and no read of that slot falls in that half cycle, because a block is handed off before its next symbol is written.
   * - 96
     - symbol-slot gate enable of context 11 inverted (context_table.sv:435)
     - Caught by test=workload. Context 11 decodes an SF7 packet whose first payload symbol is then lost, and the record closes with a CRC error.
   * - 99
     - bit 3 of the timeout count of context 7 stuck at 0 (context_table.sv:299)
     - Survives. The old overload run timed out twelve contexts, and the formats run now times out only context 0. Catching it needs context 7 to wait 17 ms without samples, which costs about 10 s of bench time unless the wait is shared with other phases.
   * - 100
     - ``u_register_file.settled`` inverted (register_file.sv:84)
     - Survives, and no stimulus at the ports can show it. After each core reset the register file acknowledges a phantom request for a few ``clk`` cycles. The ring side sees the core out of reset two ``ring_clk`` cycles later and only then raises a request, so the acknowledge never meets one.
   * - 101
     - ``header_hit[8]`` stuck at 1 for ``blocks_left`` (context_table.sv:327)
     - Caught by test=workload. Context 8 decodes an SF7 packet whose header is followed by headers with fewer blocks. Its block count is then reloaded from the last header, the context is never freed, and the new check of the contexts left reads 9 instead of 8.
   * - 102
     - ``position_step`` stuck at 0 for ``fraction_ahead`` (dechirp.sv:141)
     - Caught by test=formats. The interpolator's fraction stays at the job's start value, and the -1000 ppm packet decodes with a CRC error. The catch depends on where the fraction lies in the affected symbols, and we chose the packet's gap with the model so that the missing carry corrupts a payload symbol.

The sign-off run of commit b319af4 with the bench, coverage and mutant checks passed:

::

   PASS  bench        14 of 14 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 458 s
   mutants all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   coverage lines   98.315 % (at least 90), 3442 of 3501 covered
   coverage branches 97.194 % (at least 90), 1351 of 1390 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit f5eeb20
     - Commit b319af4
   * - rtl_simulation_s
     - 238.5
     - 31.8
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Bench runs
     - 10
     - 9

The same checks at commit 864914a, which only adds the two busy-window figures, gave rtl_simulation_s 32.3 s with the same mutant counts and coverage, so the CPU figure varies by about half a second between runs of one bench.

What was not checked
--------------------

- The gate-level simulation of the new runs, and power on the new 13.0 ms workload, were not run in this work. The power figures in the README still come from the 300 ms run. Taken over the whole new run, the average includes the 6.4 ms before every context is busy.
- The buffer run holds eight 120-byte reservations at once, not NUM_CONTEXTS.
- Only context 0 times out, and only contexts 7, 8, 10 and 11 decode a whole packet at peak load, so faults that are tied to one of the other contexts' symbol slots or timeout counts are caught only where the draw happens to place them.
- Mutant 102 is caught by one packet chosen for it, not by a check that holds for any drift.
- The case variants for 13 to 16 contexts (``workload_c13`` to ``workload_c16``, ``overload_c16``) are generated but were not simulated, since the design has 12 contexts.
