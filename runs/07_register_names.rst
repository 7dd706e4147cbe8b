Register names in the RTL comparison
====================================

The sign-off ``rtl`` check compares the final netlist with the RTL register by register and pairs the registers by name. Until now it passed only with one ``[[retimed]]`` entry that named five whole units and the context state. Synthesis moves no register, so we removed the entry and looked at what the check reports without it.

What the check reported
-----------------------

We ran ``signoff run signoff/lapwing.toml --only rtl`` on the final layout of commit 336dc33 with the entry removed::

   FAIL  rtl          5 of 6 items passed, 132 s
           fail registers: 216 of 10070 registers' next states differ from the RTL: u_core.u_context_table.in_flight[0], ...
           note: 149 registers of the RTL have no partner: u_core.u_context_table.timeout[45], u_core.context_state[7], ...
           note: 149 registers of the final netlist have no partner: u_core.u_context_table.group_count[0][0], ...

The check's ``points.txt`` falls into three groups:

- Registers without a partner. The netlist named the bits of unpacked arrays by entry (``u_core.u_context_table.timeout[11][3]``), while the RTL reading counts them over the whole array (``u_core.u_context_table.timeout[47]``). This covers ``timeout`` (48 bits), ``pending`` (24), ``group_count`` (7) and the peak search's ``lane_above`` (32). The context state drives an output port, and the RTL reading names it after the port (``u_core.context_state``, 36 bits).
- Registers paired with the wrong entry (``differs``). One-bit arrays get the same names on both sides, but the RTL reading puts entry 0 in the highest bit. So ``in_flight[0]`` of the netlist (entry 0) was paired with ``in_flight[0]`` of the RTL (entry 11). This covers ``in_flight`` (12), ``lane_below_wraps`` (2) and ``lane_capture`` (2), and ``peak_below`` (16), which reads them.
- Registers whose inputs were unpaired (``unmatched``, 184). These are the job register, the fine-sync decision registers, ``peak_above`` and the symbol decoder's status and state bits. Their next states read the registers above, so they could not be proved. The packed job register itself was named alike on both sides.

A few lines of ``points.txt``::

   only in the final netlist: u_core.u_context_table.timeout[0][0]
   only in the RTL: u_core.u_context_table.timeout[45]
   only in the RTL: u_core.context_state[7]
   differs registers u_core.u_context_table.in_flight[0]
   differs registers u_core.u_peak_search.lane_capture[0]
   unmatched registers u_core.u_job_scheduler.job[0]

The 284 ``undecided`` points are the derotator, interpolator and complex multiplier sums, whose adders synthesis rebuilds. The check settles these by random runs, and they need no listing.

Fix
---

Synthesis now names the bits of unpacked arrays as the RTL reading does, so the RTL is unchanged. It counts them over the whole array with entry 0 in the highest bits, and gives a register that drives an output port the port's name. Synthesis also writes ``registers.txt`` beside the netlist, which gives the cell of each declared bit (``u_core.u_context_table.in_flight[0]`` is the cell ``in_flight[11]``). The details are in ``tools/README.rst``.

The first equivalence run after the change ended without a verdict after 25 minutes, with 500 registers of the reference without a partner. This was because the reference still named arrays by entry. With the reference written under the same naming, ``make equivalence`` proves the synthesized netlist equal in 17 s, and the placed one too.

With every register paired, the check passes with no ``[[retimed]]`` entry::

   PASS  rtl          7 of 7 items passed, 154 s
           note: not a full proof: 233 of 32573 compare points rest on 20000 random cycles (u_core.u_dechirp.u_derotator_0.sum_im[10], ...)

Figures
-------

Before is commit 336dc33 (the rtl check without the list), after is commit 3a7396a (the rtl check on commit 47aa4f5, with the same netlist). Both layouts were built with ``make final THREADS=4``. Slack is from ``signoff run --only size,slack,electrical`` on each final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - rtl check
     - FAIL, 5 of 6 items
     - PASS, 7 of 7 items
   * - Registers proved or failing
     - 216 of 10,070 differ
     - 9,984 of 10,217 proved, 0 differences in 64 random runs
   * - Registers without a partner (RTL, netlist)
     - 149, 149
     - 0, 0
   * - Points on random cycles
     - 284
     - 233 of 32,573
   * - ``[[retimed]]`` entries
     - 6 patterns (5 units and the context state)
     - none
   * - Synthesized cells (synthesis log)
     - 54,216
     - 53,770
   * - Synthesized cells (sign-off ``size``)
     - 54,180
     - 53,734
   * - Synthesized area (um2)
     - 2,832,794.9
     - 2,828,890.6
   * - Final instances, without fill, pads and macros
     - 67,400
     - 67,363
   * - Final design area (um2)
     - 2,200,278
     - 2,202,279
   * - Setup slack, slow corner (ns)
     - +0.426
     - +0.443
   * - Hold slack, fast corner (ns)
     - +0.109
     - +0.102
   * - Equivalence, synthesized and placed netlists
     - not run
     - proved

Electrical passed 19 of 19 on both layouts. The new hold slack is 6.6% below the figure in ``runs/signoff.csv`` and the setup slack 3.8% above it, so that file needs the figures of the next whole run.

Not run
-------

The whole sign-off run, the gate-level simulations and the bench were not run on this netlist. The RTL and the bench are unchanged, and only register names and the resulting mapping changed. The units build (``make units``, 54,275 cells with the hierarchy kept) ran after the change only.

In the first run, the symbol decoder's ``kind[0]`` and ``kind[1]`` had the same names in the netlist and in the RTL reading and were still reported without a partner. They paired once the other registers did. We did not find why.
