# Pads of build/lapwing/6_final.def, cut by tests/handoff/cut_pads.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lapwing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2570000 2570000 ) ;
COMPONENTS 128 ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 1250000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_east_0 bondpad_70x70 + FIXED ( 2430000 795000 ) W ;
    - IO_BOND_u_pad_iovdd_north_0 bondpad_70x70 + FIXED ( 349000 2430000 ) FS ;
    - IO_BOND_u_pad_iovdd_north_1 bondpad_70x70 + FIXED ( 606000 2430000 ) FS ;
    - IO_BOND_u_pad_iovdd_north_2 bondpad_70x70 + FIXED ( 992000 2430000 ) FS ;
    - IO_BOND_u_pad_iovdd_north_3 bondpad_70x70 + FIXED ( 1507000 2430000 ) FS ;
    - IO_BOND_u_pad_iovdd_north_4 bondpad_70x70 + FIXED ( 1893000 2430000 ) FS ;
    - IO_BOND_u_pad_iovdd_north_5 bondpad_70x70 + FIXED ( 2150000 2430000 ) FS ;
    - IO_BOND_u_pad_iovdd_south_0 bondpad_70x70 + FIXED ( 864000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_west_0 bondpad_70x70 + FIXED ( 70000 795000 ) FW ;
    - IO_BOND_u_pad_iovss_east_0 bondpad_70x70 + FIXED ( 2430000 1704000 ) W ;
    - IO_BOND_u_pad_iovss_north_0 bondpad_70x70 + FIXED ( 478000 2430000 ) FS ;
    - IO_BOND_u_pad_iovss_north_1 bondpad_70x70 + FIXED ( 864000 2430000 ) FS ;
    - IO_BOND_u_pad_iovss_north_2 bondpad_70x70 + FIXED ( 1250000 2430000 ) FS ;
    - IO_BOND_u_pad_iovss_north_3 bondpad_70x70 + FIXED ( 1764000 2430000 ) FS ;
    - IO_BOND_u_pad_iovss_north_4 bondpad_70x70 + FIXED ( 2022000 2430000 ) FS ;
    - IO_BOND_u_pad_iovss_south_0 bondpad_70x70 + FIXED ( 1636000 70000 ) N ;
    - IO_BOND_u_pad_iovss_west_0 bondpad_70x70 + FIXED ( 70000 1931000 ) FW ;
    - IO_BOND_u_pad_irq bondpad_70x70 + FIXED ( 2430000 341000 ) W ;
    - IO_BOND_u_pad_ring_clk bondpad_70x70 + FIXED ( 2430000 1250000 ) W ;
    - IO_BOND_u_pad_ring_in_0 bondpad_70x70 + FIXED ( 2430000 1477000 ) W ;
    - IO_BOND_u_pad_ring_in_1 bondpad_70x70 + FIXED ( 2430000 1590000 ) W ;
    - IO_BOND_u_pad_ring_in_2 bondpad_70x70 + FIXED ( 2430000 1817000 ) W ;
    - IO_BOND_u_pad_ring_in_3 bondpad_70x70 + FIXED ( 2430000 1931000 ) W ;
    - IO_BOND_u_pad_ring_in_frame bondpad_70x70 + FIXED ( 2430000 2044000 ) W ;
    - IO_BOND_u_pad_ring_out_0 bondpad_70x70 + FIXED ( 2430000 568000 ) W ;
    - IO_BOND_u_pad_ring_out_1 bondpad_70x70 + FIXED ( 2430000 682000 ) W ;
    - IO_BOND_u_pad_ring_out_2 bondpad_70x70 + FIXED ( 2430000 909000 ) W ;
    - IO_BOND_u_pad_ring_out_3 bondpad_70x70 + FIXED ( 2430000 1022000 ) W ;
    - IO_BOND_u_pad_ring_out_frame bondpad_70x70 + FIXED ( 2430000 455000 ) W ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 2430000 2158000 ) W ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 992000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_0 bondpad_70x70 + FIXED ( 349000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_1 bondpad_70x70 + FIXED ( 478000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_2 bondpad_70x70 + FIXED ( 606000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_3 bondpad_70x70 + FIXED ( 735000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_0 bondpad_70x70 + FIXED ( 1764000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_1 bondpad_70x70 + FIXED ( 1893000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_2 bondpad_70x70 + FIXED ( 2022000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_3 bondpad_70x70 + FIXED ( 2150000 70000 ) N ;
    - IO_BOND_u_pad_smp_chan_0 bondpad_70x70 + FIXED ( 70000 341000 ) FW ;
    - IO_BOND_u_pad_smp_chan_1 bondpad_70x70 + FIXED ( 70000 455000 ) FW ;
    - IO_BOND_u_pad_smp_clk bondpad_70x70 + FIXED ( 70000 1363000 ) FW ;
    - IO_BOND_u_pad_smp_data_0 bondpad_70x70 + FIXED ( 70000 909000 ) FW ;
    - IO_BOND_u_pad_smp_data_1 bondpad_70x70 + FIXED ( 70000 1022000 ) FW ;
    - IO_BOND_u_pad_smp_data_2 bondpad_70x70 + FIXED ( 70000 1136000 ) FW ;
    - IO_BOND_u_pad_smp_data_3 bondpad_70x70 + FIXED ( 70000 1590000 ) FW ;
    - IO_BOND_u_pad_smp_data_4 bondpad_70x70 + FIXED ( 70000 1704000 ) FW ;
    - IO_BOND_u_pad_smp_data_5 bondpad_70x70 + FIXED ( 70000 1817000 ) FW ;
    - IO_BOND_u_pad_smp_data_6 bondpad_70x70 + FIXED ( 70000 2044000 ) FW ;
    - IO_BOND_u_pad_smp_data_7 bondpad_70x70 + FIXED ( 70000 2158000 ) FW ;
    - IO_BOND_u_pad_smp_first bondpad_70x70 + FIXED ( 70000 568000 ) FW ;
    - IO_BOND_u_pad_smp_valid bondpad_70x70 + FIXED ( 70000 682000 ) FW ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 1507000 70000 ) N ;
    - IO_BOND_u_pad_vdd_east_0 bondpad_70x70 + FIXED ( 2430000 1136000 ) W ;
    - IO_BOND_u_pad_vdd_north_0 bondpad_70x70 + FIXED ( 735000 2430000 ) FS ;
    - IO_BOND_u_pad_vdd_north_1 bondpad_70x70 + FIXED ( 1378000 2430000 ) FS ;
    - IO_BOND_u_pad_vdd_south_0 bondpad_70x70 + FIXED ( 1121000 70000 ) N ;
    - IO_BOND_u_pad_vdd_west_0 bondpad_70x70 + FIXED ( 70000 1250000 ) FW ;
    - IO_BOND_u_pad_vss_east_0 bondpad_70x70 + FIXED ( 2430000 1363000 ) W ;
    - IO_BOND_u_pad_vss_north_0 bondpad_70x70 + FIXED ( 1121000 2430000 ) FS ;
    - IO_BOND_u_pad_vss_north_1 bondpad_70x70 + FIXED ( 1636000 2430000 ) FS ;
    - IO_BOND_u_pad_vss_south_0 bondpad_70x70 + FIXED ( 1378000 70000 ) N ;
    - IO_BOND_u_pad_vss_west_0 bondpad_70x70 + FIXED ( 70000 1477000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 1245000 140000 ) N ;
    - u_pad_iovdd_east_0 sg13g2_IOPadIOVdd + FIXED ( 2250000 790000 ) W ;
    - u_pad_iovdd_north_0 sg13g2_IOPadIOVdd + FIXED ( 344000 2250000 ) FS ;
    - u_pad_iovdd_north_1 sg13g2_IOPadIOVdd + FIXED ( 601000 2250000 ) FS ;
    - u_pad_iovdd_north_2 sg13g2_IOPadIOVdd + FIXED ( 987000 2250000 ) FS ;
    - u_pad_iovdd_north_3 sg13g2_IOPadIOVdd + FIXED ( 1502000 2250000 ) FS ;
    - u_pad_iovdd_north_4 sg13g2_IOPadIOVdd + FIXED ( 1888000 2250000 ) FS ;
    - u_pad_iovdd_north_5 sg13g2_IOPadIOVdd + FIXED ( 2145000 2250000 ) FS ;
    - u_pad_iovdd_south_0 sg13g2_IOPadIOVdd + FIXED ( 859000 140000 ) N ;
    - u_pad_iovdd_west_0 sg13g2_IOPadIOVdd + FIXED ( 140000 790000 ) FW ;
    - u_pad_iovss_east_0 sg13g2_IOPadIOVss + FIXED ( 2250000 1699000 ) W ;
    - u_pad_iovss_north_0 sg13g2_IOPadIOVss + FIXED ( 473000 2250000 ) FS ;
    - u_pad_iovss_north_1 sg13g2_IOPadIOVss + FIXED ( 859000 2250000 ) FS ;
    - u_pad_iovss_north_2 sg13g2_IOPadIOVss + FIXED ( 1245000 2250000 ) FS ;
    - u_pad_iovss_north_3 sg13g2_IOPadIOVss + FIXED ( 1759000 2250000 ) FS ;
    - u_pad_iovss_north_4 sg13g2_IOPadIOVss + FIXED ( 2017000 2250000 ) FS ;
    - u_pad_iovss_south_0 sg13g2_IOPadIOVss + FIXED ( 1631000 140000 ) N ;
    - u_pad_iovss_west_0 sg13g2_IOPadIOVss + FIXED ( 140000 1926000 ) FW ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 2250000 336000 ) W ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 2250000 1245000 ) W ;
    - u_pad_ring_in_0 sg13g2_IOPadIn + FIXED ( 2250000 1472000 ) W ;
    - u_pad_ring_in_1 sg13g2_IOPadIn + FIXED ( 2250000 1585000 ) W ;
    - u_pad_ring_in_2 sg13g2_IOPadIn + FIXED ( 2250000 1812000 ) W ;
    - u_pad_ring_in_3 sg13g2_IOPadIn + FIXED ( 2250000 1926000 ) W ;
    - u_pad_ring_in_frame sg13g2_IOPadIn + FIXED ( 2250000 2039000 ) W ;
    - u_pad_ring_out_0 sg13g2_IOPadOut16mA + FIXED ( 2250000 563000 ) W ;
    - u_pad_ring_out_1 sg13g2_IOPadOut16mA + FIXED ( 2250000 677000 ) W ;
    - u_pad_ring_out_2 sg13g2_IOPadOut16mA + FIXED ( 2250000 904000 ) W ;
    - u_pad_ring_out_3 sg13g2_IOPadOut16mA + FIXED ( 2250000 1017000 ) W ;
    - u_pad_ring_out_frame sg13g2_IOPadOut16mA + FIXED ( 2250000 450000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 2250000 2153000 ) W ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 987000 140000 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 344000 140000 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 473000 140000 ) N ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 601000 140000 ) N ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 730000 140000 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 1759000 140000 ) N ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 1888000 140000 ) N ;
    - u_pad_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 2017000 140000 ) N ;
    - u_pad_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 2145000 140000 ) N ;
    - u_pad_smp_chan_0 sg13g2_IOPadIn + FIXED ( 140000 336000 ) FW ;
    - u_pad_smp_chan_1 sg13g2_IOPadIn + FIXED ( 140000 450000 ) FW ;
    - u_pad_smp_clk sg13g2_IOPadIn + FIXED ( 140000 1358000 ) FW ;
    - u_pad_smp_data_0 sg13g2_IOPadIn + FIXED ( 140000 904000 ) FW ;
    - u_pad_smp_data_1 sg13g2_IOPadIn + FIXED ( 140000 1017000 ) FW ;
    - u_pad_smp_data_2 sg13g2_IOPadIn + FIXED ( 140000 1131000 ) FW ;
    - u_pad_smp_data_3 sg13g2_IOPadIn + FIXED ( 140000 1585000 ) FW ;
    - u_pad_smp_data_4 sg13g2_IOPadIn + FIXED ( 140000 1699000 ) FW ;
    - u_pad_smp_data_5 sg13g2_IOPadIn + FIXED ( 140000 1812000 ) FW ;
    - u_pad_smp_data_6 sg13g2_IOPadIn + FIXED ( 140000 2039000 ) FW ;
    - u_pad_smp_data_7 sg13g2_IOPadIn + FIXED ( 140000 2153000 ) FW ;
    - u_pad_smp_first sg13g2_IOPadIn + FIXED ( 140000 563000 ) FW ;
    - u_pad_smp_valid sg13g2_IOPadIn + FIXED ( 140000 677000 ) FW ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1502000 140000 ) N ;
    - u_pad_vdd_east_0 sg13g2_IOPadVdd + FIXED ( 2250000 1131000 ) W ;
    - u_pad_vdd_north_0 sg13g2_IOPadVdd + FIXED ( 730000 2250000 ) FS ;
    - u_pad_vdd_north_1 sg13g2_IOPadVdd + FIXED ( 1373000 2250000 ) FS ;
    - u_pad_vdd_south_0 sg13g2_IOPadVdd + FIXED ( 1116000 140000 ) N ;
    - u_pad_vdd_west_0 sg13g2_IOPadVdd + FIXED ( 140000 1245000 ) FW ;
    - u_pad_vss_east_0 sg13g2_IOPadVss + FIXED ( 2250000 1358000 ) W ;
    - u_pad_vss_north_0 sg13g2_IOPadVss + FIXED ( 1116000 2250000 ) FS ;
    - u_pad_vss_north_1 sg13g2_IOPadVss + FIXED ( 1631000 2250000 ) FS ;
    - u_pad_vss_south_0 sg13g2_IOPadVss + FIXED ( 1373000 140000 ) N ;
    - u_pad_vss_west_0 sg13g2_IOPadVss + FIXED ( 140000 1472000 ) FW ;
