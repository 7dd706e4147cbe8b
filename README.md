# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet's timing, frequency and drift in one of 12 demodulator contexts, decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs at 118 MHz around one shared radix-2 FFT engine and nine SRAM macros.

![Routed layout: SRAM macros in red, standard cells in grey, the power grid's straps in blue, pad ring around](doc/layout.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan and the derived sizes), `doc/interface.rst` (ports, sample bus, ring frames, registers, records, on-air format, resets) and `doc/receiver.rst` (the receiver's arithmetic). `doc/integration.rst` gives the integration notes (pads, supplies, power-up, clocks, board loads, test and BIST, the hand-off views and their limits), `doc/design_review.rst` the review findings and the tests that cover them, and `runs/` the run table and records.

## Status

This is release 1.3, commit ca5d6da. It checks the final GDS of release 1.2 with the kit's whole DRC rule set, extra rules included, and with the kit's own antenna deck, and adds a bench run with a stuck SRAM cell (see What changed since 1.2). The design, the layout flow and every figure of release 1.2 are unchanged, and the final DEF is the same file. **The design is not signed off.** The whole `make signoff` run of commit ca5d6da, from a fresh clone with an empty build folder, gives

    SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

and every project check passes. The one open item is still the routing check's `top_layer`, which counts the chip's 37 signal ports at their TopMetal2 bond pads as signal nets above Metal5. That item is a fault of the command (see Open items), so no run of this chip can give SIGNOFF PASS, and only SIGNOFF PASS is signed off. The figures below come from that run (`runs/16_release_1_3.rst`), and releases are named by commit, since a clone of the repository holds no tags.

| Target | Required | Measured | Run |
|---|---|---|---|
| Power | at most 50.0 mW over the workload's peak-load window, typical corner | 45.33 mW (release 1.2: 45.33 mW) | whole run, ca5d6da |
| Cell area | at most 1,180,000 um2, spares, ties and clock tree included | 1,173,111 um2 in 64,655 placed cells (release 1.2: the same) | whole run, ca5d6da |
| Core clock | 118 MHz (8.474 ns) at slow_1p08V_125C, 0.25 ns setup uncertainty, 5% OCV, slack at least 0.43 ns | setup slack +0.925 ns, TNS 0 | whole run, ca5d6da |
| Hold | closed at slow and fast, 0.05 ns uncertainty | +0.027 ns (fast corner, shift mode) | whole run, ca5d6da |
| Core reset | a tree built from placement, at most 8 buffer levels | 828 buffers (census of 84986fe, whose final DEF is the same file) in 5 levels on every path; recovery +4.281 ns (slow), removal +0.473 ns (fast) | reset report, ca5d6da |
| Slew, capacitance, fanout | kit limits, fanout 8 | 0 violations, 19 of 19 items | whole run, ca5d6da |
| Modes | func and shift (20 MHz through the core clock pad) | both timed at three corners, shift setup +20.8 ns | whole run, ca5d6da |
| Sample bus budget | 28 ns input delay | constrained and sdc checks pass | whole run, ca5d6da |
| Ring and interrupt budget | 40 ns in, 50 ns out, 10 pF | sdc and constrained checks pass | whole run, ca5d6da |
| Clocks | three asynchronous clocks, crossings bounded | clocks 13 of 13, crossings 12 of 12; core clock skew 0.333 ns, insertion 2.054 ns, slew 57.0 ps | whole run, ca5d6da |
| Outline | square die, core at 56% utilization at RTL freeze | 2,570 x 2,570 um die, 1,848 um core, unchanged | floorplan check, ca5d6da |
| Pads | 64; sample bus west, ring, irq and rst_n east, clock and scan south | 64 pads, 17/17/15/15 by side, each on its planned edge | floorplan check, ca5d6da |
| Core supply pads | 5 VDD and 5 VSS, one of each on every side | 5 and 5, at least one of each on every side | floorplan check, ca5d6da |
| Static IR drop | 2% at 1.25 times peak-load power, so 1.6% at that power | VDD 0.27% (3.18 mV), VSS 0.24% (2.90 mV), at 45.3 mW (peak-load window, typical corner) | whole run, ca5d6da |
| Antenna | 0 violations | 0 in the LEF-based check; the kit's antenna deck on the GDS: 31 rules, 0 markers, the 37 pad nets among the nets judged | whole run, ca5d6da |
| Density fill | every layer that the kit requires | kit density rules clean | whole run, ca5d6da |
| Decap and filler | all free row space | 100.00% of 1,179,142 um2, 0 gaps | target check, ca5d6da |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 2.08%, 46 groups, farthest point 229.8 um | target check, ca5d6da |
| Final GDS | fill, seal ring and pad ring, DRC clean with no waiver, LVS clean | DRC 4 of 4 items: 863 rules (main, density and extra), 0 markers, no waiver; the 891 markers that the command notes inside the kit's pad cells come with the kit's cells (Open items); LVS 24 of 24 | whole run, ca5d6da |
| Signal routing layers | Metal1 to Metal5 | wiring on Metal2 to Metal5; the command's top_layer item open (tool) | floorplan check and whole run, ca5d6da |
| Macros | nine SRAMs | nine, 999,009 um2, all R0 or MX, placed as in release 1.1 | whole run, ca5d6da |
| FFT, 1,024 points | about 5,200 cycles (at most 5,300) | 5,180 | whole run, ca5d6da |
| Contexts | 12 to 24 | 12 | whole run, ca5d6da |
| Packets in flight | as many as contexts | 12 | whole run, ca5d6da |
| Sample overruns at peak load | 0 | 0 | whole run, ca5d6da |
| FFT busy at peak load | about 60% | 56% | whole run, ca5d6da |
| Size | about 32,000 placed cells (first estimate) | 52,558 synthesized; 64,655 placed standard cells without fill and decap | whole run, ca5d6da |
| Bench | every run passes | 11 of 11 runs, 16 of 16 items | whole run, ca5d6da |
| Coverage | 90% of lines and branches | lines 98.4%, branches 96.6% | whole run, ca5d6da |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), control 19 of 20 (95%) | whole run, ca5d6da |
| Gate-level simulation | every run on both netlists | 22 of 22 | whole run, ca5d6da |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 7 of 7 | whole run, ca5d6da |
| Scan | four chains, shift on the final netlist | 4 chains of 2,554 or 2,555 flops, 51,107 bits compared after 15,330 shift cycles at 20 MHz, 0 mismatches | own check, ca5d6da |
| BIST | passes on the final netlist, fails on a stuck cell | clean macros pass; a stuck cell in each of the nine macros fails that macro alone | own check, ca5d6da |
| Reset | no control output unknown after reset | 73 outputs and memory controls known in all 4,152 samples after reset | own check, ca5d6da |

