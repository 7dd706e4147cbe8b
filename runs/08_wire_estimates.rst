Wire estimates fitted to the extraction
======================================

The final-stage ECO of commit 05a4d04 closed sign-off timing, but each rebuild still reached routing with a setup miss that only the ECO mended. On the layout of commit 45bf6bb (the halo fix, otherwise the frozen flow) the routed database read -0.546 ns and -12.9 ns TNS at the slow corner before the ECO, which then added 290 buffers and resized 246 cells. Global routing had read +1.089 ns on the same paths.

The worst paths on the routed database, read with the wires extracted at the slow corner::

   u_core.u_fine_sync.decided -> u_divider.remainder[15]      -0.546 ns
     _050861_/Y      sg13g2_inv_1     160 fF   0.82 ns slew   997 um of wire
     rebuffer2424/Y  sg13g2_inv_1     181 fF   1.18 ns slew  1133 um
     _069634_/X      sg13g2_a21o_1    240 fF   1.51 ns slew  1604 um, pins spread over 47 x 809 um
   u_core.u_sample_ring.read_return_channel[0] -> u_dechirp.window[57]   -0.530 ns
     _066800_/Y      sg13g2_a22oi_1   208 fF   2.69 ns slew

Both classes are long wires left on the smallest drivers. Two causes were found.

- Placement. The wire-length pass split fine sync across the FFT bank rows: its divider registers sat north of the banks beside the peak search, its control south of them. Nets between the two halves cross macros that block Metal1 to Metal4.
- Estimates. Before extraction the flow took each layer's resistance and capacitance from the technology LEF, which gives 0.09 fF/um on every layer. Fitted to the nominal extraction of 20,658 routed nets of this database (``scripts/fit_wire_rc.py``), the layers carry 0.12 to 0.18 fF/um, so every estimate was about 40% low in capacitance. Placement, tree and global-route repairs therefore saw these wires as short.

Two fixes were tried, one at each cause, and judged on the routed database before the ECO.

- Anchors. The registers of fine sync and of the dechirp were drawn into a box each (fine sync under the lower west FFT bank, the dechirp west of the FFT group, centred on the datapath gap) and held there through the timing-driven placement. The divider paths left the worst list, but the window paths and the fine-sync decision paths stayed, at -0.530 ns, and the ECO added 1,070 cells. Together with the fitted estimates the anchors gave +0.716 ns, below the fitted estimates alone, so they were not kept.
- Fitted estimates (commit 800a000). Each scene sets the fitted resistance and capacitance of Metal1 to Metal5, scaled to its corner as the extraction is (1.12 at slow, 0.88 at fast). The repairs before routing then size the drivers of the long wires themselves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 45bf6bb
     - Anchors (not kept)
     - Anchors and fitted estimates (not kept)
     - Commit 800a000
   * - Setup slack at global route, after repair
     - +1.089 ns
     - +0.948 ns
     - +0.297 ns
     - +0.562 ns
   * - Setup slack routed, before the ECO
     - -0.546 ns
     - -0.530 ns
     - +0.716 ns
     - +1.109 ns
   * - ECO cells added, resized
     - 290, 246
     - 1,070, 441
     - none needed
     - none needed
   * - Design area with macros
     - 2,200,278 um2
     - 2,219,108 um2
     - \-
     - 2,232,629 um2
   * - Sign-off setup slack, slow corner
     - +0.431 ns
     - not run
     - not run
     - +1.131 ns
   * - Sign-off hold slack, worst corner
     - +0.109 ns
     - not run
     - not run
     - +0.071 ns

The flow's own slack comes from the flow's timing after each stage. The sign-off figures come from ``signoff run --only slack,electrical,clocks,parasitics`` on each final database, in which all four checks passed. The ECO stage stays in the flow and now finds no slew, capacitance or timing miss to repair.

Not run on these layouts in this record: DRC, LVS, power, IR drop and the netlist simulations, which the whole run covers. The fit holds for this chip's mix of wire widths and spacings; a layout that changes it much would need a new fit.
