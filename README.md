# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet's timing, frequency and drift in one of 12 demodulator contexts, decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs at 118 MHz around one shared radix-2 FFT engine and nine SRAM macros.

![Routed layout: SRAM macros in red, standard cells in grey, the power grid's straps in blue, pad ring around](doc/layout.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan and the derived sizes), `doc/interface.rst` (ports, sample bus, ring frames, registers, records, on-air format, resets) and `doc/receiver.rst` (the receiver's arithmetic). `doc/integration.rst` gives the integration notes (pads, supplies, power-up, clocks, board loads, test and BIST, the hand-off views and their limits), `doc/design_review.rst` the review findings and the tests that cover them, and `runs/` the run table and records.

## Status

This is release 1.2, commit 84986fe. It recovers area and power on the die, pads, macro placement, clock and function of release 1.1, and distributes the core reset through a tree (see What changed since 1.1). **The design is not signed off.** The whole `make signoff` run of commit 84986fe, from a fresh clone with an empty build folder, gives

    SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

and every project check passes. The one open item is still the routing check's `top_layer`, which counts the chip's 37 signal ports at their TopMetal2 bond pads as signal nets above Metal5. That item is a fault of the command (see Open items), so no run of this chip can give SIGNOFF PASS, and only SIGNOFF PASS is signed off. The figures below come from that run (`runs/15_release_1_2.rst`), and releases are named by commit, since a clone of the repository holds no tags.

