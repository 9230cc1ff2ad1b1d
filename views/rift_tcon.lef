# ----------------------------------------------------------------------------
# rift_tcon.lef -- LEF abstract of the chip
# ----------------------------------------------------------------------------
# Written by flow/views.tcl (make views) from the routed database. Do not edit.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rift_tcon
  FOREIGN rift_tcon 0 0 ;
  CLASS BLOCK ;
  SIZE 3024 BY 3024 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1168 70 1238 140 ;
    END
  END core_clk
  PIN hl_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1987 70 2057 140 ;
    END
  END hl_clk
  PIN hl_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2624 70 2694 140 ;
    END
  END hl_credit
  PIN hl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1350 70 1420 140 ;
    END
  END hl_data[0]
  PIN hl_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2442 70 2512 140 ;
    END
  END hl_data[10]
  PIN hl_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2533 70 2603 140 ;
    END
  END hl_data[11]
  PIN hl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1441 70 1511 140 ;
    END
  END hl_data[1]
  PIN hl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1532 70 1602 140 ;
    END
  END hl_data[2]
  PIN hl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1623 70 1693 140 ;
    END
  END hl_data[3]
  PIN hl_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1714 70 1784 140 ;
    END
  END hl_data[4]
  PIN hl_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1805 70 1875 140 ;
    END
  END hl_data[5]
  PIN hl_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2078 70 2148 140 ;
    END
  END hl_data[6]
  PIN hl_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2169 70 2239 140 ;
    END
  END hl_data[7]
  PIN hl_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2260 70 2330 140 ;
    END
  END hl_data[8]
  PIN hl_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2351 70 2421 140 ;
    END
  END hl_data[9]
  PIN hl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1896 70 1966 140 ;
    END
  END hl_valid
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1477 2884 1547 2954 ;
    END
  END pix_clk
  PIN pnl_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1572 2884 1642 2954 ;
    END
  END pnl_clk
  PIN pnl_de
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1668 2884 1738 2954 ;
    END
  END pnl_de
  PIN pnl_hs
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1286 2884 1356 2954 ;
    END
  END pnl_hs
  PIN pnl_vs
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1382 2884 1452 2954 ;
    END
  END pnl_vs
  PIN rr_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 417 2954 487 ;
    END
  END rr_clk
  PIN rr_din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 329 2954 399 ;
    END
  END rr_din
  PIN rr_dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 506 2954 576 ;
    END
  END rr_dout
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  804 70 874 140 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  986 70 1056 140 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 594 2954 664 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 682 2954 752 ;
    END
  END scan_in[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  895 70 965 140 ;
    END
  END test_mode
  PIN pnl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1036 2954 1106 ;
    END
  END pnl_data[0]
  PIN pnl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1124 2954 1194 ;
    END
  END pnl_data[1]
  PIN pnl_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  714 2884 784 2954 ;
    END
  END pnl_data[10]
  PIN pnl_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  809 2884 879 2954 ;
    END
  END pnl_data[11]
  PIN pnl_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  905 2884 975 2954 ;
    END
  END pnl_data[12]
  PIN pnl_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1000 2884 1070 2954 ;
    END
  END pnl_data[13]
  PIN pnl_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1096 2884 1166 2954 ;
    END
  END pnl_data[14]
  PIN pnl_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1191 2884 1261 2954 ;
    END
  END pnl_data[15]
  PIN pnl_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 811 140 881 ;
    END
  END pnl_data[16]
  PIN pnl_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 917 140 987 ;
    END
  END pnl_data[17]
  PIN pnl_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1024 140 1094 ;
    END
  END pnl_data[18]
  PIN pnl_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1130 140 1200 ;
    END
  END pnl_data[19]
  PIN pnl_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1212 2954 1282 ;
    END
  END pnl_data[2]
  PIN pnl_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1236 140 1306 ;
    END
  END pnl_data[20]
  PIN pnl_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1342 140 1412 ;
    END
  END pnl_data[21]
  PIN pnl_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1448 140 1518 ;
    END
  END pnl_data[22]
  PIN pnl_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1554 140 1624 ;
    END
  END pnl_data[23]
  PIN pnl_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1918 2954 1988 ;
    END
  END pnl_data[24]
  PIN pnl_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2007 2954 2077 ;
    END
  END pnl_data[25]
  PIN pnl_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2095 2954 2165 ;
    END
  END pnl_data[26]
  PIN pnl_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2183 2954 2253 ;
    END
  END pnl_data[27]
  PIN pnl_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2272 2954 2342 ;
    END
  END pnl_data[28]
  PIN pnl_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2360 2954 2430 ;
    END
  END pnl_data[29]
  PIN pnl_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1300 2954 1370 ;
    END
  END pnl_data[3]
  PIN pnl_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2448 2954 2518 ;
    END
  END pnl_data[30]
  PIN pnl_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 2537 2954 2607 ;
    END
  END pnl_data[31]
  PIN pnl_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1763 2884 1833 2954 ;
    END
  END pnl_data[32]
  PIN pnl_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1858 2884 1928 2954 ;
    END
  END pnl_data[33]
  PIN pnl_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1954 2884 2024 2954 ;
    END
  END pnl_data[34]
  PIN pnl_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2049 2884 2119 2954 ;
    END
  END pnl_data[35]
  PIN pnl_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2145 2884 2215 2954 ;
    END
  END pnl_data[36]
  PIN pnl_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2240 2884 2310 2954 ;
    END
  END pnl_data[37]
  PIN pnl_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2335 2884 2405 2954 ;
    END
  END pnl_data[38]
  PIN pnl_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2431 2884 2501 2954 ;
    END
  END pnl_data[39]
  PIN pnl_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1389 2954 1459 ;
    END
  END pnl_data[4]
  PIN pnl_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1873 140 1943 ;
    END
  END pnl_data[40]
  PIN pnl_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1979 140 2049 ;
    END
  END pnl_data[41]
  PIN pnl_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2085 140 2155 ;
    END
  END pnl_data[42]
  PIN pnl_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2191 140 2261 ;
    END
  END pnl_data[43]
  PIN pnl_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2297 140 2367 ;
    END
  END pnl_data[44]
  PIN pnl_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2404 140 2474 ;
    END
  END pnl_data[45]
  PIN pnl_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2510 140 2580 ;
    END
  END pnl_data[46]
  PIN pnl_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2616 140 2686 ;
    END
  END pnl_data[47]
  PIN pnl_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1477 2954 1547 ;
    END
  END pnl_data[5]
  PIN pnl_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1565 2954 1635 ;
    END
  END pnl_data[6]
  PIN pnl_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 1654 2954 1724 ;
    END
  END pnl_data[7]
  PIN pnl_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  523 2884 593 2954 ;
    END
  END pnl_data[8]
  PIN pnl_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  619 2884 689 2954 ;
    END
  END pnl_data[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 771 2954 841 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2884 859 2954 929 ;
    END
  END scan_out[1]
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 640 140 710 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 403 140 473 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1660 140 1730 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1767 140 1837 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  70 70 2954 2954 ;
    LAYER Metal2 ;
     RECT  70 70 2954 2954 ;
    LAYER Metal3 ;
     RECT  70 70 2954 2954 ;
    LAYER Metal4 ;
     RECT  70 70 2954 2954 ;
    LAYER Metal5 ;
     RECT  70 70 2954 2954 ;
    LAYER TopMetal1 ;
     RECT  70 70 2954 2954 ;
    LAYER TopMetal2 ;
     RECT  70 70 2954 2954 ;
  END
END rift_tcon
END LIBRARY
