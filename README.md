# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet's timing, frequency and drift in one of 12 demodulator contexts, decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs at 118 MHz around one shared radix-2 FFT engine and nine SRAM macros.

![Routed layout](doc/layout.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan and the derived sizes), `doc/interface.rst` (ports, sample bus, ring frames, registers, records, on-air format, resets) and `doc/receiver.rst` (the receiver's arithmetic). `doc/integration.rst` gives the integration notes (pads, supplies, power-up, clocks, board loads, test and BIST, the hand-off views and their limits), `doc/design_review.rst` holds the review findings and the tests that cover them, and `runs/` the run table and records.

## Status

The RTL is frozen at commit 0f92278 with a 2,570 um square die (core 1,848.0 x 1,848.4 um, 56.0% utilization at freeze), and the chip is routed to a GDS with fill, seal ring and pad ring. The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pinout, IR and checklist reports) build with `make handoff` and were last built from the whole `make signoff` run of commit b31bff6. **The design is not signed off.** Each figure below names the commit and the run that made it; the latest layout figures come from commit 42869fb. What is open stands in `signoff/pending` and under Open items.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow_1p08V_125C, 0.25 ns setup uncertainty, 5% OCV | setup slack +0.426 ns, TNS 0 | sign-off subset, commit 42869fb |
| Hold | 0 at every corner, 0.05 ns uncertainty | +0.109 ns (worst corner) | sign-off subset, commit 42869fb |
| Slew, capacitance, fanout | kit limits, fanout 8 | 0 violations | sign-off subset, commit 42869fb |
| Modes | func and shift (20 MHz) | both timed at three corners, shift setup +20.9 ns | sign-off subset, commit 05a4d04 |
| Sample bus, ring and interrupt budgets | 28 ns in; 40 ns in, 50 ns out, 10 pF | sdc and constrained checks pass, ring output slack +41.6 ns | whole run, commit 28fc43d |
| Clocks | three asynchronous clocks, crossings bounded | clocks, crossings, constrained and exceptions pass | whole run, commit 28fc43d |
| Outline | square die, 56% core utilization at RTL freeze | 2,570 x 2,570 um die, 1,848 um core, 56.0% (64.2% as routed) | floorplan check, commit 28fc43d |
| Pads | 64; sample bus west, ring, irq and rst_n east, clock and scan south | 64 pads, 17/17/15/15 by side, all on their planned edges | floorplan check, commit 28fc43d |
| Core supply pads | 5 VDD and 5 VSS, one of each on every side | 5 and 5, one of each on every side | floorplan check, commit 28fc43d |
| Static IR drop | 2% at 1.25 times peak-load power, so 1.6% at that power | 0.29% (3.5 mV) on VDD at 50.8 mW, the workload's power at the typical corner | whole run, commit 28fc43d |
| Antenna | 0 violations | 0 | whole run, commit 28fc43d |
| Density fill | every layer the kit requires | thinnest 800 um window: Metal2 29.4%, Metal3 31.1% (25% minimum); kit density deck clean | commit 05a4d04 |
| DRC | clean, no waiver | clean, density rules included; the kit's extra rules left out as in a release run | sign-off subset, commit 42869fb |
| LVS | clean | 24 of 24 items pass | whole run, commit 28fc43d |
| Decap and filler | all free row space | 100.0% of 1,150,985 um2, 0 gaps | target check, commit 42869fb |
| Spare cells | at least 2% of cell area, no point over 250 um from a group | 2.56%, 46 groups, farthest point 225 um | target check, commit 42869fb |
| Macros | nine, macro area at least 999,000 um2 | nine, 999,009 um2, all R0 or MX | macros check, commit 28fc43d |
| FFT, 1,024 points | at most 5,300 cycles | 5,180 | bench, commit f5eeb20 |
| Contexts | 12 to 24 | 12 | bench, commit f5eeb20 |
| Packets in flight | as many as contexts | 12 | bench, commit f5eeb20 |
| Sample overruns at peak load | 0 | 0 | bench, commit f5eeb20 |
| FFT busy at peak load | about 65% (plan estimate) | 56% | bench, commit f5eeb20 |
| Size | about 32,000 placed cells (estimate) | 54,216 synthesized, 66,828 routed | plan, commit 404481f |
| Bench | all runs pass, under 40 s together | 10 of 10 pass, 238 s together | bench, commit f5eeb20 |
| Coverage | 90% of lines and branches | pass | whole run, commit 28fc43d |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30, 17 of 20 | mutants run, commit f5eeb20 |
| Gate-level simulation | every run on both netlists, four starts | 20 of 20 | whole run, commit 28fc43d |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6; rtl 7 of 7 with the retimed list | whole run, commit 28fc43d; rtl check, commit 0f92278 |
| Scan | four chains within 2%, shift on the final netlist | 2,554 to 2,555 flops, spread 0.04%, 0 mismatches | own check, commit 28fc43d |
| BIST | passes on the final netlist, fails on a stuck bit | passes; each stuck cell fails its own macro | own check, commit 28fc43d |
| Reset | no control output unknown after reset | 0 unknown of 4,152 samples | own check, commit 28fc43d |


