# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet in one of its demodulator contexts, decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs around one shared radix-2 FFT engine and nine SRAM macros. It comes as `lapwing` (12 contexts, 118 MHz, 2,570 um die) and `lapwing16` (16 contexts, 2,600 um die), whose one layout is signed off in two speed grades: `lapwing16` at 118 MHz and `lapwing16_133` at 133 MHz.

![Routed layout of lapwing16, closed at 7.5 ns: SRAM macros in red, standard cells in grey, the power grid's straps in blue, pad ring around](doc/layout_lapwing16.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan, the derivative and its 133 MHz grade), `doc/interface.rst` and `doc/receiver.rst`. `doc/integration.rst` gives the integration notes (pads, supplies, speed grades, clocks, test, BIST and the hand-off views), `doc/design_review.rst` the review findings and the tests that cover them, `doc/layout.png` the layout of `lapwing`, and `runs/` the run table, the run records and the verdicts of earlier releases.

## Status

Release 1.7 adds no change to the RTL, the constraints or the layout of release 1.6 (commit 81f0ccc), which mends two faults of the preamble detector that lost valid packets with no record and no count: a packet whose preamble continues a run of zero symbols at the end of the packet before it, and a preamble at a timing fraction near one half (`doc/receiver.rst`, Detection). Release 1.7 completes the sign-off of that commit with a whole run of `lapwing16` at 118 MHz, adds bench segments that catch a lost detection mark (commits c7e9dcf and 2d33247), measures the model's low-SNR limits again and builds the hand-off views of both chips. Whole `make signoff` runs of commit 81f0ccc, each from a fresh clone with an empty build folder and one configuration a clone, gave:

    SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN lapwing16_133 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

In each run the only open item is the listed routing `top_layer`. DRC (the kit's main, density and extra rules and its antenna deck), LVS, the record and the goals passed. The `lapwing16` run ran alone in release 1.7, since three DRC steps side by side do not fit in the machine's memory, and its final DEF is byte for byte that of the other derivative run (sha256 8d41be75...).

The `top_layer` item counts the 37 signal ports at their TopMetal2 bond pads as signal nets above Metal5, a fault of the command (see Open), so no run can give SIGNOFF PASS. The run records are `runs/21_release_1_6.rst` and `runs/22_release_1_7.rst`, and the verdicts of earlier releases are in `runs/`.

The figures below come from these whole runs and from the recording runs of commit 81f0ccc. The rows of the project's own checks (routing layers, spares, fill, scan, BIST, reset and pad nets) come from the checks that `make signoff` runs after the sign-off command in the same whole runs. `lapwing`'s pad-net check ended with its session and was run again on that run's build folder with `make antenna-nets`. The bench, coverage and mutant rows come from `make function` runs of the bench cases of release 1.7 (commit 2d33247 for the derivative, 0907589 for `lapwing`, whose bench the later commit does not change).

## Targets

| Target | Required | `lapwing` | `lapwing16`, 118 MHz | `lapwing16_133`, 133 MHz |
|---|---|---|---|---|
| Core clock, setup slack at the slow corner | 118 MHz (8.474 ns), 0.25 ns uncertainty, 5% OCV, at least 0.43 ns; the 133 MHz grade at 7.5 ns, at least 0.375 ns | +0.865 ns | +1.379 ns | +0.405 ns |
| Hold | at least 0 at slow and fast, both modes | +0.032 ns | +0.050 ns | +0.050 ns |
| Power, peak-load window, typical corner | at most 50.0 mW on `lapwing`; reported on the derivative | 45.54 mW | 48.42 mW | 52.65 mW |
| Cell area, spares, ties and clock tree included | at most 1,180,000 um2 on `lapwing`; reported on the derivative | 1,173,322 um2, 64,822 cells | 1,287,709 um2, 69,201 cells | the same layout |
| Static IR drop, VDD and VSS | 1.6% at the configuration's own peak-load power | 0.30%, 0.24% | 0.30%, 0.25% | 0.32%, 0.28% |
| Outline | square die, core at 56% at the RTL freeze | 2,570 um die, 1,848 um core | 2,600 um die, 1,878.72 x 1,878.66 um core | the same layout |
| Cells | first estimate 32,000, corrected by unit in the plan | 52,144 synthesized | 56,079 synthesized at 7.5 ns | the same netlist |
| FFT busy at peak load | about 60% at 118 MHz | 56% | 60% | 53% |
| FFT, 1,024 points | at most 5,300 cycles | 5,180 | 5,180 | 5,180 |
| Contexts, packets in flight | 12 to 24 on `lapwing`, exactly 16 on the derivative | 12, 12 | 16, 16 | 16, 16 |
| Sample overruns at peak load | 0 | 0 | 0 | 0; 0 in both aligned directed cases at 7.5 ns |
| Final GDS | DRC clean with no waiver, LVS clean | DRC clean, no waiver; LVS 24 of 24 | DRC clean, no waiver; LVS 25 of 25 | DRC clean, no waiver; LVS 25 of 25 |
| Signal routing layers | Metal1 to Metal5 | 0 of 64,126 nets above Metal5; `top_layer` item open (tool) | 0 of 68,387 nets above Metal5; `top_layer` item open (tool) | the same layout; `top_layer` item open (tool) |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 2.08%, 46 groups, 229.9 um | 2.08%, 44 groups, 247.6 um | the same layout |
| Decap and filler | all free row space | 100.00%, 0 gaps | 100.00%, 0 gaps | the same layout |
| Scan | four chains shifted on the final netlist | 10,226 flops on 4 chains, 51,146 bits compared, 0 mismatches | 11,434 flops on 4 chains, 57,186 bits compared, 0 mismatches | the same netlist |
| BIST | a stuck cell in each macro fails that macro alone | clean macros pass, each of the nine stuck cells fails its own macro | clean macros pass, each of the nine stuck cells fails its own macro | the same netlist |
| Reset | no control output unknown after reset | 73 outputs known in all 4,152 samples after reset | 73 outputs known in all 4,152 samples after reset | the same netlist |
| Pad nets | each pad net reaches a gate and a wire | 37 of 37 | 37 of 37 | the same layout |
| Bench | every run passes | 11 of 11 runs, 16 of 16 items | 12 of 12 runs, 17 of 17 items | 12 of 12 runs at 7.5 ns, 17 of 17 items |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.8% of branches | 98.4% of lines, 96.6% of branches | 98.4% of lines, 96.6% of branches |
| Mutants | 85% of all, 70% of control | 27 of 30 (survivors 4, 10, 23), control 19 of 20 (101) | 27 of 30 (4, 10, 23), control 19 of 20 (106) | 27 of 30 (4, 10, 23), control 19 of 20 (106) |
| Gate-level simulation, equivalence | every run on both netlists; final netlist equal to the synthesized one and to the RTL | 22 of 22; equiv 6 of 6, rtl 7 of 7 | 24 of 24; equiv 6 of 6, rtl 7 of 7 | 24 of 24; equiv 6 of 6, rtl 7 of 7 |

`lapwing`'s first size estimate of 32,000 cells was made before trial synthesis; `doc/plan.rst` derives the corrected size by unit.

## Closed

- The two packet losses of preamble detection, in the model and on both chips at both grades. The bench's new segments (in the core_reset run) failed on the RTL of release 1.5 and pass now, and `scripts/detection_sweep.py` decodes all of 16,696 clean packets at SF7 to SF10 over timing fractions and offsets within N/8 bins, where the earlier model lost 695. White noise still gives no detection in 4,000,000 samples at each of three levels (`scripts/false_detections.py`).
- The specification's statements on the register ring, BIST, RESET_STATUS, packet records, detection enables, offsets above N/8, the fractional signal model, the SRAM enable rule, the start of frame at 16 contexts and review row R6-6.
- Both layouts closed again after the mend: `lapwing16` +0.405 ns at 133 MHz against 0.375 ns and +1.379 ns at 118 MHz against 0.43 ns, `lapwing` +0.865 ns, hold at least +0.032 ns, and `lapwing`'s power and cell area under their goals (45.54 mW, 1,173,322 um2).
- One set of SDC files for both grades, with the core period as a variable.
- Whole runs of commit 81f0ccc of all three configurations with every check but the listed `top_layer` item, DRC of the final GDS and LVS included.
- A lost detection mark: bench segments in which a short zero tail puts the preamble limit on the next packet's last upchirp, with few contexts in use and with thirteen held, so that the tail takes context 13. Control mutant 110 (the comparator of context 13 stuck at 0) is now caught on the derivative, and a hand-made mutant with every mark removed fails the core_reset run (`runs/22_release_1_7.rst`).
- The low-SNR limits of the model, measured again with the mended detection over 200 packets a point (`scripts/snr_limits.py`): at least 80% decode down to -5, -8, -11 and -14 dB at SF7 to SF10, as before the mend.
- Hand-off views of both chips, from the whole runs of commit 81f0ccc (`doc/integration.rst`, Last hand-off).
- Peak load at 16 contexts at 133 MHz: 16 packets in flight with no overrun in the bench and in both aligned directed cases (`make directed GRADE=lapwing16_133`, commit 81f0ccc).

## Open

- **Routing top layer (tool), all three configurations.** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads, as nets above Metal5 (command 1.6d, tried again in every whole run of commit 81f0ccc). The wiring stays on Metal2 to Metal5; the project's floorplan check stands in (0 signal nets above Metal5, and it fails on a DEF with a signal wire on TopMetal1, `tests/layout`). The rows stand in `signoff/pending`.
- **Setup margin of the 133 MHz grade.** +0.405 ns against 0.375 ns, 30 ps to spare, on the read of `u_fft_bank_2` into `u_mbist.fft_bank_capture`, where only the macro's pins lie on the path. More margin needs a larger macro clock lead (design review R6-1).
- **Equivalence to the RTL.** The sign-off `rtl` check passes on both netlists but notes that 287 of 32,600 compare points on `lapwing` and 283 of 36,224 on `lapwing16` (in `u_dechirp.u_derotator_0` and `u_context_table.group_count`) rest on 20,000 random cycles rather than a proof. The final netlist's equivalence to the synthesized one (`equiv`) is proved.
- **Markers in the kit's own cells.** Pad.fR, Pad.kR, Pad.d1R and metal1_pin_Offgrid lie inside the kit's pads, bond pads and SRAMs; none is waived (`runs/16_release_1_3.rst`).
- **Bench time.** The bench runs took 240 s on `lapwing` (eleven runs), 383 s on `lapwing16` and 420 s on `lapwing16_133` (twelve runs each) in the function runs of release 1.7, beside a whole run, against the 40 s aimed at. This stands in `signoff/pending`.
- **Mutants.** Survivors 4, 10 and 23 over all modules on every configuration, and in control logic 101 on `lapwing` and 106 (the same `settled` mutant) on the derivative. Four of the contexts run's catches on the derivative (90, 93, 96 and 110) come from its watchdog, and the bench does not read which context a packet took. The detection mark is tested on low-numbered contexts and on context 13 only, the one the mutant draw took.
- **DETECTIONS_DROPPED.** Each window of a matching run that finds no free context is counted, so one lost packet counts several times (the overload run expects 5 where it expected 1).
- **Low-SNR model figures.** The packets of `scripts/snr_limits.py` have an amplitude of 64 LSB, so at the 80% points 26% (SF7) to 82% (SF10) of the samples clip, and the SF9 and SF10 figures describe a nearly hard-limited input.
- **Overload case at 16 contexts.** The model frees a context at the end of its packet, the chip when its record finds no buffer space; no 16-context run drops a record (design review R5-2).
- **Grade and host.** CAPABILITY reads the same on both grades, so the host software must be told the grade (design review R6-5).
- **CI time.** `.ci/run` of commit 78a54d5, with the longer core_reset and contexts runs of release 1.7, passed its 20 steps in 950 s from a fresh clone with an empty HOME on an otherwise idle machine, against the 1,200 s aim. Beside whole runs it took 1,255 s at commit 81f0ccc.
- **Not run.** The stricter copy of the kit's antenna deck, since both chips are flat. `make directed` stays out of CI and `make signoff` (its bench build takes about 15 minutes); it ran at 7.5 ns by hand on commit 81f0ccc. The netlist BIST and reset checks run at 8.474 ns only, since they count cycles.

## Building

One command rebuilds every result of a chip from the committed files, from synthesis to the GDS, the sign-off runs of each grade and the project's own checks:

    make signoff                  # lapwing
    make LEVEL=lapwing16 signoff  # lapwing16's layout, judged as lapwing16 and lapwing16_133 side by side

On a machine of 48 GB, two DRC steps of these chips side by side with a third run do not fit, so the release runs judge one configuration a clone, for example `make LEVEL=lapwing16 GRADE=lapwing16_133 GRADES=lapwing16_133 signoff`.

`make handoff` then writes the hand-off views from the final database and those runs: GDS, LEF, Liberty and SPEF for each corner, netlists, an SDC pair for each grade, the pinout, and the IR report and checklist of each grade. `GRADE=lapwing16_133` picks the faster grade's configuration for the targets that judge one grade (`bench`, `function`, `early`, `placed`, `directed`). Other targets: `make path-census` (setup endpoints near the worst, by group), `make census`, `make reset-report`, `make cases`, `make final`, `make gds`, `make equivalence`, `make checks`, `make check-targets`, `make clock-report`, `make antenna-nets`, `make kit-cell-drc`, `make picture` and `make directed` (aligned peak-load cases). `build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

`.ci/run` is what CI runs on every landing: lock, design and bench of all three configurations (`lapwing16_133`'s at 7.5 ns), `lapwing`'s coverage and mutants, and both chips through global placement with the floorplan check, equivalence and early sign-off, `lapwing16`'s at 7.5 ns and in both grades. `.ci/run` of commit 78a54d5 passed its 20 steps from a fresh clone with an empty HOME in 950 s, against the 1,200 s aim. It leaves out, for time, every layout step past global placement and so DRC, LVS, power and IR, the derivative's coverage and mutants (about 25 minutes a grade) and `make directed` (a 15-minute bench build).

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
