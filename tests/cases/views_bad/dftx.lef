# Abstract of the routed block with frm_data[7] left out and frm_data[6] renamed frm_dat[6]
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dftx
  FOREIGN dftx 0 0 ;
  CLASS BLOCK ;
  SIZE 2326.08 BY 1175.58 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  599.85 1174.98 600.15 1175.58 ;
    END
  END core_clk
  PIN frm_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2217.93 0 2218.23 0.6 ;
    END
  END frm_data[0]
  PIN frm_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1927.05 0 1927.35 0.6 ;
    END
  END frm_data[10]
  PIN frm_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1898.25 0 1898.55 0.6 ;
    END
  END frm_data[11]
  PIN frm_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1868.97 0 1869.27 0.6 ;
    END
  END frm_data[12]
  PIN frm_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1839.69 0 1839.99 0.6 ;
    END
  END frm_data[13]
  PIN frm_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1810.89 0 1811.19 0.6 ;
    END
  END frm_data[14]
  PIN frm_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1781.61 0 1781.91 0.6 ;
    END
  END frm_data[15]
  PIN frm_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1752.81 0 1753.11 0.6 ;
    END
  END frm_data[16]
  PIN frm_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1723.53 0 1723.83 0.6 ;
    END
  END frm_data[17]
  PIN frm_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1694.73 0 1695.03 0.6 ;
    END
  END frm_data[18]
  PIN frm_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1665.45 0 1665.75 0.6 ;
    END
  END frm_data[19]
  PIN frm_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2188.65 0 2188.95 0.6 ;
    END
  END frm_data[1]
  PIN frm_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1636.65 0 1636.95 0.6 ;
    END
  END frm_data[20]
  PIN frm_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1607.37 0 1607.67 0.6 ;
    END
  END frm_data[21]
  PIN frm_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1578.57 0 1578.87 0.6 ;
    END
  END frm_data[22]
  PIN frm_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1549.29 0 1549.59 0.6 ;
    END
  END frm_data[23]
  PIN frm_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1520.01 0 1520.31 0.6 ;
    END
  END frm_data[24]
  PIN frm_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1491.21 0 1491.51 0.6 ;
    END
  END frm_data[25]
  PIN frm_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1461.93 0 1462.23 0.6 ;
    END
  END frm_data[26]
  PIN frm_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1433.13 0 1433.43 0.6 ;
    END
  END frm_data[27]
  PIN frm_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1403.85 0 1404.15 0.6 ;
    END
  END frm_data[28]
  PIN frm_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1375.05 0 1375.35 0.6 ;
    END
  END frm_data[29]
  PIN frm_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2159.37 0 2159.67 0.6 ;
    END
  END frm_data[2]
  PIN frm_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1345.77 0 1346.07 0.6 ;
    END
  END frm_data[30]
  PIN frm_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1316.97 0 1317.27 0.6 ;
    END
  END frm_data[31]
  PIN frm_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2130.57 0 2130.87 0.6 ;
    END
  END frm_data[3]
  PIN frm_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2101.29 0 2101.59 0.6 ;
    END
  END frm_data[4]
  PIN frm_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2072.49 0 2072.79 0.6 ;
    END
  END frm_data[5]
  PIN frm_dat[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2043.21 0 2043.51 0.6 ;
    END
  END frm_dat[6]
  PIN frm_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1985.13 0 1985.43 0.6 ;
    END
  END frm_data[8]
  PIN frm_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1956.33 0 1956.63 0.6 ;
    END
  END frm_data[9]
  PIN frm_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2246.73 0 2247.03 0.6 ;
    END
  END frm_start
  PIN frm_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2276.01 0 2276.31 0.6 ;
    END
  END frm_strobe
  PIN line_clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1296.81 0 1297.11 0.6 ;
    END
  END line_clk_out
  PIN line_ref_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1266.57 0 1266.87 0.6 ;
    END
  END line_ref_a
  PIN line_ref_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.93 0 1282.23 0.6 ;
    END
  END line_ref_b
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  620.01 1174.98 620.31 1175.58 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 126.54 0.3 127.14 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.36 0.3 177.96 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.94 0.3 639.54 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 587.7 0.3 588.3 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 536.46 0.3 537.06 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 485.22 0.3 485.82 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 433.98 0.3 434.58 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.74 0.3 383.34 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 331.5 0.3 332.1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 280.26 0.3 280.86 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1048.86 0.3 1049.46 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 997.62 0.3 998.22 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 946.38 0.3 946.98 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 895.14 0.3 895.74 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 843.9 0.3 844.5 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 792.66 0.3 793.26 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 741.42 0.3 742.02 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 690.18 0.3 690.78 ;
    END
  END scan_out[7]
  PIN smp_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1024.65 0 1024.95 0.6 ;
    END
  END smp_cfg
  PIN smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  492.33 0 492.63 0.6 ;
    END
  END smp_i[0]
  PIN smp_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  179.37 0 179.67 0.6 ;
    END
  END smp_i[10]
  PIN smp_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  148.17 0 148.47 0.6 ;
    END
  END smp_i[11]
  PIN smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  461.13 0 461.43 0.6 ;
    END
  END smp_i[1]
  PIN smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  429.93 0 430.23 0.6 ;
    END
  END smp_i[2]
  PIN smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  398.73 0 399.03 0.6 ;
    END
  END smp_i[3]
  PIN smp_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  367.53 0 367.83 0.6 ;
    END
  END smp_i[4]
  PIN smp_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  335.85 0 336.15 0.6 ;
    END
  END smp_i[5]
  PIN smp_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  304.65 0 304.95 0.6 ;
    END
  END smp_i[6]
  PIN smp_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  273.45 0 273.75 0.6 ;
    END
  END smp_i[7]
  PIN smp_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  242.25 0 242.55 0.6 ;
    END
  END smp_i[8]
  PIN smp_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  211.05 0 211.35 0.6 ;
    END
  END smp_i[9]
  PIN smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  868.17 0 868.47 0.6 ;
    END
  END smp_q[0]
  PIN smp_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  555.21 0 555.51 0.6 ;
    END
  END smp_q[10]
  PIN smp_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  524.01 0 524.31 0.6 ;
    END
  END smp_q[11]
  PIN smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  836.97 0 837.27 0.6 ;
    END
  END smp_q[1]
  PIN smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  805.29 0 805.59 0.6 ;
    END
  END smp_q[2]
  PIN smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  774.09 0 774.39 0.6 ;
    END
  END smp_q[3]
  PIN smp_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  742.89 0 743.19 0.6 ;
    END
  END smp_q[4]
  PIN smp_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  711.69 0 711.99 0.6 ;
    END
  END smp_q[5]
  PIN smp_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  680.49 0 680.79 0.6 ;
    END
  END smp_q[6]
  PIN smp_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  648.81 0 649.11 0.6 ;
    END
  END smp_q[7]
  PIN smp_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  617.61 0 617.91 0.6 ;
    END
  END smp_q[8]
  PIN smp_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  586.41 0 586.71 0.6 ;
    END
  END smp_q[9]
  PIN smp_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  961.77 0 962.07 0.6 ;
    END
  END smp_slot[0]
  PIN smp_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.57 0 930.87 0.6 ;
    END
  END smp_slot[1]
  PIN smp_slot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  899.37 0 899.67 0.6 ;
    END
  END smp_slot[2]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  993.45 0 993.75 0.6 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 228.6 0.3 229.2 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2290.58 10.71 2292.78 1164.46 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2252.78 11.12 2254.98 1164.46 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2320.465 1175.58 ;
    LAYER Metal2 ;
     RECT  0 0 2320.465 1175.58 ;
    LAYER Metal3 ;
     RECT  0 0 2320.465 1175.58 ;
    LAYER Metal4 ;
     RECT  0 0 2320.465 1175.58 ;
    LAYER Metal5 ;
     RECT  0 0 2320.465 1175.58 ;
    LAYER TopMetal1 ;
     RECT  0 0 2320.465 1175.58 ;
  END
END dftx
END LIBRARY
