Lapwing-DEMOD integration notes
===============================

Lapwing-DEMOD is a full chip on IHP SG13G2 with a 64-pad ring around one flat core. It comes as two chips, ``lapwing`` with 12 demodulator contexts on a 2,570 um square die and ``lapwing16`` with 16 contexts on a 2,600 um square die. It sits between a radio front end on its west edge and a host on its east edge, and two chips serve an eight-channel gateway. These notes give what a board or package designer and the test engineer need. The ports, registers and their timing are specified in the interface specification, and the floorplan and clocking in the plan.

Pads
----

Every pad is a cell of the kit's I/O library, with a 70 um bond pad on TopMetal2 outside it. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The chip has no bidirectional pad.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Core supply
     - I/O supply
     - Pads
   * - West
     - ``smp_clk``, ``smp_data[7:0]``, ``smp_valid``, ``smp_chan[1:0]``, ``smp_first``
     - 1 VDD, 1 VSS
     - 1 IOVDD, 1 IOVSS
     - 17
   * - East
     - ``ring_clk``, ``ring_in[3:0]``, ``ring_in_frame``, ``ring_out[3:0]``, ``ring_out_frame``, ``irq``, ``rst_n``
     - 1 VDD, 1 VSS
     - 1 IOVDD, 1 IOVSS
     - 17
   * - South
     - ``clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1 VDD, 1 VSS
     - 1 IOVDD, 1 IOVSS
     - 15
   * - North
     - none
     - 2 VDD, 2 VSS
     - 6 IOVDD, 5 IOVSS
     - 15

The order of the pads along each edge, their coordinates, cells, signals, directions and supply domains are in the pinout view (``pinout.csv``). It is written from the final layout and checked against the floorplan's pad order, so it is the reference for the bonding diagram.

The two chips
-------------

``lapwing16`` is ``lapwing`` with 16 demodulator contexts in place of 12. Both are built from the same RTL, constraints and flow scripts, with the chip chosen by ``make LEVEL=lapwing`` or ``make LEVEL=lapwing16``. Their ports, pad cells, pad order along each edge, supplies, clocks, modes, register map, scan chains and BIST are the same, and so is everything in these notes except what the table lists.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lapwing``
     - ``lapwing16``
   * - Demodulator contexts, CAPABILITY[7:0]
     - 12 (0x0C)
     - 16 (0x10)
   * - Packets in flight at peak load
     - 12
     - 16
   * - Die
     - 2,570 x 2,570 um
     - 2,600 x 2,600 um
   * - Core
     - 1,848.00 x 1,848.42 um
     - 1,878.72 x 1,878.66 um
   * - Pad pitch, west and east edges
     - 113.53 um
     - 115.29 um
   * - Pad pitch, south and north edges
     - 128.67 um
     - 130.67 um
   * - Flops in each scan chain
     - 2,554 or 2,555
     - 2,854
   * - Top module and hand-off views
     - ``lapwing``, ``build/lapwing/handoff``
     - ``lapwing16``, ``build/lapwing16/handoff``

At peak load all 16 contexts of ``lapwing16`` can be open with a record of up to 120 bytes each, which fills the 16 blocks of the packet buffer. The host must therefore read a closed record before the next packet that takes the freed context reaches its header, which at SF7 and 500 kHz can be about 3 ms (some 12 symbols), or that packet is dropped and counted. ``lapwing`` keeps four blocks to spare.

Bond-pad centres of the two chips follow, by edge and position along it (west and east from south to north, south and north from west to east). Every other coordinate is in each chip's ``pinout.csv``.

.. include:: bond_pads.rst

Speed grades of lapwing16
-------------------------

``lapwing16`` comes in two speed grades from one layout: ``lapwing16`` with ``clk`` at 118 MHz (8.474 ns) and ``lapwing16_133`` at 133 MHz (7.5 ns). The layout is closed at 7.5 ns and signed off at both periods, so the GDS, LEF, netlists, Liberty and SPEF views are the same for both. A part is of the faster grade when it passes the functional test with ``clk`` at 133 MHz. Scan shift stays at 20 MHz in both grades, and CAPABILITY reads 0x4C570410 in both, so the host software must be told the grade by the board design.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lapwing16``
     - ``lapwing16_133``
   * - ``clk`` in functional operation and at-speed test
     - 118 MHz (8.474 ns)
     - 133 MHz (7.5 ns)
   * - Constraints of the hand-off
     - ``lapwing16_func.sdc``, ``lapwing16_shift.sdc``
     - ``lapwing16_133_func.sdc``, ``lapwing16_133_shift.sdc``
   * - Power at peak load, typical corner
     - 48.38 mW
     - 52.64 mW
   * - Static IR drop, VDD and VSS (limit 1.6%)
     - 0.28%, 0.24%
     - 0.31%, 0.26%
   * - IR report and checklist of the hand-off
     - ``ir_report.txt``, ``checklist.csv``
     - ``ir_report_lapwing16_133.txt``, ``checklist_lapwing16_133.csv``
   * - Context timeout (15 to 16 periods of 2^17 cycles)
     - 16.7 to 17.8 ms
     - 14.7 to 15.7 ms
   * - BIST run (10,253 cycles)
     - 87 us
     - 77 us
   * - CYCLE_COUNT wraps after
     - 36.4 s
     - 32.2 s
   * - 1,024-point FFT (5,180 cycles)
     - 43.9 us
     - 38.9 us

