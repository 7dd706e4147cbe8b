Trial synthesis and the number of contexts
==========================================

The first synthesis of the full RTL at 8.474 ns, with 12 contexts, gave 51,341 cells and 3,083 buffers (54,424 in all) with 10,184 registers, and about 886,000 um2 of cell area without pads and macros. The synthesis estimate met the clock with 0.24 ns to spare.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``dechirp``
     - 13,547
     - 785
     - 157,292
   * - ``fft_engine``
     - 8,908
     - 1,117
     - 127,807
   * - ``context_table`` (12 contexts)
     - 6,828
     - 2,859
     - 180,103
   * - ``symbol_decoder`` (12 contexts)
     - 4,102
     - 1,329
     - 92,712
   * - ``peak_search``
     - 3,803
     - 936
     - 71,271
   * - ``fine_sync``
     - 3,627
     - 574
     - 56,945
   * - ``job_scheduler``
     - 2,397
     - 295
     - 35,605
   * - all others
     - 8,129
     - 2,289
     - 165,208

The unit estimates at 16 contexts put the receiver control alone at about 19,200 cells, and each context costs about 550 cells in ``context_table`` and ``symbol_decoder`` together. At the smallest allowed number, 12, the chip is still 1.6 times the 32,000 cells of the requirements, so we chose 12 as the value nearest that figure. The largest unit is ``dechirp``, whose two interpolators, two derotators and NCO follow from the two points per cycle that the FFT load needs.

Placement on the designed floorplan took the netlist to 60,943 cells (scan flops, ties and repair buffers), with a core of 1,846 x 1,848 um, a die of 2,570 um and 55.9% utilization from the synthesized area. The worst setup slack after placement was +0.61 ns with ideal clocks at the slow corner, with scan flops, 5% derates and 0.25 ns uncertainty, so the placed design met the rule of no worse than -0.42 ns with no RTL change.

Not checked in this run: propagated clocks, routing and hold.
