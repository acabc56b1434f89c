# written by scripts/write_views.tcl from 6_final.odb, write_abstract_lef -bloat_occupied_layers
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dint
  FOREIGN dint 0 0 ;
  CLASS BLOCK ;
  SIZE 3454.415 BY 2168.01 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1756.83 0 1757.11 1 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1743.03 0 1743.31 1 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1741.65 0 1741.93 1 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1755.45 0 1755.73 1 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1754.07 0 1754.35 1 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1752.69 0 1752.97 1 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1751.31 0 1751.59 1 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1749.93 0 1750.21 1 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1748.55 0 1748.83 1 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1747.17 0 1747.45 1 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1745.79 0 1746.07 1 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1744.41 0 1744.69 1 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1733.37 0 1733.65 1 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1720.95 0 1721.23 1 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1707.15 0 1707.43 1 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1705.77 0 1706.05 1 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1704.39 0 1704.67 1 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1703.01 0 1703.29 1 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1701.63 0 1701.91 1 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1700.25 0 1700.53 1 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1698.87 0 1699.15 1 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1697.49 0 1697.77 1 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1696.11 0 1696.39 1 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1694.73 0 1695.01 1 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1719.57 0 1719.85 1 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1693.35 0 1693.63 1 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1691.97 0 1692.25 1 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1690.59 0 1690.87 1 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1689.21 0 1689.49 1 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1687.83 0 1688.11 1 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1686.45 0 1686.73 1 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1685.07 0 1685.35 1 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1683.69 0 1683.97 1 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1682.31 0 1682.59 1 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1680.93 0 1681.21 1 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1718.19 0 1718.47 1 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1679.55 0 1679.83 1 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1678.17 0 1678.45 1 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1716.81 0 1717.09 1 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1715.43 0 1715.71 1 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1714.05 0 1714.33 1 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1712.67 0 1712.95 1 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1711.29 0 1711.57 1 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1709.91 0 1710.19 1 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1708.53 0 1708.81 1 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1722.33 0 1722.61 1 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1731.99 0 1732.27 1 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1723.71 0 1723.99 1 ;
    END
  END apb_pslverr
  PIN apb_pstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1740.27 0 1740.55 1 ;
    END
  END apb_pstrb[0]
  PIN apb_pstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1738.89 0 1739.17 1 ;
    END
  END apb_pstrb[1]
  PIN apb_pstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1737.51 0 1737.79 1 ;
    END
  END apb_pstrb[2]
  PIN apb_pstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1736.13 0 1736.41 1 ;
    END
  END apb_pstrb[3]
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1800.99 0 1801.27 1 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1787.19 0 1787.47 1 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1785.81 0 1786.09 1 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1784.43 0 1784.71 1 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1783.05 0 1783.33 1 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1781.67 0 1781.95 1 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1780.29 0 1780.57 1 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1778.91 0 1779.19 1 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1777.53 0 1777.81 1 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1776.15 0 1776.43 1 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1774.77 0 1775.05 1 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1799.61 0 1799.89 1 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1773.39 0 1773.67 1 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1772.01 0 1772.29 1 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1770.63 0 1770.91 1 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1769.25 0 1769.53 1 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1767.87 0 1768.15 1 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1766.49 0 1766.77 1 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1765.11 0 1765.39 1 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1763.73 0 1764.01 1 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1762.35 0 1762.63 1 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1760.97 0 1761.25 1 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1798.23 0 1798.51 1 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1759.59 0 1759.87 1 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1758.21 0 1758.49 1 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1796.85 0 1797.13 1 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1795.47 0 1795.75 1 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1794.09 0 1794.37 1 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1792.71 0 1792.99 1 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1791.33 0 1791.61 1 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1789.95 0 1790.23 1 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1788.57 0 1788.85 1 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1734.75 0 1735.03 1 ;
    END
  END apb_pwrite
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1726.47 0 1726.75 1 ;
    END
  END core_clk
  PIN credit_rtn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1017.32 3454.415 1017.92 ;
    END
  END credit_rtn
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1727.85 0 1728.13 1 ;
    END
  END irq
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1729.23 0 1729.51 1 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1730.61 0 1730.89 1 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1725.09 0 1725.37 1 ;
    END
  END rst_n
  PIN rx0_llr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1094.84 1 1095.44 ;
    END
  END rx0_llr[0]
  PIN rx0_llr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1097.56 1 1098.16 ;
    END
  END rx0_llr[1]
  PIN rx0_llr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1100.28 1 1100.88 ;
    END
  END rx0_llr[2]
  PIN rx0_llr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1111.16 1 1111.76 ;
    END
  END rx0_llr[3]
  PIN rx0_llr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1113.88 1 1114.48 ;
    END
  END rx0_llr[4]
  PIN rx0_llr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1116.6 1 1117.2 ;
    END
  END rx0_llr[5]
  PIN rx0_sob
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1103 1 1103.6 ;
    END
  END rx0_sob
  PIN rx0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1108.44 1 1109.04 ;
    END
  END rx0_valid
  PIN rx1_llr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1050.64 1 1051.24 ;
    END
  END rx1_llr[0]
  PIN rx1_llr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1053.36 1 1053.96 ;
    END
  END rx1_llr[1]
  PIN rx1_llr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1056.08 1 1056.68 ;
    END
  END rx1_llr[2]
  PIN rx1_llr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1066.96 1 1067.56 ;
    END
  END rx1_llr[3]
  PIN rx1_llr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1069.68 1 1070.28 ;
    END
  END rx1_llr[4]
  PIN rx1_llr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1072.4 1 1073 ;
    END
  END rx1_llr[5]
  PIN rx1_sob
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1058.8 1 1059.4 ;
    END
  END rx1_sob
  PIN rx1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1064.24 1 1064.84 ;
    END
  END rx1_valid
  PIN rxclk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1105.72 1 1106.32 ;
    END
  END rxclk0
  PIN rxclk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1061.52 1 1062.12 ;
    END
  END rxclk1
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1675.41 0 1675.69 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1674.03 0 1674.31 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1672.65 0 1672.93 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1671.27 0 1671.55 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1669.89 0 1670.17 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1668.51 0 1668.79 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1667.13 0 1667.41 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1665.75 0 1666.03 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1664.37 0 1664.65 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1662.99 0 1663.27 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1661.61 0 1661.89 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1660.23 0 1660.51 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1658.85 0 1659.13 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1657.47 0 1657.75 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1656.09 0 1656.37 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1654.71 0 1654.99 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1653.33 0 1653.61 1 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1676.79 0 1677.07 1 ;
    END
  END test_mode
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1026.84 3454.415 1027.44 ;
    END
  END tx_data[0]
  PIN tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1054.04 3454.415 1054.64 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1056.76 3454.415 1057.36 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1059.48 3454.415 1060.08 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1062.2 3454.415 1062.8 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1064.92 3454.415 1065.52 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1067.64 3454.415 1068.24 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1070.36 3454.415 1070.96 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1073.08 3454.415 1073.68 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1075.8 3454.415 1076.4 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1078.52 3454.415 1079.12 ;
    END
  END tx_data[19]
  PIN tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1029.56 3454.415 1030.16 ;
    END
  END tx_data[1]
  PIN tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1081.24 3454.415 1081.84 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1086.68 3454.415 1087.28 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1089.4 3454.415 1090 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1092.12 3454.415 1092.72 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1094.84 3454.415 1095.44 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1097.56 3454.415 1098.16 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1100.28 3454.415 1100.88 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1103 3454.415 1103.6 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1105.72 3454.415 1106.32 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1108.44 3454.415 1109.04 ;
    END
  END tx_data[29]
  PIN tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1032.28 3454.415 1032.88 ;
    END
  END tx_data[2]
  PIN tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1111.16 3454.415 1111.76 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1113.88 3454.415 1114.48 ;
    END
  END tx_data[31]
  PIN tx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1116.6 3454.415 1117.2 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1119.32 3454.415 1119.92 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1122.04 3454.415 1122.64 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1124.76 3454.415 1125.36 ;
    END
  END tx_data[35]
  PIN tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1035 3454.415 1035.6 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1037.72 3454.415 1038.32 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1040.44 3454.415 1041.04 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1043.16 3454.415 1043.76 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1045.88 3454.415 1046.48 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1048.6 3454.415 1049.2 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1051.32 3454.415 1051.92 ;
    END
  END tx_data[9]
  PIN tx_eob
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1127.48 3454.415 1128.08 ;
    END
  END tx_eob
  PIN tx_sob
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1130.2 3454.415 1130.8 ;
    END
  END tx_sob
  PIN tx_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1135.64 3454.415 1136.24 ;
    END
  END tx_tag[0]
  PIN tx_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1138.36 3454.415 1138.96 ;
    END
  END tx_tag[1]
  PIN tx_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1141.08 3454.415 1141.68 ;
    END
  END tx_tag[2]
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1132.92 3454.415 1133.52 ;
    END
  END tx_valid
  PIN txclk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3453.415 1083.96 3454.415 1084.56 ;
    END
  END txclk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  12.42 2148 3442.18 2149.6 ;
        RECT  12.42 2120.8 3442.18 2122.4 ;
        RECT  12.42 2093.6 3442.18 2095.2 ;
        RECT  12.42 2066.4 3442.18 2068 ;
        RECT  12.42 2039.2 3442.18 2040.8 ;
        RECT  12.42 2012 3442.18 2013.6 ;
        RECT  12.42 1984.8 3442.18 1986.4 ;
        RECT  12.42 1957.6 3442.18 1959.2 ;
        RECT  12.42 1930.4 3442.18 1932 ;
        RECT  12.42 1903.2 3442.18 1904.8 ;
        RECT  12.42 1876 3442.18 1877.6 ;
        RECT  12.42 1848.8 3442.18 1850.4 ;
        RECT  12.42 1821.6 3442.18 1823.2 ;
        RECT  12.42 1794.4 3442.18 1796 ;
        RECT  12.42 1767.2 3442.18 1768.8 ;
        RECT  12.42 1740 3442.18 1741.6 ;
        RECT  12.42 1712.8 3442.18 1714.4 ;
        RECT  12.42 1685.6 3442.18 1687.2 ;
        RECT  12.42 1658.4 3442.18 1660 ;
        RECT  12.42 1631.2 3442.18 1632.8 ;
        RECT  12.42 1604 3442.18 1605.6 ;
        RECT  12.42 1576.8 3442.18 1578.4 ;
        RECT  12.42 1549.6 3442.18 1551.2 ;
        RECT  12.42 1522.4 3442.18 1524 ;
        RECT  12.42 1495.2 3442.18 1496.8 ;
        RECT  12.42 1468 3442.18 1469.6 ;
        RECT  12.42 1440.8 3442.18 1442.4 ;
        RECT  12.42 1413.6 3442.18 1415.2 ;
        RECT  12.42 1386.4 3442.18 1388 ;
        RECT  12.42 1359.2 3442.18 1360.8 ;
        RECT  12.42 1332 3442.18 1333.6 ;
        RECT  12.42 1304.8 3442.18 1306.4 ;
        RECT  12.42 1277.6 3442.18 1279.2 ;
        RECT  12.42 1250.4 3442.18 1252 ;
        RECT  12.42 1223.2 3442.18 1224.8 ;
        RECT  12.42 1196 3442.18 1197.6 ;
        RECT  12.42 1168.8 3442.18 1170.4 ;
        RECT  12.42 1141.6 3442.18 1143.2 ;
        RECT  12.42 1114.4 3442.18 1116 ;
        RECT  12.42 1087.2 3442.18 1088.8 ;
        RECT  12.42 1060 3442.18 1061.6 ;
        RECT  12.42 1032.8 3442.18 1034.4 ;
        RECT  12.42 1005.6 3442.18 1007.2 ;
        RECT  12.42 978.4 3442.18 980 ;
        RECT  12.42 951.2 3442.18 952.8 ;
        RECT  12.42 924 3442.18 925.6 ;
        RECT  12.42 896.8 3442.18 898.4 ;
        RECT  12.42 869.6 3442.18 871.2 ;
        RECT  12.42 842.4 3442.18 844 ;
        RECT  12.42 815.2 3442.18 816.8 ;
        RECT  12.42 788 3442.18 789.6 ;
        RECT  12.42 760.8 3442.18 762.4 ;
        RECT  12.42 733.6 3442.18 735.2 ;
        RECT  12.42 706.4 3442.18 708 ;
        RECT  12.42 679.2 3442.18 680.8 ;
        RECT  12.42 652 3442.18 653.6 ;
        RECT  12.42 624.8 3442.18 626.4 ;
        RECT  12.42 597.6 3442.18 599.2 ;
        RECT  12.42 570.4 3442.18 572 ;
        RECT  12.42 543.2 3442.18 544.8 ;
        RECT  12.42 516 3442.18 517.6 ;
        RECT  12.42 488.8 3442.18 490.4 ;
        RECT  12.42 461.6 3442.18 463.2 ;
        RECT  12.42 434.4 3442.18 436 ;
        RECT  12.42 407.2 3442.18 408.8 ;
        RECT  12.42 380 3442.18 381.6 ;
        RECT  12.42 352.8 3442.18 354.4 ;
        RECT  12.42 325.6 3442.18 327.2 ;
        RECT  12.42 298.4 3442.18 300 ;
        RECT  12.42 271.2 3442.18 272.8 ;
        RECT  12.42 244 3442.18 245.6 ;
        RECT  12.42 216.8 3442.18 218.4 ;
        RECT  12.42 189.6 3442.18 191.2 ;
        RECT  12.42 162.4 3442.18 164 ;
        RECT  12.42 135.2 3442.18 136.8 ;
        RECT  12.42 108 3442.18 109.6 ;
        RECT  12.42 80.8 3442.18 82.4 ;
        RECT  12.42 53.6 3442.18 55.2 ;
        RECT  12.42 26.4 3442.18 28 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  12.42 2134.4 3442.18 2136 ;
        RECT  12.42 2107.2 3442.18 2108.8 ;
        RECT  12.42 2080 3442.18 2081.6 ;
        RECT  12.42 2052.8 3442.18 2054.4 ;
        RECT  12.42 2025.6 3442.18 2027.2 ;
        RECT  12.42 1998.4 3442.18 2000 ;
        RECT  12.42 1971.2 3442.18 1972.8 ;
        RECT  12.42 1944 3442.18 1945.6 ;
        RECT  12.42 1916.8 3442.18 1918.4 ;
        RECT  12.42 1889.6 3442.18 1891.2 ;
        RECT  12.42 1862.4 3442.18 1864 ;
        RECT  12.42 1835.2 3442.18 1836.8 ;
        RECT  12.42 1808 3442.18 1809.6 ;
        RECT  12.42 1780.8 3442.18 1782.4 ;
        RECT  12.42 1753.6 3442.18 1755.2 ;
        RECT  12.42 1726.4 3442.18 1728 ;
        RECT  12.42 1699.2 3442.18 1700.8 ;
        RECT  12.42 1672 3442.18 1673.6 ;
        RECT  12.42 1644.8 3442.18 1646.4 ;
        RECT  12.42 1617.6 3442.18 1619.2 ;
        RECT  12.42 1590.4 3442.18 1592 ;
        RECT  12.42 1563.2 3442.18 1564.8 ;
        RECT  12.42 1536 3442.18 1537.6 ;
        RECT  12.42 1508.8 3442.18 1510.4 ;
        RECT  12.42 1481.6 3442.18 1483.2 ;
        RECT  12.42 1454.4 3442.18 1456 ;
        RECT  12.42 1427.2 3442.18 1428.8 ;
        RECT  12.42 1400 3442.18 1401.6 ;
        RECT  12.42 1372.8 3442.18 1374.4 ;
        RECT  12.42 1345.6 3442.18 1347.2 ;
        RECT  12.42 1318.4 3442.18 1320 ;
        RECT  12.42 1291.2 3442.18 1292.8 ;
        RECT  12.42 1264 3442.18 1265.6 ;
        RECT  12.42 1236.8 3442.18 1238.4 ;
        RECT  12.42 1209.6 3442.18 1211.2 ;
        RECT  12.42 1182.4 3442.18 1184 ;
        RECT  12.42 1155.2 3442.18 1156.8 ;
        RECT  12.42 1128 3442.18 1129.6 ;
        RECT  12.42 1100.8 3442.18 1102.4 ;
        RECT  12.42 1073.6 3442.18 1075.2 ;
        RECT  12.42 1046.4 3442.18 1048 ;
        RECT  12.42 1019.2 3442.18 1020.8 ;
        RECT  12.42 992 3442.18 993.6 ;
        RECT  12.42 964.8 3442.18 966.4 ;
        RECT  12.42 937.6 3442.18 939.2 ;
        RECT  12.42 910.4 3442.18 912 ;
        RECT  12.42 883.2 3442.18 884.8 ;
        RECT  12.42 856 3442.18 857.6 ;
        RECT  12.42 828.8 3442.18 830.4 ;
        RECT  12.42 801.6 3442.18 803.2 ;
        RECT  12.42 774.4 3442.18 776 ;
        RECT  12.42 747.2 3442.18 748.8 ;
        RECT  12.42 720 3442.18 721.6 ;
        RECT  12.42 692.8 3442.18 694.4 ;
        RECT  12.42 665.6 3442.18 667.2 ;
        RECT  12.42 638.4 3442.18 640 ;
        RECT  12.42 611.2 3442.18 612.8 ;
        RECT  12.42 584 3442.18 585.6 ;
        RECT  12.42 556.8 3442.18 558.4 ;
        RECT  12.42 529.6 3442.18 531.2 ;
        RECT  12.42 502.4 3442.18 504 ;
        RECT  12.42 475.2 3442.18 476.8 ;
        RECT  12.42 448 3442.18 449.6 ;
        RECT  12.42 420.8 3442.18 422.4 ;
        RECT  12.42 393.6 3442.18 395.2 ;
        RECT  12.42 366.4 3442.18 368 ;
        RECT  12.42 339.2 3442.18 340.8 ;
        RECT  12.42 312 3442.18 313.6 ;
        RECT  12.42 284.8 3442.18 286.4 ;
        RECT  12.42 257.6 3442.18 259.2 ;
        RECT  12.42 230.4 3442.18 232 ;
        RECT  12.42 203.2 3442.18 204.8 ;
        RECT  12.42 176 3442.18 177.6 ;
        RECT  12.42 148.8 3442.18 150.4 ;
        RECT  12.42 121.6 3442.18 123.2 ;
        RECT  12.42 94.4 3442.18 96 ;
        RECT  12.42 67.2 3442.18 68.8 ;
        RECT  12.42 40 3442.18 41.6 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER pwell ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER li1 ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER met1 ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER met2 ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER met3 ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER met4 ;
     RECT  0 0 3454.415 2165.11 ;
    LAYER met5 ;
     RECT  0 0 3454.415 2165.11 ;
  END
END dint
END LIBRARY
