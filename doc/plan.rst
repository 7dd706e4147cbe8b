Lapwing-DEMOD plan
==================

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four channels of 125, 250 or 500 kHz into it, and a host reads decoded packets over a daisy-chained register ring. Two chips serve an eight-channel gateway. The core runs at 118 MHz. What is seen at the ports and registers is given in the interface specification (``doc/interface.rst``), and the receiver's arithmetic in the receiver notes (``doc/receiver.rst``). Together with this plan they form the specification.

Level and names
---------------

The chip is implemented flat as one level, ``lapwing``, which holds the pad ring and ``lapwing_core``. At about 32,000 cells and nine SRAMs a flat run is short, and a hardened core below the pad ring would add abstract views, boundary antenna work and a split IR budget with no gain in run time.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``lapwing``, ``signoff/lapwing.toml``, which includes the specification's limits in ``signoff/lapwing.limits.toml``
   * - Core module
     - ``lapwing_core``
   * - Clocks (SDC name and port)
     - ``clk`` 118 MHz core, ``smp_clk`` 16 MHz sample bus, ``ring_clk`` 10 MHz register ring
   * - Modes
     - ``func``, and ``shift`` (scan shift at 20 MHz on ``clk``)
   * - Corners
     - ``slow_1p08V_125C`` (setup), ``fast_1p32V_m40C`` (hold), ``typ_1p20V_25C`` (power and IR drop)
   * - Sizing parameter
     - ``NUM_CONTEXTS`` of ``lapwing_core``, 12 to 24 allowed

Data flow
---------

A sample travels from west to east through the die.

``sample_capture`` (``smp_clk``)
   Pairs the I and Q bytes of one channel and writes one word (channel, I, Q) into ``sample_fifo``, an 8-entry asynchronous FIFO with Gray pointers into ``clk``.

``sample_ring``
   One 512x64 SRAM per channel with four samples per word, so 2,048 samples or two SF10 symbols. It keeps a 32-bit sample index per channel that dates every packet. A ring write, one in four samples, has priority over the read port, and the reader stalls for that cycle.

``job_scheduler``
   Builds FFT jobs. A detection job runs on every channel at every SF from 7 to 10 for each new window of one symbol length, which makes 16 streams. A demodulation job runs for each active context once its next symbol is in the ring. Detection windows go first, SF7 first, and a ready demodulation job is issued only in a cycle in which no window is taken. Each context has a job-in-flight bit, set when its job is issued and cleared by its fine-sync write, and no job is issued for a context whose bit is set. A job whose samples the writer is about to overwrite is dropped and counted as a sample overrun.

``dechirp``
   Reads the ring through the fractional-delay interpolator (four taps, two outputs per cycle), derotates with the NCO and multiplies by the reference chirp. It writes 2^SF points into two FFT banks in bit-reversed order. The interpolator's 24-bit phase accumulator carries into the ring read address in one cycle. The context select is registered a cycle earlier, so that cycle holds only the add, the carry and the SRAM address setup.

``fft_engine``
   Radix-2 decimation in time from 128 to 1,024 points, one butterfly per cycle through a pipelined complex multiplier (16-bit I and Q, twiddles from ``twiddle_rom``, scaling by one half per stage). It works in four 512x32 banks, and each stage reads one pair and writes the other. The last stage is not written back. Its outputs stream in natural order to the peak search, and the next job loads into the free pair meanwhile.

``peak_search`` and ``fine_sync``
   The magnitude of each bin, the peak with its two neighbours, the preamble detector for the 16 detection streams, and the fractional estimate of the timing and frequency offset. The fine-sync result reaches its context within 24 cycles of the last butterfly, through a write port of the context table that nothing else uses.

``context_table``
   ``NUM_CONTEXTS`` demodulator contexts in flip-flops, each with channel, SF, coding rate, state, symbol count, timing (integer and 24-bit fraction), frequency offset, drift and the symbol block being collected. A detection that matches a context still in preamble or sync state updates it instead of taking a new context.

``symbol_decoder``
   Gray mapping, diagonal deinterleaving, Hamming decoding at rates 4/5 to 4/8, dewhitening and CRC-16, shared by all contexts one block at a time.

``packet_buffer``
   One 512x32 SRAM in 16 blocks of 32 words with a free list. Records are reserved when their header is decoded and read by the host in the order in which they were closed.

``ring_interface`` (``ring_clk``) and ``register_file`` (``clk``)
   The ring carries fixed-length frames with a hop count. Core registers are reached through a request and acknowledge handshake. ``irq`` is driven from the ring domain.

``mbist``
   A march controller on the BIST ports of all nine macros, started and read through the ring and reset by ``rst_n`` alone.

``reset_control``
   Reset synchronizers for the three domains, the soft resets, and the hold of the core and sample domains while BIST runs.

FFT timing and load
-------------------

A stage of an N-point transform takes N/2 butterfly cycles plus the drain of the butterfly pipeline. The plan allowed 8 cycles for the drain. The engine's read-to-write latency is 6 cycles, so a transform takes about (N/2 + 6) x SF cycles. The figures below are from the FFT unit bench, counted from the first read of stage 0 to the last output.

.. list-table::
   :header-rows: 1

   * - SF
     - Points
     - Cycles
   * - 7
     - 128
     - 497
   * - 8
     - 256
     - 1,072
   * - 9
     - 512
     - 2,358
   * - 10
     - 1,024
     - 5,180

Peak load is four channels at 500 kHz, 16 detection streams and 16 packets, one at each SF on each channel. A stream at SF s on a 500 kHz channel needs 500,000 / 2^s jobs per second of about (2^(s-1) + 6) x s cycles each. Over the four SFs that is 8.84 M cycles per second per channel, so 35.4 M for detection and 35.4 M for demodulation, 60% of 118 MHz. A job's load takes N/2 cycles and is hidden only where it fits into the previous job's last stage. An SF10 load after an SF7 job exposes about 440 cycles, so the engine is busy about 65% of cycles at peak. The workload run measures the figure, and power is taken from that run.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Instances
   * - Sample rings
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - ``u_sample_ram_0`` to ``u_sample_ram_3``
   * - FFT banks
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - ``u_fft_bank_0`` to ``u_fft_bank_3``
   * - Packet buffer
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - ``u_packet_ram``

The macros sit behind the ``sram_512x64`` and ``sram_512x32`` wrappers in ``lapwing_core``, so that the BIST controller reaches all of them. ``A_DLY`` is tied to 1 and the bit masks are tied on. Both enables of a macro are low in the cycle before each edge of its BIST enable, in the cycle of the edge and in the one after it, which ``sram_enable_checker`` asserts in simulation. The macro area is 4 x 784.48 x 191.34 plus 5 x 416.64 x 191.34, that is 999,012 um2.

SRAM read budget. The clock-to-output time at the slow corner is 6.38 to 6.56 ns over the load and slew table. With the 5% derate that becomes 6.89 ns, which leaves 8.474 - 6.89 - 0.25 = 1.33 ns for the flop setup and the clock skew. Every read therefore lands in a flop placed at the macro's pins, with no logic in between. The clock tree feeds the macro clock pins about 0.5 ns ahead of the register leaves, which the address and write paths can afford, since they start at flops and have about 5 ns to spare.

Clocks, resets and test
-----------------------

