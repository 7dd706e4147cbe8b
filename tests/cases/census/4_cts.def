VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lapwing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 20 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 100000 0 ) N ;
    - u_pad_smp_clk sg13g2_IOPadIn + FIXED ( 200000 0 ) N ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 0 100000 ) R90 ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 0 200000 ) R90 ;
    - u_core.u_reset_control.u_core_reset.held_rst_n$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 120000 ) N ;
    - u_core.u_reset_control.u_core_reset.u_bypass.u_cell sg13g2_mux2_1 + PLACED ( 140000 120000 ) N ;
    - u_core.u_alpha.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 130000 ) N ;
    - u_core.u_alpha.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 140000 130000 ) N ;
    - u_core.u_beta.state$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 130000 ) N ;
    - u_core.u_beta.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 160000 120000 ) N ;
    - _2_ sg13g2_inv_1 + PLACED ( 180000 120000 ) N ;
    - _4_ sg13g2_tiehi + PLACED ( 185000 120000 ) N ;
    - _1_ sg13g2_nand2_2 + PLACED ( 190000 120000 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 150000 125000 ) N ;
    - scan_enable_0_0_buffer sg13g2_buf_1 + PLACED ( 150000 140000 ) N ;
    - clkbuf_0_clk sg13g2_buf_1 + PLACED ( 130000 110000 ) N ;
    - spare_0_0 sg13g2_nand2_1 + PLACED ( 300000 300000 ) N ;
    - spare_0_tie_0 sg13g2_tiehi + PLACED ( 280000 300000 ) N ;
    - hold3 sg13g2_buf_1
      + SOURCE TIMING + PLACED ( 192000 125000 ) N ;
    - fanout2 sg13g2_buf_1 + PLACED ( 155000 140000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
