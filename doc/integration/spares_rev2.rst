.. written by make views from final.odb of revision 2, and copied here by make views-update

1280 spare cells in 80 groups, 15,822 um2, at the lower left corner of each cell.

.. table:: Spare cells of revision 2 by kind

   ================  =====
   cell              count
   ================  =====
   sg13g2_a21oi_1    80
   sg13g2_a22oi_1    80
   sg13g2_buf_4      80
   sg13g2_inv_2      160
   sg13g2_mux2_1     80
   sg13g2_nand2_1    160
   sg13g2_nor2_1     160
   sg13g2_o21ai_1    80
   sg13g2_sdfrbpq_1  80
   sg13g2_tielo      320
   ================  =====

10 of them drive a metal fix's nets (drives), the rest are free.

.. table:: Spare cells of revision 2

   ==============  ================  =======  =======  =====================
   instance        cell              x (um)   y (um)   drives
   ==============  ================  =======  =======  =====================
   spare_0_0       sg13g2_sdfrbpq_1  1710.24  907.20   free
   spare_0_1       sg13g2_mux2_1     1705.44  907.20   free
   spare_0_2       sg13g2_a22oi_1    1711.68  903.42   free
   spare_0_3       sg13g2_a21oi_1    1707.36  918.54   free
   spare_0_4       sg13g2_o21ai_1    1703.04  907.20   free
   spare_0_5       sg13g2_nand2_1    1712.16  922.32   free
   spare_0_6       sg13g2_nand2_1    1712.64  899.64   free
   spare_0_7       sg13g2_nor2_1     1710.24  895.86   free
   spare_0_8       sg13g2_nor2_1     1714.08  922.32   free
   spare_0_9       sg13g2_inv_2      1716.00  922.32   free
   spare_0_10      sg13g2_inv_2      1722.24  910.98   free
   spare_0_11      sg13g2_buf_4      1709.76  918.54   free
   spare_0_tie_0   sg13g2_tielo      1701.60  914.76   free
   spare_0_tie_1   sg13g2_tielo      1700.64  918.54   free
   spare_0_tie_2   sg13g2_tielo      1710.24  892.08   free
   spare_0_tie_3   sg13g2_tielo      1710.24  929.88   free
   spare_1_0       sg13g2_sdfrbpq_1  1510.08  1111.32  free
   spare_1_1       sg13g2_mux2_1     1510.08  1115.10  free
   spare_1_2       sg13g2_a22oi_1    1507.20  1115.10  free
   spare_1_3       sg13g2_a21oi_1    1514.88  1115.10  free
   spare_1_4       sg13g2_o21ai_1    1504.80  1115.10  free
   spare_1_5       sg13g2_nand2_1    1508.16  1096.20  free
   spare_1_6       sg13g2_nand2_1    1502.88  1115.10  free
   spare_1_7       sg13g2_nor2_1     1502.88  1122.66  free
   spare_1_8       sg13g2_nor2_1     1517.28  1115.10  free
   spare_1_9       sg13g2_inv_2      1508.16  1103.76  free
   spare_1_10      sg13g2_inv_2      1498.56  1115.10  free
   spare_1_11      sg13g2_buf_4      1506.24  1111.32  free
   spare_1_tie_0   sg13g2_tielo      1511.52  1099.98  free
   spare_1_tie_1   sg13g2_tielo      1504.32  1099.98  free
   spare_1_tie_2   sg13g2_tielo      1500.96  1122.66  free
   spare_1_tie_3   sg13g2_tielo      1507.68  1099.98  free
   spare_2_0       sg13g2_sdfrbpq_1  1510.56  1307.88  free
   spare_2_1       sg13g2_mux2_1     1510.56  1315.44  free
   spare_2_2       sg13g2_a22oi_1    1510.56  1319.22  free
   spare_2_3       sg13g2_a21oi_1    1520.16  1311.66  free
   spare_2_4       sg13g2_o21ai_1    1524.48  1315.44  free
   spare_2_5       sg13g2_nand2_1    1522.56  1311.66  free
   spare_2_6       sg13g2_nand2_1    1498.08  1319.22  free
   spare_2_7       sg13g2_nor2_1     1526.88  1315.44  free
   spare_2_8       sg13g2_nor2_1     1524.48  1311.66  free
   spare_2_9       sg13g2_inv_2      1498.08  1326.78  free
   spare_2_10      sg13g2_inv_2      1495.20  1296.54  free
   spare_2_11      sg13g2_buf_4      1516.32  1311.66  free
   spare_2_tie_0   sg13g2_tielo      1515.36  1315.44  free
   spare_2_tie_1   sg13g2_tielo      1501.92  1319.22  free
   spare_2_tie_2   sg13g2_tielo      1501.92  1330.56  free
   spare_2_tie_3   sg13g2_tielo      1531.68  1315.44  free
   spare_3_0       sg13g2_sdfrbpq_1  1708.32  710.64   free
   spare_3_1       sg13g2_mux2_1     1703.52  710.64   free
   spare_3_2       sg13g2_a22oi_1    1701.60  706.86   free
   spare_3_3       sg13g2_a21oi_1    1715.52  714.42   free
   spare_3_4       sg13g2_o21ai_1    1697.28  710.64   free
   spare_3_5       sg13g2_nand2_1    1708.32  721.98   free
   spare_3_6       sg13g2_nand2_1    1694.88  706.86   free
   spare_3_7       sg13g2_nor2_1     1695.36  710.64   free
   spare_3_8       sg13g2_nor2_1     1706.40  721.98   free
   spare_3_9       sg13g2_inv_2      1710.24  699.30   free
   spare_3_10      sg13g2_inv_2      1708.32  699.30   free
   spare_3_11      sg13g2_buf_4      1699.68  710.64   free
   spare_3_tie_0   sg13g2_tielo      1710.24  721.98   free
   spare_3_tie_1   sg13g2_tielo      1719.84  714.42   free
   spare_3_tie_2   sg13g2_tielo      1696.80  706.86   free
   spare_3_tie_3   sg13g2_tielo      1693.44  710.64   free
   spare_4_0       sg13g2_sdfrbpq_1  1707.84  1304.10  free
   spare_4_1       sg13g2_mux2_1     1707.84  1315.44  free
   spare_4_2       sg13g2_a22oi_1    1701.12  1315.44  free
   spare_4_3       sg13g2_a21oi_1    1696.32  1307.88  free
   spare_4_4       sg13g2_o21ai_1    1719.84  1315.44  free
   spare_4_5       sg13g2_nand2_1    1707.84  1323.00  free
   spare_4_6       sg13g2_nand2_1    1694.40  1315.44  free
   spare_4_7       sg13g2_nor2_1     1690.56  1315.44  free
   spare_4_8       sg13g2_nor2_1     1709.76  1323.00  free
   spare_4_9       sg13g2_inv_2      1692.48  1315.44  free
   spare_4_10      sg13g2_inv_2      1715.52  1307.88  free
   spare_4_11      sg13g2_buf_4      1704.00  1304.10  free
   spare_4_tie_0   sg13g2_tielo      1699.20  1315.44  free
   spare_4_tie_1   sg13g2_tielo      1713.12  1326.78  free
   spare_4_tie_2   sg13g2_tielo      1702.08  1296.54  free
   spare_4_tie_3   sg13g2_tielo      1697.28  1315.44  free
   spare_5_0       sg13g2_sdfrbpq_1  1509.60  706.86   free
   spare_5_1       sg13g2_mux2_1     1509.60  714.42   free
   spare_5_2       sg13g2_a22oi_1    1506.72  714.42   free
   spare_5_3       sg13g2_a21oi_1    1507.20  718.20   free
   spare_5_4       sg13g2_o21ai_1    1514.40  714.42   free
   spare_5_5       sg13g2_nand2_1    1507.20  699.30   free
   spare_5_6       sg13g2_nand2_1    1507.68  706.86   free
   spare_5_7       sg13g2_nor2_1     1505.76  725.76   free
   spare_5_8       sg13g2_nor2_1     1512.00  725.76   free
   spare_5_9       sg13g2_inv_2      1500.96  710.64   free
   spare_5_10      sg13g2_inv_2      1505.28  699.30   free
   spare_5_11      sg13g2_buf_4      1502.88  710.64   free
   spare_5_tie_0   sg13g2_tielo      1499.04  710.64   free
   spare_5_tie_1   sg13g2_tielo      1510.08  725.76   free
   spare_5_tie_2   sg13g2_tielo      1523.52  710.64   free
   spare_5_tie_3   sg13g2_tielo      1503.36  714.42   free
   spare_6_0       sg13g2_sdfrbpq_1  1309.92  309.96   free
   spare_6_1       sg13g2_mux2_1     1310.40  306.18   free
   spare_6_2       sg13g2_a22oi_1    1307.52  306.18   free
   spare_6_3       sg13g2_a21oi_1    1308.00  313.74   rev2_read_data1_n
   spare_6_4       sg13g2_o21ai_1    1305.60  313.74   free
   spare_6_5       sg13g2_nand2_1    1317.12  306.18   free
   spare_6_6       sg13g2_nand2_1    1310.40  321.30   free
   spare_6_7       sg13g2_nor2_1     1319.04  306.18   free
   spare_6_8       sg13g2_nor2_1     1315.68  302.40   rev2_read_data0
   spare_6_9       sg13g2_inv_2      1308.48  321.30   free
   spare_6_10      sg13g2_inv_2      1315.20  306.18   rev2_read_data1
   spare_6_11      sg13g2_buf_4      1306.08  309.96   free
   spare_6_tie_0   sg13g2_tielo      1316.16  317.52   free
   spare_6_tie_1   sg13g2_tielo      1317.60  302.40   free
   spare_6_tie_2   sg13g2_tielo      1310.40  294.84   free
   spare_6_tie_3   sg13g2_tielo      1306.56  321.30   free
   spare_7_0       sg13g2_sdfrbpq_1  1708.80  1111.32  free
   spare_7_1       sg13g2_mux2_1     1704.00  1111.32  free
   spare_7_2       sg13g2_a22oi_1    1708.80  1115.10  free
   spare_7_3       sg13g2_a21oi_1    1705.44  1103.76  free
   spare_7_4       sg13g2_o21ai_1    1708.80  1118.88  free
   spare_7_5       sg13g2_nand2_1    1711.20  1118.88  free
   spare_7_6       sg13g2_nand2_1    1708.80  1099.98  free
   spare_7_7       sg13g2_nor2_1     1708.80  1122.66  free
   spare_7_8       sg13g2_nor2_1     1696.80  1115.10  free
   spare_7_9       sg13g2_inv_2      1704.48  1099.98  free
   spare_7_10      sg13g2_inv_2      1706.40  1096.20  free
   spare_7_11      sg13g2_buf_4      1707.84  1107.54  free
   spare_7_tie_0   sg13g2_tielo      1706.88  1099.98  free
   spare_7_tie_1   sg13g2_tielo      1710.72  1099.98  free
   spare_7_tie_2   sg13g2_tielo      1710.72  1122.66  free
   spare_7_tie_3   sg13g2_tielo      1702.56  1103.76  free
   spare_8_0       sg13g2_sdfrbpq_1  1309.92  1307.88  free
   spare_8_1       sg13g2_mux2_1     1308.96  1311.66  free
   spare_8_2       sg13g2_a22oi_1    1303.68  1319.22  free
   spare_8_3       sg13g2_a21oi_1    1307.52  1307.88  free
   spare_8_4       sg13g2_o21ai_1    1323.36  1319.22  free
   spare_8_5       sg13g2_nand2_1    1301.76  1304.10  free
   spare_8_6       sg13g2_nand2_1    1309.92  1300.32  free
   spare_8_7       sg13g2_nor2_1     1303.68  1323.00  free
   spare_8_8       sg13g2_nor2_1     1303.68  1300.32  free
   spare_8_9       sg13g2_inv_2      1311.84  1300.32  free
   spare_8_10      sg13g2_inv_2      1305.60  1307.88  free
   spare_8_11      sg13g2_buf_4      1305.12  1311.66  free
   spare_8_tie_0   sg13g2_tielo      1292.16  1307.88  free
   spare_8_tie_1   sg13g2_tielo      1301.76  1323.00  free
   spare_8_tie_2   sg13g2_tielo      1303.68  1304.10  free
   spare_8_tie_3   sg13g2_tielo      1313.76  1300.32  free
   spare_9_0       sg13g2_sdfrbpq_1  1509.60  910.98   free
   spare_9_1       sg13g2_mux2_1     1508.64  907.20   free
   spare_9_2       sg13g2_a22oi_1    1506.72  895.86   free
   spare_9_3       sg13g2_a21oi_1    1506.72  903.42   free
   spare_9_4       sg13g2_o21ai_1    1513.44  907.20   free
   spare_9_5       sg13g2_nand2_1    1501.92  895.86   free
   spare_9_6       sg13g2_nand2_1    1499.04  929.88   free
   spare_9_7       sg13g2_nor2_1     1516.80  926.10   free
   spare_9_8       sg13g2_nor2_1     1514.88  895.86   free
   spare_9_9       sg13g2_inv_2      1496.64  926.10   free
   spare_9_10      sg13g2_inv_2      1512.96  926.10   free
   spare_9_11      sg13g2_buf_4      1503.36  922.32   free
   spare_9_tie_0   sg13g2_tielo      1501.44  922.32   free
   spare_9_tie_1   sg13g2_tielo      1518.72  926.10   free
   spare_9_tie_2   sg13g2_tielo      1516.80  895.86   free
   spare_9_tie_3   sg13g2_tielo      1514.88  926.10   free
   spare_10_0      sg13g2_sdfrbpq_1  1311.84  1111.32  free
   spare_10_1      sg13g2_mux2_1     1311.84  1107.54  free
   spare_10_2      sg13g2_a22oi_1    1308.96  1111.32  free
   spare_10_3      sg13g2_a21oi_1    1306.56  1111.32  free
   spare_10_4      sg13g2_o21ai_1    1309.44  1107.54  free
   spare_10_5      sg13g2_nand2_1    1308.00  1115.10  free
   spare_10_6      sg13g2_nand2_1    1312.32  1103.76  free
   spare_10_7      sg13g2_nor2_1     1316.64  1107.54  free
   spare_10_8      sg13g2_nor2_1     1309.92  1118.88  free
   spare_10_9      sg13g2_inv_2      1306.08  1115.10  free
   spare_10_10     sg13g2_inv_2      1311.84  1118.88  free
   spare_10_11     sg13g2_buf_4      1311.84  1115.10  free
   spare_10_tie_0  sg13g2_tielo      1314.24  1103.76  free
   spare_10_tie_1  sg13g2_tielo      1318.56  1107.54  free
   spare_10_tie_2  sg13g2_tielo      1308.48  1103.76  free
   spare_10_tie_3  sg13g2_tielo      1312.32  1122.66  free
   spare_11_0      sg13g2_sdfrbpq_1  1119.36  317.52   free
   spare_11_1      sg13g2_mux2_1     1116.00  313.74   free
   spare_11_2      sg13g2_a22oi_1    1113.12  313.74   free
   spare_11_3      sg13g2_a21oi_1    1113.12  321.30   free
   spare_11_4      sg13g2_o21ai_1    1119.36  328.86   free
   spare_11_5      sg13g2_nand2_1    1111.20  321.30   free
   spare_11_6      sg13g2_nand2_1    1114.56  325.08   free
   spare_11_7      sg13g2_nor2_1     1114.08  309.96   free
   spare_11_8      sg13g2_nor2_1     1117.44  328.86   free
   spare_11_9      sg13g2_inv_2      1121.76  328.86   free
   spare_11_10     sg13g2_inv_2      1116.00  309.96   free
   spare_11_11     sg13g2_buf_4      1115.52  317.52   free
   spare_11_tie_0  sg13g2_tielo      1109.28  321.30   free
   spare_11_tie_1  sg13g2_tielo      1112.16  309.96   free
   spare_11_tie_2  sg13g2_tielo      1115.52  328.86   free
   spare_11_tie_3  sg13g2_tielo      1115.04  306.18   free
   spare_12_0      sg13g2_sdfrbpq_1  1708.32  514.08   free
   spare_12_1      sg13g2_mux2_1     1708.32  517.86   free
   spare_12_2      sg13g2_a22oi_1    1705.44  517.86   free
   spare_12_3      sg13g2_a21oi_1    1702.08  514.08   free
   spare_12_4      sg13g2_o21ai_1    1705.92  506.52   free
   spare_12_5      sg13g2_nand2_1    1706.40  502.74   free
   spare_12_6      sg13g2_nand2_1    1701.60  517.86   free
   spare_12_7      sg13g2_nor2_1     1715.52  517.86   free
   spare_12_8      sg13g2_nor2_1     1713.12  502.74   free
   spare_12_9      sg13g2_inv_2      1704.48  502.74   free
   spare_12_10     sg13g2_inv_2      1703.52  517.86   free
   spare_12_11     sg13g2_buf_4      1704.48  514.08   free
   spare_12_tie_0  sg13g2_tielo      1704.48  521.64   free
   spare_12_tie_1  sg13g2_tielo      1699.68  517.86   free
   spare_12_tie_2  sg13g2_tielo      1717.44  517.86   free
   spare_12_tie_3  sg13g2_tielo      1708.32  502.74   free
   spare_13_0      sg13g2_sdfrbpq_1  1312.32  1512.00  free
   spare_13_1      sg13g2_mux2_1     1307.52  1512.00  free
   spare_13_2      sg13g2_a22oi_1    1308.48  1508.22  free
   spare_13_3      sg13g2_a21oi_1    1305.12  1512.00  free
   spare_13_4      sg13g2_o21ai_1    1309.44  1500.66  free
   spare_13_5      sg13g2_nand2_1    1309.92  1519.56  free
   spare_13_6      sg13g2_nand2_1    1306.56  1508.22  free
   spare_13_7      sg13g2_nor2_1     1311.84  1504.44  free
   spare_13_8      sg13g2_nor2_1     1301.28  1512.00  free
   spare_13_9      sg13g2_inv_2      1312.32  1523.34  free
   spare_13_10     sg13g2_inv_2      1303.20  1512.00  free
   spare_13_11     sg13g2_buf_4      1311.84  1519.56  free
   spare_13_tie_0  sg13g2_tielo      1308.00  1519.56  free
   spare_13_tie_1  sg13g2_tielo      1322.40  1523.34  free
   spare_13_tie_2  sg13g2_tielo      1307.52  1500.66  free
   spare_13_tie_3  sg13g2_tielo      1299.36  1512.00  free
   spare_14_0      sg13g2_sdfrbpq_1  1909.44  910.98   free
   spare_14_1      sg13g2_mux2_1     1904.64  910.98   free
   spare_14_2      sg13g2_a22oi_1    1907.52  903.42   free
   spare_14_3      sg13g2_a21oi_1    1902.24  914.76   free
   spare_14_4      sg13g2_o21ai_1    1904.16  907.20   free
   spare_14_5      sg13g2_nand2_1    1900.32  914.76   free
   spare_14_6      sg13g2_nand2_1    1908.48  899.64   free
   spare_14_7      sg13g2_nor2_1     1907.04  922.32   free
   spare_14_8      sg13g2_nor2_1     1902.72  910.98   free
   spare_14_9      sg13g2_inv_2      1904.64  914.76   free
   spare_14_10     sg13g2_inv_2      1901.76  918.54   free
   spare_14_11     sg13g2_buf_4      1907.04  914.76   free
   spare_14_tie_0  sg13g2_tielo      1905.60  903.42   free
   spare_14_tie_1  sg13g2_tielo      1906.56  899.64   free
   spare_14_tie_2  sg13g2_tielo      1903.68  918.54   free
   spare_14_tie_3  sg13g2_tielo      1902.24  903.42   free
   spare_15_0      sg13g2_sdfrbpq_1  1309.44  714.42   free
   spare_15_1      sg13g2_mux2_1     1309.44  710.64   free
   spare_15_2      sg13g2_a22oi_1    1306.56  710.64   free
   spare_15_3      sg13g2_a21oi_1    1301.76  718.20   free
   spare_15_4      sg13g2_o21ai_1    1306.56  718.20   free
   spare_15_5      sg13g2_nand2_1    1309.44  703.08   free
   spare_15_6      sg13g2_nand2_1    1296.00  721.98   free
   spare_15_7      sg13g2_nor2_1     1300.32  710.64   free
   spare_15_8      sg13g2_nor2_1     1297.44  718.20   free
   spare_15_9      sg13g2_inv_2      1307.52  703.08   free
   spare_15_10     sg13g2_inv_2      1299.36  714.42   free
   spare_15_11     sg13g2_buf_4      1309.44  718.20   free
   spare_15_tie_0  sg13g2_tielo      1311.36  703.08   free
   spare_15_tie_1  sg13g2_tielo      1319.04  710.64   free
   spare_15_tie_2  sg13g2_tielo      1294.08  721.98   free
   spare_15_tie_3  sg13g2_tielo      1316.64  721.98   free
   spare_16_0      sg13g2_sdfrbpq_1  2109.60  910.98   free
   spare_16_1      sg13g2_mux2_1     2104.80  910.98   free
   spare_16_2      sg13g2_a22oi_1    2106.72  922.32   free
   spare_16_3      sg13g2_a21oi_1    2096.16  914.76   free
   spare_16_4      sg13g2_o21ai_1    2110.08  895.86   free
   spare_16_5      sg13g2_nand2_1    2114.88  922.32   free
   spare_16_6      sg13g2_nand2_1    2113.44  903.42   free
   spare_16_7      sg13g2_nor2_1     2092.32  910.98   free
   spare_16_8      sg13g2_nor2_1     2092.32  914.76   free
   spare_16_9      sg13g2_inv_2      2109.60  922.32   free
   spare_16_10     sg13g2_inv_2      2102.40  903.42   free
   spare_16_11     sg13g2_buf_4      2109.60  903.42   free
   spare_16_tie_0  sg13g2_tielo      2096.16  910.98   free
   spare_16_tie_1  sg13g2_tielo      2114.88  899.64   free
   spare_16_tie_2  sg13g2_tielo      2098.08  910.98   free
   spare_16_tie_3  sg13g2_tielo      2109.60  926.10   free
   spare_17_0      sg13g2_sdfrbpq_1  1508.64  1512.00  free
   spare_17_1      sg13g2_mux2_1     1508.64  1508.22  free
   spare_17_2      sg13g2_a22oi_1    1505.76  1508.22  free
   spare_17_3      sg13g2_a21oi_1    1506.72  1515.78  free
   spare_17_4      sg13g2_o21ai_1    1502.40  1512.00  free
   spare_17_5      sg13g2_nand2_1    1500.48  1512.00  free
   spare_17_6      sg13g2_nand2_1    1503.84  1508.22  free
   spare_17_7      sg13g2_nor2_1     1513.44  1508.22  free
   spare_17_8      sg13g2_nor2_1     1506.72  1504.44  free
   spare_17_9      sg13g2_inv_2      1498.56  1512.00  free
   spare_17_10     sg13g2_inv_2      1508.64  1504.44  free
   spare_17_11     sg13g2_buf_4      1504.80  1512.00  free
   spare_17_tie_0  sg13g2_tielo      1501.92  1508.22  free
   spare_17_tie_1  sg13g2_tielo      1515.36  1508.22  free
   spare_17_tie_2  sg13g2_tielo      1510.08  1527.12  free
   spare_17_tie_3  sg13g2_tielo      1500.00  1508.22  free
   spare_18_0      sg13g2_sdfrbpq_1  1108.80  1107.54  free
   spare_18_1      sg13g2_mux2_1     1108.80  1111.32  free
   spare_18_2      sg13g2_a22oi_1    1113.60  1111.32  free
   spare_18_3      sg13g2_a21oi_1    1106.40  1107.54  free
   spare_18_4      sg13g2_o21ai_1    1106.40  1115.10  free
   spare_18_5      sg13g2_nand2_1    1108.80  1118.88  free
   spare_18_6      sg13g2_nand2_1    1112.64  1115.10  free
   spare_18_7      sg13g2_nor2_1     1106.88  1096.20  free
   spare_18_8      sg13g2_nor2_1     1106.88  1118.88  free
   spare_18_9      sg13g2_inv_2      1114.56  1115.10  free
   spare_18_10     sg13g2_inv_2      1108.80  1096.20  free
   spare_18_11     sg13g2_buf_4      1108.80  1115.10  free
   spare_18_tie_0  sg13g2_tielo      1102.08  1115.10  free
   spare_18_tie_1  sg13g2_tielo      1104.96  1118.88  free
   spare_18_tie_2  sg13g2_tielo      1116.48  1115.10  free
   spare_18_tie_3  sg13g2_tielo      1113.12  1103.76  free
   spare_19_0      sg13g2_sdfrbpq_1  908.16   910.98   free
   spare_19_1      sg13g2_mux2_1     907.20   907.20   free
   spare_19_2      sg13g2_a22oi_1    908.16   918.54   free
   spare_19_3      sg13g2_a21oi_1    905.76   903.42   free
   spare_19_4      sg13g2_o21ai_1    905.76   918.54   free
   spare_19_5      sg13g2_nand2_1    903.84   903.42   free
   spare_19_6      sg13g2_nand2_1    903.84   918.54   free
   spare_19_7      sg13g2_nor2_1     906.24   922.32   free
   spare_19_8      sg13g2_nor2_1     910.08   922.32   free
   spare_19_9      sg13g2_inv_2      901.92   903.42   free
   spare_19_10     sg13g2_inv_2      908.16   922.32   free
   spare_19_11     sg13g2_buf_4      907.20   914.76   free
   spare_19_tie_0  sg13g2_tielo      896.64   926.10   free
   spare_19_tie_1  sg13g2_tielo      908.16   895.86   free
   spare_19_tie_2  sg13g2_tielo      904.32   922.32   free
   spare_19_tie_3  sg13g2_tielo      912.00   922.32   free
   spare_20_0      sg13g2_sdfrbpq_1  1312.32  907.20   free
   spare_20_1      sg13g2_mux2_1     1310.40  910.98   free
   spare_20_2      sg13g2_a22oi_1    1309.44  907.20   free
   spare_20_3      sg13g2_a21oi_1    1312.32  918.54   free
   spare_20_4      sg13g2_o21ai_1    1304.16  910.98   free
   spare_20_5      sg13g2_nand2_1    1307.52  907.20   free
   spare_20_6      sg13g2_nand2_1    1310.40  918.54   free
   spare_20_7      sg13g2_nor2_1     1314.72  918.54   free
   spare_20_8      sg13g2_nor2_1     1302.24  910.98   free
   spare_20_9      sg13g2_inv_2      1305.60  907.20   free
   spare_20_10     sg13g2_inv_2      1308.48  918.54   free
   spare_20_11     sg13g2_buf_4      1306.56  910.98   free
   spare_20_tie_0  sg13g2_tielo      1306.56  918.54   free
   spare_20_tie_1  sg13g2_tielo      1316.64  918.54   free
   spare_20_tie_2  sg13g2_tielo      1300.32  910.98   free
   spare_20_tie_3  sg13g2_tielo      1303.68  907.20   free
   spare_21_0      sg13g2_sdfrbpq_1  1712.64  1508.22  free
   spare_21_1      sg13g2_mux2_1     1709.28  1496.88  free
   spare_21_2      sg13g2_a22oi_1    1706.40  1496.88  free
   spare_21_3      sg13g2_a21oi_1    1698.72  1504.44  free
   spare_21_4      sg13g2_o21ai_1    1709.28  1493.10  free
   spare_21_5      sg13g2_nand2_1    1704.48  1496.88  free
   spare_21_6      sg13g2_nand2_1    1714.08  1496.88  free
   spare_21_7      sg13g2_nor2_1     1700.16  1500.66  free
   spare_21_8      sg13g2_nor2_1     1707.36  1493.10  free
   spare_21_9      sg13g2_inv_2      1718.88  1496.88  free
   spare_21_10     sg13g2_inv_2      1705.44  1519.56  free
   spare_21_11     sg13g2_buf_4      1701.12  1504.44  free
   spare_21_tie_0  sg13g2_tielo      1711.68  1493.10  free
   spare_21_tie_1  sg13g2_tielo      1703.52  1515.78  free
   spare_21_tie_2  sg13g2_tielo      1702.56  1496.88  free
   spare_21_tie_3  sg13g2_tielo      1716.00  1496.88  free
   spare_22_0      sg13g2_sdfrbpq_1  1511.52  1708.56  free
   spare_22_1      sg13g2_mux2_1     1511.52  1704.78  free
   spare_22_2      sg13g2_a22oi_1    1508.64  1704.78  free
   spare_22_3      sg13g2_a21oi_1    1505.28  1708.56  free
   spare_22_4      sg13g2_o21ai_1    1511.52  1701.00  free
   spare_22_5      sg13g2_nand2_1    1510.56  1716.12  free
   spare_22_6      sg13g2_nand2_1    1506.72  1704.78  free
   spare_22_7      sg13g2_nor2_1     1516.32  1704.78  free
   spare_22_8      sg13g2_nor2_1     1509.60  1701.00  free
   spare_22_9      sg13g2_inv_2      1513.92  1701.00  free
   spare_22_10     sg13g2_inv_2      1503.36  1708.56  free
   spare_22_11     sg13g2_buf_4      1507.68  1708.56  free
   spare_22_tie_0  sg13g2_tielo      1501.44  1708.56  free
   spare_22_tie_1  sg13g2_tielo      1508.64  1716.12  free
   spare_22_tie_2  sg13g2_tielo      1507.68  1701.00  free
   spare_22_tie_3  sg13g2_tielo      1519.20  1712.34  free
   spare_23_0      sg13g2_sdfrbpq_1  1515.84  510.30   free
   spare_23_1      sg13g2_mux2_1     1511.04  510.30   free
   spare_23_2      sg13g2_a22oi_1    1511.04  521.64   free
   spare_23_3      sg13g2_a21oi_1    1508.64  510.30   free
   spare_23_4      sg13g2_o21ai_1    1511.04  506.52   free
   spare_23_5      sg13g2_nand2_1    1502.88  506.52   free
   spare_23_6      sg13g2_nand2_1    1515.84  498.96   free
   spare_23_7      sg13g2_nor2_1     1521.60  521.64   free
   spare_23_8      sg13g2_nor2_1     1527.84  517.86   free
   spare_23_9      sg13g2_inv_2      1508.64  506.52   free
   spare_23_10     sg13g2_inv_2      1525.92  517.86   free
   spare_23_11     sg13g2_buf_4      1513.44  506.52   free
   spare_23_tie_0  sg13g2_tielo      1509.12  521.64   free
   spare_23_tie_1  sg13g2_tielo      1507.20  521.64   free
   spare_23_tie_2  sg13g2_tielo      1529.76  517.86   free
   spare_23_tie_3  sg13g2_tielo      1504.80  506.52   free
   spare_24_0      sg13g2_sdfrbpq_1  1313.28  506.52   free
   spare_24_1      sg13g2_mux2_1     1313.28  502.74   free
   spare_24_2      sg13g2_a22oi_1    1310.40  506.52   free
   spare_24_3      sg13g2_a21oi_1    1308.00  506.52   free
   spare_24_4      sg13g2_o21ai_1    1310.88  510.30   free
   spare_24_5      sg13g2_nand2_1    1313.28  514.08   free
   spare_24_6      sg13g2_nand2_1    1317.12  510.30   free
   spare_24_7      sg13g2_nor2_1     1308.96  510.30   free
   spare_24_8      sg13g2_nor2_1     1304.16  506.52   free
   spare_24_9      sg13g2_inv_2      1315.20  514.08   free
   spare_24_10     sg13g2_inv_2      1306.08  506.52   free
   spare_24_11     sg13g2_buf_4      1313.28  510.30   free
   spare_24_tie_0  sg13g2_tielo      1319.04  510.30   free
   spare_24_tie_1  sg13g2_tielo      1310.40  498.96   free
   spare_24_tie_2  sg13g2_tielo      1302.24  506.52   free
   spare_24_tie_3  sg13g2_tielo      1320.96  510.30   free
   spare_25_0      sg13g2_sdfrbpq_1  1101.12  899.64   free
   spare_25_1      sg13g2_mux2_1     1101.12  903.42   free
   spare_25_2      sg13g2_a22oi_1    1098.24  903.42   free
   spare_25_3      sg13g2_a21oi_1    1093.44  903.42   free
   spare_25_4      sg13g2_o21ai_1    1094.88  899.64   free
   spare_25_5      sg13g2_nand2_1    1092.96  899.64   free
   spare_25_6      sg13g2_nand2_1    1094.40  895.86   free
   spare_25_7      sg13g2_nor2_1     1101.12  914.76   free
   spare_25_8      sg13g2_nor2_1     1089.60  903.42   free
   spare_25_9      sg13g2_inv_2      1098.72  892.08   free
   spare_25_10     sg13g2_inv_2      1091.52  903.42   free
   spare_25_11     sg13g2_buf_4      1101.12  907.20   free
   spare_25_tie_0  sg13g2_tielo      1091.04  899.64   free
   spare_25_tie_1  sg13g2_tielo      1092.48  907.20   free
   spare_25_tie_2  sg13g2_tielo      1092.48  895.86   free
   spare_25_tie_3  sg13g2_tielo      1099.20  914.76   free
   spare_26_0      sg13g2_sdfrbpq_1  1309.92  124.74   free
   spare_26_1      sg13g2_mux2_1     1309.92  128.52   free
   spare_26_2      sg13g2_a22oi_1    1302.24  128.52   free
   spare_26_3      sg13g2_a21oi_1    1309.44  132.30   rev2_bad_write
   spare_26_4      sg13g2_o21ai_1    1299.84  128.52   free
   spare_26_5      sg13g2_nand2_1    1309.92  113.40   free
   spare_26_6      sg13g2_nand2_1    1313.76  117.18   free
   spare_26_7      sg13g2_nor2_1     1318.56  128.52   rev2_high_zero
   spare_26_8      sg13g2_nor2_1     1311.36  136.08   rev2_error_start_n
   spare_26_9      sg13g2_inv_2      1299.36  139.86   rev2_read_data0_old_n
   spare_26_10     sg13g2_inv_2      1297.92  128.52   rev2_error_start
   spare_26_11     sg13g2_buf_4      1309.92  117.18   free
   spare_26_tie_0  sg13g2_tielo      1308.00  113.40   free
   spare_26_tie_1  sg13g2_tielo      1311.84  113.40   free
   spare_26_tie_2  sg13g2_tielo      1320.48  128.52   free
   spare_26_tie_3  sg13g2_tielo      1313.28  136.08   free
   spare_27_0      sg13g2_sdfrbpq_1  1706.88  1704.78  free
   spare_27_1      sg13g2_mux2_1     1706.88  1701.00  free
   spare_27_2      sg13g2_a22oi_1    1704.00  1704.78  free
   spare_27_3      sg13g2_a21oi_1    1701.60  1704.78  free
   spare_27_4      sg13g2_o21ai_1    1704.48  1701.00  free
   spare_27_5      sg13g2_nand2_1    1706.88  1712.34  free
   spare_27_6      sg13g2_nand2_1    1697.76  1704.78  free
   spare_27_7      sg13g2_nor2_1     1704.96  1712.34  free
   spare_27_8      sg13g2_nor2_1     1708.80  1712.34  free
   spare_27_9      sg13g2_inv_2      1700.64  1701.00  free
   spare_27_10     sg13g2_inv_2      1699.68  1704.78  free
   spare_27_11     sg13g2_buf_4      1706.88  1708.56  free
   spare_27_tie_0  sg13g2_tielo      1704.00  1697.22  free
   spare_27_tie_1  sg13g2_tielo      1699.68  1708.56  free
   spare_27_tie_2  sg13g2_tielo      1703.04  1712.34  free
   spare_27_tie_3  sg13g2_tielo      1698.72  1701.00  free
   spare_28_0      sg13g2_sdfrbpq_1  2107.20  317.52   free
   spare_28_1      sg13g2_mux2_1     2107.20  313.74   free
   spare_28_2      sg13g2_a22oi_1    2104.32  317.52   free
   spare_28_3      sg13g2_a21oi_1    2101.92  317.52   free
   spare_28_4      sg13g2_o21ai_1    2104.80  313.74   free
   spare_28_5      sg13g2_nand2_1    2100.00  317.52   free
   spare_28_6      sg13g2_nand2_1    2103.36  321.30   free
   spare_28_7      sg13g2_nor2_1     2112.00  313.74   free
   spare_28_8      sg13g2_nor2_1     2101.44  321.30   free
   spare_28_9      sg13g2_inv_2      2103.84  309.96   free
   spare_28_10     sg13g2_inv_2      2105.28  321.30   free
   spare_28_11     sg13g2_buf_4      2107.20  321.30   free
   spare_28_tie_0  sg13g2_tielo      2105.76  306.18   free
   spare_28_tie_1  sg13g2_tielo      2101.92  309.96   free
   spare_28_tie_2  sg13g2_tielo      2103.84  306.18   free
   spare_28_tie_3  sg13g2_tielo      2100.00  309.96   free
   spare_29_0      sg13g2_sdfrbpq_1  1115.52  1292.76  free
   spare_29_1      sg13g2_mux2_1     1115.04  1300.32  free
   spare_29_2      sg13g2_a22oi_1    1112.16  1300.32  free
   spare_29_3      sg13g2_a21oi_1    1109.76  1300.32  free
   spare_29_4      sg13g2_o21ai_1    1113.12  1296.54  free
   spare_29_5      sg13g2_nand2_1    1119.36  1296.54  free
   spare_29_6      sg13g2_nand2_1    1107.84  1300.32  free
   spare_29_7      sg13g2_nor2_1     1107.84  1307.88  free
   spare_29_8      sg13g2_nor2_1     1111.68  1307.88  free
   spare_29_9      sg13g2_inv_2      1121.28  1296.54  free
   spare_29_10     sg13g2_inv_2      1109.76  1307.88  free
   spare_29_11     sg13g2_buf_4      1115.52  1296.54  free
   spare_29_tie_0  sg13g2_tielo      1105.92  1300.32  free
   spare_29_tie_1  sg13g2_tielo      1118.88  1304.10  free
   spare_29_tie_2  sg13g2_tielo      1105.92  1307.88  free
   spare_29_tie_3  sg13g2_tielo      1113.60  1307.88  free
   spare_30_0      sg13g2_sdfrbpq_1  512.16   910.98   free
   spare_30_1      sg13g2_mux2_1     512.16   907.20   free
   spare_30_2      sg13g2_a22oi_1    509.28   907.20   free
   spare_30_3      sg13g2_a21oi_1    509.76   914.76   free
   spare_30_4      sg13g2_o21ai_1    507.36   914.76   free
   spare_30_5      sg13g2_nand2_1    516.96   907.20   free
   spare_30_6      sg13g2_nand2_1    514.56   918.54   free
   spare_30_7      sg13g2_nor2_1     505.44   907.20   free
   spare_30_8      sg13g2_nor2_1     505.44   914.76   free
   spare_30_9      sg13g2_inv_2      518.88   907.20   free
   spare_30_10     sg13g2_inv_2      507.36   907.20   free
   spare_30_11     sg13g2_buf_4      512.16   914.76   free
   spare_30_tie_0  sg13g2_tielo      512.16   899.64   free
   spare_30_tie_1  sg13g2_tielo      512.16   922.32   free
   spare_30_tie_2  sg13g2_tielo      516.48   918.54   free
   spare_30_tie_3  sg13g2_tielo      503.52   914.76   free
   spare_31_0      sg13g2_sdfrbpq_1  1109.28  128.52   free
   spare_31_1      sg13g2_mux2_1     1109.28  136.08   free
   spare_31_2      sg13g2_a22oi_1    1106.40  136.08   free
   spare_31_3      sg13g2_a21oi_1    1103.04  132.30   free
   spare_31_4      sg13g2_o21ai_1    1114.08  136.08   free
   spare_31_5      sg13g2_nand2_1    1099.20  132.30   free
   spare_31_6      sg13g2_nand2_1    1105.92  124.74   free
   spare_31_7      sg13g2_nor2_1     1109.28  120.96   free
   spare_31_8      sg13g2_nor2_1     1114.08  143.64   free
   spare_31_9      sg13g2_inv_2      1097.28  132.30   free
   spare_31_10     sg13g2_inv_2      1101.12  132.30   free
   spare_31_11     sg13g2_buf_4      1105.44  132.30   free
   spare_31_tie_0  sg13g2_tielo      1100.64  136.08   free
   spare_31_tie_1  sg13g2_tielo      1104.00  124.74   free
   spare_31_tie_2  sg13g2_tielo      1107.36  120.96   free
   spare_31_tie_3  sg13g2_tielo      1104.00  147.42   free
   spare_32_0      sg13g2_sdfrbpq_1  2311.20  903.42   free
   spare_32_1      sg13g2_mux2_1     2311.20  899.64   free
   spare_32_2      sg13g2_a22oi_1    2308.32  903.42   free
   spare_32_3      sg13g2_a21oi_1    2308.80  899.64   free
   spare_32_4      sg13g2_o21ai_1    2308.80  907.20   free
   spare_32_5      sg13g2_nand2_1    2311.20  895.86   free
   spare_32_6      sg13g2_nand2_1    2306.88  899.64   free
   spare_32_7      sg13g2_nor2_1     2302.08  903.42   free
   spare_32_8      sg13g2_nor2_1     2313.12  895.86   free
   spare_32_9      sg13g2_inv_2      2308.80  910.98   free
   spare_32_10     sg13g2_inv_2      2304.00  903.42   free
   spare_32_11     sg13g2_buf_4      2311.20  907.20   free
   spare_32_tie_0  sg13g2_tielo      2313.60  910.98   free
   spare_32_tie_1  sg13g2_tielo      2304.96  907.20   free
   spare_32_tie_2  sg13g2_tielo      2300.16  903.42   free
   spare_32_tie_3  sg13g2_tielo      2311.20  892.08   free
   spare_33_0      sg13g2_sdfrbpq_1  1917.12  321.30   free
   spare_33_1      sg13g2_mux2_1     1917.12  313.74   free
   spare_33_2      sg13g2_a22oi_1    1914.24  321.30   free
   spare_33_3      sg13g2_a21oi_1    1911.84  321.30   free
   spare_33_4      sg13g2_o21ai_1    1914.72  313.74   free
   spare_33_5      sg13g2_nand2_1    1917.12  328.86   free
   spare_33_6      sg13g2_nand2_1    1915.20  328.86   free
   spare_33_7      sg13g2_nor2_1     1919.04  328.86   free
   spare_33_8      sg13g2_nor2_1     1911.36  325.08   free
   spare_33_9      sg13g2_inv_2      1914.72  309.96   free
   spare_33_10     sg13g2_inv_2      1915.20  325.08   free
   spare_33_11     sg13g2_buf_4      1917.12  325.08   free
   spare_33_tie_0  sg13g2_tielo      1917.12  306.18   free
   spare_33_tie_1  sg13g2_tielo      1913.28  328.86   free
   spare_33_tie_2  sg13g2_tielo      1909.44  325.08   free
   spare_33_tie_3  sg13g2_tielo      1912.80  313.74   free
   spare_34_0      sg13g2_sdfrbpq_1  2299.68  317.52   free
   spare_34_1      sg13g2_mux2_1     2299.68  321.30   free
   spare_34_2      sg13g2_a22oi_1    2296.80  321.30   free
   spare_34_3      sg13g2_a21oi_1    2293.44  317.52   free
   spare_34_4      sg13g2_o21ai_1    2291.04  317.52   free
   spare_34_5      sg13g2_nand2_1    2301.60  309.96   free
   spare_34_6      sg13g2_nand2_1    2292.96  321.30   free
   spare_34_7      sg13g2_nor2_1     2289.12  317.52   free
   spare_34_8      sg13g2_nor2_1     2299.68  328.86   free
   spare_34_9      sg13g2_inv_2      2305.92  302.40   free
   spare_34_10     sg13g2_inv_2      2294.88  321.30   free
   spare_34_11     sg13g2_buf_4      2295.84  317.52   free
   spare_34_tie_0  sg13g2_tielo      2291.04  321.30   free
   spare_34_tie_1  sg13g2_tielo      2287.20  317.52   free
   spare_34_tie_2  sg13g2_tielo      2307.84  302.40   free
   spare_34_tie_3  sg13g2_tielo      2305.92  325.08   free
   spare_35_0      sg13g2_sdfrbpq_1  1104.48  695.52   free
   spare_35_1      sg13g2_mux2_1     1099.20  699.30   free
   spare_35_2      sg13g2_a22oi_1    1096.32  699.30   free
   spare_35_3      sg13g2_a21oi_1    1095.84  703.08   free
   spare_35_4      sg13g2_o21ai_1    1102.56  691.74   free
   spare_35_5      sg13g2_nand2_1    1093.92  703.08   free
   spare_35_6      sg13g2_nand2_1    1104.48  687.96   free
   spare_35_7      sg13g2_nor2_1     1090.08  699.30   free
   spare_35_8      sg13g2_nor2_1     1092.00  703.08   free
   spare_35_9      sg13g2_inv_2      1088.16  699.30   free
   spare_35_10     sg13g2_inv_2      1092.00  699.30   free
   spare_35_11     sg13g2_buf_4      1098.24  703.08   free
   spare_35_tie_0  sg13g2_tielo      1093.92  699.30   free
   spare_35_tie_1  sg13g2_tielo      1104.00  684.18   free
   spare_35_tie_2  sg13g2_tielo      1086.24  699.30   free
   spare_35_tie_3  sg13g2_tielo      1090.08  703.08   free
   spare_36_0      sg13g2_sdfrbpq_1  1096.80  487.62   free
   spare_36_1      sg13g2_mux2_1     1092.00  487.62   free
   spare_36_2      sg13g2_a22oi_1    1096.80  498.96   free
   spare_36_3      sg13g2_a21oi_1    1085.76  487.62   free
   spare_36_4      sg13g2_o21ai_1    1088.64  483.84   free
   spare_36_5      sg13g2_nand2_1    1083.84  487.62   free
   spare_36_6      sg13g2_nand2_1    1086.72  483.84   free
   spare_36_7      sg13g2_nor2_1     1099.68  498.96   free
   spare_36_8      sg13g2_nor2_1     1089.60  480.06   free
   spare_36_9      sg13g2_inv_2      1107.84  483.84   free
   spare_36_10     sg13g2_inv_2      1091.52  480.06   free
   spare_36_11     sg13g2_buf_4      1088.16  487.62   free
   spare_36_tie_0  sg13g2_tielo      1081.92  487.62   free
   spare_36_tie_1  sg13g2_tielo      1102.56  472.50   free
   spare_36_tie_2  sg13g2_tielo      1094.40  502.74   free
   spare_36_tie_3  sg13g2_tielo      1092.96  498.96   free
   spare_37_0      sg13g2_sdfrbpq_1  2312.64  1530.90  free
   spare_37_1      sg13g2_mux2_1     2312.64  1527.12  free
   spare_37_2      sg13g2_a22oi_1    2309.76  1527.12  free
   spare_37_3      sg13g2_a21oi_1    2306.40  1530.90  free
   spare_37_4      sg13g2_o21ai_1    2312.64  1523.34  free
   spare_37_5      sg13g2_nand2_1    2310.24  1519.56  free
   spare_37_6      sg13g2_nand2_1    2302.56  1530.90  free
   spare_37_7      sg13g2_nor2_1     2305.92  1527.12  free
   spare_37_8      sg13g2_nor2_1     2315.52  1542.24  free
   spare_37_9      sg13g2_inv_2      2310.24  1523.34  free
   spare_37_10     sg13g2_inv_2      2304.48  1530.90  free
   spare_37_11     sg13g2_buf_4      2308.80  1530.90  free
   spare_37_tie_0  sg13g2_tielo      2300.64  1530.90  free
   spare_37_tie_1  sg13g2_tielo      2304.00  1527.12  free
   spare_37_tie_2  sg13g2_tielo      2328.96  1523.34  free
   spare_37_tie_3  sg13g2_tielo      2313.60  1542.24  free
   spare_38_0      sg13g2_sdfrbpq_1  2108.64  1530.90  free
   spare_38_1      sg13g2_mux2_1     2108.64  1527.12  free
   spare_38_2      sg13g2_a22oi_1    2105.76  1530.90  free
   spare_38_3      sg13g2_a21oi_1    2106.24  1527.12  free
   spare_38_4      sg13g2_o21ai_1    2106.24  1534.68  free
   spare_38_5      sg13g2_nand2_1    2108.64  1538.46  free
   spare_38_6      sg13g2_nand2_1    2104.32  1534.68  free
   spare_38_7      sg13g2_nor2_1     2106.72  1523.34  free
   spare_38_8      sg13g2_nor2_1     2106.72  1538.46  free
   spare_38_9      sg13g2_inv_2      2110.56  1538.46  free
   spare_38_10     sg13g2_inv_2      2108.64  1523.34  free
   spare_38_11     sg13g2_buf_4      2108.64  1534.68  free
   spare_38_tie_0  sg13g2_tielo      2099.04  1530.90  free
   spare_38_tie_1  sg13g2_tielo      2102.40  1534.68  free
   spare_38_tie_2  sg13g2_tielo      2108.64  1519.56  free
   spare_38_tie_3  sg13g2_tielo      2104.80  1538.46  free
   spare_39_0      sg13g2_sdfrbpq_1  2500.32  914.76   free
   spare_39_1      sg13g2_mux2_1     2500.32  910.98   free
   spare_39_2      sg13g2_a22oi_1    2497.44  914.76   free
   spare_39_3      sg13g2_a21oi_1    2495.04  914.76   free
   spare_39_4      sg13g2_o21ai_1    2497.92  910.98   free
   spare_39_5      sg13g2_nand2_1    2493.12  914.76   free
   spare_39_6      sg13g2_nand2_1    2500.32  907.20   free
   spare_39_7      sg13g2_nor2_1     2500.32  922.32   free
   spare_39_8      sg13g2_nor2_1     2496.48  918.54   free
   spare_39_9      sg13g2_inv_2      2504.16  918.54   free
   spare_39_10     sg13g2_inv_2      2498.40  918.54   free
   spare_39_11     sg13g2_buf_4      2500.32  918.54   free
   spare_39_tie_0  sg13g2_tielo      2496.00  910.98   free
   spare_39_tie_1  sg13g2_tielo      2505.12  910.98   free
   spare_39_tie_2  sg13g2_tielo      2491.20  914.76   free
   spare_39_tie_3  sg13g2_tielo      2498.40  907.20   free
   spare_40_0      sg13g2_sdfrbpq_1  711.84   933.66   free
   spare_40_1      sg13g2_mux2_1     707.04   929.88   free
   spare_40_2      sg13g2_a22oi_1    714.72   926.10   free
   spare_40_3      sg13g2_a21oi_1    711.84   929.88   free
   spare_40_4      sg13g2_o21ai_1    707.52   933.66   free
   spare_40_5      sg13g2_nand2_1    717.60   926.10   free
   spare_40_6      sg13g2_nand2_1    714.24   922.32   free
   spare_40_7      sg13g2_nor2_1     707.04   926.10   free
   spare_40_8      sg13g2_nor2_1     705.12   929.88   free
   spare_40_9      sg13g2_inv_2      702.72   929.88   free
   spare_40_10     sg13g2_inv_2      708.96   926.10   free
   spare_40_11     sg13g2_buf_4      710.88   926.10   free
   spare_40_tie_0  sg13g2_tielo      723.36   937.44   free
   spare_40_tie_1  sg13g2_tielo      712.32   922.32   free
   spare_40_tie_2  sg13g2_tielo      716.16   922.32   free
   spare_40_tie_3  sg13g2_tielo      705.12   926.10   free
   spare_41_0      sg13g2_sdfrbpq_1  516.00   1081.08  free
   spare_41_1      sg13g2_mux2_1     511.20   1081.08  free
   spare_41_2      sg13g2_a22oi_1    511.68   1084.86  free
   spare_41_3      sg13g2_a21oi_1    509.28   1084.86  free
   spare_41_4      sg13g2_o21ai_1    508.32   1077.30  free
   spare_41_5      sg13g2_nand2_1    512.16   1088.64  free
   spare_41_6      sg13g2_nand2_1    512.16   1073.52  free
   spare_41_7      sg13g2_nor2_1     507.36   1084.86  free
   spare_41_8      sg13g2_nor2_1     503.04   1084.86  free
   spare_41_9      sg13g2_inv_2      504.48   1065.96  free
   spare_41_10     sg13g2_inv_2      510.24   1073.52  free
   spare_41_11     sg13g2_buf_4      514.56   1084.86  free
   spare_41_tie_0  sg13g2_tielo      518.88   1062.18  free
   spare_41_tie_1  sg13g2_tielo      505.44   1084.86  free
   spare_41_tie_2  sg13g2_tielo      498.24   1081.08  free
   spare_41_tie_3  sg13g2_tielo      523.68   1088.64  free
   spare_42_0      sg13g2_sdfrbpq_1  2498.88  1534.68  free
   spare_42_1      sg13g2_mux2_1     2498.88  1530.90  free
   spare_42_2      sg13g2_a22oi_1    2496.00  1534.68  free
   spare_42_3      sg13g2_a21oi_1    2493.60  1534.68  free
   spare_42_4      sg13g2_o21ai_1    2496.48  1530.90  free
   spare_42_5      sg13g2_nand2_1    2491.68  1534.68  free
   spare_42_6      sg13g2_nand2_1    2498.88  1527.12  free
   spare_42_7      sg13g2_nor2_1     2498.88  1542.24  free
   spare_42_8      sg13g2_nor2_1     2489.76  1534.68  free
   spare_42_9      sg13g2_inv_2      2496.96  1542.24  free
   spare_42_10     sg13g2_inv_2      2496.96  1538.46  free
   spare_42_11     sg13g2_buf_4      2498.88  1538.46  free
   spare_42_tie_0  sg13g2_tielo      2500.80  1527.12  free
   spare_42_tie_1  sg13g2_tielo      2500.80  1542.24  free
   spare_42_tie_2  sg13g2_tielo      2498.88  1546.02  free
   spare_42_tie_3  sg13g2_tielo      2495.04  1542.24  free
   spare_43_0      sg13g2_sdfrbpq_1  1329.12  1701.00  free
   spare_43_1      sg13g2_mux2_1     1329.12  1693.44  free
   spare_43_2      sg13g2_a22oi_1    1326.24  1693.44  free
   spare_43_3      sg13g2_a21oi_1    1326.72  1701.00  free
   spare_43_4      sg13g2_o21ai_1    1329.12  1704.78  free
   spare_43_5      sg13g2_nand2_1    1327.20  1704.78  free
   spare_43_6      sg13g2_nand2_1    1331.52  1704.78  free
   spare_43_7      sg13g2_nor2_1     1322.40  1701.00  free
   spare_43_8      sg13g2_nor2_1     1325.28  1689.66  free
   spare_43_9      sg13g2_inv_2      1325.28  1704.78  free
   spare_43_10     sg13g2_inv_2      1327.20  1689.66  free
   spare_43_11     sg13g2_buf_4      1329.12  1689.66  free
   spare_43_tie_0  sg13g2_tielo      1328.64  1685.88  free
   spare_43_tie_1  sg13g2_tielo      1328.16  1708.56  free
   spare_43_tie_2  sg13g2_tielo      1320.48  1701.00  free
   spare_43_tie_3  sg13g2_tielo      1323.36  1704.78  free
   spare_44_0      sg13g2_sdfrbpq_1  923.52   1092.42  free
   spare_44_1      sg13g2_mux2_1     923.52   1088.64  free
   spare_44_2      sg13g2_a22oi_1    920.64   1092.42  free
   spare_44_3      sg13g2_a21oi_1    918.24   1092.42  free
   spare_44_4      sg13g2_o21ai_1    923.52   1084.86  free
   spare_44_5      sg13g2_nand2_1    917.76   1088.64  free
   spare_44_6      sg13g2_nand2_1    921.12   1099.98  free
   spare_44_7      sg13g2_nor2_1     923.52   1081.08  free
   spare_44_8      sg13g2_nor2_1     915.84   1088.64  free
   spare_44_9      sg13g2_inv_2      919.20   1099.98  free
   spare_44_10     sg13g2_inv_2      921.60   1084.86  free
   spare_44_11     sg13g2_buf_4      923.52   1096.20  free
   spare_44_tie_0  sg13g2_tielo      927.84   1099.98  free
   spare_44_tie_1  sg13g2_tielo      914.40   1096.20  free
   spare_44_tie_2  sg13g2_tielo      925.44   1081.08  free
   spare_44_tie_3  sg13g2_tielo      913.92   1088.64  free
   spare_45_0      sg13g2_sdfrbpq_1  703.68   1081.08  free
   spare_45_1      sg13g2_mux2_1     703.68   1077.30  free
   spare_45_2      sg13g2_a22oi_1    700.80   1077.30  free
   spare_45_3      sg13g2_a21oi_1    701.28   1084.86  free
   spare_45_4      sg13g2_o21ai_1    707.52   1084.86  free
   spare_45_5      sg13g2_nand2_1    698.88   1077.30  free
   spare_45_6      sg13g2_nand2_1    697.44   1084.86  free
   spare_45_7      sg13g2_nor2_1     696.96   1077.30  free
   spare_45_8      sg13g2_nor2_1     703.68   1069.74  free
   spare_45_9      sg13g2_inv_2      703.68   1092.42  free
   spare_45_10     sg13g2_inv_2      699.36   1084.86  free
   spare_45_11     sg13g2_buf_4      703.68   1084.86  free
   spare_45_tie_0  sg13g2_tielo      695.52   1084.86  free
   spare_45_tie_1  sg13g2_tielo      712.32   1084.86  free
   spare_45_tie_2  sg13g2_tielo      705.60   1069.74  free
   spare_45_tie_3  sg13g2_tielo      705.60   1092.42  free
   spare_46_0      sg13g2_sdfrbpq_1  1917.60  1515.78  free
   spare_46_1      sg13g2_mux2_1     1915.20  1519.56  free
   spare_46_2      sg13g2_a22oi_1    1908.96  1519.56  free
   spare_46_3      sg13g2_a21oi_1    1915.68  1523.34  free
   spare_46_4      sg13g2_o21ai_1    1906.56  1519.56  free
   spare_46_5      sg13g2_nand2_1    1908.00  1530.90  free
   spare_46_6      sg13g2_nand2_1    1915.20  1527.12  free
   spare_46_7      sg13g2_nor2_1     1921.44  1512.00  free
   spare_46_8      sg13g2_nor2_1     1925.28  1512.00  free
   spare_46_9      sg13g2_inv_2      1919.04  1504.44  free
   spare_46_10     sg13g2_inv_2      1923.36  1512.00  free
   spare_46_11     sg13g2_buf_4      1915.20  1504.44  free
   spare_46_tie_0  sg13g2_tielo      1902.24  1519.56  free
   spare_46_tie_1  sg13g2_tielo      1927.20  1512.00  free
   spare_46_tie_2  sg13g2_tielo      1920.00  1508.22  free
   spare_46_tie_3  sg13g2_tielo      1904.16  1519.56  free
   spare_47_0      sg13g2_sdfrbpq_1  2312.16  1678.32  free
   spare_47_1      sg13g2_mux2_1     2312.64  1670.76  free
   spare_47_2      sg13g2_a22oi_1    2317.44  1670.76  free
   spare_47_3      sg13g2_a21oi_1    2309.76  1678.32  free
   spare_47_4      sg13g2_o21ai_1    2312.16  1663.20  free
   spare_47_5      sg13g2_nand2_1    2310.24  1663.20  free
   spare_47_6      sg13g2_nand2_1    2310.24  1685.88  free
   spare_47_7      sg13g2_nor2_1     2314.08  1685.88  free
   spare_47_8      sg13g2_nor2_1     2314.56  1663.20  free
   spare_47_9      sg13g2_inv_2      2308.32  1663.20  free
   spare_47_10     sg13g2_inv_2      2312.16  1685.88  free
   spare_47_11     sg13g2_buf_4      2317.44  1674.54  free
   spare_47_tie_0  sg13g2_tielo      2308.32  1685.88  free
   spare_47_tie_1  sg13g2_tielo      2316.48  1663.20  free
   spare_47_tie_2  sg13g2_tielo      2299.68  1678.32  free
   spare_47_tie_3  sg13g2_tielo      2310.72  1659.42  free
   spare_48_0      sg13g2_sdfrbpq_1  2107.20  1678.32  free
   spare_48_1      sg13g2_mux2_1     2107.20  1674.54  free
   spare_48_2      sg13g2_a22oi_1    2104.32  1678.32  free
   spare_48_3      sg13g2_a21oi_1    2101.92  1678.32  free
   spare_48_4      sg13g2_o21ai_1    2104.80  1674.54  free
   spare_48_5      sg13g2_nand2_1    2110.08  1685.88  free
   spare_48_6      sg13g2_nand2_1    2103.84  1685.88  free
   spare_48_7      sg13g2_nor2_1     2116.32  1674.54  free
   spare_48_8      sg13g2_nor2_1     2106.72  1689.66  free
   spare_48_9      sg13g2_inv_2      2099.04  1674.54  free
   spare_48_10     sg13g2_inv_2      2105.76  1685.88  free
   spare_48_11     sg13g2_buf_4      2107.20  1682.10  free
   spare_48_tie_0  sg13g2_tielo      2102.40  1670.76  free
   spare_48_tie_1  sg13g2_tielo      2105.76  1666.98  free
   spare_48_tie_2  sg13g2_tielo      2101.92  1685.88  free
   spare_48_tie_3  sg13g2_tielo      2118.24  1674.54  free
   spare_49_0      sg13g2_sdfrbpq_1  310.08   1727.46  free
   spare_49_1      sg13g2_mux2_1     305.28   1727.46  free
   spare_49_2      sg13g2_a22oi_1    306.72   1723.68  free
   spare_49_3      sg13g2_a21oi_1    302.88   1727.46  free
   spare_49_4      sg13g2_o21ai_1    304.32   1723.68  free
   spare_49_5      sg13g2_nand2_1    303.84   1731.24  free
   spare_49_6      sg13g2_nand2_1    302.40   1723.68  free
   spare_49_7      sg13g2_nor2_1     301.92   1731.24  free
   spare_49_8      sg13g2_nor2_1     300.00   1731.24  free
   spare_49_9      sg13g2_inv_2      310.08   1712.34  free
   spare_49_10     sg13g2_inv_2      300.96   1727.46  free
   spare_49_11     sg13g2_buf_4      309.60   1723.68  free
   spare_49_tie_0  sg13g2_tielo      312.00   1742.58  free
   spare_49_tie_1  sg13g2_tielo      293.28   1727.46  free
   spare_49_tie_2  sg13g2_tielo      326.88   1727.46  free
   spare_49_tie_3  sg13g2_tielo      308.16   1712.34  free
   spare_50_0      sg13g2_sdfrbpq_1  1482.72  321.30   free
   spare_50_1      sg13g2_mux2_1     1482.72  317.52   free
   spare_50_2      sg13g2_a22oi_1    1479.84  321.30   free
   spare_50_3      sg13g2_a21oi_1    1477.44  321.30   free
   spare_50_4      sg13g2_o21ai_1    1480.32  317.52   free
   spare_50_5      sg13g2_nand2_1    1475.52  321.30   free
   spare_50_6      sg13g2_nand2_1    1482.72  313.74   free
   spare_50_7      sg13g2_nor2_1     1482.72  328.86   free
   spare_50_8      sg13g2_nor2_1     1478.88  325.08   free
   spare_50_9      sg13g2_inv_2      1486.56  325.08   free
   spare_50_10     sg13g2_inv_2      1480.80  325.08   free
   spare_50_11     sg13g2_buf_4      1482.72  325.08   free
   spare_50_tie_0  sg13g2_tielo      1478.40  317.52   free
   spare_50_tie_1  sg13g2_tielo      1487.52  317.52   free
   spare_50_tie_2  sg13g2_tielo      1473.60  321.30   free
   spare_50_tie_3  sg13g2_tielo      1480.80  313.74   free
   spare_51_0      sg13g2_sdfrbpq_1  1911.84  1685.88  free
   spare_51_1      sg13g2_mux2_1     1911.84  1674.54  free
   spare_51_2      sg13g2_a22oi_1    1908.96  1674.54  free
   spare_51_3      sg13g2_a21oi_1    1908.96  1689.66  free
   spare_51_4      sg13g2_o21ai_1    1911.84  1693.44  free
   spare_51_5      sg13g2_nand2_1    1909.92  1697.22  free
   spare_51_6      sg13g2_nand2_1    1914.24  1693.44  free
   spare_51_7      sg13g2_nor2_1     1905.60  1689.66  free
   spare_51_8      sg13g2_nor2_1     1924.80  1670.76  free
   spare_51_9      sg13g2_inv_2      1893.60  1682.10  free
   spare_51_10     sg13g2_inv_2      1891.68  1682.10  free
   spare_51_11     sg13g2_buf_4      1917.60  1682.10  free
   spare_51_tie_0  sg13g2_tielo      1911.84  1666.98  free
   spare_51_tie_1  sg13g2_tielo      1908.96  1693.44  free
   spare_51_tie_2  sg13g2_tielo      1916.16  1693.44  free
   spare_51_tie_3  sg13g2_tielo      1922.40  1693.44  free
   spare_52_0      sg13g2_sdfrbpq_1  74.88    710.64   free
   spare_52_1      sg13g2_mux2_1     75.84    706.86   free
   spare_52_2      sg13g2_a22oi_1    72.96    706.86   free
   spare_52_3      sg13g2_a21oi_1    70.56    706.86   free
   spare_52_4      sg13g2_o21ai_1    75.84    703.08   free
   spare_52_5      sg13g2_nand2_1    71.04    695.52   free
   spare_52_6      sg13g2_nand2_1    65.28    721.98   free
   spare_52_7      sg13g2_nor2_1     69.60    687.96   free
   spare_52_8      sg13g2_nor2_1     73.44    687.96   free
   spare_52_9      sg13g2_inv_2      66.72    691.74   free
   spare_52_10     sg13g2_inv_2      71.52    687.96   free
   spare_52_11     sg13g2_buf_4      71.04    710.64   free
   spare_52_tie_0  sg13g2_tielo      78.24    703.08   free
   spare_52_tie_1  sg13g2_tielo      74.88    721.98   free
   spare_52_tie_2  sg13g2_tielo      71.04    699.30   free
   spare_52_tie_3  sg13g2_tielo      73.44    691.74   free
   spare_53_0      sg13g2_sdfrbpq_1  1128.96  1546.02  free
   spare_53_1      sg13g2_mux2_1     1128.96  1542.24  free
   spare_53_2      sg13g2_a22oi_1    1126.08  1542.24  free
   spare_53_3      sg13g2_a21oi_1    1122.72  1546.02  free
   spare_53_4      sg13g2_o21ai_1    1128.96  1538.46  free
   spare_53_5      sg13g2_nand2_1    1126.08  1553.58  free
   spare_53_6      sg13g2_nand2_1    1131.84  1553.58  free
   spare_53_7      sg13g2_nor2_1     1136.16  1542.24  free
   spare_53_8      sg13g2_nor2_1     1120.80  1542.24  free
   spare_53_9      sg13g2_inv_2      1116.96  1546.02  free
   spare_53_10     sg13g2_inv_2      1127.04  1538.46  free
   spare_53_11     sg13g2_buf_4      1125.12  1546.02  free
   spare_53_tie_0  sg13g2_tielo      1133.76  1553.58  free
   spare_53_tie_1  sg13g2_tielo      1138.08  1542.24  free
   spare_53_tie_2  sg13g2_tielo      1115.04  1546.02  free
   spare_53_tie_3  sg13g2_tielo      1126.08  1534.68  free
   spare_54_0      sg13g2_sdfrbpq_1  514.08   1746.36  free
   spare_54_1      sg13g2_mux2_1     511.20   1742.58  free
   spare_54_2      sg13g2_a22oi_1    514.08   1738.80  free
   spare_54_3      sg13g2_a21oi_1    515.04   1753.92  free
   spare_54_4      sg13g2_o21ai_1    509.28   1750.14  free
   spare_54_5      sg13g2_nand2_1    517.44   1757.70  free
   spare_54_6      sg13g2_nand2_1    512.16   1738.80  free
   spare_54_7      sg13g2_nor2_1     503.52   1750.14  free
   spare_54_8      sg13g2_nor2_1     508.32   1738.80  free
   spare_54_9      sg13g2_inv_2      518.40   1753.92  free
   spare_54_10     sg13g2_inv_2      510.24   1738.80  free
   spare_54_11     sg13g2_buf_4      511.68   1750.14  free
   spare_54_tie_0  sg13g2_tielo      516.96   1738.80  free
   spare_54_tie_1  sg13g2_tielo      501.60   1750.14  free
   spare_54_tie_2  sg13g2_tielo      520.32   1753.92  free
   spare_54_tie_3  sg13g2_tielo      518.88   1738.80  free
   spare_55_0      sg13g2_sdfrbpq_1  347.04   903.42   free
   spare_55_1      sg13g2_mux2_1     345.12   907.20   free
   spare_55_2      sg13g2_a22oi_1    342.24   907.20   free
   spare_55_3      sg13g2_a21oi_1    344.64   903.42   free
   spare_55_4      sg13g2_o21ai_1    344.64   910.98   free
   spare_55_5      sg13g2_nand2_1    347.04   914.76   free
   spare_55_6      sg13g2_nand2_1    350.88   910.98   free
   spare_55_7      sg13g2_nor2_1     342.72   903.42   free
   spare_55_8      sg13g2_nor2_1     342.72   910.98   free
   spare_55_9      sg13g2_inv_2      338.40   907.20   free
   spare_55_10     sg13g2_inv_2      340.32   907.20   free
   spare_55_11     sg13g2_buf_4      347.04   910.98   free
   spare_55_tie_0  sg13g2_tielo      345.12   914.76   free
   spare_55_tie_1  sg13g2_tielo      348.96   914.76   free
   spare_55_tie_2  sg13g2_tielo      352.80   910.98   free
   spare_55_tie_3  sg13g2_tielo      340.80   903.42   free
   spare_56_0      sg13g2_sdfrbpq_1  1908.48  457.38   free
   spare_56_1      sg13g2_mux2_1     1914.72  461.16   free
   spare_56_2      sg13g2_a22oi_1    1905.60  457.38   free
   spare_56_3      sg13g2_a21oi_1    1909.44  468.72   free
   spare_56_4      sg13g2_o21ai_1    1912.32  464.94   free
   spare_56_5      sg13g2_nand2_1    1906.56  453.60   free
   spare_56_6      sg13g2_nand2_1    1911.84  468.72   free
   spare_56_7      sg13g2_nor2_1     1901.76  457.38   free
   spare_56_8      sg13g2_nor2_1     1919.52  461.16   free
   spare_56_9      sg13g2_inv_2      1908.48  472.50   free
   spare_56_10     sg13g2_inv_2      1903.68  457.38   free
   spare_56_11     sg13g2_buf_4      1908.48  453.60   free
   spare_56_tie_0  sg13g2_tielo      1899.84  457.38   free
   spare_56_tie_1  sg13g2_tielo      1921.44  461.16   free
   spare_56_tie_2  sg13g2_tielo      1910.40  472.50   free
   spare_56_tie_3  sg13g2_tielo      1905.60  449.82   free
   spare_57_0      sg13g2_sdfrbpq_1  713.28   1746.36  free
   spare_57_1      sg13g2_mux2_1     708.48   1746.36  free
   spare_57_2      sg13g2_a22oi_1    712.32   1742.58  free
   spare_57_3      sg13g2_a21oi_1    713.28   1757.70  free
   spare_57_4      sg13g2_o21ai_1    705.12   1750.14  free
   spare_57_5      sg13g2_nand2_1    715.68   1757.70  free
   spare_57_6      sg13g2_nand2_1    709.92   1735.02  free
   spare_57_7      sg13g2_nor2_1     713.28   1731.24  free
   spare_57_8      sg13g2_nor2_1     711.84   1761.48  free
   spare_57_9      sg13g2_inv_2      709.44   1757.70  free
   spare_57_10     sg13g2_inv_2      711.36   1757.70  free
   spare_57_11     sg13g2_buf_4      707.52   1750.14  free
   spare_57_tie_0  sg13g2_tielo      724.80   1742.58  free
   spare_57_tie_1  sg13g2_tielo      717.60   1757.70  free
   spare_57_tie_2  sg13g2_tielo      708.00   1735.02  free
   spare_57_tie_3  sg13g2_tielo      730.08   1746.36  free
   spare_58_0      sg13g2_sdfrbpq_1  2105.28  453.60   free
   spare_58_1      sg13g2_mux2_1     2098.56  457.38   free
   spare_58_2      sg13g2_a22oi_1    2102.40  453.60   free
   spare_58_3      sg13g2_a21oi_1    2100.00  453.60   free
   spare_58_4      sg13g2_o21ai_1    2096.16  457.38   free
   spare_58_5      sg13g2_nand2_1    2094.24  457.38   free
   spare_58_6      sg13g2_nand2_1    2113.44  468.72   free
   spare_58_7      sg13g2_nor2_1     2111.52  468.72   free
   spare_58_8      sg13g2_nor2_1     2113.92  461.16   free
   spare_58_9      sg13g2_inv_2      2096.16  453.60   free
   spare_58_10     sg13g2_inv_2      2098.08  453.60   free
   spare_58_11     sg13g2_buf_4      2105.28  449.82   free
   spare_58_tie_0  sg13g2_tielo      2092.32  457.38   free
   spare_58_tie_1  sg13g2_tielo      2111.04  472.50   free
   spare_58_tie_2  sg13g2_tielo      2095.20  461.16   free
   spare_58_tie_3  sg13g2_tielo      2107.68  468.72   free
   spare_59_0      sg13g2_sdfrbpq_1  1711.68  366.66   free
   spare_59_1      sg13g2_mux2_1     1711.68  362.88   free
   spare_59_2      sg13g2_a22oi_1    1708.80  362.88   free
   spare_59_3      sg13g2_a21oi_1    1711.68  374.22   free
   spare_59_4      sg13g2_o21ai_1    1707.36  370.44   free
   spare_59_5      sg13g2_nand2_1    1716.48  362.88   free
   spare_59_6      sg13g2_nand2_1    1709.76  374.22   free
   spare_59_7      sg13g2_nor2_1     1705.44  370.44   free
   spare_59_8      sg13g2_nor2_1     1704.96  362.88   free
   spare_59_9      sg13g2_inv_2      1718.40  362.88   free
   spare_59_10     sg13g2_inv_2      1706.88  362.88   free
   spare_59_11     sg13g2_buf_4      1707.84  366.66   free
   spare_59_tie_0  sg13g2_tielo      1700.16  366.66   free
   spare_59_tie_1  sg13g2_tielo      1711.20  351.54   free
   spare_59_tie_2  sg13g2_tielo      1711.20  378.00   free
   spare_59_tie_3  sg13g2_tielo      1703.04  362.88   free
   spare_60_0      sg13g2_sdfrbpq_1  341.76   1096.20  free
   spare_60_1      sg13g2_mux2_1     335.52   1092.42  free
   spare_60_2      sg13g2_a22oi_1    332.64   1092.42  free
   spare_60_3      sg13g2_a21oi_1    341.76   1081.08  free
   spare_60_4      sg13g2_o21ai_1    341.76   1103.76  free
   spare_60_5      sg13g2_nand2_1    339.84   1103.76  free
   spare_60_6      sg13g2_nand2_1    332.16   1088.64  free
   spare_60_7      sg13g2_nor2_1     344.16   1081.08  free
   spare_60_8      sg13g2_nor2_1     344.16   1103.76  free
   spare_60_9      sg13g2_inv_2      335.52   1084.86  free
   spare_60_10     sg13g2_inv_2      339.84   1081.08  free
   spare_60_11     sg13g2_buf_4      337.92   1096.20  free
   spare_60_tie_0  sg13g2_tielo      331.20   1096.20  free
   spare_60_tie_1  sg13g2_tielo      341.76   1077.30  free
   spare_60_tie_2  sg13g2_tielo      337.92   1081.08  free
   spare_60_tie_3  sg13g2_tielo      337.92   1103.76  free
   spare_61_0      sg13g2_sdfrbpq_1  1908.00  782.46   free
   spare_61_1      sg13g2_mux2_1     1915.68  778.68   free
   spare_61_2      sg13g2_a22oi_1    1896.00  778.68   free
   spare_61_3      sg13g2_a21oi_1    1894.08  771.12   free
   spare_61_4      sg13g2_o21ai_1    1896.48  771.12   free
   spare_61_5      sg13g2_nand2_1    1895.52  774.90   free
   spare_61_6      sg13g2_nand2_1    1897.92  786.24   free
   spare_61_7      sg13g2_nor2_1     1916.64  771.12   free
   spare_61_8      sg13g2_nor2_1     1901.28  793.80   free
   spare_61_9      sg13g2_inv_2      1912.32  797.58   free
   spare_61_10     sg13g2_inv_2      1899.84  786.24   free
   spare_61_11     sg13g2_buf_4      1906.56  767.34   free
   spare_61_tie_0  sg13g2_tielo      1899.84  790.02   free
   spare_61_tie_1  sg13g2_tielo      1913.28  767.34   free
   spare_61_tie_2  sg13g2_tielo      1892.16  771.12   free
   spare_61_tie_3  sg13g2_tielo      1906.56  759.78   free
   spare_62_0      sg13g2_sdfrbpq_1  2310.72  457.38   free
   spare_62_1      sg13g2_mux2_1     2310.72  453.60   free
   spare_62_2      sg13g2_a22oi_1    2307.84  457.38   free
   spare_62_3      sg13g2_a21oi_1    2305.44  457.38   free
   spare_62_4      sg13g2_o21ai_1    2308.32  453.60   free
   spare_62_5      sg13g2_nand2_1    2303.52  457.38   free
   spare_62_6      sg13g2_nand2_1    2310.72  449.82   free
   spare_62_7      sg13g2_nor2_1     2310.72  464.94   free
   spare_62_8      sg13g2_nor2_1     2306.88  461.16   free
   spare_62_9      sg13g2_inv_2      2314.56  461.16   free
   spare_62_10     sg13g2_inv_2      2308.80  461.16   free
   spare_62_11     sg13g2_buf_4      2310.72  461.16   free
   spare_62_tie_0  sg13g2_tielo      2306.40  453.60   free
   spare_62_tie_1  sg13g2_tielo      2315.52  453.60   free
   spare_62_tie_2  sg13g2_tielo      2301.60  457.38   free
   spare_62_tie_3  sg13g2_tielo      2308.80  449.82   free
   spare_63_0      sg13g2_sdfrbpq_1  502.08   453.60   free
   spare_63_1      sg13g2_mux2_1     503.04   449.82   free
   spare_63_2      sg13g2_a22oi_1    502.08   457.38   free
   spare_63_3      sg13g2_a21oi_1    507.84   449.82   free
   spare_63_4      sg13g2_o21ai_1    498.72   461.16   free
   spare_63_5      sg13g2_nand2_1    493.92   461.16   free
   spare_63_6      sg13g2_nand2_1    493.44   446.04   free
   spare_63_7      sg13g2_nor2_1     504.48   442.26   free
   spare_63_8      sg13g2_nor2_1     489.60   464.94   free
   spare_63_9      sg13g2_inv_2      509.76   468.72   free
   spare_63_10     sg13g2_inv_2      501.60   446.04   free
   spare_63_11     sg13g2_buf_4      498.24   453.60   free
   spare_63_tie_0  sg13g2_tielo      481.92   457.38   free
   spare_63_tie_1  sg13g2_tielo      512.64   449.82   free
   spare_63_tie_2  sg13g2_tielo      503.04   438.48   free
   spare_63_tie_3  sg13g2_tielo      508.32   464.94   free
   spare_64_0      sg13g2_sdfrbpq_1  933.12   343.98   free
   spare_64_1      sg13g2_mux2_1     932.16   347.76   free
   spare_64_2      sg13g2_a22oi_1    922.08   340.20   free
   spare_64_3      sg13g2_a21oi_1    943.68   332.64   free
   spare_64_4      sg13g2_o21ai_1    945.60   340.20   free
   spare_64_5      sg13g2_nand2_1    920.16   340.20   free
   spare_64_6      sg13g2_nand2_1    931.20   328.86   free
   spare_64_7      sg13g2_nor2_1     937.92   325.08   free
   spare_64_8      sg13g2_nor2_1     939.84   355.32   free
   spare_64_9      sg13g2_inv_2      946.08   332.64   free
   spare_64_10     sg13g2_inv_2      931.20   343.98   free
   spare_64_11     sg13g2_buf_4      941.76   340.20   free
   spare_64_tie_0  sg13g2_tielo      918.24   340.20   free
   spare_64_tie_1  sg13g2_tielo      949.92   332.64   free
   spare_64_tie_2  sg13g2_tielo      941.76   355.32   free
   spare_64_tie_3  sg13g2_tielo      945.60   336.42   free
   spare_65_0      sg13g2_sdfrbpq_1  75.84    555.66   free
   spare_65_1      sg13g2_mux2_1     75.84    548.10   free
   spare_65_2      sg13g2_a22oi_1    72.96    548.10   free
   spare_65_3      sg13g2_a21oi_1    73.44    563.22   free
   spare_65_4      sg13g2_o21ai_1    69.60    559.44   free
   spare_65_5      sg13g2_nand2_1    71.52    563.22   free
   spare_65_6      sg13g2_nand2_1    67.68    563.22   free
   spare_65_7      sg13g2_nor2_1     71.04    548.10   free
   spare_65_8      sg13g2_nor2_1     80.64    548.10   free
   spare_65_9      sg13g2_inv_2      77.28    544.32   free
   spare_65_10     sg13g2_inv_2      76.32    567.00   free
   spare_65_11     sg13g2_buf_4      75.84    563.22   free
   spare_65_tie_0  sg13g2_tielo      78.24    567.00   free
   spare_65_tie_1  sg13g2_tielo      69.60    563.22   free
   spare_65_tie_2  sg13g2_tielo      65.76    563.22   free
   spare_65_tie_3  sg13g2_tielo      69.12    548.10   free
   spare_66_0      sg13g2_sdfrbpq_1  2511.84  774.90   free
   spare_66_1      sg13g2_mux2_1     2509.92  771.12   free
   spare_66_2      sg13g2_a22oi_1    2507.04  771.12   free
   spare_66_3      sg13g2_a21oi_1    2507.52  778.68   free
   spare_66_4      sg13g2_o21ai_1    2510.40  767.34   free
   spare_66_5      sg13g2_nand2_1    2512.80  767.34   free
   spare_66_6      sg13g2_nand2_1    2511.84  782.46   free
   spare_66_7      sg13g2_nor2_1     2514.72  767.34   free
   spare_66_8      sg13g2_nor2_1     2502.24  767.34   free
   spare_66_9      sg13g2_inv_2      2513.76  782.46   free
   spare_66_10     sg13g2_inv_2      2513.76  778.68   free
   spare_66_11     sg13g2_buf_4      2509.92  778.68   free
   spare_66_tie_0  sg13g2_tielo      2521.92  763.56   free
   spare_66_tie_1  sg13g2_tielo      2505.12  782.46   free
   spare_66_tie_2  sg13g2_tielo      2508.48  786.24   free
   spare_66_tie_3  sg13g2_tielo      2504.16  767.34   free
   spare_67_0      sg13g2_sdfrbpq_1  2311.20  778.68   free
   spare_67_1      sg13g2_mux2_1     2311.20  782.46   free
   spare_67_2      sg13g2_a22oi_1    2308.32  782.46   free
   spare_67_3      sg13g2_a21oi_1    2316.00  782.46   free
   spare_67_4      sg13g2_o21ai_1    2318.40  782.46   free
   spare_67_5      sg13g2_nand2_1    2298.24  782.46   free
   spare_67_6      sg13g2_nand2_1    2313.12  767.34   free
   spare_67_7      sg13g2_nor2_1     2320.80  786.24   free
   spare_67_8      sg13g2_nor2_1     2308.80  767.34   free
   spare_67_9      sg13g2_inv_2      2300.16  782.46   free
   spare_67_10     sg13g2_inv_2      2304.00  790.02   free
   spare_67_11     sg13g2_buf_4      2307.36  778.68   free
   spare_67_tie_0  sg13g2_tielo      2311.20  763.56   free
   spare_67_tie_1  sg13g2_tielo      2315.04  767.34   free
   spare_67_tie_2  sg13g2_tielo      2318.88  786.24   free
   spare_67_tie_3  sg13g2_tielo      2326.08  782.46   free
   spare_68_0      sg13g2_sdfrbpq_1  308.64   249.48   free
   spare_68_1      sg13g2_mux2_1     308.64   253.26   free
   spare_68_2      sg13g2_a22oi_1    313.44   245.70   free
   spare_68_3      sg13g2_a21oi_1    303.84   238.14   free
   spare_68_4      sg13g2_o21ai_1    312.48   241.92   free
   spare_68_5      sg13g2_nand2_1    306.72   253.26   free
   spare_68_6      sg13g2_nand2_1    302.88   249.48   free
   spare_68_7      sg13g2_nor2_1     308.64   257.04   free
   spare_68_8      sg13g2_nor2_1     300.00   238.14   free
   spare_68_9      sg13g2_inv_2      304.80   253.26   free
   spare_68_10     sg13g2_inv_2      301.92   238.14   free
   spare_68_11     sg13g2_buf_4      304.80   249.48   free
   spare_68_tie_0  sg13g2_tielo      300.96   249.48   free
   spare_68_tie_1  sg13g2_tielo      306.72   257.04   free
   spare_68_tie_2  sg13g2_tielo      310.56   257.04   free
   spare_68_tie_3  sg13g2_tielo      302.88   226.80   free
   spare_69_0      sg13g2_sdfrbpq_1  2104.80  778.68   free
   spare_69_1      sg13g2_mux2_1     2104.80  774.90   free
   spare_69_2      sg13g2_a22oi_1    2104.80  771.12   free
   spare_69_3      sg13g2_a21oi_1    2098.56  778.68   free
   spare_69_4      sg13g2_o21ai_1    2104.80  786.24   free
   spare_69_5      sg13g2_nand2_1    2102.88  786.24   free
   spare_69_6      sg13g2_nand2_1    2107.20  786.24   free
   spare_69_7      sg13g2_nor2_1     2107.68  771.12   free
   spare_69_8      sg13g2_nor2_1     2111.52  774.90   free
   spare_69_9      sg13g2_inv_2      2111.52  782.46   free
   spare_69_10     sg13g2_inv_2      2109.60  774.90   free
   spare_69_11     sg13g2_buf_4      2100.96  778.68   free
   spare_69_tie_0  sg13g2_tielo      2104.80  790.02   free
   spare_69_tie_1  sg13g2_tielo      2100.96  786.24   free
   spare_69_tie_2  sg13g2_tielo      2109.12  786.24   free
   spare_69_tie_3  sg13g2_tielo      2115.84  774.90   free
   spare_70_0      sg13g2_sdfrbpq_1  145.92   257.04   free
   spare_70_1      sg13g2_mux2_1     141.12   257.04   free
   spare_70_2      sg13g2_a22oi_1    145.92   249.48   free
   spare_70_3      sg13g2_a21oi_1    142.56   253.26   free
   spare_70_4      sg13g2_o21ai_1    149.76   249.48   free
   spare_70_5      sg13g2_nand2_1    140.64   253.26   free
   spare_70_6      sg13g2_nand2_1    140.16   249.48   free
   spare_70_7      sg13g2_nor2_1     142.08   249.48   free
   spare_70_8      sg13g2_nor2_1     138.72   253.26   free
   spare_70_9      sg13g2_inv_2      138.24   249.48   free
   spare_70_10     sg13g2_inv_2      139.20   257.04   free
   spare_70_11     sg13g2_buf_4      144.96   253.26   free
   spare_70_tie_0  sg13g2_tielo      144.00   249.48   free
   spare_70_tie_1  sg13g2_tielo      126.72   268.38   free
   spare_70_tie_2  sg13g2_tielo      136.80   253.26   free
   spare_70_tie_3  sg13g2_tielo      136.32   249.48   free
   spare_71_0      sg13g2_sdfrbpq_1  153.60   1689.66  free
   spare_71_1      sg13g2_mux2_1     148.80   1689.66  free
   spare_71_2      sg13g2_a22oi_1    150.24   1693.44  free
   spare_71_3      sg13g2_a21oi_1    146.40   1689.66  free
   spare_71_4      sg13g2_o21ai_1    149.76   1685.88  free
   spare_71_5      sg13g2_nand2_1    144.48   1689.66  free
   spare_71_6      sg13g2_nand2_1    147.84   1685.88  free
   spare_71_7      sg13g2_nor2_1     151.20   1697.22  free
   spare_71_8      sg13g2_nor2_1     146.40   1693.44  free
   spare_71_9      sg13g2_inv_2      160.80   1685.88  free
   spare_71_10     sg13g2_inv_2      148.32   1693.44  free
   spare_71_11     sg13g2_buf_4      152.16   1685.88  free
   spare_71_tie_0  sg13g2_tielo      142.56   1689.66  free
   spare_71_tie_1  sg13g2_tielo      157.44   1682.10  free
   spare_71_tie_2  sg13g2_tielo      145.92   1685.88  free
   spare_71_tie_3  sg13g2_tielo      149.28   1697.22  free
   spare_72_0      sg13g2_sdfrbpq_1  86.40    1168.02  free
   spare_72_1      sg13g2_mux2_1     81.12    1156.68  free
   spare_72_2      sg13g2_a22oi_1    86.40    1164.24  free
   spare_72_3      sg13g2_a21oi_1    79.20    1171.80  free
   spare_72_4      sg13g2_o21ai_1    76.80    1171.80  free
   spare_72_5      sg13g2_nand2_1    82.56    1183.14  free
   spare_72_6      sg13g2_nand2_1    73.44    1152.90  free
   spare_72_7      sg13g2_nor2_1     66.24    1168.02  free
   spare_72_8      sg13g2_nor2_1     84.48    1175.58  free
   spare_72_9      sg13g2_inv_2      57.60    1171.80  free
   spare_72_10     sg13g2_inv_2      79.68    1168.02  free
   spare_72_11     sg13g2_buf_4      77.28    1156.68  free
   spare_72_tie_0  sg13g2_tielo      77.76    1183.14  free
   spare_72_tie_1  sg13g2_tielo      93.12    1156.68  free
   spare_72_tie_2  sg13g2_tielo      82.56    1175.58  free
   spare_72_tie_3  sg13g2_tielo      80.64    1183.14  free
   spare_73_0      sg13g2_sdfrbpq_1  514.08   253.26   free
   spare_73_1      sg13g2_mux2_1     514.08   257.04   free
   spare_73_2      sg13g2_a22oi_1    511.20   257.04   free
   spare_73_3      sg13g2_a21oi_1    507.84   253.26   free
   spare_73_4      sg13g2_o21ai_1    518.88   257.04   free
   spare_73_5      sg13g2_nand2_1    515.52   245.70   free
   spare_73_6      sg13g2_nand2_1    504.00   253.26   free
   spare_73_7      sg13g2_nor2_1     517.44   245.70   free
   spare_73_8      sg13g2_nor2_1     514.08   264.60   free
   spare_73_9      sg13g2_inv_2      517.92   260.82   free
   spare_73_10     sg13g2_inv_2      505.92   253.26   free
   spare_73_11     sg13g2_buf_4      510.24   253.26   free
   spare_73_tie_0  sg13g2_tielo      502.08   253.26   free
   spare_73_tie_1  sg13g2_tielo      522.24   245.70   free
   spare_73_tie_2  sg13g2_tielo      519.36   245.70   free
   spare_73_tie_3  sg13g2_tielo      512.16   264.60   free
   spare_74_0      sg13g2_sdfrbpq_1  514.08   181.44   free
   spare_74_1      sg13g2_mux2_1     514.08   185.22   free
   spare_74_2      sg13g2_a22oi_1    511.20   192.78   free
   spare_74_3      sg13g2_a21oi_1    507.84   173.88   free
   spare_74_4      sg13g2_o21ai_1    510.24   173.88   free
   spare_74_5      sg13g2_nand2_1    506.40   177.66   free
   spare_74_6      sg13g2_nand2_1    509.28   192.78   free
   spare_74_7      sg13g2_nor2_1     524.64   192.78   free
   spare_74_8      sg13g2_nor2_1     504.48   173.88   free
   spare_74_9      sg13g2_inv_2      502.56   173.88   free
   spare_74_10     sg13g2_inv_2      526.56   192.78   free
   spare_74_11     sg13g2_buf_4      510.24   185.22   free
   spare_74_tie_0  sg13g2_tielo      504.48   189.00   free
   spare_74_tie_1  sg13g2_tielo      530.88   185.22   free
   spare_74_tie_2  sg13g2_tielo      517.92   170.10   free
   spare_74_tie_3  sg13g2_tielo      500.64   177.66   free
   spare_75_0      sg13g2_sdfrbpq_1  712.32   457.38   free
   spare_75_1      sg13g2_mux2_1     712.32   464.94   free
   spare_75_2      sg13g2_a22oi_1    709.44   464.94   free
   spare_75_3      sg13g2_a21oi_1    712.32   468.72   free
   spare_75_4      sg13g2_o21ai_1    714.72   468.72   free
   spare_75_5      sg13g2_nand2_1    722.40   472.50   free
   spare_75_6      sg13g2_nand2_1    709.44   453.60   free
   spare_75_7      sg13g2_nor2_1     720.96   464.94   free
   spare_75_8      sg13g2_nor2_1     707.52   453.60   free
   spare_75_9      sg13g2_inv_2      705.60   453.60   free
   spare_75_10     sg13g2_inv_2      711.36   453.60   free
   spare_75_11     sg13g2_buf_4      717.12   464.94   free
   spare_75_tie_0  sg13g2_tielo      709.44   438.48   free
   spare_75_tie_1  sg13g2_tielo      700.80   457.38   free
   spare_75_tie_2  sg13g2_tielo      697.92   461.16   free
   spare_75_tie_3  sg13g2_tielo      712.32   476.28   free
   spare_76_0      sg13g2_sdfrbpq_1  2511.84  1035.72  free
   spare_76_1      sg13g2_mux2_1     2508.96  1031.94  free
   spare_76_2      sg13g2_a22oi_1    2506.08  1024.38  free
   spare_76_3      sg13g2_a21oi_1    2497.92  1047.06  free
   spare_76_4      sg13g2_o21ai_1    2524.80  1047.06  free
   spare_76_5      sg13g2_nand2_1    2513.76  1031.94  free
   spare_76_6      sg13g2_nand2_1    2502.24  1024.38  free
   spare_76_7      sg13g2_nor2_1     2510.88  1024.38  free
   spare_76_8      sg13g2_nor2_1     2529.60  1047.06  free
   spare_76_9      sg13g2_inv_2      2508.96  1024.38  free
   spare_76_10     sg13g2_inv_2      2504.16  1024.38  free
   spare_76_11     sg13g2_buf_4      2508.96  1050.84  free
   spare_76_tie_0  sg13g2_tielo      2512.80  1024.38  free
   spare_76_tie_1  sg13g2_tielo      2493.12  1035.72  free
   spare_76_tie_2  sg13g2_tielo      2494.56  1031.94  free
   spare_76_tie_3  sg13g2_tielo      2531.52  1047.06  free
   spare_77_0      sg13g2_sdfrbpq_1  1453.92  158.76   free
   spare_77_1      sg13g2_mux2_1     1453.92  166.32   free
   spare_77_2      sg13g2_a22oi_1    1451.04  166.32   free
   spare_77_3      sg13g2_a21oi_1    1462.08  162.54   free
   spare_77_4      sg13g2_o21ai_1    1448.64  166.32   free
   spare_77_5      sg13g2_nand2_1    1466.40  162.54   free
   spare_77_6      sg13g2_nand2_1    1450.56  170.10   free
   spare_77_7      sg13g2_nor2_1     1446.72  166.32   rev2_response_n
   spare_77_8      sg13g2_nor2_1     1466.40  166.32   free
   spare_77_9      sg13g2_inv_2      1448.64  170.10   rev2_response
   spare_77_10     sg13g2_inv_2      1452.48  170.10   free
   spare_77_11     sg13g2_buf_4      1450.08  158.76   free
   spare_77_tie_0  sg13g2_tielo      1444.80  166.32   free
   spare_77_tie_1  sg13g2_tielo      1450.56  151.20   free
   spare_77_tie_2  sg13g2_tielo      1446.72  154.98   free
   spare_77_tie_3  sg13g2_tielo      1446.72  170.10   free
   spare_78_0      sg13g2_sdfrbpq_1  1910.88  1035.72  free
   spare_78_1      sg13g2_mux2_1     1910.88  1028.16  free
   spare_78_2      sg13g2_a22oi_1    1908.00  1028.16  free
   spare_78_3      sg13g2_a21oi_1    1908.48  1035.72  free
   spare_78_4      sg13g2_o21ai_1    1911.36  1047.06  free
   spare_78_5      sg13g2_nand2_1    1913.76  1047.06  free
   spare_78_6      sg13g2_nand2_1    1917.60  1047.06  free
   spare_78_7      sg13g2_nor2_1     1906.08  1054.62  free
   spare_78_8      sg13g2_nor2_1     1924.80  1043.28  free
   spare_78_9      sg13g2_inv_2      1919.52  1047.06  free
   spare_78_10     sg13g2_inv_2      1899.84  1028.16  free
   spare_78_11     sg13g2_buf_4      1907.52  1031.94  free
   spare_78_tie_0  sg13g2_tielo      1903.68  1028.16  free
   spare_78_tie_1  sg13g2_tielo      1904.64  1043.28  free
   spare_78_tie_2  sg13g2_tielo      1924.80  1047.06  free
   spare_78_tie_3  sg13g2_tielo      1921.44  1047.06  free
   spare_79_0      sg13g2_sdfrbpq_1  2110.56  1035.72  free
   spare_79_1      sg13g2_mux2_1     2110.56  1039.50  free
   spare_79_2      sg13g2_a22oi_1    2107.68  1039.50  free
   spare_79_3      sg13g2_a21oi_1    2104.32  1035.72  free
   spare_79_4      sg13g2_o21ai_1    2110.56  1043.28  free
   spare_79_5      sg13g2_nand2_1    2115.36  1039.50  free
   spare_79_6      sg13g2_nand2_1    2117.28  1039.50  free
   spare_79_7      sg13g2_nor2_1     2101.92  1035.72  free
   spare_79_8      sg13g2_nor2_1     2119.20  1039.50  free
   spare_79_9      sg13g2_inv_2      2104.80  1039.50  free
   spare_79_10     sg13g2_inv_2      2102.88  1039.50  free
   spare_79_11     sg13g2_buf_4      2106.72  1035.72  free
   spare_79_tie_0  sg13g2_tielo      2121.12  1039.50  free
   spare_79_tie_1  sg13g2_tielo      2100.00  1035.72  free
   spare_79_tie_2  sg13g2_tielo      2123.04  1039.50  free
   spare_79_tie_3  sg13g2_tielo      2118.24  1050.84  free
   ==============  ================  =======  =======  =====================