- ``clk`` enters from the south pad. In ``test_mode``, clock multiplexers (``clock_mux``) replace ``smp_clk`` and ``ring_clk`` by ``clk``, so that all four chains shift on one clock.
- Clock gates use ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on the test enable.
- ``rst_n`` resets all three domains at once, and each domain leaves reset through its own synchronizer.
- The core and sample soft resets are ring-clock flops. Each is synchronized into every clock it acts on, for assertion as well as release, and the sample FIFO's sides are cleared synchronously. A soft reset that asserted asynchronously could leave a multi-bit register of a running domain half updated, because no timing check covers an asynchronous assertion.
- While BIST runs, and for one guard cycle after it releases the macros, the core and sample domains are held in reset.
- In ``test_mode`` a multiplexer after each synchronizer drives every domain reset straight from ``rst_n``, which is held high during shift. Otherwise a scanned soft-reset bit or synchronizer stage would fire a reset in mid-shift.
- The core reset drives the reset pins of 5,767 flops. It is distributed by a buffer tree that the placement stage builds after the first global placement, before timing-driven placement and repair. The loads are cut into groups of eight in serpentine order by location, in bands sized for the loads' density, and each group gets a ``sg13g2_buf_1`` at its centre, which drives the eight reset pins of its group within the slew limit. The buffers are grouped the same way level by level with ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, for the longer wires of each level, and one ``sg13g2_buf_16`` at the root takes the tree. That makes 828 buffers in five levels from the synchronizer's bypass multiplexer to any flop, against the limit of eight. The tree's cells are kept from repair, which had made a chain of up to 29 buffers of this net in release 1.1. Any other domain reset with over 300 loads would get a tree the same way. The sample, ring and base resets have 33 to 159 loads.
- The nets inside the tree are kept from repair as well, since repair had buffered the long nets of the upper levels again and left up to 18 levels.
- The tree hangs below the scan bypass multiplexer of the core reset synchronizer. In ``test_mode`` it therefore carries ``rst_n`` from the pad, which is held high during shift, and ``scan_en`` plays no part in it.
- The constant inputs (the reset pins of the 4,091 flops without a reset, the SRAM bit masks and ``A_DLY``) are tied by one tie cell for each group of eight loads, placed at the group's centre after the first global placement. Synthesis gives one tie cell for the whole chip, and repair had put 974 buffers and inverters behind it.
- Full scan in four chains balanced within 2%, ordered by location after the first global placement. No chain ends on a synchronizer's first stage. The scan ports are in the RTL. The scan-enable tree is built the same way as the reset tree, with ``sg13g2_buf_1`` at the leaves, since it switches only at the shift clock.
- Spare-cell groups of tied gates and scan flops lie on a grid of about 350 um, with at least 2% of the cell area and no point of the core more than 250 um from a group. The groups are placed before the clock tree and repairs, which add about 7% to the cell area, so they take 2.0% of the cell area at that point. The copies of the kit list that this needs are spread evenly, one or two to a group.

Ports and pads
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
     - Total
   * - West
     - ``smp_clk``, ``smp_data[7:0]``, ``smp_valid``, ``smp_chan[1:0]``, ``smp_first`` (13)
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - East
     - ``ring_clk``, ``ring_in[3:0]``, ``ring_in_frame``, ``rst_n``, ``ring_out[3:0]``, ``ring_out_frame``, ``irq`` (13)
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - South
     - ``clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]`` (11)
     - VDD, VSS, IOVDD, IOVSS
     - 15
   * - North
     - none
     - 2 VDD, 2 VSS, 6 IOVDD, 5 IOVSS
     - 15

There are 37 signal pads, 5 core VDD and 5 core VSS pads with at least one of each on every edge, and 17 I/O supply pads, 64 in all. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The output pad's own capacitance limit at the slow corner (2.1 pF) is below the 10 pF board load, while its delay tables reach 15 pF, so its pad pin is listed as a macro pin with the board load as the reason. It drives 10 pF in about 4.3 ns.

Port budgets are pin timing, counted from the clock's edge at its pad. The minimum input and output delays are 0 ns. In ``func`` the test ports are static. ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and ``scan_in`` and ``scan_out`` are gated by ``test_mode``, so they carry no timed path.

Size and the number of contexts
-------------------------------

The first estimate was about 32,000 cells. Synthesis of the full RTL with 12 contexts, the smallest number allowed, gives 53,770 cells with 10,217 registers, counting the 64 pads and nine macros (``make signoff`` of commit b31bff6, synthesis log). The sign-off size check counts 53,734 in the same netlist, and that is the figure in the README's table. Each context costs about 550 cells in ``context_table`` and ``symbol_decoder`` together, so 16 contexts would add about 2,200 cells. Even at 12 the chip is 1.7 times the estimate, so we set ``NUM_CONTEXTS`` to 12, the value nearest to it. The planned size is corrected to the measured one, about 54,000 synthesized and 71,000 routed cells. Nothing is cut from the function to come nearer the estimate, and nothing is added to reach a size.

The table gives the cells by unit, from ``make units`` on the synthesis inputs of commit b31bff6. That build keeps every module, so optimization stops at the unit boundaries, and it counts 54,275 cells (51,272 plus 3,003 buffers), 505 more than the flat netlist that the layout uses. Buffers are counted apart from the other cells, and the area is that of the cells other than buffers at the slow corner.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Buffers
     - Area (um2)
   * - ``dechirp``
     - 13,276
     - 785
     - 632
     - 155,047
   * - ``fft_engine``
     - 8,976
     - 1,117
     - 329
     - 128,290
   * - ``context_table``
     - 6,802
     - 2,859
     - 413
     - 179,963
   * - ``symbol_decoder``
     - 4,179
     - 1,329
     - 275
     - 92,946
   * - ``peak_search``
     - 3,816
     - 936
     - 236
     - 71,307
   * - ``fine_sync``
     - 3,644
     - 574
     - 224
     - 56,717
   * - ``job_scheduler``
     - 2,437
     - 295
     - 229
     - 35,728
   * - ``register_file``
     - 1,795
     - 356
     - 107
     - 30,995
   * - ``sample_ring``
     - 1,709
     - 602
     - 159
     - 39,457
   * - ``packet_buffer``
     - 1,639
     - 369
     - 39
     - 29,251
   * - ``mbist``
     - 1,194
     - 568
     - 8
     - 34,080
   * - ``sample_fifo``
     - 699
     - 198
     - 62
     - 14,111
   * - ``ring_interface``
     - 602
     - 141
     - 39
     - 11,031
   * - ``sample_capture``
     - 197
     - 55
     - 12
     - 3,990
   * - ``reset_control``
     - 61
     - 33
     - 2
     - 1,874
   * - Glue of ``lapwing_core`` and its two clock multiplexers
     - 172
     - 0
     - 93
     - 1,036
   * - Logic units together
     - 51,198
     - 10,217
     - 2,859
     - 885,823
   * - Nine SRAM macros and the buffers of their wrappers
     - 9
     - 0
     - 144
     - 999,008
   * - Pad ring (64 pads) and the top level
     - 65
     - 0
     - 0
     - 921,607
   * - Chip
     - 51,272
     - 10,217
     - 3,003
     - 2,806,438

The units that outgrew the estimate are ``dechirp``, which computes two interpolated points per cycle because the FFT load needs them, ``fft_engine`` with its pipelined complex multiplier, and ``context_table``, whose 2,859 registers hold the 12 contexts.

The cell count grows from synthesis to the routed layout as follows, counted in the DEF of each stage of the same run without pads, macros, fill, decap and diodes. The frozen core holds 908,612 um2 of synthesized cells in that run, which with the macros is 55.8%.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Utilization
   * - Synthesis
     - 53,697, of which 10,217 registers
     - 55.8%
   * - Placement, with scan flops, ties and repair buffers
     - 62,044
     - 62%
   * - Clock trees, spare cells and hold repair
     - 69,012
     - 65%
   * - Routed
     - 70,837
     - 66%

From synthesis to the routed layout the count grows by 32%: 9,949 buffers (repair, the scan-enable tree and the clock trees), 2,926 inverters, 2,852 spare cells, 841 tie cells for the flops without a reset and 564 hold delay cells, most of them in front of the SRAMs. In release 1.2 the synthesized netlist holds 52,521 standard cells, and the routed layout 64,655 placed cells, 23% more (``runs/15_release_1_2.rst``).