END COMPONENTS
PINS 37 ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1285000 141500 ) N ;
    - irq + NET irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 376000 ) N ;
    - ring_clk + NET ring_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 1285000 ) N ;
    - ring_in[0] + NET ring_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 1512000 ) N ;
    - ring_in[1] + NET ring_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 1625000 ) N ;
    - ring_in[2] + NET ring_in[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 1852000 ) N ;
    - ring_in[3] + NET ring_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 1966000 ) N ;
    - ring_in_frame + NET ring_in_frame + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 2079000 ) N ;
    - ring_out[0] + NET ring_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 603000 ) N ;
    - ring_out[1] + NET ring_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 717000 ) N ;
    - ring_out[2] + NET ring_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 944000 ) N ;
    - ring_out[3] + NET ring_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 1057000 ) N ;
    - ring_out_frame + NET ring_out_frame + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 490000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2428500 2193000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1027000 141500 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 384000 141500 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 513000 141500 ) N ;
    - scan_in[2] + NET scan_in[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 641000 141500 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 770000 141500 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1799000 141500 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1928000 141500 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2057000 141500 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2185000 141500 ) N ;
    - smp_chan[0] + NET smp_chan[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 376000 ) N ;
    - smp_chan[1] + NET smp_chan[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 490000 ) N ;
    - smp_clk + NET smp_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1398000 ) N ;
    - smp_data[0] + NET smp_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 944000 ) N ;
    - smp_data[1] + NET smp_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1057000 ) N ;
    - smp_data[2] + NET smp_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1171000 ) N ;
    - smp_data[3] + NET smp_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1625000 ) N ;
    - smp_data[4] + NET smp_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1739000 ) N ;
    - smp_data[5] + NET smp_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1852000 ) N ;
    - smp_data[6] + NET smp_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2079000 ) N ;
    - smp_data[7] + NET smp_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2193000 ) N ;
    - smp_first + NET smp_first + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 603000 ) N ;
    - smp_valid + NET smp_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 717000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1542000 141500 ) N ;
