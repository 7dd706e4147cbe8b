VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lapwing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 23 ;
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
    - hold4 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 182000 125000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 125000 135000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 100000 150000 ) N ;
    - FILLER_0_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 100480 150000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE SIGNAL ;
    - smp_clk ( PIN smp_clk ) ( u_pad_smp_clk pad ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_pad_ring_clk pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) + USE SIGNAL ;
    - clk_pad ( u_pad_clk p2c ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_core ( clkbuf_0_clk X ) ( u_core.u_reset_control.u_core_reset.held_rst_n$_DFF_PN0_ CLK )
      ( u_core.u_alpha.count\[0\]$_DFF_PN0_ CLK ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ CLK )
      ( u_core.u_beta.u_gate.u_cell CLK ) + USE CLOCK
      + ROUTED Metal2 ( 130000 110000 ) ( 130000 130000 )
      NEW Metal3 ( 130000 130000 ) ( 160000 * ) ;
    - gclk ( u_core.u_beta.u_gate.u_cell GCLK ) ( u_core.u_beta.state$_DFF_PN0_ CLK ) + USE CLOCK ;
    - smp_core ( u_pad_smp_clk p2c ) + USE SIGNAL ;
    - ring_core ( u_pad_ring_clk p2c ) + USE SIGNAL ;
    - rst_pin ( u_pad_rst_n p2c ) ( u_core.u_reset_control.u_core_reset.held_rst_n$_DFF_PN0_ RESET_B )
      ( u_core.u_reset_control.u_core_reset.u_bypass.u_cell A1 ) + USE SIGNAL ;
    - held ( u_core.u_reset_control.u_core_reset.held_rst_n$_DFF_PN0_ Q ) ( u_core.u_reset_control.u_core_reset.u_bypass.u_cell A0 ) + USE SIGNAL ;
    - core_rst_n ( u_core.u_reset_control.u_core_reset.u_bypass.u_cell X ) ( rebuffer1 A )
      ( u_core.u_alpha.count\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - core_rst_n_1 ( rebuffer1 X ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ RESET_B ) ( u_core.u_beta.state$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - hi ( _4_ L_HI ) ( u_core.u_reset_control.u_core_reset.held_rst_n$_DFF_PN0_ D )
      ( u_core.u_reset_control.u_core_reset.u_bypass.u_cell S ) ( u_core.u_beta.u_gate.u_cell SCE ) + USE SIGNAL ;
    - u_core.u_alpha.count\[0\] ( u_core.u_alpha.count\[0\]$_DFF_PN0_ Q ) ( _1_ A ) ( u_core.u_beta.u_gate.u_cell GATE ) + USE SIGNAL ;
    - u_core.u_alpha.count\[1\] ( u_core.u_alpha.count\[1\]$_DFF_PN0_ Q ) ( _1_ B ) ( _2_ A ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( hold3 A ) + USE SIGNAL ;
    - n1_hold ( hold3 X ) ( u_core.u_alpha.count\[0\]$_DFF_PN0_ D ) ( u_core.u_alpha.count\[1\]$_DFF_PN0_ D )
      ( ANTENNA_1 A ) + USE SIGNAL ;
    - n2 ( _2_ Y ) ( hold4 A ) + USE SIGNAL ;
    - n2_hold ( hold4 X ) ( u_core.u_beta.state$_DFF_PN0_ D ) + USE SIGNAL ;
    - spare_low ( spare_0_tie_0 L_HI ) ( spare_0_0 A ) ( spare_0_0 B ) ( scan_enable_0_0_buffer A ) + USE SIGNAL ;
    - scan_enable_0_0 ( scan_enable_0_0_buffer X ) ( u_core.u_alpha.count\[0\]$_DFF_PN0_ SCE )
      ( u_core.u_alpha.count\[1\]$_DFF_PN0_ SCE ) ( u_core.u_beta.state$_DFF_PN0_ SCE ) + USE SIGNAL ;
END NETS
END DESIGN