The SDC files of the two grades differ only in the period of ``clk`` and in the bounds between clocks and on ``rst_n``, which are one core period in both.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 5 and 5, at least one of each on every edge
     - the core, the SRAMs and the core side of the pads
   * - IOVDD, IOVSS
     - 3.3 V
     - 9 and 8
     - the pad drivers and receivers

Timing is signed off at 1.08 V and 125 C and at 1.32 V and -40 C, and power at 1.2 V and 25 C. The pad views of those corners take IOVDD at 3.0, 3.6 and 3.3 V. The static drop on each core rail is held to 2% at 1.25 times the peak-load power, measured with the supply pads as ideal sources, so the board's own drop comes on top. The IR report of the hand-off gives each rail's figure.

Power-up and reset
------------------

``rst_n`` clears every flop of the chip asynchronously and is released through a synchronizer in each clock domain. Power-up runs in this order:

#. Hold ``rst_n``, ``test_mode`` and ``scan_en`` low while both supplies rise.
#. Start ``clk``, ``smp_clk`` and ``ring_clk``.
#. Keep ``rst_n`` low for at least 1 us after the supplies are stable, then release it.
#. Wait 5 ``ring_clk`` cycles before the first ring frame.
#. Read RESET_STATUS until bits 0 and 1 are both 0, then write CHANNEL_ENABLE, SYNC_WORD and IRQ_MASK.

The chip has three resets. Each must stay asserted for its minimum length so that every clock, synchronizer and handshake that it clears sees it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts on
     - Minimum length
   * - ``rst_n`` low
     - every domain, the BIST controller and the ring registers
     - 1 us
   * - CONTROL bit 0 (core soft reset)
     - the core domain and the core side of the sample FIFO
     - 8 ``ring_clk`` cycles
   * - CONTROL bit 1 (sample soft reset)
     - the sample domain and both sides of the sample FIFO
     - 8 ``ring_clk`` cycles, with ``smp_clk`` running

A core soft reset also returns the core registers to their reset values, so the host writes the configuration again after it. The sample domain is reset on ``smp_clk`` edges, so while ``smp_clk`` is stopped the host keeps CONTROL bit 1 set until RESET_STATUS bit 1 reads 1.

Records and the interrupt
-------------------------

A host driven by the interrupt sets IRQ_MASK bit 0 and, on each rise of ``irq``, writes 1 to IRQ_STATUS bit 0, reads RECORD_COUNT and then reads that many records through RECORD_DATA. Every record that closes sets IRQ_STATUS bit 0, including one that closes while the host reads the last word of another record. The bit is set one ``clk`` cycle after RECORD_COUNT rises, and ``irq`` follows one ``clk`` cycle and three ``ring_clk`` cycles later. A record that closes after the write that cleared the bit sets it again, so none is left waiting without an interrupt.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pad
   * - ``clk``
     - 118 MHz (133 MHz on ``lapwing16_133``), 20 MHz in scan shift
     - board oscillator, or the tester in scan
     - south
   * - ``smp_clk``
     - 16 MHz
     - the radio front end, forwarded with the sample bus
     - west
   * - ``ring_clk``
     - 10 MHz
     - the host, with the register ring
     - east

The three clocks are asynchronous to each other, and no phase relation is needed between them. Sample bus inputs are timed on ``smp_clk``, and ring inputs and outputs and ``irq`` on ``ring_clk``. The budgets count from the clock's edge at its pad:

- sample bus inputs change no earlier than the ``smp_clk`` edge that launches them and are valid at most 28 ns after it,
- ring inputs change no earlier than the ``ring_clk`` edge that launches them and are valid at most 40 ns after it,
- ring outputs and ``irq`` are valid at most 50 ns after the ``ring_clk`` edge that launches them, so the next node sees 50 ns of setup at 10 MHz.

Board loads
-----------

The timing is closed with these assumptions about the board.

.. list-table::
   :header-rows: 1

   * - Ports
     - Assumed
   * - Every input
     - driven by the equivalent of the kit's ``sg13g2_buf_4``
   * - Every output (``ring_out``, ``ring_out_frame``, ``irq``, ``scan_out``)
     - 10 pF