Area and power
--------------

Release 1.1 placed 1,245,166 um2 of cells and drew 55.84 mW over the workload's peak-load window at the typical corner (whole run of commit d319e16, census in ``runs/14_census_release_1_1.rst``). Release 1.2 must come down to 1,180,000 um2 and 50.0 mW on the same die, pads, macros, clock and function. The census shows where the area and the power went:

- Scan replacement adds 148,302 um2 to the 908,612 um2 of synthesized cells. This is the price of full scan and stays.
- Repair before the clock tree added 63,056 um2 of buffers. Of these, 974 buffers and inverters (6,891 um2) sat behind the single tie-high cell of the synthesized netlist and 1,412 (11,781 um2) made the core reset a chain of up to 29 levels. Another 841 tie cells (6,104 um2) each held one SRAM mask pin.
- The scan-enable tree took 1,482 ``sg13g2_buf_4`` (21,519 um2), the spare cells 46,238 um2 (3.7%), the clock tree 39,238 um2, hold buffers 12,024 um2, and repair after global routing 12,688 um2.
- Flops draw 32.67 mW and the clock network 15.46 mW, so the clock reaches 86% of the power. 7,205 of the 10,493 flops have no clock gate and draw 32.65 mW, about 5 uW each whether they load or hold. The 276 spare flops alone draw 1.36 mW. Combinational logic draws 3.08 mW and the macros 4.53 mW.

The fixes follow from these figures:

.. list-table::
   :header-rows: 1

   * - Fix
     - Derivation
     - Expected saving
   * - Tie cells by place
     - 4,941 constant loads in groups of eight give 618 tie cells (4,487 um2), against 843 ties and 974 buffers (13,009 um2)
     - 8,500 um2
   * - Core reset tree
     - 5,770 loads give 722, 91, 12 and 2 buffers and a root, 828 in five levels (8,290 um2), against 1,412 (11,781 um2)
     - 3,500 um2
   * - Scan-enable leaves
     - 1,277 leaves go from ``sg13g2_buf_4`` to ``sg13g2_buf_1`` and 178 from ``sg13g2_buf_4`` to ``sg13g2_buf_2``
     - 10,237 um2
   * - Spare share
     - 2.0% of the cell area at placement for at least 2% at the end, one or two kit copies a group, against two or three, so about 40% fewer spare flops
     - 20,000 um2 and about 0.6 mW of spare flops
   * - Synthesis buffers
     - The 2,419 fanout buffers of synthesis (21,000 um2) are removed before placement, and repair buffers the placed nets
     - judged by run
   * - Hold padding
     - Hold repair pads ends that meet hold narrowly against crosstalk, which no limit asks for; the 0.05 ns hold uncertainty of the constraints stays
     - judged by run
   * - Power recovery
     - After routing, cells on paths with setup slack to spare are sized down, keeping 0.65, 0.58 and then 0.52 ns, and the rounds after it repair to 0.47 ns
     - about 9,000 um2
   * - Clock gates in the RTL
     - Registers that hold most cycles get a gate on their load enable, which also removes the enable multiplexer of each bit
     - see below

The measured effect of each fix, from the census of the final layout of release 1.2 against that of release 1.1, is given in ``runs/15_release_1_2.rst``. In short, the placed cell area fell from 1,245,166 to 1,173,111 um2. Ties took 8,509 um2 less, the scan-enable tree 10,257 um2, the spare cells 21,798 um2, the core reset's buffers 4,801 um2 and the hold buffers 2,751 um2. The power recovery took 6,809 um2 off the routed layout, and the synthesized cells, with the clock gates and synthesis at high effort, came out 6,813 um2 smaller. The clock tree grew by 3,224 um2 with the subtrees behind the new gates.

Clock gates go only where the power report gives the reason. Each gate uses the ``clock_gate`` wrapper with ``scan_en`` on its test enable, opens exactly when the registers behind it loaded in release 1.1, and keeps the register names, so the changed units can be proved equal to release 1.1 at their ports. The registers keep their load conditions behind the gates. Dropping the conditions where a gate's enable equals them saved 7,775 um2 of synthesized cells, but it moved the mutant draw to 25 of 30 caught, under the bar, so it was not taken.

.. list-table::
   :header-rows: 1

   * - Unit
     - Ungated flops in release 1.1 (mW)
     - Gates
     - Flops behind them
   * - ``mbist``
     - 568 (2.57)
     - 1, on ``busy``
     - 548
   * - ``register_file``
     - 356 (1.78)
     - 10, on each counter's clear or increment, the read data, the configuration write and the FFT cycle capture
     - 295
   * - ``packet_buffer``
     - 369 (1.85)
     - 6, on the list operations, the SRAM write, the read capture and the host read
     - 288
   * - ``fft_engine``
     - 1,117 (6.23)
     - 7, on the load, the job, each bank pair's addresses and write data, and the spectrum output
     - 426

Gates in six more units (``context_table``, ``peak_search``, ``sample_ring``, ``fine_sync``, ``job_scheduler`` and ``dechirp``) were written and proved as well, but not taken: power was met without them, and every gate adds its cell and a clock subtree to the cell area, which is the binding target. The BIST captures and the packet buffer's SRAM write data and read capture now hold where release 1.1 loaded them in every cycle. Nothing reads them in those cycles, and the proofs compare them only where they are read.

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, 56% at RTL freeze, taken from the synthesized netlist. The core is square with side sqrt((cell area + 999,012 um2) / 0.56). The early estimate of 32,000 cells at about 20 um2 gave a core of about 1,710 um. The synthesized netlist holds 912,518 um2 of cells, which gives a core of 1,848.0 um. The die adds 360 um on each side of the longer core side for the 40 um space to the pads, the 180 um pads, the 70 um bond pads and 70 um for the seal ring, and is rounded up to 2 um, so it is 2,570 um square.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,570.0 x 2,570.0 um, 6,604,900 um2
   * - Core box
     - (360.96, 359.10) to (2,208.96, 2,207.52) um, 1,848.00 x 1,848.42 um, 3,415,880 um2
   * - Cell area at synthesis
     - 912,518 um2
   * - Macro area
     - 999,009 um2
   * - Utilization at RTL freeze
     - 56.0%

Every macro stays unrotated (R0 or MX), so its Metal4 supply pins run north to south and the Metal5 stripes of the macro grid cross them.

- The sample rings form rows along the north edge (rings 0 and 1, pins facing south) and the south edge (rings 2 and 3, flipped, pins facing north), flush with the core edge. ``sample_capture`` sits at the middle of the west edge by the sample pads, and ``dechirp`` and ``job_scheduler`` west of the centre between the ring rows.
- The four FFT banks form two facing rows at the centre, banks 0 and 1 with their pins facing down and banks 2 and 3 flipped with their pins facing up. The butterfly datapath and the read registers sit in the gap between them. The floorplan sizes the gap from the FFT engine's synthesized area (127,807 um2) at half density over the rows' length, which gives 295 um.
- ``peak_search``, ``fine_sync``, ``context_table`` and ``symbol_decoder`` sit east of the FFT group. The packet buffer sits near the east edge, and ``ring_interface`` by the east pads.
- Macro pin edges get a 40 um channel with a partial placement blockage, and other edges a 20 um halo.

Power grid
----------

Metal1 rails feed the rows. Metal5 stripes cross the macros' Metal4 supply pins, and TopMetal1 and TopMetal2 straps cover the core. A core ring on the top metals is fed from the ten core supply pads. Signals route on Metal1 to Metal5 only.

The IR drop limit is 2% of the supply at 1.25 times the peak-load power. Static drop is linear in current, so the limit at the peak-load power itself is 2% / 1.25 = 1.6%, which is the figure that sign-off judges.

