VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO toyon_pcr
  FOREIGN toyon_pcr 0 0 ;
  CLASS BLOCK ;
  SIZE 2172 BY 1228.5 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1564.7 0 1564.9 0.72 ;
    END
  END bist_done
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1578.14 0 1578.34 0.72 ;
    END
  END bist_fail
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1560.86 0 1561.06 0.72 ;
    END
  END bist_start
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.9 0 1056.1 0.72 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1585.82 0 1586.02 0.72 ;
    END
  END irq
  PIN px_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 224.18 0.72 224.38 ;
    END
  END px_data[0]
  PIN px_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 308.18 0.72 308.38 ;
    END
  END px_data[10]
  PIN px_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 299.78 0.72 299.98 ;
    END
  END px_data[11]
  PIN px_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 209.48 0.72 209.68 ;
    END
  END px_data[12]
  PIN px_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 213.68 0.72 213.88 ;
    END
  END px_data[13]
  PIN px_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 251.48 0.72 251.68 ;
    END
  END px_data[14]
  PIN px_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 243.08 0.72 243.28 ;
    END
  END px_data[15]
  PIN px_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 201.08 0.72 201.28 ;
    END
  END px_data[16]
  PIN px_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 207.38 0.72 207.58 ;
    END
  END px_data[17]
  PIN px_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 205.28 0.72 205.48 ;
    END
  END px_data[18]
  PIN px_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.88 0.72 218.08 ;
    END
  END px_data[19]
  PIN px_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 215.78 0.72 215.98 ;
    END
  END px_data[1]
  PIN px_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.18 0.72 203.38 ;
    END
  END px_data[20]
  PIN px_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.08 0.72 222.28 ;
    END
  END px_data[21]
  PIN px_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 219.98 0.72 220.18 ;
    END
  END px_data[22]
  PIN px_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 226.28 0.72 226.48 ;
    END
  END px_data[23]
  PIN px_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 306.08 0.72 306.28 ;
    END
  END px_data[2]
  PIN px_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.58 0.72 295.78 ;
    END
  END px_data[3]
  PIN px_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.08 0.72 285.28 ;
    END
  END px_data[4]
  PIN px_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 245.18 0.72 245.38 ;
    END
  END px_data[5]
  PIN px_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 257.78 0.72 257.98 ;
    END
  END px_data[6]
  PIN px_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 211.58 0.72 211.78 ;
    END
  END px_data[7]
  PIN px_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 287.18 0.72 287.38 ;
    END
  END px_data[8]
  PIN px_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 291.38 0.72 291.58 ;
    END
  END px_data[9]
  PIN px_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 293.48 0.72 293.68 ;
    END
  END px_last
  PIN px_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 303.98 0.72 304.18 ;
    END
  END px_ready
  PIN px_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 297.68 0.72 297.88 ;
    END
  END px_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 291.38 2172 291.58 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 314.48 2172 314.68 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 303.98 2172 304.18 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 310.28 2172 310.48 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 295.58 2172 295.78 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 301.88 2172 302.08 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 299.78 2172 299.98 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 371.18 2172 371.38 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 373.28 2172 373.48 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 377.48 2172 377.68 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 369.08 2172 369.28 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 327.08 2172 327.28 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 385.88 2172 386.08 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 375.38 2172 375.58 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 362.78 2172 362.98 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 387.98 2172 388.18 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 364.88 2172 365.08 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 379.58 2172 379.78 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 360.68 2172 360.88 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 392.18 2172 392.38 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 354.38 2172 354.58 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 345.98 2172 346.18 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 312.38 2172 312.58 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 331.28 2172 331.48 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 341.78 2172 341.98 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 457.28 2172 457.48 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 455.18 2172 455.38 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 453.08 2172 453.28 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 423.68 2172 423.88 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 432.08 2172 432.28 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 438.38 2172 438.58 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 450.98 2172 451.18 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 448.88 2172 449.08 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 356.48 2172 356.68 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 434.18 2172 434.38 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 444.68 2172 444.88 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 442.58 2172 442.78 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 425.78 2172 425.98 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 333.38 2172 333.58 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 335.48 2172 335.68 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 337.58 2172 337.78 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 339.68 2172 339.88 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 421.58 2172 421.78 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 436.28 2172 436.48 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 358.58 2172 358.78 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 415.28 2172 415.48 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 413.18 2172 413.38 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 446.78 2172 446.98 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 427.88 2172 428.08 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 429.98 2172 430.18 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 440.48 2172 440.68 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 406.88 2172 407.08 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 383.78 2172 383.98 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 400.58 2172 400.78 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 408.98 2172 409.18 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 390.08 2172 390.28 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 343.88 2172 344.08 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 348.08 2172 348.28 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 350.18 2172 350.38 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 352.28 2172 352.48 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 396.38 2172 396.58 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 394.28 2172 394.48 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 297.68 2172 297.88 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 306.08 2172 306.28 ;
    END
  END res_data[9]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2171.28 282.98 2172 283.18 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1593.5 0 1593.7 0.72 ;
    END
  END rst_n
  PIN s_axi_aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.62 0 1566.82 0.72 ;
    END
  END s_axi_aclk
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.06 0 1580.26 0.72 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1601.18 0 1601.38 0.72 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1603.1 0 1603.3 0.72 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1587.74 0 1587.94 0.72 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1599.26 0 1599.46 0.72 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1597.34 0 1597.54 0.72 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.98 0 1582.18 0.72 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.22 0 1576.42 0.72 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1583.9 0 1584.1 0.72 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1605.02 0 1605.22 0.72 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1606.94 0 1607.14 0.72 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1608.86 0 1609.06 0.72 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_aresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1589.66 0 1589.86 0.72 ;
    END
  END s_axi_aresetn
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1562.78 0 1562.98 0.72 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1595.42 0 1595.62 0.72 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1612.7 0 1612.9 0.72 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1622.3 0 1622.5 0.72 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1626.14 0 1626.34 0.72 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1631.9 0 1632.1 0.72 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1620.38 0 1620.58 0.72 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1614.62 0 1614.82 0.72 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1616.54 0 1616.74 0.72 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.46 0 1618.66 0.72 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1591.58 0 1591.78 0.72 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1628.06 0 1628.26 0.72 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1624.22 0 1624.42 0.72 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1629.98 0 1630.18 0.72 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1572.38 0 1572.58 0.72 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1610.78 0 1610.98 0.72 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1574.3 0 1574.5 0.72 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  549.02 0 549.22 0.72 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1568.54 0 1568.74 0.72 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1570.46 0 1570.66 0.72 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2157.98 0 2158.18 0.72 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2113.82 0 2114.02 0.72 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2140.7 0 2140.9 0.72 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2090.78 0 2090.98 0.72 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2115.74 0 2115.94 0.72 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2142.62 0 2142.82 0.72 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2144.54 0 2144.74 0.72 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2117.66 0 2117.86 0.72 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2075.42 0 2075.62 0.72 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2098.46 0 2098.66 0.72 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2152.22 0 2152.42 0.72 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2102.3 0 2102.5 0.72 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2088.86 0 2089.06 0.72 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2121.5 0 2121.7 0.72 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2073.5 0 2073.7 0.72 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2146.46 0 2146.66 0.72 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2123.42 0 2123.62 0.72 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2106.14 0 2106.34 0.72 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2079.26 0 2079.46 0.72 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2125.34 0 2125.54 0.72 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2119.58 0 2119.78 0.72 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2154.14 0 2154.34 0.72 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2127.26 0 2127.46 0.72 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2156.06 0 2156.26 0.72 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2071.58 0 2071.78 0.72 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2129.18 0 2129.38 0.72 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2081.18 0 2081.38 0.72 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2094.62 0 2094.82 0.72 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2131.1 0 2131.3 0.72 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2096.54 0 2096.74 0.72 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2085.02 0 2085.22 0.72 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2133.02 0 2133.22 0.72 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2086.94 0 2087.14 0.72 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  550.94 0 551.14 0.72 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2100.38 0 2100.58 0.72 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2148.38 0 2148.58 0.72 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2134.94 0 2135.14 0.72 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1.82 0 2.02 0.72 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3.74 0 3.94 0.72 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  5.66 0 5.86 0.72 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  7.58 0 7.78 0.72 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  9.5 0 9.7 0.72 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  11.42 0 11.62 0.72 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  13.34 0 13.54 0.72 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  15.26 0 15.46 0.72 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  17.18 0 17.38 0.72 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.1 0 19.3 0.72 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2109.98 0 2110.18 0.72 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.02 0 21.22 0.72 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.94 0 23.14 0.72 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.86 0 25.06 0.72 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  26.78 0 26.98 0.72 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  28.7 0 28.9 0.72 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.62 0 30.82 0.72 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  32.54 0 32.74 0.72 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  34.46 0 34.66 0.72 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  36.38 0 36.58 0.72 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  38.3 0 38.5 0.72 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2104.22 0 2104.42 0.72 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 0 40.42 0.72 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  42.14 0 42.34 0.72 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2077.34 0 2077.54 0.72 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2136.86 0 2137.06 0.72 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2150.3 0 2150.5 0.72 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  44.06 0 44.26 0.72 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  45.98 0 46.18 0.72 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  47.9 0 48.1 0.72 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.82 0 50.02 0.72 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2108.06 0 2108.26 0.72 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2092.7 0 2092.9 0.72 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  51.74 0 51.94 0.72 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  53.66 0 53.86 0.72 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  55.58 0 55.78 0.72 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2138.78 0 2138.98 0.72 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.74 0 99.94 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  101.66 0 101.86 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  597.02 0 597.22 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.14 0 1050.34 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.98 0 1054.18 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1115.42 0 1115.62 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1121.18 0 1121.38 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1119.26 0 1119.46 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2083.1 0 2083.3 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2111.9 0 2112.1 0.72 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  541.34 0 541.54 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1052.06 0 1052.26 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.82 0 1058.02 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1090.46 0 1090.66 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1059.74 0 1059.94 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1117.34 0 1117.54 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1061.66 0 1061.86 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1080.86 0 1081.06 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2069.66 0 2069.86 0.72 ;
    END
  END scan_out[8]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  543.26 0 543.46 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1935.88 1218.5 1943.88 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1501.46 1218.5 1509.46 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1067.04 1218.5 1075.04 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  632.62 1218.5 640.62 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  198.2 1218.5 206.2 1228.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1965.88 1218.5 1973.88 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1531.46 1218.5 1539.46 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1097.04 1218.5 1105.04 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  662.62 1218.5 670.62 1228.5 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  228.2 1218.5 236.2 1228.5 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2172 1228.5 ;
    LAYER Metal2 ;
     RECT  0 0 2172 1228.5 ;
    LAYER Metal3 ;
     RECT  0 0 2172 1228.5 ;
    LAYER Metal4 ;
     RECT  0 0 2172 1228.5 ;
    LAYER Metal5 ;
     RECT  0 0 2172 1228.5 ;
    LAYER TopMetal1 ;
     RECT  0 0 2172 1228.5 ;
  END
END toyon_pcr
END LIBRARY
