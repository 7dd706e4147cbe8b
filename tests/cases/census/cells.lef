VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.40 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_2

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_nand2_2
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_2

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 11.52 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 14.40 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_mux2_1
  CLASS CORE ;
  SIZE 4.80 BY 3.78 ;
  PIN A0
    DIRECTION INPUT ;
  END A0
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN S
    DIRECTION INPUT ;
  END S
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_mux2_1

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 6.72 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GATE
    DIRECTION INPUT ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END sg13g2_slgcp_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 0.96 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
END sg13g2_antennanp

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1

MACRO sg13g2_decap_4
  CLASS CORE SPACER ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_decap_4

MACRO sg13g2_IOPadIn
  CLASS PAD INPUT ;
  SIZE 80 BY 180 ;
  PIN pad
    DIRECTION INPUT ;
  END pad
  PIN p2c
    DIRECTION OUTPUT ;
  END p2c
END sg13g2_IOPadIn

END LIBRARY