END PINS
SPECIALNETS 37 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) + USE CLOCK
      ;
    - irq ( PIN irq ) ( u_pad_irq pad ) ( IO_BOND_u_pad_irq pad ) + USE SIGNAL
      ;
    - ring_clk ( PIN ring_clk ) ( u_pad_ring_clk pad ) ( IO_BOND_u_pad_ring_clk pad ) + USE CLOCK
      ;
    - ring_in[0] ( PIN ring_in[0] ) ( u_pad_ring_in_0 pad ) ( IO_BOND_u_pad_ring_in_0 pad ) + USE SIGNAL
      ;
    - ring_in[1] ( PIN ring_in[1] ) ( u_pad_ring_in_1 pad ) ( IO_BOND_u_pad_ring_in_1 pad ) + USE SIGNAL
      ;
    - ring_in[2] ( PIN ring_in[2] ) ( u_pad_ring_in_2 pad ) ( IO_BOND_u_pad_ring_in_2 pad ) + USE SIGNAL
      ;
    - ring_in[3] ( PIN ring_in[3] ) ( u_pad_ring_in_3 pad ) ( IO_BOND_u_pad_ring_in_3 pad ) + USE SIGNAL
      ;
    - ring_in_frame ( PIN ring_in_frame ) ( u_pad_ring_in_frame pad ) ( IO_BOND_u_pad_ring_in_frame pad ) + USE SIGNAL
      ;
    - ring_out[0] ( PIN ring_out[0] ) ( u_pad_ring_out_0 pad ) ( IO_BOND_u_pad_ring_out_0 pad ) + USE SIGNAL
      ;
    - ring_out[1] ( PIN ring_out[1] ) ( u_pad_ring_out_1 pad ) ( IO_BOND_u_pad_ring_out_1 pad ) + USE SIGNAL
      ;
    - ring_out[2] ( PIN ring_out[2] ) ( u_pad_ring_out_2 pad ) ( IO_BOND_u_pad_ring_out_2 pad ) + USE SIGNAL
      ;
    - ring_out[3] ( PIN ring_out[3] ) ( u_pad_ring_out_3 pad ) ( IO_BOND_u_pad_ring_out_3 pad ) + USE SIGNAL
      ;
    - ring_out_frame ( PIN ring_out_frame ) ( u_pad_ring_out_frame pad ) ( IO_BOND_u_pad_ring_out_frame pad ) + USE SIGNAL
      ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) + USE SIGNAL
      ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) + USE SIGNAL
      ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0 pad ) ( IO_BOND_u_pad_scan_in_0 pad ) + USE SIGNAL
      ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in_1 pad ) ( IO_BOND_u_pad_scan_in_1 pad ) + USE SIGNAL
      ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pad_scan_in_2 pad ) ( IO_BOND_u_pad_scan_in_2 pad ) + USE SIGNAL
      ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pad_scan_in_3 pad ) ( IO_BOND_u_pad_scan_in_3 pad ) + USE SIGNAL
      ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0 pad ) ( IO_BOND_u_pad_scan_out_0 pad ) + USE SIGNAL
      ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_pad_scan_out_1 pad ) ( IO_BOND_u_pad_scan_out_1 pad ) + USE SIGNAL
      ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_pad_scan_out_2 pad ) ( IO_BOND_u_pad_scan_out_2 pad ) + USE SIGNAL
      ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_pad_scan_out_3 pad ) ( IO_BOND_u_pad_scan_out_3 pad ) + USE SIGNAL
      ;
    - smp_chan[0] ( PIN smp_chan[0] ) ( u_pad_smp_chan_0 pad ) ( IO_BOND_u_pad_smp_chan_0 pad ) + USE SIGNAL
      ;
    - smp_chan[1] ( PIN smp_chan[1] ) ( u_pad_smp_chan_1 pad ) ( IO_BOND_u_pad_smp_chan_1 pad ) + USE SIGNAL
      ;
    - smp_clk ( PIN smp_clk ) ( u_pad_smp_clk pad ) ( IO_BOND_u_pad_smp_clk pad ) + USE CLOCK
      ;
    - smp_data[0] ( PIN smp_data[0] ) ( u_pad_smp_data_0 pad ) ( IO_BOND_u_pad_smp_data_0 pad ) + USE SIGNAL
      ;
    - smp_data[1] ( PIN smp_data[1] ) ( u_pad_smp_data_1 pad ) ( IO_BOND_u_pad_smp_data_1 pad ) + USE SIGNAL
      ;
    - smp_data[2] ( PIN smp_data[2] ) ( u_pad_smp_data_2 pad ) ( IO_BOND_u_pad_smp_data_2 pad ) + USE SIGNAL
      ;
    - smp_data[3] ( PIN smp_data[3] ) ( u_pad_smp_data_3 pad ) ( IO_BOND_u_pad_smp_data_3 pad ) + USE SIGNAL
      ;
    - smp_data[4] ( PIN smp_data[4] ) ( u_pad_smp_data_4 pad ) ( IO_BOND_u_pad_smp_data_4 pad ) + USE SIGNAL
      ;
    - smp_data[5] ( PIN smp_data[5] ) ( u_pad_smp_data_5 pad ) ( IO_BOND_u_pad_smp_data_5 pad ) + USE SIGNAL
      ;
    - smp_data[6] ( PIN smp_data[6] ) ( u_pad_smp_data_6 pad ) ( IO_BOND_u_pad_smp_data_6 pad ) + USE SIGNAL
      ;
    - smp_data[7] ( PIN smp_data[7] ) ( u_pad_smp_data_7 pad ) ( IO_BOND_u_pad_smp_data_7 pad ) + USE SIGNAL
      ;
    - smp_first ( PIN smp_first ) ( u_pad_smp_first pad ) ( IO_BOND_u_pad_smp_first pad ) + USE SIGNAL
      ;
    - smp_valid ( PIN smp_valid ) ( u_pad_smp_valid pad ) ( IO_BOND_u_pad_smp_valid pad ) + USE SIGNAL
      ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL
      ;
END SPECIALNETS
END DESIGN