The output pad's own capacitance limit in the kit (2.1 pF at the slow corner) is below the 10 pF board load, while its delay tables reach 15 pF. The sign-off run therefore lists the output pads' pad pins as macro pins, with the board load as the reason. An output drives 10 pF in about 4.3 ns at the slow corner, well inside the 50 ns output budget. A board with a larger load must be checked against the pad's tables.

Test mode and scan
------------------

The chip has full scan in four chains, shifted through the core clock pad at up to 20 MHz. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

#. Set ``test_mode`` high and keep it high for the whole test. Clock multiplexers then put every flop on ``clk``, and every domain reset follows ``rst_n`` directly.
#. Pulse ``rst_n`` low, then hold it high while the chains shift, so that a scanned reset request or synchronizer stage cannot fire a reset.
#. Set ``scan_en`` high and shift with ``clk`` at 20 MHz or less. Scan inputs and ``scan_en`` are timed with 20 ns input delay and scan outputs with 20 ns output delay on ``clk``, into 10 pF.
#. Before functional operation, set ``test_mode`` and ``scan_en`` low and pulse ``rst_n`` low for at least 1 us, since shifting leaves every flop as the shift left it.

The four chains hold 2,553 flops each on ``lapwing`` and 2,854 on ``lapwing16``, so a full load takes 2,553 or 2,854 shift cycles, 128 or 143 us at 20 MHz. In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` are tied low on the board.

Memory BIST
-----------

A march test (March C- with a solid and then a checkerboard background) covers all nine SRAMs through their BIST ports. It is started and read through the register ring:

#. Write 0x3 to CONTROL to put the core and sample domains in reset.
#. Write 1 to BIST_CONTROL. The start is refused, and BIST_STATUS bit 3 set, unless both CONTROL bits are set and no run is under way.
#. Read BIST_STATUS until bit 1 (done) is set. A run takes 10,253 ``clk`` cycles, 87 us at 118 MHz and 77 us at 133 MHz, while bit 0 (busy) is set. Busy clears 3 ``ring_clk`` cycles after done is set, and a start before then is refused.
#. Bit 2 reports a failure, and bits 12 to 4 name the failing macros (sample memories of channels 0 to 3 in bits 4 to 7, FFT banks 0 to 3 in bits 8 to 11, the packet buffer in bit 12).
#. Write 0 to CONTROL. The core soft reset that ends clears every pointer into the memories, whose contents are undefined after BIST.

BIST is not for use in test mode, where the core is not held in reset. A pin reset ends a run.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database of a clean checkout into ``build/lapwing/handoff`` (``make LEVEL=lapwing16 handoff``: ``build/lapwing16/handoff``, with ``lapwing16`` in the file names). Its reports read the whole sign-off run of ``make signoff`` (``build/signoff/report.json``, or ``build/signoff_lapwing16``) and the outputs of the project's own checks that the same run keeps in ``build/checks`` (or ``build/checks_lapwing16``), so it stops where any of them is missing. ``make LEVEL=lapwing16 handoff`` writes the SDC, IR report and checklist of each grade, the latter two from each grade's own run (``build/signoff_lapwing16_133`` for the faster one). Runs made in another checkout are found in ``SIGNOFF_RUNS_DIR`` in place of ``build``, with their commit in ``SIGNOFF_RUN_COMMIT``.

.. list-table::
   :header-rows: 1

   * - View
     - Holds
     - Leaves out
   * - ``lapwing.gds``
     - the chip as sign-off's DRC and LVS read it: cells, macros, routing, pad ring, bond pads, seal ring and metal, Activ and GatPoly fill
     - nothing
   * - ``lapwing.lef``
     - the die outline and the signal and supply pins, with every layer in use blocked over the die
     - the routing inside the die
   * - ``lapwing_slow_1p08V_125C.lib``, ``lapwing_typ_1p20V_25C.lib``, ``lapwing_fast_1p32V_m40C.lib``
     - one cell for the chip in the functional mode at one corner: setup and hold checks of the inputs against their clocks, clock-to-output arcs, clock tree delays, pin loads and limits, from the routed netlist and that corner's parasitics
     - the scan shift mode, the board driver (written without ``set_driving_cell``) and the exceptions with ``-to``, that is the bounds and hold exclusions between clocks, so the view can be tighter than the chip. Its voltage map gives IOVDD the core supply's value.
   * - ``lapwing.v``, ``lapwing_power.v``
     - the final netlist after ECO, spare cells and fill, without and with the supply connections
     - bond pads, pad fillers and corner cells, which have no function
   * - ``lapwing_slow_1p08V_125C.spef``, ``lapwing_typ_1p20V_25C.spef``, ``lapwing_fast_1p32V_m40C.spef``
     - parasitics of every routed signal net, with the capacitance scaled to the corner (1.12 at slow, 1.0 at typical, 0.88 at fast)
     - the supply nets
   * - ``lapwing_func.sdc``, ``lapwing_shift.sdc`` (on ``lapwing16`` one pair for each grade)
     - the constraints of the functional and the scan shift mode as the timer read them: clocks, margins, port budgets, driving cells, loads, case analysis and the bounds between clocks
     - nothing
   * - ``pinout.csv``
     - every pad with edge, position, signal, direction, supply domain, pad cell, instance, pad and bond pad coordinates and orientation
     - nothing
   * - ``ir_report.txt``
     - the static drop of VDD and VSS, the power and the corner and workload that gave it, the limit and where the worst drop lies
     - dynamic drop
   * - ``checklist.csv``
     - one row for each target of the specification: the limit, the measured figure, the run and commit that gave it, and pass, miss or listed
     - nothing

Each timing view is written in a session of its own with only its corner's libraries loaded, so that no other corner's delays leak into its arcs. The Liberty views are written from a copy of the constraints without ``set_driving_cell``, because the model writer adds a clock port's driving cell into every arc and would make the views' hold checks look better than the chip's. The SDC views keep the driving cells.

Last hand-off
-------------

Release 1.8 changes the RTL and both layouts, and its views have not been built yet, so the table below describes commit 81f0ccc and not the chips of release 1.8. The views of release 1.7 were built by ``make handoff`` on the build folders of the whole ``make signoff`` runs of commit 81f0ccc, each from a fresh clone with an empty build folder, without redoing any layout step. ``lapwing16``'s views, IR report and checklist come from its run at 118 MHz, and ``lapwing16_133``'s IR report and checklist from that grade's run (``make LEVEL=lapwing16 GRADE=lapwing16_133 GRADES=lapwing16_133 handoff``), whose netlists, LEF, Liberty, SPEF and SDC files are byte for byte the same. In every run each check passes except the routing top layer, which is listed, and every own check passes. Their DRC ran the kit's main, density and extra rules and the kit's antenna deck.

.. list-table::
   :header-rows: 1

   * - Result
     - ``lapwing``
     - ``lapwing16``
     - ``lapwing16_133``
   * - Static IR drop, VDD
     - 3.64 mV, 0.30% (limit 1.6%)
     - 3.56 mV, 0.30% (limit 1.6%)
     - 3.90 mV, 0.32% (limit 1.6%)
   * - Static IR drop, VSS
     - 2.87 mV, 0.24%
     - 3.02 mV, 0.25%
     - 3.30 mV, 0.28%
   * - Power for the IR drop
     - 45.54 mW
     - 48.42 mW
     - 52.65 mW
   * - Setup slack at slow, hold slack over all corners
     - +0.865 ns, +0.032 ns
     - +1.379 ns, +0.050 ns
     - +0.405 ns at 7.5 ns, +0.050 ns
   * - Cell area
     - 1,173,322 um2 in 64,822 placed cells
     - 1,287,709 um2 in 69,201 placed cells
     - the same layout
   * - Checklist
     - 55 rows: 53 pass, 2 listed (routing top layer and the verdict)
     - 55 rows: 51 pass, 2 report (power and cell area), 2 listed
     - 55 rows: 51 pass, 2 report, 2 listed

Known limits
------------

- The BIST controller, the register file, the packet buffer and the FFT engine have registers behind 24 clock gates. In a two-state simulation of the RTL, a register behind a closed gate takes its asynchronous reset only from a falling edge of the reset, so a testbench that holds the reset low from time zero leaves them unreset. Give every reset a falling edge after time zero, as the chip's own testbench does, and tie ``scan_en`` low.
- The kit's fast SRAM view is characterized at -55 C, while the cells and pads use -40 C. Hold into the SRAMs at the fast corner rests on that view.
- The sign-off command's routing top-layer check counts the TopMetal2 bond-pad terminals of the 37 signal ports as signal routing above Metal5. The signal wiring itself stays on Metal1 to Metal5, which the project's floorplan check confirms on the final DEF. This stands in ``signoff/pending`` as a fault of the command.
- The sign-off antenna check reads antenna gate areas from the LEF views, which give none for the inputs of the bond pads and of ``sg13g2_IOPadOut16mA``. The kit's own antenna deck runs on the GDS beside it and judges those nets too, with no marker.
- DRC runs the kit's main, density and extra rules, but takes the kit's pads, bond pads and SRAMs as black boxes. The kit's deck on the merged GDS also reports markers inside those cells, which come with the cells themselves: Pad.fR on Metal2 to TopMetal2 where each bond pad meets its pad cell (891 over the ring), Pad.kR (144 a bond pad), Pad.d1R (one a pad) and metal1_pin_Offgrid on the SRAMs' pins (1,024 in each 512x64 macro and 512 in each 512x32 macro). ``make kit-cell-drc`` shows each of them on the kit's cell or pair alone. None is waived.