Hold is repaired at the slow and the fast corner, because the macros' hold times are largest at the slow one (1.38 ns against 0.64 ns). The kit's fast SRAM view is characterized at -55 C.

Design rule decks
-----------------

The final GDS is checked with the kit's whole KLayout rule set: the main rules, the density rules and the extra rules, which the sign-off command leaves out over 10,000 cells unless the limits ask for them. The extra rules add 272 rules to the 591 of the main and density decks. They cover well, buried-layer and thick-oxide spacing, source and drain implants, salicide block, contact bars, the kit's devices (bipolar transistors, resistors, Schottky diodes, MIM capacitors), pads, the seal ring, latch-up distances to the well ties, wide-metal spacing, metal slits and further fill rules.

The extra rules run as six single-core parts beside the main and density decks. On this die the longest part takes about 49 minutes, so the kit's rules take 51 to 53 minutes against about 28 without the extra ones. The kit's antenna deck runs as the configuration's own deck before the others, for 41 to 44 minutes on one core, so the drc check takes about 95 minutes and the whole ``make signoff`` about two hours on 15 cores (``runs/16_release_1_3.rst``).

RTL freeze
----------

The RTL is frozen at commit 0f92278, after the first whole sign-off run of the routed GDS in both modes, the project's own netlist checks, the hand-off views and coverage in CI. The outline is fixed with it, and the floorplan now takes the core side as a setting rather than from the netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Die
     - 2,570.0 x 2,570.0 um (6,604,900 um2)
   * - Core box
     - (360.96, 359.10) to (2,208.96, 2,207.52) um
   * - Core
     - 1,848.00 x 1,848.42 um (3,415,880 um2)
   * - Utilization at freeze
     - 56.0% (912,518 um2 of cells and 999,009 um2 of macros)

The side follows from sqrt((912,518 + 999,009) / 0.56) = 1,847.6 um, rounded up to the 0.48 um track pitch across and the 3.78 um row height up. The die adds 360 um on each side of the longer core side (1,848.42 um) for the 40 um space to the pads, the 180 um pads, the 70 um bond pads and 70 um for the seal ring, which gives 2,568.42 um, rounded up to 2 um. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.


Derivative with 16 contexts
---------------------------

``lapwing16`` is the same ``lapwing_core`` with ``NUM_CONTEXTS`` = 16, in the pad ring of ``lapwing`` with the same pads, pad sides and order, clocks, modes, ports, nine SRAM macros, four scan chains and BIST. Its top module ``rtl/lapwing16.sv`` is generated from ``rtl/lapwing.sv``, and its layout settings (``flow/levels/lapwing16.tcl``) differ from those of ``lapwing`` only in the top module and the frozen core side. CAPABILITY reads 0x4C57_0410 on ``lapwing16`` (16 contexts in bits 7:0), against 0x4C57_040C on ``lapwing``.

Both chips carry the job scheduler with detection windows ahead of demodulation jobs (commit d02a8c7), and both layouts were rebuilt with it. The figures of size, outline, pads, macros, grid, spares, scan and timing below are taken from those runs (synthesis, floorplan, placement, clock tree and final stage logs, and the final DEF of each chip).

Size
~~~~

Synthesis gives 55,755 cells with 11,416 registers and 977,161 um2 of cells, against 52,458 cells, 10,212 registers and 899,957 um2 for ``lapwing``. The four extra contexts cost 3,297 cells, 1,204 registers and 77,204 um2, that is about 824 cells, 301 registers and 19,300 um2 a context. The synthesis by unit puts nearly all of it in two units. The table is from ``make units`` on both chips at the RTL of release 1.4, after the scheduler change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (12 / 16)
     - Registers (12 / 16)
     - Area, um2 (12 / 16)
     - Per added context
   * - ``context_table``
     - 6,851 / 8,772
     - 2,859 / 3,751
     - 180,404 / 234,527
     - 223 registers, 13,531 um2
   * - ``symbol_decoder``
     - 4,131 / 4,714
     - 1,329 / 1,641
     - 92,784 / 110,391
     - 78 registers, 4,402 um2
   * - ``job_scheduler``
     - 2,425 / 2,810
     - 290 / 290
     - 35,762 / 39,434
     - 918 um2 (wider context selects)
   * - ``fine_sync``
     - 3,672 / 3,710
     - 574 / 574
     - 56,797 / 57,507
     - 178 um2
   * - ``fft_engine``
     - 8,831 / 8,976
     - 1,117 / 1,117
     - 127,640 / 128,435
     - none

The earlier figure of 550 cells a context was low. ``context_table`` and ``symbol_decoder`` grow by 626 cells a context, and the wider selects of the scheduler and fine sync add about 106 more, so the core comes out 5 um wider than the 1,875 um first expected. The ``fft_engine`` row differs between the chips by synthesis alone, since its RTL is the same.

The whole-netlist figures above are from the derivative's synthesis before the scheduler change. The change took out the scheduler's five-bit quiet-round counter, which accounts for the five registers fewer in ``job_scheduler`` on each chip. An earlier version of this table, taken before the change, gave 653 cells a context for the two units and about 90 for the selects.

Outline
~~~~~~~

The outline follows the rule of the released chip. The core is square with side sqrt((cell area + macro area) / 0.56), from the derivative's own synthesized netlist at its RTL freeze, with 977,161 um2 of cells and 999,009 um2 of macros. That gives 1,878.53 um. Rounded up to the 0.48 um track pitch across and the 3.78 um row height up, the core is 1,878.72 x 1,878.66 um. The die adds 360 um on each side (40 um to the pads, 180 um pads, 70 um bond pads and 70 um for the seal ring) to the longer core side, which gives 2,598.72 um, rounded up to 2 um, so the die is 2,600 um square. The core box is centred, rounded down to the same grids.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lapwing16``
   * - Die
     - 2,600.0 x 2,600.0 um, 6,760,000 um2
   * - Core box
     - (360.48, 359.10) to (2,239.20, 2,237.76) um
   * - Core
     - 1,878.72 x 1,878.66 um, 3,529,476 um2
   * - Cell area at synthesis
     - 977,161 um2
   * - Macro area
     - 999,009 um2
   * - Utilization
     - 56.0%

The level settings hold the side as 1,878.53 um, and the sign-off configuration locks the die area at 6,760,000 um2. The outline replaces the 2,604 um die derived from the netlist before the scheduler change (979,941 um2 of cells). ``lapwing`` keeps its frozen 1,848.0 um side, on which its netlist now sums to 899,957 um2, 55.6%, against the 912,518 um2 of the freeze.

Pads
~~~~

The pad row of each side starts after the 70 um seal-ring space, the 70 um bond pad and the 180 um corner, so on the 2,600 um die it runs from 320 um to 2,280 um, 1,960 um long (1,930 um on ``lapwing``). The floorplan divides each side's row evenly among its pads and centres each 80 um pad in its slot, rounded to 1 um.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Pitch, ``lapwing16`` (um)
     - Pitch, ``lapwing`` (um)
   * - West
     - 17
     - 115.29
     - 113.53
   * - East
     - 17
     - 115.29
     - 113.53
   * - South
     - 15
     - 130.67
     - 128.67
   * - North
     - 15
     - 130.67
     - 128.67

The gap between neighbouring pads grows from 33.5 to 35.3 um on the west and east sides and from 48.7 to 50.7 um on the south and north sides, so every pad keeps its fillers. The pad order of each side is unchanged.

Macros
~~~~~~

