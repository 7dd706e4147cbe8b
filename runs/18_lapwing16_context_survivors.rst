Context survivors of lapwing16
==============================

The control-logic mutant draw of lapwing16's function sign-off left five survivors at commit 444acca. Mutant 106 inverts ``u_register_file.settled``, the change that the Surviving mutants record analyses as mutant 100 on lapwing, and it stays. The other four sit in ``context_table`` and each touches one context of the generate loop:

- 90, ``!in_flight[i]`` stuck at 1 in ``wants_job`` of context 13. The scheduler issues a second job for context 13 while its first one is in flight.
- 96, ``pending[i] == PENDING_NONE`` stuck at 0 in ``wants_job`` of context 14. Context 14 never asks for a job, so a packet that takes it stays in preamble state.
- 92, ``payload_blocks != 7'd0`` stuck at 1 in the header update of context 14. A header-only packet leaves context 14 in payload state with no block left, so it goes on demodulating noise and is never freed.
- 93, enable of context 12's symbol-slot 5 clock gate stuck at 1. The slot loads the fine-sync symbol in every cycle, so at hand-off it holds the last symbol written, which is slot 7 of a header block.

For 90, 92 and 96 we read the context from the mutated netlist of the sign-off run, where the mutated logic sits behind the selects of context 13 and 14. At peak load the SF10 packets are detected last and take contexts 12 to 15, and none of them closes a record in any run. No run closed a header-only record either.

Mutant 93 needs more than a record from context 12. Slot 5 carries bit 5 of every codeword, a parity bit, and a lone error there changes no data at the 4/8 rate of the header. Only a header whose codewords already carry an error turns uncorrectable.

New run
-------

``+test=contexts_c16`` runs on lapwing16 only, from ``tests/cases/contexts_c16.json``. A detection needs four matching windows, and the first window of a stream ends at 2N samples, so an SF9 preamble is detected at sample 2,564 at the earliest. Contexts 12 to 15 can only be taken once 12 others are held, and with SF7 test packets those 12 must come from the SF8 and SF9 streams and from SF7 packets that have left the air. The case therefore runs on all four channels at 500 kHz with detection at every SF:

- SF8 packets (40 bytes) are detected at sample 1,284 and are still in their header at the end, so they hold contexts 0 to 3 throughout.
- SF7 packets stop after their start of frame and take contexts 4 to 7 at sample 1,412. Each context then demodulates eight header symbols from the air, finds a bad header and is freed after sample 3,456. The case marks them as header faults, so HEADER_ERRORS must read 4.
- SF9 preambles take contexts 8 to 11 at sample 2,564. At the end each of them waits for the symbol after its preamble, which never comes.
- Four header-only SF7 packets (length 0, no CRC, coding rates 1, 2, 1 and 4) take contexts 12 to 15 in channel order at sample 2,692, and their records close at samples 4,224 to 4,228. The channel 0 packet has all five bits of its first header symbol inverted, so each of its header codewords carries one error that the code must correct.

The SF7 test packets start six symbols before the stopped SF7 packets end, at 0.7 of their amplitude. Their first four preamble windows show the preamble and sync symbols of the stronger packet, so their chain of four matching windows ends at sample 2,692 and not at 2,564, where the SF7 windows would be taken before the SF9 ones. This saves about 1.1 ms of chip time against test packets that start on a clear channel. The streams stop a quarter symbol after the last header, and the drain then reads the four records and checks that 8 contexts are still held.

We checked the placement against the reference model, which numbers its contexts the same way. The run takes 9.0 ms of chip time and 13.7 s of simulator time on an idle machine (20.2 s in the sign-off run beside its other runs).

Mutated copies
--------------

We made a copy of ``context_table.sv`` for each mutant in the build folder, built the bench with the sign-off's simulator command line and that copy, and ran the new case. Mutant 90 first stopped on the table's own assertion (fine-sync write to context 13 without a job in flight). The sign-off simulates mutants without assertions, so we built that copy again with assertions off.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failure of test=contexts_c16
   * - 90, assertions off
     - the record of the channel 1 packet never arrives, and the watchdog stops the run at 13 ms
   * - 92
     - ``BENCH FAIL at 10986204 ns: 9 contexts in use after the streams ended, expected 8``
   * - 93
     - the header of the channel 0 packet fails, its record never arrives, and the watchdog stops the run at 13 ms
   * - 96
     - the record of the channel 2 packet never arrives, and the watchdog stops the run at 13 ms

The unmodified design passes with 41 checks, 4 records read and 8 words compared.

Results
-------

Function sign-off of lapwing16 on the sources of commit 174c999, with ``--only lock,design,bench,coverage,mutants`` on two cores:

::

   PASS  bench        17 of 17 items passed, 628 s
           note: the runs took 167 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 3462 s
           note: survivor 106 (control): rtl/register_file.sv:85: u_core.u_register_file.settled inverted
   mutants all      90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
   mutants control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Mutants 90, 92, 93 and 96 are each caught by ``test=contexts_c16``, with the same failures as the copies above. The survivors of the whole draw, 4, 10 and 23, are those of the run of commit 444acca.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 444acca
     - With the contexts run
   * - Mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 15 of 20
     - 19 of 20
   * - Line coverage
     - 98.183 % (3459 of 3523)
     - 98.183 % (3459 of 3523)
   * - Branch coverage
     - 96.375 % (1356 of 1407)
     - 96.375 % (1356 of 1407)
   * - Bench runs
     - 11
     - 12

The bench figures of lapwing16 (``bench_contexts=16``, ``bench_fft_busy_pct=60``, ``bench_cycles=1.9462e+06`` and the rest) are those of the run of commit 444acca, since they come from the workload run. Lapwing's bench does not run the new case, and its figures are unchanged.

What was not checked
--------------------

- The gate-level simulation of the new run was not run.
- Mutants 90, 93 and 96 are caught by the watchdog after a missing record, not by a message of their own, and each costs about 12 ms of chip time in the mutant run.
- The order among the four SF7 detections that come due together (channel 0 first) is the scheduler's pick order, and it was not checked apart from the model.
- The bench does not read which context a packet took. That contexts 12 to 15 were taken rests on the model and on the four mutants, each of which fails only if its own context holds a test packet.
- The bench time of lapwing16 stays over its aim, as the pending list says.
