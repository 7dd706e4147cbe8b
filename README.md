# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet's timing, frequency and drift in one of 12 demodulator contexts, decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs at 118 MHz around one shared radix-2 FFT engine and nine SRAM macros.

![Routed layout: SRAM macros in red, standard cells in grey, the power grid's straps in blue, pad ring around](doc/layout.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan and the derived sizes), `doc/interface.rst` (ports, sample bus, ring frames, registers, records, on-air format, resets) and `doc/receiver.rst` (the receiver's arithmetic). `doc/integration.rst` gives the integration notes (pads, supplies, power-up, clocks, board loads, test and BIST, the hand-off views and their limits), `doc/design_review.rst` the review findings and the tests that cover them, and `runs/` the run table and records.

## Status

This is release 1.1, commit 47f9a7a. It has the RTL, netlists and layout of release 1.0 (commit 56dd152); two rebuilds from the repository gave the same synthesized netlist and final DEF byte for byte. What changed is the verification and the specification (see What changed since 1.0). **The design is not signed off.** The whole `make signoff` run of commit d319e16, from a fresh clone with an empty build folder, gives

    SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

and every project check passes. The one open item is the routing check's `top_layer`, which counts the chip's 37 signal ports at their TopMetal2 bond pads as signal nets above Metal5. That item is a fault of the command (see Open items), so no run of this chip can give SIGNOFF PASS, and only SIGNOFF PASS is signed off. The commits after d319e16 change only documents, run records and the reason text of the bench-time row, and the hand-off checklist of the release commit found every file that the run read unchanged. The figures below come from that run (`runs/13_release_1_1.rst`). Releases are named by commit, since a clone of the repository holds no tags.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow_1p08V_125C, 0.25 ns setup uncertainty, 5% OCV | setup slack +0.697 ns, TNS 0 | whole run, d319e16 |
| Hold | closed at slow and fast, 0.05 ns uncertainty | +0.076 ns (fast corner) | whole run, d319e16 |
| Slew, capacitance, fanout | kit limits, fanout 8 | 0 violations, 19 of 19 items | whole run, d319e16 |
| Modes | func and shift (20 MHz through the core clock pad) | both timed at three corners, shift setup +21.6 ns | whole run, d319e16 |
| Sample bus budget | 28 ns input delay | constrained and sdc checks pass | whole run, d319e16 |
| Ring and interrupt budget | 40 ns in, 50 ns out, 10 pF | ring output setup slack +42.7 ns | whole run, d319e16 |
| Clocks | three asynchronous clocks, crossings bounded | clocks 13 of 13, crossings 12 of 12; core clock skew 0.332 ns, insertion 2.008 ns, slew 69.6 ps | whole run, d319e16 |
| Outline | square die, core at 56% utilization at RTL freeze | 2,570 x 2,570 um die, 1,848 um core, 55.8% synthesized (65.7% as placed) | floorplan check, d319e16 |
| Pads | 64; sample bus west, ring, irq and rst_n east, clock and scan south | 64 pads, 17/17/15/15 by side, each on its planned edge | floorplan check, d319e16 |
| Core supply pads | 5 VDD and 5 VSS, one of each on every side | 5 and 5, at least one of each on every side | floorplan check, d319e16 |
| Static IR drop | 2% at 1.25 times peak-load power, so 1.6% at that power | VDD 0.32% (3.87 mV), VSS 0.28%, at 55.8 mW (peak-load window, typical corner) | whole run, d319e16 |
| Antenna | 0 violations | 0 | whole run, d319e16 |
| Density fill | every layer that the kit requires | kit density rules clean | whole run, d319e16 |
| Decap and filler | all free row space | 100.00% of 1,107,087 um2, 0 gaps | target check, d319e16 |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 3.71%, 46 groups, farthest point 224.9 um | target check, d319e16 |
| Final GDS | fill, seal ring and pad ring, DRC clean with no waiver, LVS clean | DRC 3 of 3 (kit extra rules not run), LVS 24 of 24 | whole run, d319e16 |
| Signal routing layers | Metal1 to Metal5 | wiring on Metal2 to Metal5; the command's top_layer item open (tool) | floorplan check and whole run, d319e16 |
| Macros | nine SRAMs | nine, 999,009 um2, all R0 or MX | whole run, d319e16 |
| FFT, 1,024 points | about 5,200 cycles (at most 5,300) | 5,180 | whole run, d319e16 |
| Contexts | 12 to 24 | 12 | whole run, d319e16 |
| Packets in flight | as many as contexts | 12 | whole run, d319e16 |
| Sample overruns at peak load | 0 | 0 | whole run, d319e16 |
| FFT busy at peak load | about 60% | 56% | whole run, d319e16 |
| Size | about 32,000 placed cells (first estimate) | 53,734 synthesized; 70,840 placed standard cells without fill and decap | whole run and hand-off checklist, d319e16 |
| Bench | every run passes | 10 of 10 runs pass; 263.9 s of simulator time against the 40 s aimed at | whole run, d319e16 |
| Coverage | 90% of lines and branches | 98.4% and 97.3% | whole run, d319e16 |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 19 of 20 (95%) | whole run, d319e16 |
| Gate-level simulation | every run on both netlists | 20 of 20 | whole run, d319e16 |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 7 of 7 with no retimed entry | whole run, d319e16 |
| Scan | four chains, shift on the final netlist | 2,554 to 2,555 flops a chain, 0 mismatches | own check, d319e16 |
| BIST | passes on the final netlist, fails on a stuck cell | passes; a stuck cell fails its own macro alone, in each of the nine | own check, d319e16 |
| Reset | no control output unknown after reset | 0 unknown of 4,152 samples, RTL and final netlist | own check, d319e16 |