The macros keep the released arrangement, placed by the same queries on the larger core. The ring rows stay flush with the north and south core edges and centred across, the FFT rows stay centred on the core with the 294.84 um gap setting (the FFT engine synthesizes to 128,166 um2, which at half density over the 873.28 um row width still rounds to that gap), and the packet buffer stays at the east edge below the north channel. Against ``lapwing``, the ring macros and FFT banks move 14.88 um east and the packet buffer 30.24 um. The north ring row and the packet buffer move 30.24 um up and the FFT rows 15.12 um, while the south ring row stays on the unchanged lower core edge. The lower left corners in the final DEF are as follows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - ``lapwing16`` (um)
     - ``lapwing`` (um)
   * - ``u_sample_ram_0``, ``u_sample_ram_1``
     - R0
     - (504.96, 2,046.42), (1,309.44, 2,046.42)
     - (490.08, 2,016.18), (1,294.56, 2,016.18)
   * - ``u_sample_ram_2``, ``u_sample_ram_3``
     - MX
     - (504.96, 359.10), (1,309.44, 359.10)
     - (490.08, 359.10), (1,294.56, 359.10)
   * - ``u_fft_bank_0``, ``u_fft_bank_1``
     - R0
     - (863.04, 1,447.74), (1,319.68, 1,447.74)
     - (848.16, 1,432.62), (1,304.80, 1,432.62)
   * - ``u_fft_bank_2``, ``u_fft_bank_3``
     - MX
     - (863.04, 956.34), (1,319.68, 956.34)
     - (848.16, 941.22), (1,304.80, 941.22)
   * - ``u_packet_ram``
     - R0
     - (1,822.56, 1,753.92)
     - (1,792.32, 1,723.68)

The FFT rows lie 300.06 um apart as placed on both chips, because the upper row is rounded up and the lower one down to the row grid. The packet buffer's keep-out stays above the upper FFT row, so the FFT group is not pushed west.

Power grid, spare cells and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps every width and pitch: 4 um TopMetal1 and TopMetal2 straps at 60.48 um, 2 um Metal5 stripes at 15 um over each macro, and the 10 um core ring with 5 um spacing, 6 um off the core. On the wider core the final DEF holds 31 full-length straps of each supply on each top layer, against 30 of VDD and 31 of VSS on ``lapwing``. Both chips also have two short TopMetal1 straps between the FFT banks. The floorplan's grid check finds every shape of VDD and VSS connected. Sign-off of the release 1.4 whole run of commit 444acca gives a static IR drop of 0.29% on VDD and 0.26% on VSS at the peak-load power, against the specification's 1.6%.

The spare groups start on a grid of ceil(1,878.72 / 350) = 6 columns by ceil(1,878.66 / 350) = 6 rows, 36 places at a pitch of 313.1 um both ways. The farthest point of an open grid cell would be 221 um from its group, but the groups that fall on a macro move to the edge of its keep-out, and the flow adds groups until no point of the core lies beyond 250 um. The clock tree stage reports 44 groups with 24,081 um2, 2.01% of the cell area, and the farthest point 247 um from a group, against 46 groups, 22,252 um2, 2.02% and 248 um on ``lapwing``.

The scan insertion finds 11,416 scan flops, one for each register of the netlist, in four chains of 2,854 flops (``lapwing``: 10,212 flops, four chains of 2,553). A chain load takes 2,854 shift cycles, 143 us at 20 MHz. The placement stage builds the scan-enable tree with 1,662 buffers in four levels (1,485 on ``lapwing``) and the core reset tree for 6,185 loads with 887 buffers in five levels (5,765 loads and 827 buffers), within the limit of eight levels.

Peak load at 16 contexts
~~~~~~~~~~~~~~~~~~~~~~~~

Peak load is four channels at 500 kHz, detection on all four spreading factors and 16 packets in flight. At 500 kHz a sample lasts 236 core cycles, so a symbol lasts 30,208 cycles at SF7, 60,416 at SF8, 120,832 at SF9 and 241,664 at SF10. The bounds in this part are worked from the RTL and the FFT table above. The runs named below are directed cases of the chip testbench with a probe in the scheduler (``tests/directed``).

FFT load. Each stream needs 500,000 / 2^SF transforms a second, which over the four SFs is 8.87 M butterfly cycles a second per channel. Detection on four channels takes 35.5 M, 30% of 118 MHz, and one packet at each SF on each channel another 35.5 M, together 60.1%. Loads that do not fit in the previous job's last stage add to that. With 16 SF10 packets, demodulation alone takes 34.3% and the total is about 64% before the exposed loads. The directed case of 16 aligned SF10 packets measured 65% (FIGURE ``fft_busy_pct``). The engine keeps up on average in every mix, with about a third of the cycles free.

Scheduler rule. A detection window is taken whenever one is pending and the job register is free, and a ready demodulation job is issued only in a cycle in which no window is taken. Pending windows are picked SF7 first, then by channel. A window is lost in two ways, and both count in SAMPLE_OVERRUNS:

- The next window of its stream completes while it is still pending, and replaces it. This is the deadline of SF7 to SF9 windows: 30,208, 60,416 and 120,832 cycles from completion.
- It reaches the front more than RING_LIMIT (1,984) samples behind the writer, and is dropped there. A window is 2^SF + 4 samples behind at completion, so an SF10 window reaches the limit 956 samples (225,616 cycles) after completion, before the next SF10 window completes. This is the deadline of SF10 windows.

The scheduler checks one context per clock, so a ready context waits at most 16 cycles plus the three register stages of the check before it can be issued. The pick of a window takes two register stages. The job register is filled while the engine works on the previous job, which hides both in a backlog.

Detection starvation (found fault, fixed). Before commit d02a8c7, demodulation jobs went first and a detection was taken only after a whole scan of the contexts with none ready. A detection window then waited for every demodulation job that came due, and two cases held SF7 windows past their deadline, and in the first case SF8 windows as well, on both chips:

- Sixteen SF10 packets, four on each channel, whose symbols start within a few samples of each other. At every SF10 symbol 16 demodulation jobs come due together, 16 x 5,180 = 82,880 cycles of transforms.
- The peak mix of one packet at each SF on each channel, with every packet's symbols starting on a multiple of 1,024 samples. The 36,428 cycles of demodulation due there exceed the SF7 deadline.

The fix puts detection first. It is safe for demodulation because detection is bounded in both burst and rate.

- Worst detection wait. A window waits for the transform that is running, the job already in the job register, and the windows ahead of it in SF7-first order. The windows of all 16 streams complete together at multiples of 1,024 samples, and together they need 4 x (497 + 1,072 + 2,358 + 5,180) = 36,428 cycles of transforms. With an SF10 job running and another in the register, the last SF7 window is taken within 2 x 5,180 + 3 x 497 = 11,851 cycles, the last SF8 window within 15,564, the last SF9 window within 23,710, and the last SF10 window within 41,608 plus the four SF7 windows that complete again 30,208 cycles into the burst, 43,596 cycles. The margins are 61%, 74%, 80% and 81% of the deadlines. Exposed loads add under 500 cycles to a burst.
- Detection share. Detection takes 35.5 M of the 118 M cycles a second, about 30% of the engine, so demodulation always has about 70%, against the 34.3% that 16 SF10 packets need. Demodulation cannot be starved.
- Worst demodulation wait. The longest wait is that of the last of 16 SF10 jobs due together with the 16 windows: the running transform (5,180 cycles), the other 15 demodulation jobs (77,700), the window burst (36,428), and the windows that complete during the wait, namely SF7 at 30,208, 60,416, 90,624 and 120,832 cycles, SF8 at 60,416 and 120,832 and SF9 at 120,832 (25,960 in all). That is 145,268 cycles against the 225,616 cycles from ready to the drop limit, a margin of 80,348 cycles (36%). The job's load then reads its samples within one more transform and 512 cycles, about 151,000 cycles after ready, 89,000 cycles before the writer reaches its first word (240,720 cycles).

Directed runs. We ran ``tests/directed/run_directed.py`` (Verilator, two build threads, seed 1) on both chips, once on the RTL with the fix and once on the RTL before it (commit 5f5e4cc, with the same testbench and directed files). The case ``peak_mix_aligned`` has a variant for 16 contexts only, so it did not run on ``lapwing``.

