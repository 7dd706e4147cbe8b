Sign-off timing and electrical closure
======================================

The layout of commit 28fc43d reached routing with no router, antenna or placement fault, and the flow's own timing read +0.146 ns setup and +0.062 ns hold. The sign-off command's timing checks failed on it.

::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.37016 ns, u_core.u_sample_ring.read_return_channel[0]$_DFF_PN0_/Q
                to u_core.u_dechirp.window[53]$_DFFE_PP_/D; 15 of 21606 endpoints miss, by 3.25 ns in all
   FAIL  electrical  slew/func/slow_1p08V_125C: 27 pins over; worst _069386_/A 3.395 ns (at most 2.507)
                     capacitance/func/slow_1p08V_125C: 21 pins over; worst rebuffer3216/Y 648.7 fF (at most 600)

The failing path is the ring read data from the sample memories on the north and south core edges into the dechirp window west of the centre. An a22oi_1 drove 262 fF with a 3.38 ns slew.

Cause. Sign-off extracts with the same rules file as the flow, but scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow timed and repaired on the unscaled extraction, so the long wires were just inside their limits for the flow and outside them for sign-off.

Fix. The flow writes each corner's parasitics with sign-off's scaling, and the final stage repairs slew, capacitance, setup and hold on the routed database. It reroutes only the nets that a repair touched, then fills and checks antennas again (commit 05a4d04). One round added 240 buffers and resized 235 cells.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off subset)
     - Commit 28fc43d
     - Commit 05a4d04
   * - Setup slack, slow corner
     - -0.370 ns
     - +0.381 ns
   * - Setup TNS
     - -3.254 ns
     - 0
   * - Hold slack, worst corner
     - +0.090 ns
     - +0.106 ns
   * - Slew and capacitance violators
     - 48
     - 0
   * - Nets with partial parasitics
     - 9
     - 0
   * - Clock skew, clock slew
     - 0.309 ns, 91.7 ps
     - 0.309 ns, 92.7 ps
   * - Router markers, opens, shorts
     - 0
     - 0

The same commit lifts the thinnest 800 um Metal2 window from 22.2% to 29.4% of fill density. The kit's density deck passes on the new GDS.

Still failing in the subset: ``routing:top_layer``, 37 nets above Metal5. They are the chip's signal ports, whose terminals lie on the TopMetal2 bond pads. The signal wiring itself stays on Metal1 to Metal5, which the floorplan check confirms.

Not run on commit 05a4d04: DRC, LVS, power, IR drop, gate simulation and equivalence, which the whole run of commit 28fc43d covers (05_first_full_signoff.rst).
