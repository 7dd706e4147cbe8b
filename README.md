# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet's timing, frequency and drift in one of its demodulator contexts (12 on `lapwing`, 16 on the derivative `lapwing16`), decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs at 118 MHz around one shared radix-2 FFT engine and nine SRAM macros.

![Routed layout of lapwing: SRAM macros in red, standard cells in grey, the power grid's straps in blue, pad ring around](doc/layout.png)

![Routed layout of lapwing16, on its 2,600 um die](doc/layout_lapwing16.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan and the derived sizes), `doc/interface.rst` (ports, sample bus, ring frames, registers, records, on-air format, resets) and `doc/receiver.rst` (the receiver's arithmetic). `doc/integration.rst` gives the integration notes (pads, supplies, power-up, clocks, board loads, test and BIST, the hand-off views and their limits), `doc/design_review.rst` the review findings and the tests that cover them, and `runs/` the run table and records.

## Status

This is release 1.4, commit 444acca. It adds `lapwing16`, a derivative with 16 demodulator contexts on its own 2,600 um die, built by the same flow with `make LEVEL=lapwing16`, and it changes the job scheduler of both chips so that detection windows go ahead of demodulation jobs (see What changed since 1.3). **Neither chip is signed off.** The whole `make signoff` runs, each from a fresh clone with an empty build folder and the two side by side, gave

    SIGNOFF FAIL lapwing (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL lapwing16 (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

for `lapwing` at commit 6c691ce and `lapwing16` at commit 3d2b997. On both chips every other check passed, the routing check's `top_layer` item apart, and every project check passed. The record check failed because the recorded figures lagged the design: `lapwing`'s were still release 1.3's, and the scheduler change had moved its worst setup slack from +0.925 to +0.682 ns and its excepted endpoints from 1,102 to 1,062, while `lapwing16`'s lacked power and wire length. Commit 444acca records those figures from builds whose final DEFs are byte for byte the runs' own, and whole runs of 444acca for both chips had been started but had not finished when these figures were committed. The `top_layer` item counts the 37 signal ports at their TopMetal2 bond pads as signal nets above Metal5. It is a fault of the command (see Open items), so no run of either chip can give SIGNOFF PASS, and only SIGNOFF PASS is signed off. The figures below come from the runs named in each row (`runs/17_release_1_4.rst`), and releases are named by commit, since a clone of the repository holds no tags.

The whole run of commit 444acca for `lapwing`, again from a fresh clone with an empty build folder, then gave

    SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

so `lapwing` reaches the release 1.4 target: every check passes except the listed `top_layer` item. Its final DEF is byte for byte that of the run named in its table, so the figures there stand, and `make handoff` on it gives a checklist of 55 rows: 53 pass, 2 listed (both by the top-layer row), 0 miss.

The whole run of commit 444acca for `lapwing16`, again from a fresh clone with an empty build folder, then gave

    SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

so `lapwing16` reaches the release 1.4 target: every check passes except the listed `top_layer` item. Its final DEF is byte for byte that of the run named in its table, so the figures there stand.

### After the release

The commits after 444acca change no RTL, constraint or flow script (`runs/19_after_release_1_4.rst`). Commit 611fd0f fixes a race between two makes that rewrote the bench stimulus's stamp side by side, which had failed CI's function step. Commit 174c999 adds a bench run to `lapwing16` whose short SF7 records close in contexts 12 to 15, so its control mutant draw goes from 15 to 19 of 20 (`runs/18_lapwing16_context_survivors.rst`). Whole runs of the later commits, each from a fresh clone with an empty build folder, gave

    SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

for `lapwing` at commit 6031b50 (6,678 s), with every own check passing and the same final DEF as release 1.4, and

    SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

for `lapwing16` at commit 174c999 (7,067 s), with every own check passing, the same final DEF as release 1.4, 24 of 24 gate-level runs and control mutants 19 of 20. `make handoff` on these builds gives 55 rows each: 53 pass and 2 listed on `lapwing`, and 51 pass, 2 listed and 2 reported on `lapwing16`, with 0 miss.

The tables name the run of each figure. Where a later run gave a different figure, the table gives both.

### lapwing, 12 contexts

| Target | Required | Measured | Run |
|---|---|---|---|
| Power | at most 50.0 mW over the workload's peak-load window, typical corner | 45.21 mW (release 1.3: 45.33 mW) | whole run, 6c691ce |
| Cell area | at most 1,180,000 um2, spares, ties and clock tree included | 1,169,900 um2 in 64,393 placed cells (release 1.3: 1,173,111 um2) | whole run, 6c691ce |
| Core clock | 118 MHz (8.474 ns) at slow_1p08V_125C, 0.25 ns setup uncertainty, 5% OCV, slack at least 0.43 ns | setup slack +0.682 ns, TNS 0 (release 1.3: +0.925 ns) | whole run, 6c691ce |
| Hold | closed at slow and fast, 0.05 ns uncertainty | +0.052 ns (fast corner) | whole run, 6c691ce |
| Core reset | a tree built from placement, at most 8 buffer levels | 827 buffers in 5 levels for 5,765 loads (placement log of the run); 5,762 reset pins, worst recovery +4.463 ns (slow), removal +0.539 ns (fast) | whole run, 6c691ce; `make reset-report` on the release build of 444acca |
| Slew, capacitance, fanout | kit limits, fanout 8 | 0 violations, 19 of 19 items | whole run, 6c691ce |
| Modes | func and shift (20 MHz through the core clock pad) | both timed at three corners, shift setup +21.2 ns | whole run, 6c691ce |
| Sample bus budget | 28 ns input delay | constrained and sdc checks pass | whole run, 6c691ce |
| Ring and interrupt budget | 40 ns in, 50 ns out, 10 pF | sdc and constrained checks pass | whole run, 6c691ce |
| Clocks | three asynchronous clocks, crossings bounded | clocks 13 of 13, crossings 12 of 12; core clock skew 0.332 ns, insertion 2.090 ns, slew 67.5 ps | whole run, 6c691ce |
| Outline | square die, core at 56% utilization at RTL freeze | 2,570 x 2,570 um die, 1,848 um core, unchanged | floorplan check, 6c691ce |
| Pads | 64; sample bus west, ring, irq and rst_n east, clock and scan south | 64 pads, 17/17/15/15 by side, each on its planned edge | floorplan check, 6c691ce |
| Core supply pads | 5 VDD and 5 VSS, one of each on every side | 5 and 5, at least one of each on every side | floorplan check, 6c691ce |
| Static IR drop | 2% at 1.25 times peak-load power, so 1.6% at that power | VDD 0.27% (3.28 mV), VSS 0.24% (2.85 mV), at 45.2 mW (peak-load window, typical corner) | whole run, 6c691ce |
| Antenna | 0 violations | 0 in the LEF-based check; the kit's antenna deck on the GDS: 31 rules, 0 markers; the 37 pad nets reach a gate | whole run, 6c691ce |
| Density fill | every layer that the kit requires | kit density rules clean | whole run, 6c691ce |
| Decap and filler | all free row space | 100.00% of 1,182,354 um2, 0 gaps | target check, 6c691ce |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 2.09%, 46 groups, farthest point 229.7 um | target check, 6c691ce |
| Final GDS | fill, seal ring and pad ring, DRC clean with no waiver, LVS clean | DRC 4 of 4 items: 863 rules (main, density and extra) and the antenna deck, 0 markers counted, no waiver; the 891 Pad.fR markers inside the kit's pad cells are noted (Open items); LVS 24 of 24 | whole run, 6c691ce |
| Signal routing layers | Metal1 to Metal5 | wiring on Metal2 to Metal5, 0 of 63,702 signal nets above; the command's top_layer item open (tool) | floorplan check and whole run, 6c691ce |
| Macros | nine SRAMs | nine, 999,009 um2, all R0 or MX, placed as in release 1.1 | whole run, 6c691ce |
| FFT, 1,024 points | about 5,200 cycles (at most 5,300) | 5,180 | whole run, 6c691ce |
| Contexts | 12 to 24 | 12 | whole run, 6c691ce |
| Packets in flight | as many as contexts | 12, all contexts in use at once | whole run, 6c691ce |
| Sample overruns at peak load | 0 | 0; 0 with 12 aligned SF10 packets (`make directed`) | whole run, 6c691ce |
| FFT busy at peak load | about 60% | 56% | whole run, 6c691ce |
| Size | about 32,000 placed cells (first estimate) | 52,422 synthesized; 64,393 placed standard cells without fill and decap | whole run, 6c691ce |
| Bench | every run passes | 11 of 11 runs, 16 of 16 items | whole run, 6c691ce |
| Coverage | 90% of lines and branches | lines 98.4%, branches 96.7% | whole run, 6c691ce |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), control 19 of 20 (95%) | whole run, 6c691ce |
| Gate-level simulation | every run on both netlists | 22 of 22 | whole run, 6c691ce |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 7 of 7 | whole run, 6c691ce |
| Scan | four chains, shift on the final netlist | 4 chains of 2,553 flops, 51,064 bits compared after 15,318 shift cycles at 20 MHz, 0 mismatches | own check, 6c691ce |
| BIST | passes on the final netlist, fails on a stuck cell | clean macros pass; a stuck cell in each of the nine macros fails that macro alone | own check, 6c691ce |
| Reset | no control output unknown after reset | 73 outputs and memory controls known in all 4,152 samples after reset | own check, 6c691ce |

The first estimate of 32,000 placed cells was made before trial synthesis. At the smallest allowed number of contexts (12) the design synthesizes to about 53,000 cells; `doc/plan.rst` derives the corrected size by unit. This is a corrected estimate, not a miss.

### lapwing16, 16 contexts

Power and cell area of the derivative are reported and not bounded. Its other limits are those of `lapwing`, except that it must have exactly 16 contexts.

| Target | Required | Measured | Run |
|---|---|---|---|
| Die and core | square die, core at 56% utilization at RTL freeze, by the plan's formula | 2,600 x 2,600 um die (6,760,000 um2); core 1,878.72 x 1,878.66 um, 56.0% of the synthesized netlist | floorplan check, 3d2b997 |
| Cells | reported | 55,719 synthesized; 69,706 placed standard cells without fill and decap | whole run, 3d2b997 |
| Core clock | 118 MHz (8.474 ns) at slow_1p08V_125C, slack at least 0.43 ns | setup slack +0.975 ns, TNS 0; shift mode +20.4 ns | whole run, 3d2b997 |
| Hold | at least 0 at slow and fast in both modes | +0.057 ns (fast corner) | whole run, 3d2b997 |
| Power | reported, over the workload's peak-load window, typical corner | 48.49 mW | whole run, 3d2b997 |
| Cell area | reported, spares, ties and clock tree included | 1,284,007 um2 | whole run, 3d2b997 |
| Static IR drop | 1.6% of the supply at the chip's own peak-load power | VDD 0.29% (3.45 mV), VSS 0.26% (3.11 mV), at 48.5 mW | whole run, 3d2b997 |
| FFT busy at peak load | about 60% | 60% | whole run, 3d2b997 |
| Contexts | exactly 16 | 16 (CAPABILITY 0x4C570410) | whole run, 3d2b997 |
| Packets in flight | 16 | 16, all contexts in use at once | whole run, 3d2b997 |
| Sample overruns at peak load | 0 | 0; 0 with 16 aligned SF10 packets and with the aligned peak mix (`make directed`) | whole run, 3d2b997 |
| FFT, 1,024 points | at most 5,300 cycles | 5,180 | whole run, 3d2b997 |
| Clocks and timing checks | as for lapwing | clocks 13 of 13, crossings 12 of 12, electrical 19 of 19; core clock skew 0.411 ns, insertion 2.099 ns, slew 66.7 ps | whole run, 3d2b997 |
| Pads | as for lapwing | 64 pads, 17/17/15/15 by side, same order; pitch 115.29 um west and east, 130.67 um south and north | floorplan check, 3d2b997 |
| Decap and filler | all free row space | 100.00% of 1,185,580 um2, 0 gaps | target check, 3d2b997 |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 2.06%, 44 groups, farthest point 236.9 um | target check, 3d2b997 |
| Final GDS | fill, seal ring and pad ring, DRC clean with no waiver, LVS clean | DRC 4 of 4 items: 863 rules and the antenna deck, 0 markers counted, no waiver; 891 Pad.fR markers noted inside the kit's pad cells; LVS 25 of 25 | whole run, 3d2b997 |
| Signal routing layers | Metal1 to Metal5 | 0 of 68,908 signal nets above Metal5; the command's top_layer item open (tool) | floorplan check and whole run, 3d2b997 |
| Scan | four chains, shift on the final netlist | 4 chains of 2,854 flops, 57,084 bits compared after 17,124 shift cycles at 20 MHz, 0 mismatches | own check, 3d2b997 |
| BIST | a stuck cell in each macro fails that macro alone | clean macros pass, each of the nine stuck cells fails its own macro | own check, 3d2b997 |
| Reset | no control output unknown after reset | 73 outputs and memory controls known in all 4,152 samples | own check, 3d2b997 |
| Core reset tree | a tree built from placement, at most 8 buffer levels | 5 levels to 6,182 reset pins, worst recovery +3.564 ns (slow), removal +0.501 ns (fast) | `make reset-report` on the release build of 444acca |
| Pad nets | each pad net reaches a gate and a wire | 37 of 37 pad nets extracted from the GDS with a gate and a wire to the core | own check, 3d2b997 |
| Bench | every run passes | 12 of 12 runs, 17 of 17 items; 11 of 11 at 3d2b997 | whole run, 174c999 |
| Coverage | 90% of lines and branches | lines 98.2%, branches 96.4% | whole run, 3d2b997 |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), control 19 of 20 (95%); control 15 of 20 (75%) at 3d2b997 | whole run, 174c999 |
| Gate-level simulation, equivalence | every run on both netlists; final netlist equal to the synthesized one and to the RTL | 22 of 22; equiv 6 of 6, rtl 7 of 7 | whole run, 3d2b997 |

## What changed since 1.3

- `lapwing16` is `lapwing_core` with 16 contexts in `lapwing`'s pad ring. Its top module is generated from `lapwing`'s by `scripts/make_derivative_top.py`, and a test fails where the committed file differs. It keeps the pads, pad order, clocks, modes, port names, nine macros, four scan chains and BIST, and CAPABILITY reads 16. Its outline follows the plan's formula at 56% from its own netlist at the RTL freeze: a 1,878.72 x 1,878.66 um core on a 2,600 um die.
- One flow builds both chips. `make LEVEL=lapwing16` (or `LEVEL=lapwing`, the default) chooses the top, the design description, the sign-off configuration and `flow/levels/LEVEL.tcl`, which holds only the top, the frozen core side and the FFT gap. Every floorplan object is found by query from the die. The configurations share `signoff/chip.toml`, and each includes its own locked limits. `lapwing16`'s outputs go to `build/lapwing16`, `build/signoff_lapwing16` and `build/checks_lapwing16`.
- The job scheduler issues detection windows ahead of demodulation jobs, on both chips. A reading of the plan showed that 16 SF10 packets due together, or the peak mix aligned on 1,024 samples, held SF7 windows past their 30,208-cycle deadline, and `make directed` confirmed it (318 and 67 overruns on `lapwing16`, 172 on `lapwing` with 12 aligned SF10 packets). After the change all three run with 0 overruns. `lapwing` was therefore rebuilt and signed off again, with a new final DEF.
- The final repair gives a tree driver that is still over its slew or capacitance limit back to the repair. One scan enable leaf of `lapwing16` was at 336 fF against 300.
- The bench checks peak load at 16 contexts: as many packets as contexts, all contexts in use at once (so every index is taken), no sample overrun and no detection dropped. The 16-context overload case now runs at the peak rate (design review R5-2).
- The project's own checks take the chip: floorplan, targets, scan, BIST, reset, pad nets, pinout, IR and checklist. CI runs lock, design and bench for both chips and `lapwing16` through placement with its floorplan check, equivalence and early sign-off.
- Design review rows R5-1 to R5-8 cover a reading of the whole plan with the derivative's section.

## Closed

On both chips, in the whole runs named above:

- DRC of the final GDS with the kit's main, density and extra rules, 0 markers in the design's shapes and no waiver, and the kit's antenna deck with 0 markers.
- `lapwing`'s power and cell area under its goals, and every other target on the same die, pads and macro placement as release 1.3.
- Timing in both modes at all three corners with extracted parasitics, electrical rules, clocks, crossings and constraints.
- LVS, antennas, grid, power and static IR drop, all on the final database.
- Gate-level simulation, equivalence of the final netlist to the synthesized netlist and to the RTL, coverage and mutants.
- Scan shift, BIST with a stuck cell in each macro and four-state reset on the final netlist; floorplan, keep-out, spare and fill targets on the final DEF; the pad-net report.
- Peak load at 16 contexts on `lapwing16`: 16 packets in flight with no overrun, in the bench and in the aligned directed runs.

## Open items

- **Routing top layer (tool), both chips.** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads of the pad ring, as nets above Metal5 (command 1.6d, in both whole runs). The router's wiring stays on Metal2 to Metal5. The project's floorplan check stands in: it reads the final DEF after ECO and fill, finds no signal wire or via above Metal5 and no signal port shape above Metal5 away from a pad, and is seen to fail on a DEF with a signal wire on TopMetal1 (`tests/layout`). Both rows stand in `signoff/pending`.
- **Markers in the kit's own cells.** As in release 1.3, the kit's deck finds markers inside the kit's pads, bond pads and SRAMs that the command takes as black boxes: Pad.fR (891 on either chip, noted by the command and not counted), Pad.kR (144 a bond pad), Pad.d1R (one a pad) and metal1_pin_Offgrid on the SRAMs' pins (6,656). None is waived (`runs/16_release_1_3.rst`).
- **Bench time.** The runs took 98 s on `lapwing` (eleven runs, 6031b50) and 156 s on `lapwing16` (twelve runs, 174c999) in the whole runs after the release, which ran side by side, against the 40 s aimed at. This stands in `signoff/pending`.
- **Mutants.** `lapwing` meets the bars with survivors 4, 10 and 23 over all modules and 101 in control logic, as in release 1.3 (`runs/15_release_1_2.rst`). `lapwing16` draws the same three over all modules and, in control logic, 106 (the same `settled` mutant as 101). Its survivors 90, 92, 93 and 96 of release 1.4 are caught by the contexts run since commit 174c999 (`runs/18_lapwing16_context_survivors.rst`). Three of them are caught by the watchdog after a missing record, and the bench does not read which context a packet took.
- **Overload case at 16 contexts.** The case was changed to the peak rate (design review R5-2). The model frees a context at the end of its packet, the chip when its record finds no buffer space, and no 16-context run now drops a record.
- **Bench memories.** The bench compiles stuck-cell SRAM models in place of the kit's, in every run. Only sample memory 1 has a stuck cell in the RTL bench; the netlist BIST check puts one in each of the nine.
- **Other resets.** The base reset of the core clock, the ring reset and the sample reset are under the 300-load threshold of the tree and keep repair's buffering.
- **RECORD_DATA on an empty buffer.** A read is decided two core cycles after the access (design review L-5). This is specified, not fixed, and a host that follows the integration notes never meets it.
- **Not run.** The stricter copy of the kit's antenna deck, since both chips are flat. `make directed` stays out of CI and `make signoff`, since its bench build takes about 15 minutes. `make census` and `make reset-report` ran on the release build folders of 444acca after the release (`runs/19_after_release_1_4.rst`), and `make units` on both chips at the release RTL.

## Building

One command rebuilds every result of a chip from the committed files, from synthesis to the GDS, the sign-off run and the project's own checks:

    make signoff                  # lapwing
    make LEVEL=lapwing16 signoff  # lapwing16

`make handoff` then builds the hand-off views from the final database and that run (GDS, LEF, Liberty and SPEF for each corner, netlists with and without supply pins, SDC for each mode, pinout, and the IR and checklist reports, which read the whole run of `make signoff` and fail where it is missing). Other targets: `make census` and `make reset-report` (cells, area and power by stage and unit, and the reset nets), `make cases` (bench stimulus from the reference model), `make bench` and `make function` (bench, and bench with coverage and mutants, through the sign-off command), `make final`, `make gds`, `make equivalence`, `make early`, `make checks`, `make check-targets`, `make clock-report`, `make antenna-nets`, `make kit-cell-drc` and `make picture`. `make directed` runs the aligned peak-load cases outside the sign-off bench. Every target takes `LEVEL`. `.ci/run` is what CI runs on every landing: lock, design and bench of both chips, `lapwing`'s coverage and mutants, and both chips through placement with the floorplan check, equivalence and early sign-off. The function sign-off and `lapwing16`'s bench run beside the flow steps, since they take most of the time. `.ci/run` of commit 174c999 ran its 18 steps from a fresh clone with an empty HOME in 778 s, beside both whole runs of `runs/19_after_release_1_4.rst`, against the 1,200 s aim, and all 18 passed. CI runs no DRC, no mutants of `lapwing16` and no layout of either chip past global placement, for time.

`build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
