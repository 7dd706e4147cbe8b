Census of release 1.1
=====================

Release 1.2 recovers area and power on the same die, so we first counted where the cells, the area and the power of release 1.1 come from. The layout was rebuilt from the committed files of commit 09ad252, which hold the RTL, constraints and flow of release 1.1. The synthesized netlist and the final DEF came out byte for byte as in the whole run of commit d319e16 (SHA-256 ``d64a1cbb...`` and ``b9e5bb96...``). Cells and area below are from the stage DEFs of that rebuild, power from the per-instance table of the sign-off power run of the whole run of commit d319e16 (typical corner, workload run, peak-load window), by ``make census``. The reset figures are from ``make reset-report`` on the rebuild, which times the core reset net with the flow's own extraction, and from the sign-off timing tables of the same whole run.

Cells and area by stage
-----------------------

``scripts/census.py`` compares the stage databases instance by instance and names each cell by the step that added, removed or resized it. The rows add up to the sign-off figures (70,840 placed cells, 1,245,166 um2), which count every core cell but fill and decap.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - Synthesized logic
     - 53,697
     - +908,612
   * - Scan replacement (10,217 flops resized to their scan twins)
     - 0
     - +148,302
   * - Tie cells split by repair, one for each SRAM mask pin
     - +841
     - +6,104
   * - Scan stitching (1,482 ``sg13g2_buf_4`` of the scan-enable tree and eight test gates)
     - +1,490
     - +21,584
   * - Placement repair, buffers added
     - +7,827
     - +63,056
   * - Placement repair, synthesis buffers removed and cells resized
     - -1,811
     - -15,617
   * - Spare cells
     - +2,852
     - +46,238
   * - Clock tree, with nine SRAM clock buffers
     - +2,560
     - +39,238
   * - Timing repair after the tree
     - +947
     - +2,921
   * - Hold buffers after the tree
     - +609
     - +8,346
   * - Repair after global route
     - +1,407
     - +12,688
   * - Hold buffers after global route
     - +418
     - +3,678
   * - Antenna diodes
     - +3
     - +16
   * - Final-stage ECO
     - 0
     - 0
   * - Placed cells
     - 70,840
     - 1,245,166

By kind, the flops take 649,270 um2 (52%), logic gates 347,216 um2, inverters and buffers 140,146 um2, the clock tree 39,238 um2, hold and delay cells 12,481 um2, ties 6,118 um2 and clock gates 4,442 um2.

Two nets explain much of the placement repair. The synthesized netlist ties 4,941 constant pins (the reset pins of the 4,091 flops without a reset, the SRAM bit masks and ``A_DLY``) to one tie-high cell. Repair put 976 buffers and inverters (6,909 um2) behind it, up to 39 levels deep, and gave each of the 841 SRAM mask pins a tie cell of its own. The core reset reached its 5,767 flops through 1,412 buffers (11,781 um2).

Power by group and unit
-----------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Sequential (10,493 flops)
     - 32.67
     - 58.5%
   * - Clock network (buffers, gates and the nets they drive)
     - 15.46
     - 27.7%
   * - Macros
     - 4.53
     - 8.1%
   * - Combinational
     - 3.08
     - 5.5%
   * - Pads, fill and decap
     - 0.11
     - 0.2%
   * - Total (leakage 0.081 mW of it)
     - 55.84
     - 100%

Switching of the nets is 11.27 mW and internal power 44.49 mW. 7,205 of the flops have no clock gate between the pad and their clock pin, and they draw 32.65 mW, about 5 uW each whether they load or hold. Only ``context_table`` and ``symbol_decoder`` have gated flops (3,288).

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Flops without a gate
     - Their power (mW)
   * - ``fft_engine``
     - 9.24
     - 1,117
     - 6.23
   * - ``peak_search``
     - 5.08
     - 936
     - 4.27
   * - ``dechirp``
     - 4.46
     - 785
     - 3.34
   * - ``context_table``
     - 3.69
     - 507
     - 2.47
   * - ``fine_sync``
     - 2.89
     - 574
     - 2.61
   * - ``mbist``
     - 2.66
     - 568
     - 2.57
   * - ``sample_ring``
     - 2.51
     - 602
     - 2.43
   * - ``symbol_decoder``
     - 2.23
     - 393
     - 1.88
   * - ``register_file``
     - 2.18
     - 356
     - 1.78
   * - ``packet_buffer``
     - 2.12
     - 369
     - 1.85
   * - ``job_scheduler``
     - 1.98
     - 295
     - 1.48
   * - Spare cells
     - 1.43
     - 276
     - 1.36
   * - Clock tree and nets shared by units
     - 10.12
     - \-
     - \-

Cells without a unit in their name (repair and clock buffers) count for the unit that their output drives, and as shared where it drives several. The nine SRAMs draw 4.53 mW, 1.14 to 1.17 mW for each FFT bank and under 0.02 mW for each sample ring and the packet buffer.

The core reset net
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Flops on the net
     - 5,767
     - 5,767
   * - Buffers, and levels from the bypass multiplexer to a flop
     - 1,412, 6 to 29
     - 1,412, 6 to 29
   * - Insertion delay from the synchronizer's clock pin (late)
     - 1.668 to 6.281 ns
     - 0.664 to 2.459 ns
   * - Spread of the insertion delay
     - 4.613 ns
     - 1.795 ns
   * - Recovery slack, flow extraction
     - +1.672 ns
     - +5.660 ns
   * - Removal slack, flow extraction
     - +1.546 ns
     - +0.566 ns
   * - Recovery slack, sign-off
     - +1.865 ns
     - +5.733 ns

The recovery path runs through 37 buffers in the slow-corner report (``make reset-report``), mostly ``sg13g2_buf_1`` from placement repair. The worst removal slack of the sign-off run is +0.751 ns (slow) and +0.265 ns (fast) at ``u_mbist.bist_address[8]``, which is on the base reset of the core clock, not on the core reset. The other domain resets have 7 to 159 flops.

What follows
------------

The plan's section on area and power takes the fixes from these figures. The census was not run on the hold repair by cause; its count of hold buffers in front of the SRAMs comes from the nets of the final DEF (314 of 682 hold chains end at SRAM inputs, 254 at scan inputs).
