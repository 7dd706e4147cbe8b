Design review
=============

The plan was read against the requirements by readers who had no part in it, each working concrete cases through it step by step. A second reading followed once the first fixes were in. Every finding below has the test or run that covers it. Rows DR-1 to DR-14 come from the first reading, R2-1 to R2-5 from the second, and L-1 onwards from our own work since. Rows R3-1 to R3-3 come from a reading of the release 1.2 changes to the plan (clock gates, reset tree, tie cells, spare share, repair and recovery settings) by a reader who had no part in them. Rows R4-1 to R4-5 come from a reading of the release 1.3 changes (the antenna deck, the pad-net and kit-cell reports, the stuck-cell bench run) by a reader who had no part in them. Rows R5-1 to R5-8 come from a reading of the whole plan with its section on the 16-context derivative, by a reader who had no part in it and who stopped at two serious and six minor findings.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the bank chosen by the parity of the point index read as even or odd, the SF7 load writes points 0 and 64 in one cycle into one bank, and stage 2 reads the pair (0, 2) from one bank.
     - Serious
     - The bank within a pair is the XOR of all bits of the point index, and the address is the index divided by two. The two points of a butterfly, and the two points loaded in one cycle, differ in exactly one bit.
     - FFT unit bench at 128, 256, 512 and 1,024 points against the model, with an assertion that no cycle reads or writes one bank twice.
   * - DR-2
     - Sixteen packets of 255 bytes need 1,056 words of reserved space in a 512-word buffer. The eighth reservation fails even when the host keeps up.
     - Serious
     - The peak-load guarantee holds for records of up to 32 words (payloads up to 120 bytes). Longer packets are kept as space allows, and a failed reservation is counted.
     - Buffer run, in which eight packets with 120-byte payloads hold one block each at once and none is dropped. Overload run with 255-byte payloads that checks the drop counter and the blocks that the kept records hold. Formats run, which reads a 255-byte record closed by timeout across its three blocks.
   * - DR-3
     - In a backlog, symbol k+1 of an SF7 context loads up to 72 cycles before the last butterfly of symbol k, and the correction lands 24 cycles after it. A context freed and taken again in that window receives the old job's result.
     - Serious
     - A job-in-flight bit per context, set at issue and cleared by the fine-sync write. No job is issued for a context with the bit set, and it is not freed or taken until the bit clears.
     - RTL assertion on every demodulation job (fine-sync write within 24 cycles of the last butterfly, before the next read for that context). Workload run, which builds a backlog after a burst of detections.
   * - DR-4
     - Channel, SF, length, CRC status, signal level and a 32-bit timestamp need at least 53 bits, more than one header word.
     - Minor
     - Two header words.
     - Record format in the interface specification, checked by the testbench on every record.
   * - DR-5
     - An SF10 load after an SF7 job has only a 72-cycle last stage to hide in and exposes 440 cycles, so the 61% figure is low.
     - Minor
     - We quote about 65% and measure it.
     - FIGURE fft_busy_pct in the workload run.
   * - DR-6
     - The soft-reset bits and reset synchronizers are scanned. Shifting a pattern loads a one into the core soft-reset bit and clears the chains.
     - Serious
     - In test mode a multiplexer after each synchronizer and soft reset drives every domain reset from the reset pin, which is held high during shift.
     - Scan shift simulation through every chain on the final netlist, with patterns that load ones into every soft-reset bit and zeros into every synchronizer.
   * - DR-7
     - An eight-chirp preamble shows the same peak in seven or eight windows of one detection stream, so one packet takes several contexts and appears twice in the buffer.
     - Serious
     - A detection that matches a context still in preamble or sync state (same channel and SF, bin within one, timing within one symbol) updates that context instead of taking a new one.
     - Workload run, in which every packet takes exactly one context (high-water mark, no dropped detection) and every finished packet appears once in the buffer.
   * - DR-8
     - The macro wants its enables low for a cycle around each edge of the BIST enable. A start at peak load finds the banks busy, and after BIST the rings and buffer hold the march pattern while pointers still point into them.
     - Serious
     - A start is accepted only under both soft resets, the BIST controller is reset by the pin alone, both enables are held low around each edge, and contents are undefined afterwards.
     - Assertion on the enable rule at every macro, bench run with BIST refused in mid-traffic and passing under soft reset, bench run with a stuck cell in one sample memory in which BIST must fail that macro alone, BIST simulation on the final netlist that must also fail on a memory with a stuck bit.
   * - DR-9
     - A context that times out after its header keeps its reserved record, and the buffer fills.
     - Moderate
     - A record whose context times out or is aborted is closed with that status.
     - Formats run, which stops one stream after a packet's header and checks the record closed by timeout and the freed space.
   * - DR-10
     - The macros' supply pins run on Metal4 along their height. Turned by 90 degrees they run parallel to every Metal5 stripe and get no via.
     - Serious
     - Every macro stays unrotated (R0 or MX).
     - Grid and macro checks of the early sign-off run, the flow's unconnected-supply check and the floorplan check in CI.
   * - DR-11
     - An 80 um gap between the FFT rows admits about 35,000 um2, and the butterfly datapath needs about 58,000 um2.
     - Moderate
     - The gap is sized from synthesis, about 200 um at half density.
     - Placed run's density and global-route congestion map over the FFT group.
   * - DR-12
     - A turned 2x2 group of sample rings took 1,647 of 1,711 um of the core's width together with the FFT group and the buffer.
     - Moderate
     - Rings in rows along the north and south edges, unrotated, pins facing the core.
     - Floorplan check in CI and the placed run's picture.
   * - DR-13
     - The output pad allows 2.1 pF at the slow corner, and at the 10 pF board load its transition exceeds its limit on every output.
     - Moderate
     - The pad pins of the output pads are listed as macro pins with the board load as the reason. 10 pF lies inside their delay tables.
     - Electrical check of the timing sign-off.
   * - DR-14
     - Macro hold times reach 1.38 ns at the slow corner against 0.64 ns at the fast one.
     - Minor
     - Hold is repaired at both corners.
     - Hold slack at both corners in the timing sign-off.
   * - R2-1
     - After a downchirp multiply, a packet 10 samples late and a packet 10 bins low give the same peak in every preamble window, so timing and frequency offset cannot be told apart.
     - Serious
     - The two SFD downchirps are dechirped with an upchirp reference. Timing and frequency follow from the difference and the sum of the upchirp and downchirp peak positions.
     - Model test and bench run with a packet that is both late and shifted in frequency, and one with each offset alone.
   * - R2-2
     - The sample soft reset, a ring-clock flop, cleared core-clock FIFO flops asynchronously while the core runs, so a 32-bit sample count could take a partial update.
     - Serious
     - Each soft reset is synchronized into the clock of every domain it acts on, and the FIFO sides are cleared synchronously. Only the reset pin asserts asynchronously.
     - Bench run with the sample soft reset alone in mid-traffic, checking the timestamps of later packets.
   * - R2-3
     - First-fit allocation fragments the buffer. After a 4-byte record is read, 32 free words lie in two pieces and a 120-byte packet is dropped with only 15 in flight.
     - Serious
     - The buffer is 16 blocks of 32 words with a free list, released in any order. Longer records chain blocks, and the read port follows the chain.
     - Packet buffer unit bench with the fragmentation sequence, and the overload run.
   * - R2-4
     - A matching detection rewrites a context's timing while that context's job is in flight, so the job's correction is applied twice or lost.
     - Moderate
     - A matching detection is discarded while the context's job-in-flight bit is set. The job's own fine-sync result supplies the correction.
     - Receiver unit bench with a detection arriving during a demodulation job.
   * - R2-5
     - The soft resets were checked only when BIST started. Released during the march, the core writes to macros that it no longer controls.
     - Serious
     - The core and sample domains are held in reset while BIST is busy, and for the guard cycle after the BIST enable falls, whatever the soft-reset bits say.
     - Bench run that clears the soft resets during BIST and checks that the core stays in reset until BIST ends.
   * - L-1
     - At peak load the windows of all 16 detection streams complete together at every multiple of 1,024 samples. Taken in stream order, the SF7 windows of channels 2 and 3 waited past the completion of their next window, and the workload counted 394 overruns.
     - Serious
     - The scheduler takes pending detection windows shortest first, which is the order of their deadlines.
     - Workload run (0 overruns), recorded in runs/02_workload_overruns.rst.
   * - L-2
     - With ``smp_clk`` stopped, a sample soft reset cannot reach the FIFO's write side, which is reset on its own clock edges.
     - Minor
     - The FIFO's read pointer follows the write pointer while the read side is in reset, so no stale word is replayed. The interface asks the host to hold the reset until RESET_STATUS shows it.
     - Sample-path unit bench with a stopped sample clock.
   * - L-3
     - The BIST compare ran from one flop through 416 XORs at all nine macros into the fail mask, and missed setup by 0.29 ns in the routed layout.
     - Moderate
     - Each macro has its own copy of the compare controls beside its capture flops, and the mismatch is registered there.
     - Sign-off timing of the routed layout, and the BIST runs of the unit bench and on the netlist.
   * - L-4
     - A record that closes in the same cycle in which the host reads the last word of another record would leave RECORD_COUNT unchanged, so that IRQ_STATUS bit 0 would not be set for it.
     - Withdrawn
     - None needed. The two events cannot meet: a close is a decoder write to the packet memory, and the host's read that releases a record is issued only in a cycle without one, so the release waits for the next cycle. RECORD_COUNT rises with every close, and bit 0 is set for every record. The interface specification gives this outcome.
     - Proof by k-induction that the close and the release never fall in one cycle (``tests/formal``, run in CI). Record race run, in which four records close while the host reads the last word of the record before, in the cycle that the calibration found and in the one before it, and every record raises the interrupt and reads back whole (runs/13_release_1_1.rst).
   * - L-5
     - The interface specification said that a RECORD_DATA read with no record waiting returns 0 even when a record closes in the same cycle. The buffer decides the read two core cycles after the access, so a record that closes in the cycle of the access or in the next one is returned by it, first word first.
     - Minor
     - The specification now states the RTL's behaviour. The read takes a whole, just closed record in order, so a host loses nothing. A host that follows the integration notes reads RECORD_DATA only after RECORD_COUNT is nonzero and never meets the case.
     - Record race run, whose calibration reads on an empty buffer returned the first word of records 2 and 5 in those cycles and 0 otherwise.
   * - R3-1
     - A gate in front of many flops sits above two levels of buffers, so its clock pin runs about 1.0 ns ahead of the register leaves. With about 0.22 ns of enable setup, a load condition that drove a multiplexer before now loses about 0.52 ns (0.57 ns with 5% OCV), so one that had under about 1.0 ns of slack in release 1.1 misses the 0.43 ns target.
     - Moderate
     - Gates go only where the load condition comes from registers or a gate or two (BIST busy, the register file's strobes, the packet buffer's list operations, the FFT engine's load, job, pair and output strobes). The gating checks are timed and repaired with every other path at both corners from the clock tree on.
     - Gating and setup items of the sign-off slack check in both modes at all three corners (runs/15_release_1_2.rst).
   * - R3-2
     - Hold is repaired without margin before power recovery and the setup rounds size cells again. Sizing down a buffer on another branch of an SRAM address flop's output makes the flop about 18 ps faster, and the SRAM pin's hold slack, repaired to 0 ns, goes to about -18 ps.
     - Moderate
     - After power recovery the wires are extracted again, and a repair round with hold repair at both corners and in both modes runs whenever the worst hold slack is below zero. SRAM clock pins keep their further 0.1 ns of hold uncertainty during the repairs after the clock tree.
     - Hold items of the sign-off slack check at the slow and the fast corner (runs/15_release_1_2.rst).
   * - R3-3
     - The plan's quantified savings add up to 51,300 um2, which leaves 1,193,866 um2 against the 1,180,000 um2 target, and it gives no figure for the clock gates. The spare flops' saving was given as 0.9 mW, where 43% fewer spare flops save about 0.59 mW.
     - Moderate
     - The plan gives the measured area and power of each step and the gated registers with their power, and the spare figure is corrected. Tying the spare flops' clock pins off was considered and not done, since an ECO that uses a spare flop would then change the clock tree.
     - Goals check of the sign-off run (cell area and power) and the target check (runs/15_release_1_2.rst).
   * - R4-1
     - The pad-net report divided all metal of a finished net by all its gate area. The kit's deck joins the layers one at a time, so a 0.13 um2 gate with a 200 um Metal1 wire, joined through Via1 and Metal2 to a 20 um2 gate, reads 2.2 in the report while the deck flags Ant.b on every metal.
     - Moderate
     - The report gives each pad net's gate, diffusion and metal area and no ratio of its own. The kit's deck alone judges the ratios.
     - The kit's deck in the drc check (own/antenna items) and ``tests/layout/test_antenna_deck.py`` (runs/16_release_1_3.rst).
   * - R4-2
     - Probing an output pad's pin with no wire on it returned the pad's own inner net (1.0 um2 of predriver gate, 146 um2 of the pad's metal), which the report passed under the DEF's net name.
     - Moderate
     - A net counts only where it belongs to the top cell and has metal outside the pad cell, and the pad counts of the GDS and the DEF must agree.
     - ``tests/layout/test_antenna_nets.py``, in which an unwired output pin fails.
   * - R4-3
     - The command asks an own deck for one rule in its report, so a kit update that put some antenna rules behind a switch would pass with fewer rules.
     - Low
     - The deck's test requires all 31 rules of the kit's antenna deck in every report.
     - ``tests/layout/test_antenna_deck.py``, run in CI.
   * - R4-4
     - The kit's script exits 1 both where it finds markers and where a part of it fails, and the pad runs printed PASS either way. The Pad.kR and Pad.d1R markers that the pairs showed were not stated.
     - Moderate
     - ``make kit-cell-drc`` fails where the script ends without its markers message or its reports disagree with its exit code, and sums each pair's markers over the pads of the final DEF. The integration notes list Pad.kR and Pad.d1R.
     - ``make kit-cell-drc`` on the release build (runs/16_release_1_3.rst).
   * - R4-5
     - The stuck-cell SRAM models stand in for the kit's models in every bench and gate-level run, and keep only the kit's functional branch. Only sample memory 1 has a stuck cell in the RTL bench.
     - Low
     - Listed as open. With the kit's models back the other ten runs pass, and the netlist BIST check puts a stuck cell in each of the nine memories.
     - ``bist_stuck`` in the bench and the netlist BIST check (runs/16_release_1_3.rst).
   * - R5-1
     - The scheduler took a detection window only after a whole round with no ready demodulation job. Sixteen SF10 packets whose symbols come due together hold 82,880 cycles of transforms, and the peak mix of one packet at each SF on each channel, aligned on 1,024 samples, 36,428 cycles. Both pass the SF7 window's 30,208 cycles (and with the SF10 packets the SF8 window's 60,416), so the windows are skipped and counted as sample overruns. Before the change, the directed runs on lapwing16 skipped 433 windows with the SF10 packets (302 SF7 and 131 SF8, counted as 318 overruns since skips in one cycle count once) and 67 SF7 windows with the aligned peak mix.
     - Serious
     - Detection windows go ahead of demodulation jobs on both chips. Detection takes at most about 30% of the engine, and a demodulation job may wait 225,616 cycles, so demodulation is not starved. The aligned peak mix then runs with 0 overruns and a longest SF7 wait of 10,184 cycles.
     - ``make directed`` (aligned SF10 packets, and on lapwing16 the aligned peak mix), the bench's workload run with its overrun check, and the mutants of the whole run (runs/17_release_1_4.rst).
   * - R5-2
     - The 16-context overload run ended with 12 contexts in use where the case expected 13. The case sent samples at twice the peak rate (period 16), so the chip overran as the specification allows, and the model frees a context at the end of its packet where the chip frees it once its record finds no buffer space.
     - Serious
     - The case runs at the peak rate (period 32) with SF8 payloads that fit the buffer, so that 16 contexts are held and one more detection is dropped. The difference in when a context is freed after a record is dropped stays between the model and the chip, and no run at 16 contexts now drops a record.
     - The bench's overload run on lapwing16 and the buffer run, which drops records.
   * - R5-3
     - The 24-cycle fine-sync deadline had no stated start. Counted from the registered last FFT output, as the assertion counts, the context is written at the 20th clock. Counted from the issue of the last butterfly the update would be held only at cycle 28.
     - Low
     - The plan states the reference (the registered last output of the transform) and the margin of 4 clocks.
     - The assertion in ``fine_sync`` on every demodulation job of every bench run.
   * - R5-4
     - The plan gave the SF10 detection deadline as one symbol (241,664 cycles). The scheduler drops a window 956 samples after it completes, 225,616 cycles.
     - Low
     - The plan gives the drop limit. The longest SF10 window wait in the directed runs is 38,783 cycles.
     - ``make directed``.
   * - R5-5
     - At 16 contexts, 16 open records of 120 bytes fill all 16 blocks of the packet buffer. A packet that takes a freed context reaches its header before the host has read the closed record, and is dropped. At 12 contexts four blocks are spare.
     - Low
     - The plan and the integration notes give the host's read latency at 16 contexts (about 3 ms at SF7 and 500 kHz).
     - The buffer run, in which records are dropped when the buffer is full.
   * - R5-6
     - The interface specification gave CAPABILITY[7:0] as 12 and the README named 12 contexts, while lapwing16 reads 16.
     - Low
     - Both give the value by chip.
     - The bench's CAPABILITY reads and the netlist reset check, which reads 0x4C570410 on lapwing16.
   * - R5-7
     - The older floorplan text added 362 um and then 361 um a side to the core for the die, where the flow adds 360 um and rounds up to 2 um.
     - Low
     - The plan gives 360 um.
     - The floorplan check (die and core of each chip).
   * - R5-8
     - The derivative's outline was fixed before the scheduler change, which moves its cell area.
     - Moderate
     - The outline was derived again after the change, at the RTL freeze: 977,161 um2 of cells give a 1,878.53 um core side and a 2,600 um die.
     - The floorplan check (56% at the freeze) and the die-area goal of the sign-off run.

133 MHz grade of lapwing16
--------------------------

Rows R6-1 to R6-6 come from a reading of the plan's section on the 133 MHz grade of ``lapwing16`` by a reader who had no part in it. The reader worked SF7 and SF10 packets, the resets, BIST, the synchronizers, the macro clock lead, power and the counters through the grade at 7.5 ns, and found one serious and five minor faults.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The planned 0.8 ns macro clock lead adds about 0.3 ns to every read, which leaves the BIST capture of ``u_sample_ram_1`` at 0.26 ns in the flow and about 0.30 ns in sign-off's views (its ring read at 0.35 ns), under the 0.375 ns goal, on paths of buffers alone that repair cannot speed up. One lead for all macros cannot serve both sides, because 0.42 ns on that read needs 0.46 ns more lead while the read address of ``u_sample_ram_2`` (0.806 ns) can give only 0.39 ns, and a single target gave leads from 0.48 to 0.70 ns.
     - Serious
     - Not needed. The layout was closed at 7.5 ns with the lead setting unchanged at 0.5 ns: synthesis, placement and repair at the grade's period left the sample ring reads at +0.420 ns at sign-off, and the lead was not raised. In release 1.8 a change to the context table left the BIST capture of ``u_fft_bank_2`` at +0.299 ns in the flow with the 0.5 ns lead, and the derivative's lead went to 0.65 ns, within the 0.39 ns that the sample ring read address can give: +0.583 ns at sign-off.
     - Sign-off timing of lapwing16_133 (setup at the slow corner against the 0.375 ns goal) and ``make path-census`` at 7.5 ns on the layout built with the new lead. A new report is needed after the clock stage that gives for each macro its lead and its worst read, BIST capture, address setup and input hold slack at 7.5 ns.
   * - R6-2
     - The path census keeps only endpoints captured by ``clk``. The crossings into ``smp_clk`` and ``ring_clk`` (FIFO read pointer and ready flag, reset states, the held read data and status of the register handshake, the interrupt level, the BIST acknowledge and mask) and the pin reset bound into the sample and ring domains all lose 0.974 ns at 7.5 ns, yet no census figure covers them, so the plan cannot say that every path near the goal is listed.
     - Minor
     - Sign-off times every path into ``smp_clk`` and ``ring_clk`` and the pin reset bound at the grade's period, and its slack and constrained checks pass at 7.5 ns. The census stays on ``clk``.
     - ``make path-census`` at 7.5 ns over every capture clock, or the setup paths of the lapwing16_133 sign-off timing grouped by capture clock.
   * - R6-3
     - Of the 0.399 ns between the flow and sign-off on the worst path, 0.288 ns comes from sign-off's copy of the cell views (revision 0.1.3), which is older than the kit's own (0.1.4) that the router reads, and the plan counts it as pessimism of the flow. With the kit's views and sign-off's parasitics the release 1.4 layout is at -0.287 ns, so a layout that just meets 0.375 ns at sign-off keeps only about 0.09 ns on that path with the kit's current views.
     - Minor
     - Judged by sign-off alone. On the layout closed at 7.5 ns the flow, with the kit's views and its own parasitics, reads 0.402 ns on the worst path and sign-off 0.420 ns, so the two views no longer differ there.
     - ``make path-census`` at 7.5 ns with sign-off's parasitics and the kit's views on the final layout, read beside the setup goal of lapwing16_133.
   * - R6-4
     - Four census groups are to be closed by synthesis at 7.5 ns on the frozen 1,878.53 um side, but the plan gives no cell area for it. The floorplan check allows 56% plus 1% for the synthesized netlist, about 35,000 um2 (3.6% of 977,161 um2) of growth, and the spare cells ended at 2.06% on the 118 MHz layout, so 3% more cell area after placement takes them under 2%.
     - Minor
     - Measured: 56,090 cells synthesized at 7.5 ns against 55,719, inside the floorplan check's band, and the spare share is judged by the target check on the final layout.
     - The floorplan check in CI on the netlist synthesized at 7.5 ns, and ``make check-targets`` (spare share) on the grade's final layout.
   * - R6-5
     - The interface specification gives the core clock as 118 MHz and the times of counts in core cycles at that rate. At 133 MHz a context times out after 14.7 to 15.7 ms instead of 16.7 to 17.8 ms, BIST holds the core for 76.9 us instead of 87 us and CYCLE_COUNT wraps after 32.2 s instead of 36.4 s, while CAPABILITY reads the same on both grades, so a host cannot tell them apart.
     - Minor
     - The integration notes give the times of the counts at 133 MHz and say that CAPABILITY reads the same on both grades, so the host software must be told the grade.
     - The formats run of the lapwing16_133 bench, which checks the timeout in core cycles, and the interface specification read against the grade.
   * - R6-6
     - ``make directed`` takes its period from ``designs/lapwing16.json``, and the netlist BIST and reset benches toggle ``clk`` every 4.237 ns, so neither runs at 7.5 ns. Deadlines counted in core cycles grow by 13% at the faster clock (an SF7 window from 30,208 to 34,133 cycles), so no case is expected to fail, but no run record gives the 53% FFT load that the plan quotes as measured at 7.5 ns.
     - Minor
     - ``make directed`` takes ``GRADE`` and runs at that grade's period. The netlist BIST and reset checks count cycles, not time, and stay at 8.474 ns. The grade's FFT load (53%) is recorded in ``runs/signoff.csv``.
     - The directed cases of ``make directed GRADE=lapwing16_133`` with ``clk`` at 7.5 ns, the netlist BIST and reset checks with ``clk`` at 8.474 ns, and the FFT load of the lapwing16_133 workload run (FIGURE ``fft_busy_pct``) recorded in runs/.
