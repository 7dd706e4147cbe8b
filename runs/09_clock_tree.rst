Clock tree: insertion delay, skew and the SRAM taps
===================================================

The sign-off clocks check reported a core clock skew of 0.309 ns on the layout of commit 42869fb and 0.333 ns on that of commit 800a000, without saying where it lay. ``make clock-report`` now measures each clock at each corner from the arrivals at its sinks, in a session of one corner with that corner's parasitics, and keeps three groups apart: the registers on port paths, the SRAM clock pins and all registers. Arrival includes the board driver's 2.3 ns into the clock pad's pin at the slow corner, which every clock pays alike.

Core clock at the slow corner, commit 800a000::

   sinks      pins    min_ns  mean_ns  max_ns  skew_ns
   port          6    4.130    4.143    4.171    0.040
   macro        18    3.418    3.687    3.938    0.520
   register  10105    4.038    4.176    4.385    0.347

The registers' skew is mostly a tail: 90% of them arrive within 0.20 ns (4.086 to 4.288 ns), and the last 1% are registers of fine sync and the job scheduler on one branch. The sample and ring clocks are small trees with under 0.08 ns of skew at every corner, and their port registers are within 0.035 ns of their mean.

The macro pins were the part of the tree that its structure got wrong. The plan clocks each SRAM 0.5 ns ahead of the register leaves, for its read path, by a buffer hung on a tree net after the tree is built. The tap was chosen from an estimate (arrival plus 0.15 ns for the buffer and 0.5 ns per millimetre of wire), which put the macros between 0.26 and 0.71 ns ahead. FFT banks 0 and 2 were only 0.26 ns ahead, and their read paths were the worst paths of the chip at sign-off (+1.131 ns, bank 2 into ``u_fft_engine.read_data_q[95]``).

Fix (commit cb59f56). The eight best taps by the estimate are each timed with the buffer in place, and the tap whose arrival comes closest to the planned advance is kept.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Commit 800a000
     - Commit cb59f56
   * - SRAM clock advance over the register mean
     - 0.26 to 0.71 ns
     - 0.43 to 0.52 ns
   * - Skew over the SRAM clock pins
     - 0.520 ns
     - 0.069 ns
   * - Register skew, all registers
     - 0.347 ns
     - 0.308 ns
   * - Register skew, port registers
     - 0.040 ns
     - 0.057 ns
   * - Register skew at typical and fast
     - 0.222 and 0.187 ns
     - 0.211 and 0.189 ns
   * - Sign-off setup slack
     - +1.131 ns (FFT bank 2 read)
     - +1.231 ns (sample ring 1 read)
   * - Sign-off hold slack
     - +0.071 ns
     - +0.072 ns

A second fault of structure came with the next netlist (the register naming of commit 3a7396a moved the placement a little). A leaf buffer above FFT bank 1 clocked six registers above the bank and two in the datapath gap below it, and its 1,368 um wire round the macro gave 150.4 ps of clock slew at the typical corner against the 150 ps limit (clocks check 11 of 13). Commit c7e06dc bounds the leaf clusters to 100 um, and the check passes 13 of 13 again. On that layout::

   sinks      pins    min_ns  mean_ns  max_ns  skew_ns     (core clock, slow corner)
   port          6    4.209    4.231    4.274    0.065
   macro        18    3.627    3.708    3.788    0.161
   register  10105    4.138    4.232    4.492    0.355

The SRAMs there lead the registers by 0.38 to 0.53 ns, sign-off setup slack is +0.697 ns on a sample ring 0 read (the ring that leads by 0.38 ns) and hold slack +0.076 ns. The tap trials pick the closest of eight candidates, and for ring 0 none of them came nearer.

On the layout of commit cb59f56 the binding path was an SRAM read into the register at its pins, the case that the plan's clock budget was written for: 6.4 to 6.7 ns of clock-to-output at the slow corner, with 1.23 ns left. The register tail was not changed; it costs no path more than the skew already counted at sign-off, which passes its clocks check (13 of 13) on both layouts. Figures come from ``make clock-report`` and ``signoff run --only slack,electrical,clocks,parasitics`` on each final database.