| Target | Required | Measured | Run |
|---|---|---|---|
| Power | at most 50.0 mW over the workload's peak-load window, typical corner | 45.33 mW (release 1.1: 55.84 mW) | whole run, 84986fe |
| Cell area | at most 1,180,000 um2, spares, ties and clock tree included | 1,173,111 um2 in 64,655 placed cells (release 1.1: 1,245,166 um2) | whole run, 84986fe |
| Core clock | 118 MHz (8.474 ns) at slow_1p08V_125C, 0.25 ns setup uncertainty, 5% OCV, slack at least 0.43 ns | setup slack +0.925 ns, TNS 0 | whole run, 84986fe |
| Hold | closed at slow and fast, 0.05 ns uncertainty | +0.027 ns (fast corner, shift mode) | whole run, 84986fe |
| Core reset | a tree built from placement, at most 8 buffer levels | 828 buffers in 5 levels on every path; recovery +4.281 ns (slow), removal +0.473 ns (fast) | reset report, 84986fe |
| Slew, capacitance, fanout | kit limits, fanout 8 | 0 violations, 19 of 19 items | whole run, 84986fe |
| Modes | func and shift (20 MHz through the core clock pad) | both timed at three corners, shift setup +20.8 ns | whole run, 84986fe |
| Sample bus budget | 28 ns input delay | constrained and sdc checks pass | whole run, 84986fe |
| Ring and interrupt budget | 40 ns in, 50 ns out, 10 pF | sdc and constrained checks pass | whole run, 84986fe |
| Clocks | three asynchronous clocks, crossings bounded | clocks 13 of 13, crossings 12 of 12; core clock skew 0.333 ns, insertion 2.054 ns, slew 57.0 ps | whole run, 84986fe |
| Outline | square die, core at 56% utilization at RTL freeze | 2,570 x 2,570 um die, 1,848 um core, unchanged | floorplan check, 84986fe |
| Pads | 64; sample bus west, ring, irq and rst_n east, clock and scan south | 64 pads, 17/17/15/15 by side, each on its planned edge | floorplan check, 84986fe |
| Core supply pads | 5 VDD and 5 VSS, one of each on every side | 5 and 5, at least one of each on every side | floorplan check, 84986fe |
| Static IR drop | 2% at 1.25 times peak-load power, so 1.6% at that power | VDD 0.27% (3.18 mV), VSS 0.24% (2.90 mV), at 45.3 mW (peak-load window, typical corner) | whole run, 84986fe |
| Antenna | 0 violations | 0 | whole run, 84986fe |
| Density fill | every layer that the kit requires | kit density rules clean | whole run, 84986fe |
| Decap and filler | all free row space | 100.00% of 1,179,142 um2, 0 gaps | target check, 84986fe |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 2.08%, 46 groups, farthest point 229.8 um | target check, 84986fe |
| Final GDS | fill, seal ring and pad ring, DRC clean with no waiver, LVS clean | DRC 3 of 3 items, 0 violations (the kit's extra rules not run); LVS 24 of 24 | whole run, 84986fe |
| Signal routing layers | Metal1 to Metal5 | wiring on Metal2 to Metal5; the command's top_layer item open (tool) | floorplan check and whole run, 84986fe |
| Macros | nine SRAMs | nine, 999,009 um2, all R0 or MX, placed as in release 1.1 | whole run, 84986fe |
| FFT, 1,024 points | about 5,200 cycles (at most 5,300) | 5,180 | whole run, 84986fe |
| Contexts | 12 to 24 | 12 | whole run, 84986fe |
| Packets in flight | as many as contexts | 12 | whole run, 84986fe |
| Sample overruns at peak load | 0 | 0 | whole run, 84986fe |
| FFT busy at peak load | about 60% | 56% | whole run, 84986fe |
| Size | about 32,000 placed cells (first estimate) | 52,558 synthesized; 64,655 placed standard cells without fill and decap | whole run, 84986fe |
| Bench | every run passes | 10 of 10 runs, 15 of 15 items | whole run, 84986fe |
| Coverage | 90% of lines and branches | lines 98.4%, branches 96.6% | whole run, 84986fe |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 19 of 20 (95%) | whole run, 84986fe |
| Gate-level simulation | every run on both netlists | 20 of 20 | whole run, 84986fe |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 7 of 7 | whole run, 84986fe |
| Scan | four chains, shift on the final netlist | 4 chains of 2,554 or 2,555 flops, 51,107 bits compared after 15,330 shift cycles at 20 MHz, 0 mismatches | own check, 84986fe |
| BIST | passes on the final netlist, fails on a stuck cell | clean macros pass; a stuck cell in each of the nine macros fails that macro alone | own check, 84986fe |
| Reset | no control output unknown after reset | 73 outputs and memory controls known in all 4,152 samples after reset | own check, 84986fe |

The first estimate of 32,000 placed cells was made before trial synthesis. At the smallest allowed number of contexts (12) the design synthesizes to about 53,000 cells; `doc/plan.rst` derives the corrected size by unit. This is a corrected estimate, not a miss.

## What changed since 1.1

- The census of release 1.1 (`runs/14_census_release_1_1.rst`) counts its cells and area by the stage that added them, its power by group and unit from the sign-off power table, and its core reset net (1,412 buffers, up to 29 levels). `make census` and `make reset-report` make these reports for any build.
- Layout flow: the core reset gets a five-level buffer tree by place after the first global placement, and the nets inside it and the scan-enable tree are kept from repair. Constants take one tie cell for every eight loads, by place. Scan-enable leaves are `sg13g2_buf_1`. The synthesized fanout buffers go before placement. Spares take 2.0% of the cell area at placement. Hold is repaired without the crosstalk padding. After routing, a power recovery round sizes down cells with setup slack to spare, and repair rounds keep 0.47 ns. Synthesis runs at high effort.
- RTL: 24 clock gates in `mbist`, `register_file`, `packet_buffer` and `fft_engine`, each open in every cycle in which a register behind it loaded in release 1.1, with `scan_en` on its test enable. Each changed unit is proved equal to its release 1.1 RTL by k-induction in `tests/formal/clock_gating`, run in CI. Gates in six more units were proved but not taken, since power was met and area was the binding target. Dropping the load conditions behind the gates was tried and taken back, since it left the mutant draw one under its bar.
- Detailed routing, and the antenna repair after it, run with the macros' hard halos in place as placement blockages. The first whole run of this release (commit 266208a) gave the same sign-off verdict, but the router's antenna repair had put one diode into the top halo of an FFT bank after fill, and the project's floorplan check failed on it. The diode now lands one row above the halo, with cell area and timing unchanged.
- The hand-off checklist and the target check hold the new power and cell-area goals, which also stand as goals of the sign-off configuration. CI runs the function sign-off beside the flow steps: `.ci/run` of commit 60e7466 passed its 11 steps in 498 s from a fresh clone with an empty HOME, and that of commit 266208a in 1,144 s on the earlier, slower host (release 1.1: 1,290 s).
- Design review rows R3-1 to R3-3 cover a reading of these changes.

## Closed

- Power and cell area under the release 1.2 goals, with every other target of release 1.1 held on the same die, pads and macro placement.
- Timing in both modes at all three corners with extracted parasitics, electrical rules, clocks, crossings and constraints.
- LVS, DRC with the density rules, antennas, grid, power and static IR drop, all on the final database.
- Gate-level simulation, equivalence of the final netlist to the synthesized netlist and to the RTL, coverage and mutants.
- Scan shift, BIST with a stuck cell and four-state reset on the final netlist; floorplan, keep-out, spare and fill targets on the final DEF.

## Open items

- **Routing top layer (tool).** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads of the pad ring, as nets above Metal5 (tried again with command 1.6d in the whole run of commit 84986fe, unchanged). The router's wiring stays on Metal2 to Metal5. The project's floorplan check stands in: it reads the final DEF after ECO and fill, finds no signal wire or via above Metal5 and no signal port shape above Metal5 away from a pad, and is seen to fail on a DEF with a signal wire on TopMetal1 (`tests/layout`). This stands in `signoff/pending`.
- **Bench time.** The ten bench runs took 92.3 s of simulator time in the whole run of commit 84986fe (formats 32.9 s, workload 19.1 s, overload 8.9 s, each other run 3.5 to 5.2 s), against the 40 s aimed at. The formats run needs 24.7 ms of chip time for the context timeouts, and the bench is locked for this release. This stands in `signoff/pending`.
- **Mutants.** The RTL changes moved the draw, and the bars are met with five survivors, listed with their reasons in `runs/15_release_1_2.rst`. Four are shown by no legal stimulus at the ports. The fifth (11, the BIST's write decision stuck) is shown only by a memory with a stuck cell, which the netlist BIST check has and the RTL bench has not. The bench is locked for this release, so no run was added to it.
- **Other resets.** The base reset of the core clock (159 flops), the ring reset (145) and the sample reset (33) are under the 300-load threshold of the tree and keep repair's buffering, up to 11 levels for the base reset.
- **RECORD_DATA on an empty buffer.** A read is decided two core cycles after the access (design review L-5). This is specified, not fixed, and a host that follows the integration notes never meets it.
- **Not run.** The kit's extra DRC rules (left out by the sign-off command for a design of this size) and the kit's stricter antenna deck. The flow's own extraction reads setup about 0.4 ns more pessimistically than sign-off on the worst path, so the power recovery leaves some slack unused.

## Building

One command rebuilds every result from the committed files, from synthesis to the GDS, the sign-off run and the project's own checks:

    make signoff

`make handoff` then builds the hand-off views from the final database and that run (GDS, LEF, Liberty and SPEF for each corner, netlists with and without supply pins, SDC for each mode, pinout, and the IR and checklist reports, which read the whole run of `make signoff` and fail where it is missing). Other targets: `make census` and `make reset-report` (cells, area and power by stage and unit, and the reset nets), `make cases` (bench stimulus from the reference model), `make bench` and `make function` (bench, and bench with coverage and mutants, through the sign-off command), `make final`, `make gds`, `make equivalence`, `make early`, `make checks`, `make check-targets`, `make clock-report` and `make picture`. `.ci/run` is what CI runs on every landing. The function sign-off runs beside the flow steps, since it takes most of the time.

`build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