The first estimate of 32,000 placed cells was made before trial synthesis. At the smallest allowed number of contexts (12) the design synthesizes to about 53,000 cells; `doc/plan.rst` derives the corrected size by unit. This is a corrected estimate, not a miss.

## What changed since 1.2

- The locked limits set `extra_rules = true`, so `make signoff` runs the kit's extra DRC rules with its main and density rules: 863 rules against 591. On the release 1.2 GDS, run alone, they found no marker in a shape of the design, so no layout change was needed.
- The kit's KLayout antenna deck runs in sign-off as the configuration's own deck, `signoff/antenna.drc`, which loads it from the kit by path. A layout test shows it flagging a long Metal1 wire on an unprotected gate. On the final GDS its 31 rules find no marker. `make antenna-nets` extracts the GDS and lists the net at each pad cell's core-side pin, the ten nets into the output pads among them, each with its gate, diffusion and metal. All 37 reach a gate.
- `make kit-cell-drc` runs the kit's deck on each of the kit's SRAMs, pad cells and bond pad alone, and on each pad with its bond pad as the ring places them, to show which markers those cells bring (Open items).
- The bench is no longer locked. A new run, `bist_stuck`, holds one cell of sample memory 1 stuck, and every BIST run must fail that memory alone. It catches mutant 11, so the draw is 27 of 30.
- The whole run takes 117 minutes, 95 of them in the drc check (the antenna deck 44, the kit's rules 51), against 46 minutes for release 1.2. The plan's section on design rule decks gives what the extra rules add.
- Design review rows R4-1 to R4-5 cover a reading of these changes.
- CI: `.ci/run` of commit a0a628d passed its 11 steps in 592 s from a fresh clone with an empty HOME, while the kit's deck ran on the whole GDS beside it. CI runs no DRC.

## Closed

- DRC of the final GDS with the kit's main, density and extra rules, 0 markers in the design's shapes and no waiver, and the kit's antenna deck with 0 markers, the nets into the output pads judged.
- Power and cell area under the release 1.2 goals, with every target of release 1.2 held on the same die, pads, macro placement and layout.
- Timing in both modes at all three corners with extracted parasitics, electrical rules, clocks, crossings and constraints.
- LVS, antennas, grid, power and static IR drop, all on the final database.
- Gate-level simulation, equivalence of the final netlist to the synthesized netlist and to the RTL, coverage and mutants.
- Scan shift, BIST with a stuck cell and four-state reset on the final netlist; floorplan, keep-out, spare and fill targets on the final DEF.

## Open items

- **Routing top layer (tool).** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads of the pad ring, as nets above Metal5 (tried again with command 1.6d in the whole run of commit ca5d6da, unchanged). The router's wiring stays on Metal2 to Metal5. The project's floorplan check stands in: it reads the final DEF after ECO and fill, finds no signal wire or via above Metal5 and no signal port shape above Metal5 away from a pad, and is seen to fail on a DEF with a signal wire on TopMetal1 (`tests/layout`). This stands in `signoff/pending`.
- **Markers in the kit's own cells.** The command takes the kit's pads, bond pads and SRAMs as black boxes. Inside them the kit's deck finds markers that come with the kit's cells: Pad.fR on Metal2 to TopMetal2 (891) where each bond pad meets its pad cell, which the command notes and does not count, Pad.kR (144 a bond pad) and Pad.d1R (one a pad), and metal1_pin_Offgrid on the SRAMs' pins (6,656 in the whole GDS). Each is shown by a run of the deck on the kit's cell or pair alone (`runs/16_release_1_3.rst`). None is waived. An integrator who runs the kit's whole deck on the merged GDS will see them. A run of the kit's script on the whole release GDS showed the Pad.fR and metal1_pin_Offgrid markers and nothing else in its main tables, but its extra rules, in one process, were stopped unfinished after 145 minutes.
- **Bench time.** The eleven bench runs took 117 s in the whole run of commit ca5d6da (formats 42.4 s, workload 22.3 s, the new `bist_stuck` 1.4 s), against the 40 s aimed at, with the machine running the DRC decks beside them. The formats run needs 24.7 ms of chip time for the context timeouts. This stands in `signoff/pending`.
- **Mutants.** The bars are met with four survivors, listed with their reasons in `runs/15_release_1_2.rst`: 4, 10 and 23 over all modules and 101 in control logic. None is shown by a legal stimulus at the ports.
- **Bench memories.** The bench compiles stuck-cell SRAM models in place of the kit's, in every run. They keep the kit's functional model and leave out its timing branch, which the command does not compile. Only sample memory 1 has a stuck cell in the RTL bench.
- **Other resets.** The base reset of the core clock (159 flops), the ring reset (145) and the sample reset (33) are under the 300-load threshold of the tree and keep repair's buffering, up to 11 levels for the base reset.
- **RECORD_DATA on an empty buffer.** A read is decided two core cycles after the access (design review L-5). This is specified, not fixed, and a host that follows the integration notes never meets it.
- **Not run.** The stricter copy of the kit's antenna deck, meant for nets across a hardened block's edge, since the chip is flat. The flow's own extraction reads setup about 0.4 ns more pessimistically than sign-off on the worst path, so the power recovery leaves some slack unused.

## Building

One command rebuilds every result from the committed files, from synthesis to the GDS, the sign-off run and the project's own checks:

    make signoff

`make handoff` then builds the hand-off views from the final database and that run (GDS, LEF, Liberty and SPEF for each corner, netlists with and without supply pins, SDC for each mode, pinout, and the IR and checklist reports, which read the whole run of `make signoff` and fail where it is missing). Other targets: `make census` and `make reset-report` (cells, area and power by stage and unit, and the reset nets), `make cases` (bench stimulus from the reference model), `make bench` and `make function` (bench, and bench with coverage and mutants, through the sign-off command), `make final`, `make gds`, `make equivalence`, `make early`, `make checks`, `make check-targets`, `make clock-report`, `make antenna-nets`, `make kit-cell-drc` and `make picture`. `.ci/run` is what CI runs on every landing. The function sign-off runs beside the flow steps, since it takes most of the time.

`build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