.. list-table::
   :header-rows: 1

   * - Case, chip
     - RTL
     - Sample overruns
     - Packets in flight
     - Windows skipped (SF7, SF8, SF9, SF10)
     - Longest window wait, cycles (SF7, SF8, SF9, SF10)
     - FFT busy
     - Result
   * - ``sf10_aligned``, ``lapwing16``
     - before the fix
     - 318
     - 16
     - 302, 131, 0, 0
     - 30,211, 60,421, 97,095, 112,219
     - 61%
     - miss
   * - ``sf10_aligned``, ``lapwing16``
     - with the fix
     - 0
     - 16
     - 0, 0, 0, 0
     - 11,457, 14,629, 17,070, 38,783
     - 65%
     - pass
   * - ``peak_mix_aligned``, ``lapwing16``
     - before the fix
     - 67
     - 16
     - 67, 0, 0, 0
     - 30,211, 44,734, 51,642, 79,942
     - 61%
     - miss
   * - ``peak_mix_aligned``, ``lapwing16``
     - with the fix
     - 0
     - 16
     - 0, 0, 0, 0
     - 10,184, 10,265, 13,446, 28,570
     - 62%
     - pass
   * - ``sf10_aligned``, ``lapwing``
     - before the fix
     - 172
     - 12
     - 158, 56, 0, 0
     - 30,211, 60,421, 74,641, 89,765
     - 52%
     - miss
   * - ``sf10_aligned``, ``lapwing``
     - with the fix
     - 0
     - 12
     - 0, 0, 0, 0
     - 11,457, 14,629, 16,525, 38,783
     - 58%
     - pass

A window waits at most a few cycles past its deadline before it is replaced, so the longest waits before the fix sit at 30,211 and 60,421 cycles, just past the SF7 and SF8 deadlines. With the fix every longest wait lies below its bound above. The waits are counted by the probe from the completion of a window to its take or loss, and the overruns are the chip's SAMPLE_OVERRUNS at the end of the case.


Ring overwrite. A demodulation job is ready when the ring holds 2^SF + 4 samples from its start and is dropped when it is checked more than 1,984 samples behind. An SF10 job therefore has 956 samples, 225,616 cycles, from ready to issue, and the writer reaches the symbol's first word again 1,020 samples (240,720 cycles) after it became ready. The worst wait above leaves 36% of that time to the drop limit. The scheduler's drop shows in SAMPLE_OVERRUNS, which is 0 in the directed runs with the fix.

Fine-sync deadline. The assertion in ``fine_sync`` counts from the clock edge that samples ``out_last``, the registered flag of the FFT's last output pair of a demodulation job, and fails when the fine-sync write has not come by the 24th clock after it. The write comes at the 20th clock, and the context holds the update from the 21st, so the margin is 4 clocks by the assertion's count. We measured the 20 clocks with a probe on the receiver unit bench at 16 contexts, for every one of its 139 demodulation jobs (the probe is not part of the repository). The pipeline has a fixed length and its own write port, and allocation waits for a clock without a fine-sync write, so there is no contention at any number of contexts. Two results are at least one SF7 transform (497 cycles) apart, so the nine-step divider is always free. The scheduler change does not touch this path.

Packet buffer at 16 contexts. The buffer has 16 blocks of 32 words, and a record of up to 120 payload bytes (2 + 30 words) takes one block. With 16 contexts, 16 open records of 120 bytes fill all 16 blocks with none to spare (``lapwing`` keeps four). A closed record keeps its block until the host reads its last word. When every context holds a record, the host must therefore read a closed record before the next packet in the context that closed it reaches its header, or that packet finds no block and is counted in RECORDS_DROPPED. A detection can take the freed context at once, and its header is decoded at least 12 symbols later (sync word, two down-chirps and the eight header symbols). We estimate the time left to the host as about 3.07 ms at SF7 and 500 kHz, and 24.6 ms at SF10.

Context select and the phase add. The select by context lies in the scheduler, between the registered ``ready_context`` and the job register, two register stages ahead of the 24-bit phase add in ``dechirp``, which starts from the ``fraction_ahead`` and ``job_drift`` registers. With detection first, the commit of a window (its drop-limit compare) now also gates the job register's load and the issue to the context table. The router's timing of the final layouts at the slow corner, with extracted wires and propagated clocks, gives the following paths.

.. list-table::
   :header-rows: 1

   * - Path
     - ``lapwing`` (12)
     - ``lapwing16`` (16)
   * - Context select into the job register
     - 6.43 ns data, slack 1.36 ns
     - 6.35 ns data, slack 1.27 ns
   * - Window commit into the job register
     - 7.19 ns data, slack 0.60 ns
     - 6.73 ns data, slack 0.94 ns
   * - Window commit into the context table (issue)
     - 5.77 ns data, slack 1.95 ns
     - 5.81 ns data, slack 1.81 ns
   * - Phase add into ``pair_advance``
     - 6.72 ns data, slack 1.09 ns
     - 6.86 ns data, slack 0.58 ns
   * - Scan select into the fetch registers
     - 4.00 ns data, slack 3.57 ns
     - 4.60 ns data, slack 3.08 ns

Every path meets the 8.474 ns period. The phase add does not depend on the context count, and its lower slack on ``lapwing16`` comes from placement. The whole derivative closes at 0.576 ns of worst setup slack and 0.042 ns of hold slack in the flow's final timing (``lapwing``: 0.553 and 0.030 ns). Sign-off timing of the same layout, in the release 1.4 whole run of commit 444acca, gives +0.975 ns of setup slack at the slow corner and a hold slack of +0.134 ns at the slow corner and +0.057 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Deadline
     - Limit
     - Worst at 16 contexts
     - Result
     - Checked by
   * - FFT load
     - 100% of cycles
     - 65% (16 aligned SF10 packets, directed run)
     - met
     - FIGURE ``fft_busy_pct``
   * - SF7 detection window
     - 30,208 cycles from completion
     - 11,851 cycles (bound); 11,457 measured
     - met, 61%
     - windows skipped and SAMPLE_OVERRUNS of the directed runs
   * - SF8 detection window
     - 60,416 cycles
     - 15,564 cycles (bound); 14,629 measured
     - met, 74%
     - as above
   * - SF9 detection window
     - 120,832 cycles
     - 23,710 cycles (bound); 17,070 measured
     - met, 80%
     - as above
   * - SF10 detection window
     - 225,616 cycles (drop limit, RING_LIMIT)
     - 43,596 cycles (bound); 38,783 measured
     - met, 81%
     - as above
   * - Demodulation ready to issue
     - 225,616 cycles
     - 145,268 cycles (bound)
     - met, 36%
     - SAMPLE_OVERRUNS and dropped jobs of the directed runs
   * - Fine-sync write
     - 24 clocks from ``out_last``
     - 20 clocks (measured)
     - met, 4 clocks
     - assertion in ``fine_sync``, every bench run
   * - Context select
     - 8.474 ns
     - slack 1.27 ns
     - met
     - timing of the layout run, sign-off timing
   * - Window commit
     - 8.474 ns
     - slack 0.94 ns
     - met
     - as above

