# lapwing: 12 contexts, released at 1.0.
set design_top lapwing
# Core side in microns, frozen with the RTL: 56% of the synthesized cell
# area plus the macros gave 1,848.0 um. Empty computes it from the netlist.
set floorplan_core_side 1848.0
# Gap between the FFT rows: the engine's cells at half density over the row
# width. Synthesis by unit gave 127,807 um2 for the engine, so 293 um, on the
# row grid 294.84 um. Empty recomputes it from the report by unit.
set macro_fft_gap 294.84
# Functional core clock period in nanoseconds that the layout is closed at (118 MHz).
set clock_core_period 8.474
