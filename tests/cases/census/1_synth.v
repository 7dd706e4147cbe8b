module lapwing(clk, smp_clk, ring_clk, rst_n);
  input clk;
  input smp_clk;
  input ring_clk;
  input rst_n;
  wire clk_core;
  wire \u_core.u_alpha.count[0] ;
  wire \u_core.u_alpha.count[1] ;
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );
  sg13g2_IOPadIn u_pad_smp_clk (
    .pad(smp_clk),
    .p2c(smp_core)
  );
  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_core)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_pin)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_core_reset.held_rst_n$_DFF_PN0_  (
    .Q(held),
    .CLK(clk_core),
    .D(hi),
    .RESET_B(rst_pin)
  );
  sg13g2_mux2_1 \u_core.u_reset_control.u_core_reset.u_bypass.u_cell  (
    .A0(held),
    .A1(rst_pin),
    .S(hi),
    .X(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_alpha.count[0]$_DFF_PN0_  (
    .Q(\u_core.u_alpha.count[0] ),
    .CLK(clk_core),
    .D(n1),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_alpha.count[1]$_DFF_PN0_  (
    .Q(\u_core.u_alpha.count[1] ),
    .CLK(clk_core),
    .D(n3),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.u_beta.state$_DFF_PN0_  (
    .Q(state),
    .CLK(gclk),
    .D(n2),
    .RESET_B(core_rst_n)
  );
  sg13g2_slgcp_1 \u_core.u_beta.u_gate.u_cell  (
    .CLK(clk_core),
    .GATE(\u_core.u_alpha.count[0] ),
    .SCE(hi),
    .GCLK(gclk)
  );
  sg13g2_nand2_1 _1_ (
    .A(\u_core.u_alpha.count[0] ),
    .B(\u_core.u_alpha.count[1] ),
    .Y(n1)
  );
  sg13g2_inv_1 _2_ (
    .A(\u_core.u_alpha.count[1] ),
    .Y(n2)
  );
  sg13g2_buf_1 _3_ (
    .A(n1),
    .X(n3)
  );
  sg13g2_tiehi _4_ (
    .L_HI(hi)
  );
endmodule