Comparison
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``lapwing``
     - ``lapwing16``
   * - Contexts (CAPABILITY bits 7:0)
     - 12
     - 16
   * - Synthesized cells
     - 52,458
     - 55,755
   * - Registers
     - 10,212
     - 11,416
   * - Cell area at synthesis
     - 899,957 um2 (912,518 um2 at freeze)
     - 977,161 um2
   * - Core
     - 1,848.00 x 1,848.42 um
     - 1,878.72 x 1,878.66 um
   * - Die
     - 2,570 um square
     - 2,600 um square
   * - Utilization on the frozen core
     - 55.6% (56.0% at freeze)
     - 56.0%
   * - Pads per side (west, east, south, north)
     - 17, 17, 15, 15
     - 17, 17, 15, 15
   * - Pad pitch (west and east, south and north)
     - 113.53 um, 128.67 um
     - 115.29 um, 130.67 um
   * - Scan chain length
     - 2,553 flops
     - 2,854 flops
   * - Spare groups, area, farthest point
     - 46, 2.02%, 248 um
     - 44, 2.01%, 247 um
   * - Flow final setup and hold slack
     - 0.553 ns, 0.030 ns
     - 0.576 ns, 0.042 ns
   * - Packet blocks free with every context holding a record
     - 4
     - 0
   * - Directed case of aligned SF10 packets, sample overruns
     - 172 before the fix, 0 with it
     - 318 before the fix, 0 with it


133 MHz grade of ``lapwing16``
------------------------------

The one layout of ``lapwing16`` is closed at 7.5 ns and signed off twice: as ``lapwing16`` at 118 MHz (8.474 ns) and as ``lapwing16_133`` at 133 MHz (7.5 ns). At 118 MHz the FFT engine is busy about 60% of cycles at peak load, and the faster grade leaves it more room. The die (2,600 um), the pads, the macros and their placement, the power grid, the scan chains, the spare cells, the reset tree and the clock gates stay as they are. The targets of the grade are:

- setup slack of at least 0.375 ns (5% of 7.5 ns) at the slow corner at 7.5 ns;
- hold slack of at least 0 at the slow and the fast corner, in both modes;
- setup slack of at least +0.43 ns at 8.474 ns on the same layout. The 7.5 ns target implies it, since every core path gains 0.974 ns at the longer period.

Path census
~~~~~~~~~~~

``scripts/path_census.tcl`` loads a final database with the kit views, reads its slow-corner parasitics, propagates the clocks at a given period and lists every ``clk`` endpoint within 1.0 ns of the worst setup slack. ``scripts/path_census.py`` groups them. The table is the census of the release 1.4 layout (commit 444acca) at 7.5 ns. The flow column uses the flow's own parasitics and the kit's cell views, as the router's repairs see them. The sign-off column is the same census with the parasitics that sign-off extracted and sign-off's copy of the standard-cell views.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack, flow (ns)
     - Worst slack, sign-off views (ns)
     - Typical path
     - Planned fix
   * - SRAM reads, sample rings 0 to 3
     - 64, 63, 26, 55
     - 0.200, 0.027, 0.452, 0.083
     - 0.220, 0.053, 0.477, 0.105
     - ``u_sample_ram_N.u_macro`` to ``u_sample_ring.captured``
     - larger macro clock lead, capture flops placed at the pins
   * - SRAM reads, FFT banks 0 to 3
     - 9, 32, 29, 32
     - 0.465, 0.099, 0.292, 0.139
     - 0.482, 0.126, 0.302, 0.169
     - ``u_fft_bank_N.u_macro`` to ``u_fft_engine.read_data_q``
     - as above
   * - SRAM read, packet buffer
     - 32
     - 0.186
     - 0.207
     - ``u_packet_ram.u_macro`` to ``u_packet_buffer.read_capture``
     - as above
   * - BIST capture
     - 365
     - -0.041
     - 0.002
     - ``u_sample_ram_1.u_macro`` to ``u_mbist.sample_ram_capture[114]``
     - as above, with the ring and BIST capture flops of a bit placed together at its pin
   * - Phase add into the ring read address
     - 5
     - -0.392
     - 0.031
     - ``fraction_ahead`` and ``job_drift`` to ``pair_advance``
     - synthesis at 7.5 ns, the phase registers placed together
   * - Window commit into the job register
     - 92
     - -0.035
     - 0.280
     - ``window_start`` to ``job``
     - synthesis at 7.5 ns and timing-driven placement
   * - Butterfly complex multiply
     - 69
     - -0.389
     - -0.001
     - ``side_pipe``, ``read_pair`` to ``u_complex_multiplier.*_low``
     - synthesis at 7.5 ns, buffering of ``side_pipe`` (153 fF on one inverter)
   * - Clock-gate enables
     - 0
     - (none within 1.0 ns)
     - (none)
     - ``clock_gate`` enable pins
     - none
   * - Reset recovery
     - 0
     - (none within 1.0 ns)
     - 2.659 in sign-off
     - core reset tree to ``RESET_B``
     - none
   * - Other
     - 214
     - -0.398
     - 0.029
     - interpolator sums to derotator sums in ``dechirp``
     - synthesis at 7.5 ns and timing-driven placement

"Other" holds the datapaths of ``dechirp`` (interpolators, derotators, NCO and tap weights, 63 endpoints, worst -0.398 ns), ``fine_sync`` (41, -0.264 ns), ``peak_search`` (32, 0.021 ns), the write data and twiddle index of ``fft_engine`` (30, 0.111 ns), ``context_table`` (24, -0.352 ns), the ring-written count of ``sample_ring`` (16, -0.173 ns), ``job_scheduler`` outside the job register (5, -0.288 ns), and three more endpoints above 0.26 ns. At 8.474 ns the census lists the same 1,087 endpoints, each 0.974 ns better, with the worst at 0.576 ns, the flow's final figure of the release.

No group needs an RTL change on this evidence. Each SRAM read lands in its first register through buffers alone: the census traces all 832 read paths of the nine macros (to the ring, FFT, packet buffer and BIST capture flops) and finds no logic cell on any of them, and ``mbist`` compares only after its capture flops. The phase add stays a one-cycle path. Its 26-bit sum takes about 6.4 ns from the register's clock in a netlist synthesized for 8.474 ns, so it is closed by synthesis at 7.5 ns and by placement. The butterfly is the one group where an RTL change could follow: if its path report after synthesis at 7.5 ns still misses, the stages of ``complex_multiplier`` are rebalanced at the same latency.

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gives +0.0008 ns at 7.5 ns on this layout (``side_pipe[2]`` to ``im_im_low[24]``), and the census -0.398 ns, 0.399 ns lower. At 8.474 ns the two are +0.975 and +0.576 ns, the same 0.399 ns apart. Two causes account for all of it:

- Extraction, 0.111 ns. The flow's slow parasitics hold 924.3 pF of wire, and sign-off's own extraction of the same layout 828.2 pF. The ``clk`` port net alone has 2.06 pF in the flow's file against 0.24 pF, which puts the clock 2.07 ns later at every leaf in both launch and capture. With sign-off's parasitics the census gives -0.287 ns.
- Cell views, 0.288 ns. The router reads the kit's standard-cell views (revision 0.1.4), and sign-off reads the copy beside the flow platform (revision 0.1.3), in which the cells of the worst path are 1% to 6% faster. With both of sign-off's inputs the census gives -0.0008 ns.

The flow's timing is therefore about 0.4 ns pessimistic on this layout, not optimistic.

Macro clock lead
~~~~~~~~~~~~~~~~

The clock stage takes the macro clock pins (``A_CLK`` and ``A_BIST_CLK``) off the clock net and builds the tree for the registers alone. It then takes the mean late arrival of the register clock pins and subtracts ``cts_macro_advance`` (0.5 ns) to get a target. It walks the tree from the clock pad through its buffers, and for each macro places one ``sg13g2_buf_8`` 10 um off the pin edge to drive both pins. The tree nets with a load to spare are ranked by the estimated arrival of that buffer (0.15 ns for the buffer and 0.5 ns per mm of wire) against the target. The eight best are timed, and the one nearest the target is kept. Repair then treats hold into the macros with a further 0.1 ns.

