First routed layout
===================

The first pass of the flow through routing (RTL of commit 7488c0c) gave a layout that the flow itself judged clean.

::

   4_cts: worst setup slack 1.272 ns, setup TNS 0.000 ns, worst hold slack 0.033 ns, hold TNS 0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0
   5_route: worst setup slack 0.246 ns, setup TNS 0.000 ns, worst hold slack 0.037 ns, hold TNS 0.000 ns

The sign-off command's timing checks, which extract the parasitics afresh, disagreed.

::

   FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.2903 ns (at least 0), u_core.u_mbist.compare_value$_DFF_PN0_/Q
             to u_core.u_mbist.fail_mask[3]$_DFF_PN0_/D; 5 of 21540 endpoints miss, by 0.7989 ns in all
   FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 24 pins over; worst _059532_/B 2.996 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 30 pins over; worst rebuffer2790/Y 649 fF (at most 600)
   FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 9 of 65338 loaded nets have no or partial parasitics: macro_clock_0, ...

Diagnosis and fixes:

- The BIST compare ran from one flop through 416 XORs at the nine macros, which lie up to 2 mm apart, into the fail mask. The RTL now keeps a copy of the compare controls beside each macro's capture flops and registers the mismatch there (commit 404481f, review row L-3).
- The slew and capacitance misses sit on long wires driven by small gates that the flow's repair, working from its own estimates, did not see. They are left for an ECO on the routed database with sign-off's parasitics.
- The nine nets that feed the SRAM clock pins ahead of the register leaves were named like the buffers that drive them. A parasitics file names a net's inner nodes NET:NUMBER, so the reader took them for pins of the buffer. The buffers are now named apart from their nets.

The hold slack at sign-off (+0.098 ns) and the clock, sdc, constrained and exceptions checks passed.