The first estimate of 32,000 placed cells was made before trial synthesis. At the smallest allowed number of contexts (12) the design synthesizes to 53,734 cells; `doc/plan.rst` derives the corrected size by unit. This is a corrected estimate, not a miss.

## What changed since 1.0

- Design review L-4 said that a record closing while the host reads the last word of another record would set no interrupt bit. A new bench run (`+test=record_race`) makes four records close in exactly that situation and passes on the release 1.0 RTL, with the interrupt and the whole record for each. A proof in `tests/formal` shows that the two events cannot fall in one core cycle, because the read that releases a record waits for a cycle without a decoder write. L-4 is withdrawn, and the interface specification now gives the real outcome.
- A metal-only ECO that would have set the interrupt bit from the close itself was built and run on the release 1.0 database first (one spare NAND, 15 nets routed again, frozen and equivalence checks passed). With no failing test it had no reason, so it was withdrawn and the frozen design is unchanged. Its figures are in `runs/13_release_1_1.rst`, and the scripts stand in the history up to commit 15fa0cf.
- The record race run found that a RECORD_DATA read on an empty buffer is decided two core cycles after the access, so a record that closes in those cycles is returned by it (L-5). The specification now says so. The host loses nothing, since the read takes the whole record in order.
- The integration notes give the record loop of a host driven by the interrupt.

## Closed

- Timing in both modes at all three corners with extracted parasitics, electrical rules, clocks, crossings and constraints.
- LVS, DRC with the density rules, antennas, grid, power and static IR drop, all on the final database after ECO, fill, decap and spares.
- Gate-level simulation, equivalence of the final netlist to the synthesized netlist and to the RTL, coverage and mutants.
- Scan shift, BIST with a stuck cell and four-state reset on the final netlist; floorplan, keep-out, spare and fill targets on the final DEF.

## Open items

- **Routing top layer (tool).** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads of the pad ring, as nets above Metal5 (seen again with command 1.6d). The router's wiring stays on Metal2 to Metal5. The project's floorplan check stands in: it reads the final DEF after ECO and fill, finds no signal wire or via above Metal5 and no signal port shape above Metal5 away from a pad, and is seen to fail on a DEF with a signal wire on TopMetal1 (`tests/layout`). This stands in `signoff/pending`.
- **Bench time.** The ten bench runs took 263.9 s of simulator time in the whole run of commit d319e16 against the 40 s aimed at. The nine runs of release 1.0 took 80.1 s in its whole run and 31.8 s on an earlier build host, and took about three times as long here with the RTL and stimulus unchanged. The record race run adds 19 s. The workload keeps peak load and needs 13 ms of chip time, and the formats run 24.7 ms, most of it the 17 ms context timeout. This stands in `signoff/pending`.
- **Mutants.** The formats run now catches mutant 99 (context 7 never timing out). Four survivors of the all-modules draw (2, 9, 22, 23) and one of the control draw (100) remain, each with the reason why no legal stimulus at the ports shows it in `runs/11_mutant_survivors.rst`.
- **Reset tree.** The core reset reaches its 5,767 flops through a chain of about 30 repair buffers (5.7 ns), with 1.86 ns of recovery slack at the slow corner (`runs/10_whole_run_b31bff6.rst`). It passes at every corner, but a production block would have a designed reset tree. A metal-only change cannot rebuild it, so it waits for the next change of all layers.
- **RECORD_DATA on an empty buffer.** A read is decided two core cycles after the access (design review L-5). This is specified, not fixed, and a host that follows the integration notes never meets it.
- **Not run.** The kit's extra DRC rules (left out by the sign-off command for a design of this size) and the kit's stricter antenna deck. The rtl check rests 233 of 32,573 compare points on random simulation rather than proof. No release run was made for 1.1, since its bars allow nothing open and the layout is that of release 1.0.

## Building

One command rebuilds every result from the committed files, from synthesis to the GDS, the sign-off run and the project's own checks:

    make signoff

`make handoff` then builds the hand-off views from the final database and that run (GDS, LEF, Liberty and SPEF for each corner, netlists with and without supply pins, SDC for each mode, pinout, and the IR and checklist reports, which read the whole run of `make signoff` and fail where it is missing). Other targets: `make cases` (bench stimulus from the reference model), `make bench` and `make function` (bench, and bench with coverage and mutants, through the sign-off command), `make final`, `make gds`, `make equivalence`, `make early`, `make checks`, `make check-targets`, `make clock-report` and `make picture`. `.ci/run` is what CI runs on every landing; it took 1,290 s with an empty HOME at commit b8222f4, over the 1,200 s aimed at, most of it the function sign-off of the slower bench.

`build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
