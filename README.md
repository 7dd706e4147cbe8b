# Lapwing-DEMOD

Lapwing-DEMOD is a four-channel chirp spread-spectrum demodulator for LPWAN gateways, built as a full chip on IHP SG13G2 with a 64-pad ring. A radio front end streams channelized 8-bit I/Q samples of four 125, 250 or 500 kHz channels into it over a 16 MHz source-synchronous bus. The chip finds preambles at spreading factors 7 to 10 on every channel at once, tracks each packet in one of its demodulator contexts, decodes headers and payloads (coding rates 4/5 to 4/8, whitening, CRC-16) and hands the packets to a host over a daisy-chained register ring. The core runs around one shared radix-2 FFT engine and nine SRAM macros. It comes as `lapwing` (12 contexts, 118 MHz, 2,570 um die) and `lapwing16` (16 contexts, 2,600 um die), whose one layout is signed off in two speed grades: `lapwing16` at 118 MHz and `lapwing16_133` at 133 MHz.

![Routed layout of lapwing16, closed at 7.5 ns: SRAM macros in red, standard cells in grey, the power grid's straps in blue, pad ring around](doc/layout_lapwing16.png)

The specification is `doc/plan.rst` (units, memories, clocks, floorplan, the derivative and its 133 MHz grade), `doc/interface.rst` and `doc/receiver.rst`. `doc/integration.rst` gives the integration notes (pads, supplies, speed grades, clocks, test, BIST and the hand-off views), `doc/design_review.rst` the review findings and the tests that cover them, `doc/layout.png` the layout of `lapwing`, and `runs/` the run table, the run records and the verdicts of earlier releases.

## Status

Release 1.9 mends the sync-word decisions of fine sync, in the model and in the RTL of both chips (commit 0134d44, `doc/receiver.rst`, Fine sync). Under a SYNC_WORD whose sync symbols lie away from the band edges, noise-free SF7 and SF8 packets near half-bin frequency offsets were closed with a CRC error or wrong bytes, because the sync symbol's peak moved by a bin and that residual moved the context's timing by about a sample. A sync decision now takes the residual into the timing only where the sync symbol lies within N/8 of either end of the band, which holds for SYNC_WORD 0x12 at every SF. New bench cases (commits e9ee9d2 and a37b361) failed on the RTL of release 1.8 and pass now on all three configurations. The model decodes every noise-free packet of a sweep over all 240 allowed sync words, and keeps its detection sweep, low-SNR limits, tail pairs and false-detection figures (`runs/24_release_1_9.rst`).

Both chips were laid out again by the flow from the new RTL, with no ECO script or metal patch. Recording runs on these layouts (`signoff run --record` with every check but DRC, LVS, antenna, coverage, mutants and gate-level simulation) renewed `runs/signoff.csv` in commit 2eecd7d and gave:

    SIGNOFF PARTIAL lapwing (not signed off): 22 passed; open: routing; not applicable: record; not run: coverage, mutants, gatesim, frozen, antenna, drc, lvs, rebuilt, levels, faults
    SIGNOFF PARTIAL lapwing16 (not signed off): 22 passed; open: routing; not applicable: record; not run: coverage, mutants, gatesim, frozen, antenna, drc, lvs, rebuilt, levels, faults
    SIGNOFF PARTIAL lapwing16_133 (not signed off): 22 passed; open: routing; not applicable: record; not run: coverage, mutants, gatesim, frozen, antenna, drc, lvs, rebuilt, levels, faults

| Figure of the release 1.9 layouts (recording runs on the layouts of commit a37b361) | `lapwing` | `lapwing16`, 118 MHz | `lapwing16_133`, 133 MHz |
|---|---|---|---|
| Setup slack at the slow corner | +0.901 ns | +1.530 ns | +0.556 ns |
| Hold slack | +0.041 ns | +0.037 ns | +0.037 ns |
| Power, peak-load window, typical corner | 45.05 mW | 47.82 mW | 51.99 mW |
| Cell area | 1,175,432 um2, 64,768 cells | 1,288,088 um2, 69,472 cells | the same layout |
| Static IR drop, worst of VDD and VSS | 0.27% | 0.29% | 0.32% |
| Synthesized cells | 52,854 | 56,327 | the same netlist |
| Bench | 16 of 16 items | 17 of 17 items | 17 of 17 items at 7.5 ns |
| FFT busy at peak load | 56% | 60% | 53% |

No whole `make signoff` run of this release has been made to its end, so no configuration has a verdict of release 1.9 yet (see Open). Whole runs of commit 2eecd7d, one configuration a clone, rebuilt both layouts byte for byte and had passed every check but DRC when this was written: LVS (24 of 24, 25 of 25), gate-level simulation (22 of 22, 24 of 24), coverage, bench, equivalence, antenna, timing and power, with the listed `top_layer` item open, and `lapwing`'s mutants too. A mutant that survived there, in the new rule's bound, is now caught by a bench segment of commit 48fd8c4 (see Open). The last whole runs are those of commit ec0d53e, which carries the RTL of release 1.8. Each from a fresh clone with an empty build folder and one configuration a clone, they gave:

    SIGNOFF FAIL lapwing (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL lapwing16_133 (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

In those runs every check but the record and the listed routing `top_layer` item passed, DRC (the kit's main, density and extra rules and its antenna deck) and LVS included. The record check of `lapwing` and `lapwing16_133` failed because the rebuilt layouts moved some figures more than 2% from those that `runs/signoff.csv` then held. The `lapwing16` run's record check passed only because it read a file that a recording run in the same clone had renewed ten minutes before (`runs/23_release_1_8.rst`).

The `top_layer` item counts the 37 signal ports at their TopMetal2 bond pads as signal nets above Metal5, a fault of the command (see Open), so no run can give SIGNOFF PASS. The verdicts of earlier releases are in `runs/`.

The table below comes from the whole runs of commit ec0d53e: the sign-off command's report and the project's own checks that `make signoff` runs after it (routing layers, spares, fill, scan, BIST, reset and pad nets). It describes the layouts of release 1.8, and the release 1.9 layouts' figures above replace its first rows once their whole runs are made.

## Targets

| Target | Required | `lapwing` | `lapwing16`, 118 MHz | `lapwing16_133`, 133 MHz |
|---|---|---|---|---|
| Core clock, setup slack at the slow corner | 118 MHz (8.474 ns), 0.25 ns uncertainty, 5% OCV, at least 0.43 ns; the 133 MHz grade at 7.5 ns, at least 0.375 ns | +0.884 ns | +1.557 ns | +0.583 ns |
| Hold | at least 0 at slow and fast, both modes | +0.050 ns | +0.061 ns | +0.061 ns |
| Power, peak-load window, typical corner | at most 50.0 mW on `lapwing`; reported on the derivative | 44.76 mW | 47.99 mW | 52.21 mW |
| Cell area, spares, ties and clock tree included | at most 1,180,000 um2 on `lapwing`; reported on the derivative | 1,177,689 um2, 65,210 cells | 1,282,472 um2, 69,125 cells | 1,282,472 um2, 69,125 cells |
| Static IR drop, VDD and VSS | 1.6% at the configuration's own peak-load power | 0.33%, 0.23% | 0.28%, 0.26% | 0.30%, 0.28% |
| Outline | square die, core at 56% at the RTL freeze | 2,570 um die, 1,848 um core | 2,600 um die, 1,878.72 x 1,878.66 um core | the same layout |
| Cells | first estimate 32,000, corrected by unit in the plan | 52,695 synthesized | 56,265 synthesized at 7.5 ns | the same netlist |
| FFT busy at peak load | about 60% at 118 MHz | 56% | 60% | 53% |
| FFT, 1,024 points | at most 5,300 cycles | 5,180 | 5,180 | 5,180 |
| Contexts, packets in flight | 12 to 24 on `lapwing`, exactly 16 on the derivative | 12, 12 | 16, 16 | 16, 16 |
| Sample overruns at peak load | 0 | 0 | 0 | 0 |
| Final GDS | DRC clean with no waiver, LVS clean | DRC clean, no waiver; LVS 24 of 24 | DRC clean, no waiver; LVS 25 of 25 | DRC clean, no waiver; LVS 25 of 25 |
| Signal routing layers | Metal1 to Metal5 | 0 of 64,506 nets above Metal5; `top_layer` item open (tool) | 0 of 68,311 nets above Metal5; `top_layer` item open (tool) | 0 of 68,311 nets above Metal5; `top_layer` item open (tool) |
| Spare cells | at least 2% of cell area, none of the core over 250 um from a group | 2.08%, 46 groups, 229.5 um | 2.08%, 44 groups, 245.2 um | the same layout |
| Decap and filler | all free row space | 100.00%, 0 gaps | 100.00%, 0 gaps | the same layout |
| Scan | four chains shifted on the final netlist | 10,240 flops on 4 chains, 51,204 bits compared, 0 mismatches | 11,452 flops on 4 chains, 57,264 bits compared, 0 mismatches | the same netlist |
| BIST | a stuck cell in each macro fails that macro alone | clean macros pass, each of the nine stuck cells fails its own macro | clean macros pass, each of the nine stuck cells fails its own macro | the same netlist |
| Reset | no control output unknown after reset | 73 outputs known in all 4,152 samples after reset | 73 outputs known in all 4,152 samples after reset | the same netlist |
| Pad nets | each pad net reaches a gate and a wire | 37 of 37 | 37 of 37 | 37 of 37 |
| Bench | every run passes | 11 of 11 runs, 16 of 16 items | 12 of 12 runs, 17 of 17 items | 12 of 12 runs at 7.5 ns, 17 of 17 items |
| Coverage | 90% of lines and branches | 98.4% of lines, 96.8% of branches | 98.2% of lines, 96.5% of branches | 98.2% of lines, 96.5% of branches |
| Mutants | 85% of all, 70% of control | 27 of 30 (survivors 4, 10, 23), control 19 of 20 (101) | 27 of 30 (4, 10, 23), control 19 of 20 (106) | 27 of 30 (4, 10, 23), control 19 of 20 (106) |
| Gate-level simulation, equivalence | every run on both netlists; final netlist equal to the synthesized one and to the RTL | 22 of 22; equiv 6 of 6, rtl 7 of 7 | 24 of 24; equiv 6 of 6, rtl 7 of 7 | 24 of 24; equiv 6 of 6, rtl 7 of 7 |
| Recorded figures | the main figures within 2% of `runs/signoff.csv` | failed: excepted endpoints 1,102 against 1,130 recorded | passed, but against the lapwing16 rows that the recording run in the same clone had renewed shortly before (see Open) | failed: setup slack, excepted endpoints 1,174 against 1,118 and wire length 5.17 against 4.94 m |

`lapwing`'s first size estimate of 32,000 cells was made before trial synthesis; `doc/plan.rst` derives the corrected size by unit.

## Closed

- Wrong records of clean packets under sync words whose sync symbols lie away from the band edges, near half-bin frequency offsets, in the model and in the bench of both chips at both grades (commit 0134d44). The bench's sixteen reported points and the eight under 0x12 (record_race run) failed on the RTL of release 1.8 ("record 11 word 0 is 0804802e ... status 1, expected 0800802a ... status 0") and pass now. The model's sweep over all 240 allowed sync words gives no wrong record of 11,520 noise-free packets at SF7 to SF10, where the model of release 1.8 gave 1,569 (`scripts/sync_word_sweep.py`, `runs/24_release_1_9.rst`).
- A packet recorded twice after a zero tail, and DETECTIONS_DROPPED counting every window of a lost preamble, in the model and on both chips at both grades (commit 3c5d618). The bench's new cases failed on the RTL of release 1.7 ("record not expected" of the second record, "DETECTIONS_DROPPED is 5, expected 1" and "is 20, expected 4") and pass now. The model records each packet of 7,024 tail pairs once, where the model of release 1.7 recorded 35 twice (`scripts/tail_pairs.py`). It records each of the 16,696 clean packets of the detection sweep once, keeps its low-SNR limits and sees no false detection in white noise (`runs/23_release_1_8.rst`).
- The two packet losses of preamble detection of release 1.6, in the model and on both chips at both grades. The bench's segments (in the core_reset run) failed on the RTL of release 1.5 and pass now, and `scripts/detection_sweep.py` decodes all of 16,696 clean packets at SF7 to SF10 over timing fractions and offsets within N/8 bins, where the model of release 1.5 lost 695.
- The specification's statements on the register ring, BIST, RESET_STATUS, packet records, detection enables, offsets above N/8, the fractional signal model, the SRAM enable rule, the start of frame at 16 contexts, review row R6-6, and now the matching of detections and DETECTIONS_DROPPED.
- Setup margin of the 133 MHz grade: with the derivative's macro clock lead at 0.65 ns the worst path is +0.583 ns at 7.5 ns in the whole run of commit ec0d53e and +0.556 ns in the recording run of the release 1.9 layout, where release 1.7 had +0.405 ns (design review R6-1).
- One set of SDC files for both grades, with the core period as a variable.
- A lost detection mark: bench segments in which a short zero tail puts the preamble limit on the next packet's last upchirp, with few contexts in use and with thirteen held, so that the tail takes context 13 (`runs/22_release_1_7.rst`). Control mutant 110 of release 1.7 is caught on the derivative.

## Open

- **Whole runs of release 1.9.** Both layouts were built again from the RTL of commit 0134d44 and meet their timing, power and area targets in the recording runs above, whose figures `runs/signoff.csv` now holds (commit 2eecd7d). The whole runs of commit 2eecd7d had passed every check but DRC, and `lapwing16`'s and `lapwing16_133`'s mutants, when this was written, and none had ended, so no configuration has a verdict of this release and the project's own checks (scan, BIST, reset, spares, fill, routing layers, pad nets) have not run on these layouts. The bench segment of commit 48fd8c4 changes the bench after that commit, so the release's verdicts need whole runs of a commit that holds it. The whole runs of commit ec0d53e (release 1.8's RTL) gave SIGNOFF FAIL on `lapwing` and `lapwing16_133` for their record check alone, and their `lapwing16` verdict read a renewed file. One whole run takes about four hours alone and close to five hours with three side by side, most of it DRC.
- **Routing top layer (tool), all three configurations.** The sign-off routing check counts the 37 signal ports, whose terminals lie on the TopMetal2 bond pads, as nets above Metal5 (command 1.6d, tried again in every whole run of commit ec0d53e and in the recording runs of release 1.9). The wiring stays on Metal2 to Metal5; the project's floorplan check stands in (0 signal nets above Metal5, and it fails on a DEF with a signal wire on TopMetal1, `tests/layout`). The rows stand in `signoff/pending`.
- **Equivalence to the RTL.** The sign-off `rtl` check passes on both netlists but notes that 289 of 32,642 compare points on `lapwing` and 287 of 36,278 on the derivative (in `u_dechirp.u_derotator_0` and `u_context_table.group_count`) rest on 20,000 random cycles rather than a proof. The final netlist's equivalence to the synthesized one (`equiv`) is proved.
- **Markers in the kit's own cells.** Pad.fR, Pad.kR, Pad.d1R and metal1_pin_Offgrid lie inside the kit's pads, bond pads and SRAMs; none is waived (`runs/16_release_1_3.rst`).
- **Bench time.** The bench runs took 272 s on `lapwing` (eleven runs), 450 s on `lapwing16` and 515 s on `lapwing16_133` (twelve runs each) in the whole runs of commit ec0d53e, three side by side, against the 40 s aimed at. The segments of release 1.8 added about 43 s to the core_reset run and 43 s to `lapwing`'s overload run. The sync-word segments of release 1.9 make the record_race run 30 ms of chip time long, below the core_reset run's 35 ms. This stands in `signoff/pending`.
- **Mutants.** Survivors 4, 10 and 23 over all modules on every configuration in release 1.8, and in control logic 101 on `lapwing` and 106 (the same `settled` mutant) on the derivative. In the `lapwing` whole run of commit 2eecd7d the changed RTL redrew the set: survivors 4, 8, 11 (release 1.8's 10) and 23, and control 101. Survivor 8 holds bit 5 of `points` at 1 in the first sync symbol's upper-edge bound, which matters only at SF7 for sync symbols 112 and 120. The bench segment under SYNC_WORD 0xEF with a +1000 ppm clock (commit 48fd8c4) fails with that mutant written into the RTL by hand ("record 29 word 0 is 08008037, expected 0800803d") and passes as committed; the mutants check has not run on that commit. Four of the contexts run's catches on the derivative in release 1.7 (90, 93, 96 and 110) came from its watchdog, and the bench does not read which context a packet took. The detection mark is tested on low-numbered contexts and on context 13 only.
- **Tail pairs in the bench.** The four bench pairs are noise-free SF7 and SF8 points found with the model, and moving the second packet by 0.03 samples takes each of them off the fault. The model's sweeps cover noise, SF9 and SF10, and a model test fails if the pairs stop showing the fault under the old rules. The chip bench does not reach the fine-sync write of a discarded context whose job is in flight; the context table's unit bench does (`make -C tests/unit/receiver table`). Case generation counts a second record of a packet only within two samples of its header timestamp. No 16-context run loses more than one preamble at once.
- **Discard timing.** The model frees a discarded context at the detection, the chip when its job in flight ends. A detection in between that finds no free context is dropped on the chip and not in the model; no case reaches this. A discarded context's dropped write still loads its timing, level, timestamp and symbol registers, which nothing reads before the context is taken again and its timing rewritten.
- **Sync decisions.** Where a sync symbol lies away from the band edges, the two sync decisions leave the timing, so a sample-clock error walks uncorrected over those two symbols (at most 0.02 samples at 20 ppm, at SF9). The formats run's packet with a -1000 ppm clock, fifty times the error that the model's sweeps use, is sent under 0x12 only; a sync word away from the edges was not tried at such an error. Under 0x34 and 0x5A the model loses one packet of 200 at the top of the low-SNR range at SF7 and SF8 (-2 and -5 dB), so the every-packet limit is not reached there for those sync words; the 80% points are those of 0x12. The receiver control unit bench (`tests/unit/receiver`) drives SYNC_WORD 0x12 only, so the new rule is tested on the chip bench and in the model.
- **Low-SNR model figures.** The packets of `scripts/snr_limits.py` have an amplitude of 64 LSB, so at the 80% points 26% (SF7) to 82% (SF10) of the samples clip, and the SF9 and SF10 figures describe a nearly hard-limited input.
- **Overload case at 16 contexts.** The model frees a context at the end of its packet, the chip when its record finds no buffer space; no 16-context run drops a record (design review R5-2).
- **Grade and host.** CAPABILITY reads the same on both grades, so the host software must be told the grade (design review R6-5).
- **Hand-off views.** The views and checklists in the integration notes (Last hand-off) are those of commit 81f0ccc. `make handoff` was not run on the layouts of release 1.8 or 1.9; it needs the whole runs.
- **CI time.** `.ci/run` was last timed here at commit 78a54d5: 950 s from a fresh clone with an empty HOME on an otherwise idle machine, against the 1,200 s aim. The CI run at the landing of commit d514842 (release 1.8) passed in 1,486 s, over the aim. Release 1.9's cases lengthen the record_race run, which stays shorter than the core_reset run.
- **Not run.** `make directed` on `lapwing16` at 118 MHz; it ran on commit 71f95cc for `lapwing` and at 7.5 ns for `lapwing16_133` and passed (no sample overrun with 12 and 16 SF10 packets in flight and in the peak mix). The stricter copy of the kit's antenna deck, since both chips are flat. The netlist BIST and reset checks run at 8.474 ns only, since they count cycles.

## Building

One command rebuilds every result of a chip from the committed files, from synthesis to the GDS, the sign-off runs of each grade and the project's own checks:

    make signoff                  # lapwing
    make LEVEL=lapwing16 signoff  # lapwing16's layout, judged as lapwing16 and lapwing16_133 side by side

On a machine of 48 GB, two DRC steps of these chips side by side with a third run do not fit, so the release runs judge one configuration a clone, for example `make LEVEL=lapwing16 GRADE=lapwing16_133 GRADES=lapwing16_133 signoff`.

`make handoff` then writes the hand-off views from the final database and those runs: GDS, LEF, Liberty and SPEF for each corner, netlists, an SDC pair for each grade, the pinout, and the IR report and checklist of each grade. `GRADE=lapwing16_133` picks the faster grade's configuration for the targets that judge one grade (`bench`, `function`, `early`, `placed`, `directed`). Other targets: `make path-census` (setup endpoints near the worst, by group), `make census`, `make reset-report`, `make cases`, `make final`, `make gds`, `make equivalence`, `make checks`, `make check-targets`, `make clock-report`, `make antenna-nets`, `make kit-cell-drc`, `make picture` and `make directed` (aligned peak-load cases). `build/` is a link to a folder under /var/cache that is made by hand, so that a CI or release run starts empty.

`.ci/run` is what CI runs on every landing: lock, design and bench of all three configurations (`lapwing16_133`'s at 7.5 ns), `lapwing`'s coverage and mutants, and both chips through global placement with the floorplan check, equivalence and early sign-off, `lapwing16`'s at 7.5 ns and in both grades. `.ci/run` of commit 78a54d5 passed its 20 steps from a fresh clone with an empty HOME in 950 s, against the 1,200 s aim. It leaves out, for time, every layout step past global placement and so DRC, LVS, power and IR, the derivative's coverage and mutants (about 25 minutes a grade) and `make directed` (a 15-minute bench build).

## Tools

The project needs the installed sign-off command `signoff`, which alone decides sign-off (only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow platform files in `$FLOW_HOME`, KLayout with its Python module, Verilator and Python 3 with NumPy and pytest. The synthesis, layout, four-state simulation and equivalence tools that the flow uses, with their versions and the steps that each runs, are named in `tools/README.rst`, and all of their commands stand in `tools/`.
