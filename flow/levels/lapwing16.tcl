# lapwing16: 16 contexts on its own outline.
set design_top lapwing16
# Core side in microns, frozen with the RTL: 56% of the synthesized cell
# area (979,941 um2) plus the macros (999,009 um2) gave 1,879.85 um, so a
# core of 1,880.16 x 1,882.44 um and a die of 2,604 um. Empty computes it
# from the netlist.
set floorplan_core_side 1879.9
# Gap between the FFT rows: the engine is the same as lapwing's, and synthesis
# by unit gave the same area for it, so the same 294.84 um.
set macro_fft_gap 294.84
