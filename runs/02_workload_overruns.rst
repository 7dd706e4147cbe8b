Sample overruns at peak load
============================

The first peak-load workload run decoded all 12 packets but failed on its overrun count.

::

   BENCH FAIL at 299883404 ns: SAMPLE_OVERRUNS is 394, expected 0

Cause. At peak load the windows of all 16 detection streams complete together at every multiple of 1,024 samples, because the four channels run at the same rate. The scheduler took the pending stream with the lowest number first, and streams were numbered channel first. The SF7 windows of channels 2 and 3 therefore waited behind the SF8, SF9 and SF10 windows of channels 0 and 1, about 30,000 cycles, and their next windows completed before they left. Each such window was counted as an overrun.

Fix. The scheduler now takes the pending windows shortest first (SF7 of every channel, then SF8, SF9 and SF10). An SF7 window must leave within 128 samples, while an SF10 window may wait for eight SF7 windows, so this is the order of the deadlines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SAMPLE_OVERRUNS
     - 394
     - 0
   * - Records decoded
     - 12 of 12
     - 12 of 12
   * - FFT busy
     - not printed
     - 56%

The receiver unit benches pass unchanged after the fix. The run still takes about 150 s of the 40 s that all runs should share, which stays open.
