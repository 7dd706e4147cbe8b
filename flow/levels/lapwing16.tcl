# lapwing16: 16 contexts on its own outline.
set design_top lapwing16
# Core side in microns, frozen with the RTL: 56% of the synthesized cell
# area (977,161 um2) plus the macros (999,009 um2) gave 1,878.53 um, so a
# core of 1,878.72 x 1,878.66 um and a die of 2,600 um. Empty computes it
# from the netlist.
set floorplan_core_side 1878.53
# Gap between the FFT rows: the engine is lapwing's, and synthesis by unit
# gives it the same area, so the same 294.84 um.
set macro_fft_gap 294.84
