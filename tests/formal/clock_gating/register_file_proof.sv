// The register bank needs no invariant beyond its own registers.
bind register_file clock_toggle u_clock_toggle (.clk (clk));

// With scan_en high every gate is open, and a register without a load condition loads in every
// cycle. That is scan shift, where the scan flops take scan data, so the comparison holds scan_en low.
module functional_mode (
  input logic scan_en
);

  always_comb begin
    assume (!scan_en);
  end

endmodule

bind clock_gate functional_mode u_functional_mode (.scan_en (test_enable));