As built in the release 1.4 layout, slow corner, late arrivals (census with sign-off's parasitics; with the flow's own every arrival is 2.07 ns later and the leads agree within 0.01 ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``A_CLK`` (ns)
     - Read registers, min, mean, max (ns)
     - Lead, to mean and earliest (ns)
     - Worst read slack at 7.5 ns, flow (ns)
     - Address and write setup at 7.5 ns, flow (ns)
     - Input hold, fast (ns)
   * - ``u_sample_ram_0``
     - 1.731
     - 2.209, 2.246, 2.282
     - 0.515, 0.478
     - 0.151
     - 0.981
     - 0.129
   * - ``u_sample_ram_1``
     - 1.733
     - 2.226, 2.262, 2.288
     - 0.529, 0.493
     - -0.041
     - 1.199
     - 0.150
   * - ``u_sample_ram_2``
     - 1.592
     - 2.178, 2.295, 2.478
     - 0.703, 0.586
     - 0.452
     - 0.806
     - 0.192
   * - ``u_sample_ram_3``
     - 1.699
     - 2.192, 2.252, 2.477
     - 0.553, 0.493
     - 0.005
     - 1.368
     - 0.145
   * - ``u_fft_bank_0``
     - 1.752
     - 2.270, 2.323, 2.383
     - 0.572, 0.518
     - 0.391
     - 5.407
     - 0.123
   * - ``u_fft_bank_1``
     - 1.753
     - 2.257, 2.289, 2.337
     - 0.536, 0.504
     - 0.082
     - 5.051
     - 0.101
   * - ``u_fft_bank_2``
     - 1.836
     - 2.259, 2.318, 2.538
     - 0.481, 0.422
     - 0.283
     - 5.459
     - 0.092
   * - ``u_fft_bank_3``
     - 1.767
     - 2.196, 2.277, 2.353
     - 0.510, 0.429
     - 0.089
     - 5.189
     - 0.130
   * - ``u_packet_ram``
     - 1.679
     - 2.215, 2.269, 2.304
     - 0.590, 0.537
     - 0.098
     - 5.279
     - 0.166

The lead moves slack from the paths into the macro to its read paths. An earlier macro clock shortens the address and write paths, and of these only the sample rings' read address, which passes the write/read multiplexer of ``sample_ring``, is short of time (0.806 ns at 7.5 ns). It also eases hold at the macro's input pins, which are the tightest at the fast corner (0.092 ns), so those bound a smaller lead. Hold at the read registers is not close (1.885 ns or more at the fast corner). We plan to raise the lead to 0.8 ns. That gives every read and BIST capture about 0.3 ns, and leaves the ring addresses about 0.5 ns in the flow's timing, above the 0.42 ns that repair keeps.

Synchronizers at 133 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

A two-flop synchronizer on ``clk`` has a period less the clock-to-output time, wire and setup of its stages to settle. In the census views at the slow corner the tightest, the core soft reset from the ring clock, has 6.54 ns at 7.5 ns against 7.52 ns at 8.474 ns. The others on ``clk`` have up to 7.05 ns. No figure was set at 118 MHz. The crossing bounds (``set_max_delay`` of one core period) now follow the period and are 7.5 ns in ``lapwing16_133``.

Power, IR drop and FFT load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures at 133 MHz are estimates from sign-off of the release 1.4 whole run (commit 444acca, peak-load window, typical corner), and the grade's own sign-off replaces them. Dynamic power is scaled by 8.474 / 7.5 = 1.130. The upper figure scales all of it. The lower one scales only the clock network and the flops, because the workload's data rate does not change with the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - 118 MHz, release 1.4 sign-off
     - 133 MHz, estimate
   * - Power
     - 48.49 mW (48.40 dynamic, 0.09 leakage)
     - 53.7 to 54.8 mW
   * - Static IR drop, VDD and VSS (limit 1.6%)
     - 0.29%, 0.26%
     - 0.33%, 0.29%
   * - FFT busy at peak load
     - 60%
     - 53% (also measured by the bench at 7.5 ns)
   * - 1,024-point FFT
     - 5,180 cycles, 43.9 us
     - 5,180 cycles, 38.9 us

Of the 48.49 mW, the clock network draws 13.82 mW, flops 25.96 mW, logic 3.39 mW and the macros 5.28 mW.

Margins
~~~~~~~

The final repair keeps 0.42 ns of setup slack: 5% of 7.5 ns (0.375 ns) plus 45 ps for the difference between the flow's extraction and sign-off's. As measured above, the flow reads 0.40 ns below sign-off on this layout, so a flow figure of 0.42 ns is worth about 0.82 ns at sign-off. The grade is judged by sign-off's 0.375 ns, and the census with sign-off's views shows how far each group has to move: 0.38 ns for the butterfly, 0.37 ns for the BIST capture and 0.34 ns for the phase add.

Closure at 7.5 ns
~~~~~~~~~~~~~~~~~

The first layout built at 7.5 ns met the grade. The level's settings give the period (``clock_core_period`` in ``flow/levels/lapwing16.tcl``), so synthesis, placement, the clock tree and every repair work at 7.5 ns, and the final repair keeps 0.42 ns. Nothing else changed: the RTL, the macro clock lead setting (0.5 ns), the die, the pads, the macro placement, the grid, the scan chains, the spares and the reset tree are those of release 1.4. The netlist synthesized at 7.5 ns has 56,090 cells against 55,719 at 8.474 ns, and the placed cell area is 1,291,160 um2 against 1,284,007 um2.

Sign-off of the first layout gives the following, in the recording runs of commit 41808ea, whose final DEF the whole run of ``lapwing16_133`` at release 1.5 (commit 89c3c5e) rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lapwing16`` (8.474 ns)
     - ``lapwing16_133`` (7.5 ns)
     - Target
   * - Worst setup slack, slow corner
     - +1.394 ns
     - +0.420 ns
     - 0.43 ns and 0.375 ns
   * - Worst hold slack, both modes
     - +0.055 ns
     - +0.055 ns
     - 0
   * - Power, peak-load window, typical corner
     - 48.38 mW
     - 52.64 mW
     - reported
   * - FFT busy at peak load
     - 60%
     - 53%
     - about 60% at 118 MHz

The worst paths at 7.5 ns are now the reads of ``u_sample_ram_2`` into ``u_sample_ring.captured``, with only the macro's pins between them. ``make path-census`` on the final database finds no logic cell on any of the 832 read paths of the nine macros, and a mean lead of the macro clock over its read registers of 0.46 to 0.61 ns (``u_fft_bank_2`` and ``u_sample_ram_0``). The butterfly, the phase add and the window commit, which were the worst of the release layout, are at 0.45, 0.57 and 0.82 ns in the flow's census. The raise of the lead to 0.8 ns was therefore not made, and review row R6-1 shows that it would not have met the goal alone.

Release 1.8 changed ``context_table`` and ``peak_search`` (a discard flag a context and a first-detection flag), which moved the placement and the clock taps. At the common lead of 0.5 ns the flow's final worst setup slack at 7.5 ns fell to +0.299 ns, on the read of ``u_fft_bank_2`` into ``u_mbist.fft_bank_capture``. The tap of that macro arrived 0.05 ns after the BIST capture flops' own gated clock, against 0.49 ns ahead of the mean register leaf at the clock stage, since the taps are chosen on placement-time wires and land up to 0.2 ns off. Every macro input path then had at least +0.89 ns. The level's settings now give the derivative a lead of 0.65 ns (``cts_macro_advance`` in ``flow/levels/lapwing16.tcl``), which moves 0.15 ns from the input paths to the reads. The flow's final worst setup slack at 7.5 ns is +0.527 ns, with every macro read at +0.555 ns or more and every macro input at +0.964 ns or more (``make path-census``), and hold is +0.038 ns. Sign-off of the whole run of commit ec0d53e gives a worst setup slack of +0.583 ns at 7.5 ns. ``lapwing`` keeps the 0.5 ns lead.