## Open items

- **Sign-off.** No whole sign-off run has passed. The whole run of commit 28fc43d failed on slack (-0.370 ns), electrical (48 slew and capacitance violators), DRC, routing, rtl, mutants and record. Since then the final-stage ECO of commit 05a4d04 closed slack and electrical, commit 42869fb closed DRC, the retimed list of commit 0f92278 closed rtl, the bench of commit f5eeb20 closed mutants, and the recorded figures of commit 42869fb are in `runs/signoff.csv`, each in a run of its own. A whole run of the latest commit has not been made. The items still open stand in `signoff/pending`.
- **DRC.** The GDS of commit 28fc43d broke M2Fil.h and M3Fil.h (fill density, fixed by the fill of commit 05a4d04) and NW.b1, NBL.d and NBL.c at every macro edge (cells and fillers within the kit's well spacing of the macros). Commit 42869fb keeps rows 5 um from the macros. The DRC of the GDS of commit 42869fb is clean (sign-off subset); its LVS, power and IR drop were not rerun.
- **Routing top layer.** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads of the pad ring, as nets above Metal5. The signal wiring itself stays on Metal1 to Metal5, which the floorplan check confirms on the final DEF. This stands in `signoff/pending` as a fault of the command.
- **Power and IR drop.** Passed in the whole run of commit 28fc43d: 50.8 mW on the 300 ms peak-load workload at the typical corner, 0.29% static drop against the 1.6% limit. Not rerun on the later layouts.
- **Bench time.** The ten runs take about 238 s together against 40 s. The workload alone needs about 300 ms of chip time (12 packets of 120 bytes at SF8 to SF10), and the gated clocks of the context table halve the simulator's speed.
- **Size.** The design is 54,216 cells after synthesis and 66,828 routed, against the early estimate of 32,000, with the smallest allowed number of contexts (12). The die is 2,570 um instead of about 2,250 um. The locked planned size of 64,000 cells is twice the requirements' figure, so the size check passes where the requirements' 32,000 would not.
- **Mutants.** Four survivors of the all-modules draw change nothing at the ports; three control survivors remain. The draw is caught at exactly the bar (26 of 30).
- **Halo after ECO.** Ten buffers that the final-stage ECO added sit inside the 20 um macro halos; the placed design in CI has none.
- **Not done.** The strict antenna deck of the kit and the kit's extra DRC rules were not run. LVS, power, IR drop and gate-level simulation were not rerun after the ECO and the row change.

## Building

One command rebuilds every result from the committed files, from synthesis to the GDS, the hand-off views, the sign-off run and the project's own checks:

    make signoff

Other targets: `make cases` (bench stimulus from the reference model), `make bench` and `make function` (bench, and bench with mutants, through the sign-off command), `make final` (layout through routing), `make gds`, `make handoff` (GDS, LEF, Liberty and SPEF for each corner, netlists, SDC for each mode, pinout, and the IR and checklist reports, which read the whole run of `make signoff`), `make equivalence`, `make early`, `make checks` and `make check-targets`. `.ci/run` is what CI runs on every landing: the model tests, the bench with mutants, the flow through global placement with its checks, the early sign-off of the placed DEF, equivalence of the placed netlist and the floorplan check.

`build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
