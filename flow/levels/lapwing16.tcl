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
# Functional core clock period in nanoseconds that the layout is closed at: the 133 MHz grade's
# 7.5 ns, so that the one layout is signed off at 133 MHz (lapwing16_133) and at 118 MHz
# (lapwing16).
set clock_core_period 7.5
# The final repair keeps the specification's 5% of the period (0.375 ns) and 45 ps for the
# difference between the flow's extraction and the sign-off one.
dict set final_eco_margin setup 0.42
# Macro clock lead for the 7.5 ns period. At the common 0.5 ns, the read of u_fft_bank_2 into
# its BIST capture came out at +0.299 ns in the flow after a small netlist change (the taps
# land within about 0.2 ns of their placement-time estimate), while no macro input path was
# under +0.89 ns. 0.15 ns more lead moves that margin to the reads.
set cts_macro_advance 0.65
