// The register bank needs no invariant beyond its own registers.
bind register_file clock_toggle u_clock_toggle (.clk (clk));
