.. written by make views from final.odb of build AJ, and copied here by make views-update

960 spare cells in 60 groups, 11,866 um2, at the lower left corner of each cell.

.. table:: Spare cells of build AJ by kind

   ================  =====
   cell              count
   ================  =====
   sg13g2_a21oi_1    60
   sg13g2_a22oi_1    60
   sg13g2_buf_4      60
   sg13g2_inv_2      120
   sg13g2_mux2_1     60
   sg13g2_nand2_1    120
   sg13g2_nor2_1     120
   sg13g2_o21ai_1    60
   sg13g2_sdfrbpq_1  60
   sg13g2_tielo      240
   ================  =====

.. table:: Spare cells of build AJ

   ==============  ================  =======  =======
   instance        cell              x (um)   y (um)
   ==============  ================  =======  =======
   spare_0_0       sg13g2_sdfrbpq_1  1136.16  313.74
   spare_0_1       sg13g2_mux2_1     1136.16  317.52
   spare_0_2       sg13g2_a22oi_1    1133.28  313.74
   spare_0_3       sg13g2_a21oi_1    1129.92  317.52
   spare_0_4       sg13g2_o21ai_1    1127.52  317.52
   spare_0_5       sg13g2_nand2_1    1129.44  313.74
   spare_0_6       sg13g2_nand2_1    1125.60  317.52
   spare_0_7       sg13g2_nor2_1     1128.96  328.86
   spare_0_8       sg13g2_nor2_1     1127.52  313.74
   spare_0_9       sg13g2_inv_2      1123.68  317.52
   spare_0_10      sg13g2_inv_2      1131.36  313.74
   spare_0_11      sg13g2_buf_4      1136.16  325.08
   spare_0_tie_0   sg13g2_tielo      1127.04  328.86
   spare_0_tie_1   sg13g2_tielo      1125.60  313.74
   spare_0_tie_2   sg13g2_tielo      1121.76  317.52
   spare_0_tie_3   sg13g2_tielo      1125.12  328.86
   spare_1_0       sg13g2_sdfrbpq_1  1550.40  1345.68
   spare_1_1       sg13g2_mux2_1     1547.52  1338.12
   spare_1_2       sg13g2_a22oi_1    1547.52  1353.24
   spare_1_3       sg13g2_a21oi_1    1554.72  1353.24
   spare_1_4       sg13g2_o21ai_1    1542.24  1338.12
   spare_1_5       sg13g2_nand2_1    1538.40  1341.90
   spare_1_6       sg13g2_nand2_1    1557.12  1341.90
   spare_1_7       sg13g2_nor2_1     1540.80  1353.24
   spare_1_8       sg13g2_nor2_1     1540.32  1338.12
   spare_1_9       sg13g2_inv_2      1557.12  1353.24
   spare_1_10      sg13g2_inv_2      1552.80  1357.02
   spare_1_11      sg13g2_buf_4      1548.96  1349.46
   spare_1_tie_0   sg13g2_tielo      1536.48  1341.90
   spare_1_tie_1   sg13g2_tielo      1551.36  1360.80
   spare_1_tie_2   sg13g2_tielo      1555.68  1338.12
   spare_1_tie_3   sg13g2_tielo      1548.48  1360.80
   spare_2_0       sg13g2_sdfrbpq_1  1753.44  933.66
   spare_2_1       sg13g2_mux2_1     1748.64  933.66
   spare_2_2       sg13g2_a22oi_1    1753.44  941.22
   spare_2_3       sg13g2_a21oi_1    1751.04  941.22
   spare_2_4       sg13g2_o21ai_1    1753.44  945.00
   spare_2_5       sg13g2_nand2_1    1751.52  926.10
   spare_2_6       sg13g2_nand2_1    1757.28  926.10
   spare_2_7       sg13g2_nor2_1     1752.00  922.32
   spare_2_8       sg13g2_nor2_1     1759.20  926.10
   spare_2_9       sg13g2_inv_2      1757.76  945.00
   spare_2_10      sg13g2_inv_2      1755.84  929.88
   spare_2_11      sg13g2_buf_4      1753.44  926.10
   spare_2_tie_0   sg13g2_tielo      1764.00  937.44
   spare_2_tie_1   sg13g2_tielo      1750.08  922.32
   spare_2_tie_2   sg13g2_tielo      1761.12  926.10
   spare_2_tie_3   sg13g2_tielo      1753.92  948.78
   spare_3_0       sg13g2_sdfrbpq_1  1548.00  1145.34
   spare_3_1       sg13g2_mux2_1     1541.76  1141.56
   spare_3_2       sg13g2_a22oi_1    1547.52  1134.00
   spare_3_3       sg13g2_a21oi_1    1534.08  1141.56
   spare_3_4       sg13g2_o21ai_1    1542.24  1137.78
   spare_3_5       sg13g2_nand2_1    1543.68  1130.22
   spare_3_6       sg13g2_nand2_1    1541.28  1130.22
   spare_3_7       sg13g2_nor2_1     1550.40  1134.00
   spare_3_8       sg13g2_nor2_1     1542.24  1149.12
   spare_3_9       sg13g2_inv_2      1530.24  1141.56
   spare_3_10      sg13g2_inv_2      1548.00  1149.12
   spare_3_11      sg13g2_buf_4      1544.64  1137.78
   spare_3_tie_0   sg13g2_tielo      1545.60  1130.22
   spare_3_tie_1   sg13g2_tielo      1559.52  1134.00
   spare_3_tie_2   sg13g2_tielo      1540.32  1149.12
   spare_3_tie_3   sg13g2_tielo      1532.16  1141.56
   spare_4_0       sg13g2_sdfrbpq_1  1547.04  721.98
   spare_4_1       sg13g2_mux2_1     1546.56  725.76
   spare_4_2       sg13g2_a22oi_1    1539.84  725.76
   spare_4_3       sg13g2_a21oi_1    1544.64  721.98
   spare_4_4       sg13g2_o21ai_1    1537.44  725.76
   spare_4_5       sg13g2_nand2_1    1546.56  737.10
   spare_4_6       sg13g2_nand2_1    1545.12  714.42
   spare_4_7       sg13g2_nor2_1     1544.64  737.10
   spare_4_8       sg13g2_nor2_1     1543.20  714.42
   spare_4_9       sg13g2_inv_2      1542.72  737.10
   spare_4_10      sg13g2_inv_2      1535.52  725.76
   spare_4_11      sg13g2_buf_4      1542.72  725.76
   spare_4_tie_0   sg13g2_tielo      1551.36  737.10
   spare_4_tie_1   sg13g2_tielo      1555.20  733.32
   spare_4_tie_2   sg13g2_tielo      1541.28  714.42
   spare_4_tie_3   sg13g2_tielo      1553.28  737.10
   spare_5_0       sg13g2_sdfrbpq_1  1340.16  313.74
   spare_5_1       sg13g2_mux2_1     1340.16  317.52
   spare_5_2       sg13g2_a22oi_1    1344.96  317.52
   spare_5_3       sg13g2_a21oi_1    1333.92  317.52
   spare_5_4       sg13g2_o21ai_1    1335.84  321.30
   spare_5_5       sg13g2_nand2_1    1333.92  321.30
   spare_5_6       sg13g2_nand2_1    1340.16  306.18
   spare_5_7       sg13g2_nor2_1     1332.00  321.30
   spare_5_8       sg13g2_nor2_1     1331.52  306.18
   spare_5_9       sg13g2_inv_2      1344.00  309.96
   spare_5_10      sg13g2_inv_2      1347.84  317.52
   spare_5_11      sg13g2_buf_4      1336.32  317.52
   spare_5_tie_0   sg13g2_tielo      1330.08  321.30
   spare_5_tie_1   sg13g2_tielo      1329.60  313.74
   spare_5_tie_2   sg13g2_tielo      1329.60  306.18
   spare_5_tie_3   sg13g2_tielo      1335.84  328.86
   spare_6_0       sg13g2_sdfrbpq_1  1547.52  929.88
   spare_6_1       sg13g2_mux2_1     1544.16  937.44
   spare_6_2       sg13g2_a22oi_1    1547.52  941.22
   spare_6_3       sg13g2_a21oi_1    1541.28  929.88
   spare_6_4       sg13g2_o21ai_1    1538.88  929.88
   spare_6_5       sg13g2_nand2_1    1558.08  933.66
   spare_6_6       sg13g2_nand2_1    1545.12  926.10
   spare_6_7       sg13g2_nor2_1     1539.36  926.10
   spare_6_8       sg13g2_nor2_1     1560.00  933.66
   spare_6_9       sg13g2_inv_2      1543.20  926.10
   spare_6_10      sg13g2_inv_2      1551.36  922.32
   spare_6_11      sg13g2_buf_4      1543.68  929.88
   spare_6_tie_0   sg13g2_tielo      1537.44  926.10
   spare_6_tie_1   sg13g2_tielo      1547.04  948.78
   spare_6_tie_2   sg13g2_tielo      1555.20  922.32
   spare_6_tie_3   sg13g2_tielo      1541.28  926.10
   spare_7_0       sg13g2_sdfrbpq_1  1342.08  733.32
   spare_7_1       sg13g2_mux2_1     1338.72  729.54
   spare_7_2       sg13g2_a22oi_1    1339.20  733.32
   spare_7_3       sg13g2_a21oi_1    1338.24  725.76
   spare_7_4       sg13g2_o21ai_1    1342.08  737.10
   spare_7_5       sg13g2_nand2_1    1334.40  718.20
   spare_7_6       sg13g2_nand2_1    1340.16  737.10
   spare_7_7       sg13g2_nor2_1     1337.28  721.98
   spare_7_8       sg13g2_nor2_1     1344.48  737.10
   spare_7_9       sg13g2_inv_2      1332.48  718.20
   spare_7_10      sg13g2_inv_2      1336.32  718.20
   spare_7_11      sg13g2_buf_4      1334.88  729.54
   spare_7_tie_0   sg13g2_tielo      1344.96  714.42
   spare_7_tie_1   sg13g2_tielo      1343.04  740.88
   spare_7_tie_2   sg13g2_tielo      1330.56  733.32
   spare_7_tie_3   sg13g2_tielo      1335.84  737.10
   spare_8_0       sg13g2_sdfrbpq_1  1345.44  1345.68
   spare_8_1       sg13g2_mux2_1     1343.04  1334.34
   spare_8_2       sg13g2_a22oi_1    1342.56  1345.68
   spare_8_3       sg13g2_a21oi_1    1340.16  1345.68
   spare_8_4       sg13g2_o21ai_1    1354.08  1334.34
   spare_8_5       sg13g2_nand2_1    1338.24  1345.68
   spare_8_6       sg13g2_nand2_1    1350.24  1319.22
   spare_8_7       sg13g2_nor2_1     1340.16  1349.46
   spare_8_8       sg13g2_nor2_1     1336.32  1345.68
   spare_8_9       sg13g2_inv_2      1356.96  1330.56
   spare_8_10      sg13g2_inv_2      1342.08  1349.46
   spare_8_11      sg13g2_buf_4      1344.96  1341.90
   spare_8_tie_0   sg13g2_tielo      1358.88  1334.34
   spare_8_tie_1   sg13g2_tielo      1338.24  1349.46
   spare_8_tie_2   sg13g2_tielo      1334.40  1345.68
   spare_8_tie_3   sg13g2_tielo      1356.96  1334.34
   spare_9_0       sg13g2_sdfrbpq_1  1956.96  933.66
   spare_9_1       sg13g2_mux2_1     1952.16  933.66
   spare_9_2       sg13g2_a22oi_1    1956.96  941.22
   spare_9_3       sg13g2_a21oi_1    1947.36  933.66
   spare_9_4       sg13g2_o21ai_1    1949.76  933.66
   spare_9_5       sg13g2_nand2_1    1959.84  926.10
   spare_9_6       sg13g2_nand2_1    1966.08  941.22
   spare_9_7       sg13g2_nor2_1     1940.64  929.88
   spare_9_8       sg13g2_nor2_1     1956.96  922.32
   spare_9_9       sg13g2_inv_2      1956.96  945.00
   spare_9_10      sg13g2_inv_2      1947.84  922.32
   spare_9_11      sg13g2_buf_4      1953.60  937.44
   spare_9_tie_0   sg13g2_tielo      1940.64  937.44
   spare_9_tie_1   sg13g2_tielo      1975.68  941.22
   spare_9_tie_2   sg13g2_tielo      1955.04  922.32
   spare_9_tie_3   sg13g2_tielo      1955.04  945.00
   spare_10_0      sg13g2_sdfrbpq_1  1340.64  521.64
   spare_10_1      sg13g2_mux2_1     1340.64  525.42
   spare_10_2      sg13g2_a22oi_1    1345.44  525.42
   spare_10_3      sg13g2_a21oi_1    1334.40  529.20
   spare_10_4      sg13g2_o21ai_1    1340.64  510.30
   spare_10_5      sg13g2_nand2_1    1344.96  514.08
   spare_10_6      sg13g2_nand2_1    1330.08  525.42
   spare_10_7      sg13g2_nor2_1     1338.72  510.30
   spare_10_8      sg13g2_nor2_1     1332.48  529.20
   spare_10_9      sg13g2_inv_2      1349.28  525.42
   spare_10_10     sg13g2_inv_2      1348.80  532.98
   spare_10_11     sg13g2_buf_4      1336.80  525.42
   spare_10_tie_0  sg13g2_tielo      1343.04  510.30
   spare_10_tie_1  sg13g2_tielo      1330.56  532.98
   spare_10_tie_2  sg13g2_tielo      1339.68  506.52
   spare_10_tie_3  sg13g2_tielo      1336.80  510.30
   spare_11_0      sg13g2_sdfrbpq_1  2162.40  937.44
   spare_11_1      sg13g2_mux2_1     2157.60  937.44
   spare_11_2      sg13g2_a22oi_1    2162.40  945.00
   spare_11_3      sg13g2_a21oi_1    2150.88  933.66
   spare_11_4      sg13g2_o21ai_1    2167.20  941.22
   spare_11_5      sg13g2_nand2_1    2166.24  929.88
   spare_11_6      sg13g2_nand2_1    2165.28  945.00
   spare_11_7      sg13g2_nor2_1     2167.20  948.78
   spare_11_8      sg13g2_nor2_1     2160.48  929.88
   spare_11_9      sg13g2_inv_2      2168.16  929.88
   spare_11_10     sg13g2_inv_2      2148.96  933.66
   spare_11_11     sg13g2_buf_4      2162.40  929.88
   spare_11_tie_0  sg13g2_tielo      2170.08  933.66
   spare_11_tie_1  sg13g2_tielo      2158.56  929.88
   spare_11_tie_2  sg13g2_tielo      2170.08  929.88
   spare_11_tie_3  sg13g2_tielo      2147.04  933.66
   spare_12_0      sg13g2_sdfrbpq_1  1137.60  929.88
   spare_12_1      sg13g2_mux2_1     1137.12  933.66
   spare_12_2      sg13g2_a22oi_1    1135.20  922.32
   spare_12_3      sg13g2_a21oi_1    1130.88  933.66
   spare_12_4      sg13g2_o21ai_1    1127.04  929.88
   spare_12_5      sg13g2_nand2_1    1140.48  941.22
   spare_12_6      sg13g2_nand2_1    1124.64  922.32
   spare_12_7      sg13g2_nor2_1     1137.60  914.76
   spare_12_8      sg13g2_nor2_1     1145.28  937.44
   spare_12_9      sg13g2_inv_2      1138.08  945.00
   spare_12_10     sg13g2_inv_2      1124.64  926.10
   spare_12_11     sg13g2_buf_4      1133.28  929.88
   spare_12_tie_0  sg13g2_tielo      1142.40  941.22
   spare_12_tie_1  sg13g2_tielo      1124.64  918.54
   spare_12_tie_2  sg13g2_tielo      1129.44  922.32
   spare_12_tie_3  sg13g2_tielo      1139.52  914.76
   spare_13_0      sg13g2_sdfrbpq_1  1342.08  937.44
   spare_13_1      sg13g2_mux2_1     1342.08  941.22
   spare_13_2      sg13g2_a22oi_1    1347.84  945.00
   spare_13_3      sg13g2_a21oi_1    1334.40  933.66
   spare_13_4      sg13g2_o21ai_1    1352.64  941.22
   spare_13_5      sg13g2_nand2_1    1331.52  941.22
   spare_13_6      sg13g2_nand2_1    1332.48  933.66
   spare_13_7      sg13g2_nor2_1     1329.60  941.22
   spare_13_8      sg13g2_nor2_1     1353.60  945.00
   spare_13_9      sg13g2_inv_2      1330.56  933.66
   spare_13_10     sg13g2_inv_2      1340.16  937.44
   spare_13_11     sg13g2_buf_4      1338.24  941.22
   spare_13_tie_0  sg13g2_tielo      1327.68  941.22
   spare_13_tie_1  sg13g2_tielo      1358.40  929.88
   spare_13_tie_2  sg13g2_tielo      1353.60  922.32
   spare_13_tie_3  sg13g2_tielo      1351.68  945.00
   spare_14_0      sg13g2_sdfrbpq_1  1344.00  1137.78
   spare_14_1      sg13g2_mux2_1     1344.00  1141.56
   spare_14_2      sg13g2_a22oi_1    1348.80  1141.56
   spare_14_3      sg13g2_a21oi_1    1344.00  1152.90
   spare_14_4      sg13g2_o21ai_1    1340.16  1152.90
   spare_14_5      sg13g2_nand2_1    1333.44  1130.22
   spare_14_6      sg13g2_nand2_1    1346.40  1152.90
   spare_14_7      sg13g2_nor2_1     1331.52  1130.22
   spare_14_8      sg13g2_nor2_1     1336.32  1126.44
   spare_14_9      sg13g2_inv_2      1328.64  1149.12
   spare_14_10     sg13g2_inv_2      1342.08  1141.56
   spare_14_11     sg13g2_buf_4      1350.24  1145.34
   spare_14_tie_0  sg13g2_tielo      1360.32  1145.34
   spare_14_tie_1  sg13g2_tielo      1331.52  1145.34
   spare_14_tie_2  sg13g2_tielo      1332.48  1126.44
   spare_14_tie_3  sg13g2_tielo      1334.40  1126.44
   spare_15_0      sg13g2_sdfrbpq_1  1549.44  521.64
   spare_15_1      sg13g2_mux2_1     1545.12  525.42
   spare_15_2      sg13g2_a22oi_1    1546.56  521.64
   spare_15_3      sg13g2_a21oi_1    1542.72  525.42
   spare_15_4      sg13g2_o21ai_1    1540.32  525.42
   spare_15_5      sg13g2_nand2_1    1547.52  532.98
   spare_15_6      sg13g2_nand2_1    1546.08  517.86
   spare_15_7      sg13g2_nor2_1     1549.44  514.08
   spare_15_8      sg13g2_nor2_1     1545.60  532.98
   spare_15_9      sg13g2_inv_2      1544.16  517.86
   spare_15_10     sg13g2_inv_2      1544.64  521.64
   spare_15_11     sg13g2_buf_4      1549.44  532.98
   spare_15_tie_0  sg13g2_tielo      1560.48  532.98
   spare_15_tie_1  sg13g2_tielo      1547.52  514.08
   spare_15_tie_2  sg13g2_tielo      1543.68  532.98
   spare_15_tie_3  sg13g2_tielo      1555.20  532.98
   spare_16_0      sg13g2_sdfrbpq_1  1739.04  729.54
   spare_16_1      sg13g2_mux2_1     1739.04  737.10
   spare_16_2      sg13g2_a22oi_1    1732.32  729.54
   spare_16_3      sg13g2_a21oi_1    1736.64  737.10
   spare_16_4      sg13g2_o21ai_1    1739.04  740.88
   spare_16_5      sg13g2_nand2_1    1737.12  740.88
   spare_16_6      sg13g2_nand2_1    1748.64  733.32
   spare_16_7      sg13g2_nor2_1     1732.80  737.10
   spare_16_8      sg13g2_nor2_1     1735.20  740.88
   spare_16_9      sg13g2_inv_2      1740.00  744.66
   spare_16_10     sg13g2_inv_2      1729.44  725.76
   spare_16_11     sg13g2_buf_4      1744.80  733.32
   spare_16_tie_0  sg13g2_tielo      1740.96  721.98
   spare_16_tie_1  sg13g2_tielo      1733.28  740.88
   spare_16_tie_2  sg13g2_tielo      1745.28  740.88
   spare_16_tie_3  sg13g2_tielo      1742.88  721.98
   spare_17_0      sg13g2_sdfrbpq_1  932.16   933.66
   spare_17_1      sg13g2_mux2_1     927.36   933.66
   spare_17_2      sg13g2_a22oi_1    927.84   937.44
   spare_17_3      sg13g2_a21oi_1    925.44   937.44
   spare_17_4      sg13g2_o21ai_1    921.12   933.66
   spare_17_5      sg13g2_nand2_1    921.12   929.88
   spare_17_6      sg13g2_nand2_1    919.20   933.66
   spare_17_7      sg13g2_nor2_1     919.20   929.88
   spare_17_8      sg13g2_nor2_1     921.12   937.44
   spare_17_9      sg13g2_inv_2      917.28   933.66
   spare_17_10     sg13g2_inv_2      923.04   929.88
   spare_17_11     sg13g2_buf_4      923.52   933.66
   spare_17_tie_0  sg13g2_tielo      933.60   918.54
   spare_17_tie_1  sg13g2_tielo      936.00   945.00
   spare_17_tie_2  sg13g2_tielo      932.64   948.78
   spare_17_tie_3  sg13g2_tielo      945.12   926.10
   spare_18_0      sg13g2_sdfrbpq_1  1339.20  1546.02
   spare_18_1      sg13g2_mux2_1     1339.20  1553.58
   spare_18_2      sg13g2_a22oi_1    1336.32  1553.58
   spare_18_3      sg13g2_a21oi_1    1336.80  1546.02
   spare_18_4      sg13g2_o21ai_1    1344.00  1553.58
   spare_18_5      sg13g2_nand2_1    1332.00  1553.58
   spare_18_6      sg13g2_nand2_1    1330.08  1553.58
   spare_18_7      sg13g2_nor2_1     1349.28  1553.58
   spare_18_8      sg13g2_nor2_1     1332.00  1557.36
   spare_18_9      sg13g2_inv_2      1328.16  1553.58
   spare_18_10     sg13g2_inv_2      1337.28  1557.36
   spare_18_11     sg13g2_buf_4      1339.20  1557.36
   spare_18_tie_0  sg13g2_tielo      1324.32  1549.80
   spare_18_tie_1  sg13g2_tielo      1351.20  1553.58
   spare_18_tie_2  sg13g2_tielo      1340.16  1523.34
   spare_18_tie_3  sg13g2_tielo      1330.56  1542.24
   spare_19_0      sg13g2_sdfrbpq_1  1751.52  1546.02
   spare_19_1      sg13g2_mux2_1     1751.52  1542.24
   spare_19_2      sg13g2_a22oi_1    1748.64  1542.24
   spare_19_3      sg13g2_a21oi_1    1745.28  1546.02
   spare_19_4      sg13g2_o21ai_1    1748.16  1549.80
   spare_19_5      sg13g2_nand2_1    1754.40  1553.58
   spare_19_6      sg13g2_nand2_1    1744.32  1549.80
   spare_19_7      sg13g2_nor2_1     1758.72  1553.58
   spare_19_8      sg13g2_nor2_1     1743.84  1542.24
   spare_19_9      sg13g2_inv_2      1754.88  1534.68
   spare_19_10     sg13g2_inv_2      1746.24  1549.80
   spare_19_11     sg13g2_buf_4      1747.68  1546.02
   spare_19_tie_0  sg13g2_tielo      1756.32  1553.58
   spare_19_tie_1  sg13g2_tielo      1742.40  1549.80
   spare_19_tie_2  sg13g2_tielo      1760.64  1553.58
   spare_19_tie_3  sg13g2_tielo      1762.56  1553.58
   spare_20_0      sg13g2_sdfrbpq_1  2366.40  937.44
   spare_20_1      sg13g2_mux2_1     2366.40  941.22
   spare_20_2      sg13g2_a22oi_1    2363.52  941.22
   spare_20_3      sg13g2_a21oi_1    2365.44  933.66
   spare_20_4      sg13g2_o21ai_1    2370.72  929.88
   spare_20_5      sg13g2_nand2_1    2364.48  926.10
   spare_20_6      sg13g2_nand2_1    2368.80  926.10
   spare_20_7      sg13g2_nor2_1     2359.68  941.22
   spare_20_8      sg13g2_nor2_1     2369.76  945.00
   spare_20_9      sg13g2_inv_2      2373.60  941.22
   spare_20_10     sg13g2_inv_2      2361.60  941.22
   spare_20_11     sg13g2_buf_4      2362.56  937.44
   spare_20_tie_0  sg13g2_tielo      2366.40  926.10
   spare_20_tie_1  sg13g2_tielo      2362.56  929.88
   spare_20_tie_2  sg13g2_tielo      2357.76  941.22
   spare_20_tie_3  sg13g2_tielo      2371.68  945.00
   spare_21_0      sg13g2_sdfrbpq_1  1962.72  321.30
   spare_21_1      sg13g2_mux2_1     1959.36  317.52
   spare_21_2      sg13g2_a22oi_1    1956.48  317.52
   spare_21_3      sg13g2_a21oi_1    1959.36  313.74
   spare_21_4      sg13g2_o21ai_1    1963.20  325.08
   spare_21_5      sg13g2_nand2_1    1961.76  313.74
   spare_21_6      sg13g2_nand2_1    1952.16  325.08
   spare_21_7      sg13g2_nor2_1     1959.36  309.96
   spare_21_8      sg13g2_nor2_1     1959.84  332.64
   spare_21_9      sg13g2_inv_2      1963.68  313.74
   spare_21_10     sg13g2_inv_2      1964.16  317.52
   spare_21_11     sg13g2_buf_4      1959.36  325.08
   spare_21_tie_0  sg13g2_tielo      1967.52  325.08
   spare_21_tie_1  sg13g2_tielo      1961.28  309.96
   spare_21_tie_2  sg13g2_tielo      1961.76  332.64
   spare_21_tie_3  sg13g2_tielo      1969.44  325.08
   spare_22_0      sg13g2_sdfrbpq_1  1139.52  1137.78
   spare_22_1      sg13g2_mux2_1     1139.52  1141.56
   spare_22_2      sg13g2_a22oi_1    1132.80  1137.78
   spare_22_3      sg13g2_a21oi_1    1139.52  1152.90
   spare_22_4      sg13g2_o21ai_1    1130.88  1145.34
   spare_22_5      sg13g2_nand2_1    1137.60  1152.90
   spare_22_6      sg13g2_nand2_1    1142.88  1126.44
   spare_22_7      sg13g2_nor2_1     1128.96  1137.78
   spare_22_8      sg13g2_nor2_1     1139.52  1156.68
   spare_22_9      sg13g2_inv_2      1135.68  1152.90
   spare_22_10     sg13g2_inv_2      1144.32  1141.56
   spare_22_11     sg13g2_buf_4      1135.68  1137.78
   spare_22_tie_0  sg13g2_tielo      1146.72  1130.22
   spare_22_tie_1  sg13g2_tielo      1127.04  1137.78
   spare_22_tie_2  sg13g2_tielo      1152.00  1145.34
   spare_22_tie_3  sg13g2_tielo      1140.96  1126.44
   spare_23_0      sg13g2_sdfrbpq_1  2162.40  321.30
   spare_23_1      sg13g2_mux2_1     2162.40  317.52
   spare_23_2      sg13g2_a22oi_1    2159.52  321.30
   spare_23_3      sg13g2_a21oi_1    2160.00  317.52
   spare_23_4      sg13g2_o21ai_1    2160.00  325.08
   spare_23_5      sg13g2_nand2_1    2162.40  328.86
   spare_23_6      sg13g2_nand2_1    2166.24  325.08
   spare_23_7      sg13g2_nor2_1     2160.48  313.74
   spare_23_8      sg13g2_nor2_1     2160.48  328.86
   spare_23_9      sg13g2_inv_2      2164.32  313.74
   spare_23_10     sg13g2_inv_2      2162.40  313.74
   spare_23_11     sg13g2_buf_4      2162.40  325.08
   spare_23_tie_0  sg13g2_tielo      2164.32  328.86
   spare_23_tie_1  sg13g2_tielo      2156.16  328.86
   spare_23_tie_2  sg13g2_tielo      2162.40  332.64
   spare_23_tie_3  sg13g2_tielo      2158.56  313.74
   spare_24_0      sg13g2_sdfrbpq_1  2366.88  1549.80
   spare_24_1      sg13g2_mux2_1     2369.76  1546.02
   spare_24_2      sg13g2_a22oi_1    2364.00  1549.80
   spare_24_3      sg13g2_a21oi_1    2364.96  1557.36
   spare_24_4      sg13g2_o21ai_1    2364.48  1542.24
   spare_24_5      sg13g2_nand2_1    2370.72  1542.24
   spare_24_6      sg13g2_nand2_1    2374.56  1546.02
   spare_24_7      sg13g2_nor2_1     2371.20  1557.36
   spare_24_8      sg13g2_nor2_1     2361.12  1557.36
   spare_24_9      sg13g2_inv_2      2372.64  1542.24
   spare_24_10     sg13g2_inv_2      2363.04  1557.36
   spare_24_11     sg13g2_buf_4      2366.88  1542.24
   spare_24_tie_0  sg13g2_tielo      2357.28  1546.02
   spare_24_tie_1  sg13g2_tielo      2376.48  1546.02
   spare_24_tie_2  sg13g2_tielo      2360.64  1542.24
   spare_24_tie_3  sg13g2_tielo      2373.12  1557.36
   spare_25_0      sg13g2_sdfrbpq_1  1739.52  521.64
   spare_25_1      sg13g2_mux2_1     1739.52  525.42
   spare_25_2      sg13g2_a22oi_1    1739.52  529.20
   spare_25_3      sg13g2_a21oi_1    1744.32  525.42
   spare_25_4      sg13g2_o21ai_1    1737.12  514.08
   spare_25_5      sg13g2_nand2_1    1742.40  529.20
   spare_25_6      sg13g2_nand2_1    1746.72  525.42
   spare_25_7      sg13g2_nor2_1     1739.52  532.98
   spare_25_8      sg13g2_nor2_1     1743.36  514.08
   spare_25_9      sg13g2_inv_2      1735.20  514.08
   spare_25_10     sg13g2_inv_2      1733.28  517.86
   spare_25_11     sg13g2_buf_4      1739.52  514.08
   spare_25_tie_0  sg13g2_tielo      1744.32  529.20
   spare_25_tie_1  sg13g2_tielo      1748.64  525.42
   spare_25_tie_2  sg13g2_tielo      1741.44  532.98
   spare_25_tie_3  sg13g2_tielo      1745.28  514.08
   spare_26_0      sg13g2_sdfrbpq_1  726.24   933.66
   spare_26_1      sg13g2_mux2_1     726.24   929.88
   spare_26_2      sg13g2_a22oi_1    723.36   933.66
   spare_26_3      sg13g2_a21oi_1    720.96   933.66
   spare_26_4      sg13g2_o21ai_1    723.84   929.88
   spare_26_5      sg13g2_nand2_1    720.48   929.88
   spare_26_6      sg13g2_nand2_1    726.24   941.22
   spare_26_7      sg13g2_nor2_1     720.48   937.44
   spare_26_8      sg13g2_nor2_1     726.72   926.10
   spare_26_9      sg13g2_inv_2      722.40   926.10
   spare_26_10     sg13g2_inv_2      722.40   937.44
   spare_26_11     sg13g2_buf_4      726.24   937.44
   spare_26_tie_0  sg13g2_tielo      724.32   937.44
   spare_26_tie_1  sg13g2_tielo      720.48   941.22
   spare_26_tie_2  sg13g2_tielo      728.64   926.10
   spare_26_tie_3  sg13g2_tielo      726.24   922.32
   spare_27_0      sg13g2_sdfrbpq_1  1137.60  729.54
   spare_27_1      sg13g2_mux2_1     1137.60  725.76
   spare_27_2      sg13g2_a22oi_1    1133.28  733.32
   spare_27_3      sg13g2_a21oi_1    1131.36  729.54
   spare_27_4      sg13g2_o21ai_1    1130.88  733.32
   spare_27_5      sg13g2_nand2_1    1129.44  729.54
   spare_27_6      sg13g2_nand2_1    1135.20  721.98
   spare_27_7      sg13g2_nor2_1     1128.96  733.32
   spare_27_8      sg13g2_nor2_1     1131.36  725.76
   spare_27_9      sg13g2_inv_2      1127.52  729.54
   spare_27_10     sg13g2_inv_2      1133.28  725.76
   spare_27_11     sg13g2_buf_4      1133.76  729.54
   spare_27_tie_0  sg13g2_tielo      1133.28  721.98
   spare_27_tie_1  sg13g2_tielo      1127.04  733.32
   spare_27_tie_2  sg13g2_tielo      1137.60  718.20
   spare_27_tie_3  sg13g2_tielo      1129.44  725.76
   spare_28_0      sg13g2_sdfrbpq_1  1959.36  1546.02
   spare_28_1      sg13g2_mux2_1     1959.36  1542.24
   spare_28_2      sg13g2_a22oi_1    1956.48  1542.24
   spare_28_3      sg13g2_a21oi_1    1959.36  1553.58
   spare_28_4      sg13g2_o21ai_1    1961.76  1553.58
   spare_28_5      sg13g2_nand2_1    1959.36  1557.36
   spare_28_6      sg13g2_nand2_1    1947.36  1546.02
   spare_28_7      sg13g2_nor2_1     1964.16  1553.58
   spare_28_8      sg13g2_nor2_1     1950.24  1553.58
   spare_28_9      sg13g2_inv_2      1957.44  1534.68
   spare_28_10     sg13g2_inv_2      1959.36  1534.68
   spare_28_11     sg13g2_buf_4      1959.36  1538.46
   spare_28_tie_0  sg13g2_tielo      1961.28  1534.68
   spare_28_tie_1  sg13g2_tielo      1961.28  1557.36
   spare_28_tie_2  sg13g2_tielo      1945.44  1546.02
   spare_28_tie_3  sg13g2_tielo      1952.64  1553.58
   spare_29_0      sg13g2_sdfrbpq_1  1548.48  1542.24
   spare_29_1      sg13g2_mux2_1     1548.48  1549.80
   spare_29_2      sg13g2_a22oi_1    1545.60  1549.80
   spare_29_3      sg13g2_a21oi_1    1548.48  1553.58
   spare_29_4      sg13g2_o21ai_1    1546.08  1553.58
   spare_29_5      sg13g2_nand2_1    1538.40  1546.02
   spare_29_6      sg13g2_nand2_1    1540.80  1542.24
   spare_29_7      sg13g2_nor2_1     1544.16  1553.58
   spare_29_8      sg13g2_nor2_1     1552.80  1553.58
   spare_29_9      sg13g2_inv_2      1536.48  1546.02
   spare_29_10     sg13g2_inv_2      1550.88  1553.58
   spare_29_11     sg13g2_buf_4      1548.48  1538.46
   spare_29_tie_0  sg13g2_tielo      1547.52  1557.36
   spare_29_tie_1  sg13g2_tielo      1538.88  1542.24
   spare_29_tie_2  sg13g2_tielo      1558.08  1549.80
   spare_29_tie_3  sg13g2_tielo      1561.92  1546.02
   spare_30_0      sg13g2_sdfrbpq_1  1143.36  517.86
   spare_30_1      sg13g2_mux2_1     1143.36  514.08
   spare_30_2      sg13g2_a22oi_1    1140.48  517.86
   spare_30_3      sg13g2_a21oi_1    1138.08  517.86
   spare_30_4      sg13g2_o21ai_1    1140.96  514.08
   spare_30_5      sg13g2_nand2_1    1136.16  517.86
   spare_30_6      sg13g2_nand2_1    1143.36  510.30
   spare_30_7      sg13g2_nor2_1     1143.36  525.42
   spare_30_8      sg13g2_nor2_1     1139.52  521.64
   spare_30_9      sg13g2_inv_2      1147.20  521.64
   spare_30_10     sg13g2_inv_2      1141.44  521.64
   spare_30_11     sg13g2_buf_4      1143.36  521.64
   spare_30_tie_0  sg13g2_tielo      1139.04  514.08
   spare_30_tie_1  sg13g2_tielo      1148.16  514.08
   spare_30_tie_2  sg13g2_tielo      1141.44  510.30
   spare_30_tie_3  sg13g2_tielo      1141.44  525.42
   spare_31_0      sg13g2_sdfrbpq_1  2162.40  1553.58
   spare_31_1      sg13g2_mux2_1     2164.32  1546.02
   spare_31_2      sg13g2_a22oi_1    2159.52  1553.58
   spare_31_3      sg13g2_a21oi_1    2162.40  1557.36
   spare_31_4      sg13g2_o21ai_1    2163.36  1542.24
   spare_31_5      sg13g2_nand2_1    2153.28  1549.80
   spare_31_6      sg13g2_nand2_1    2160.48  1557.36
   spare_31_7      sg13g2_nor2_1     2155.68  1553.58
   spare_31_8      sg13g2_nor2_1     2153.76  1553.58
   spare_31_9      sg13g2_inv_2      2167.68  1557.36
   spare_31_10     sg13g2_inv_2      2157.60  1553.58
   spare_31_11     sg13g2_buf_4      2155.20  1549.80
   spare_31_tie_0  sg13g2_tielo      2175.84  1549.80
   spare_31_tie_1  sg13g2_tielo      2151.84  1553.58
   spare_31_tie_2  sg13g2_tielo      2148.00  1549.80
   spare_31_tie_3  sg13g2_tielo      2169.60  1557.36
   spare_32_0      sg13g2_sdfrbpq_1  1729.92  1341.90
   spare_32_1      sg13g2_mux2_1     1725.12  1341.90
   spare_32_2      sg13g2_a22oi_1    1716.00  1341.90
   spare_32_3      sg13g2_a21oi_1    1735.68  1345.68
   spare_32_4      sg13g2_o21ai_1    1718.88  1338.12
   spare_32_5      sg13g2_nand2_1    1738.08  1338.12
   spare_32_6      sg13g2_nand2_1    1738.08  1345.68
   spare_32_7      sg13g2_nor2_1     1712.16  1341.90
   spare_32_8      sg13g2_nor2_1     1728.00  1330.56
   spare_32_9      sg13g2_inv_2      1731.84  1330.56
   spare_32_10     sg13g2_inv_2      1729.92  1330.56
   spare_32_11     sg13g2_buf_4      1730.88  1349.46
   spare_32_tie_0  sg13g2_tielo      1740.00  1338.12
   spare_32_tie_1  sg13g2_tielo      1714.08  1341.90
   spare_32_tie_2  sg13g2_tielo      1716.96  1338.12
   spare_32_tie_3  sg13g2_tielo      1726.08  1330.56
   spare_33_0      sg13g2_sdfrbpq_1  1731.36  1137.78
   spare_33_1      sg13g2_mux2_1     1731.36  1134.00
   spare_33_2      sg13g2_a22oi_1    1728.48  1134.00
   spare_33_3      sg13g2_a21oi_1    1728.96  1137.78
   spare_33_4      sg13g2_o21ai_1    1731.36  1145.34
   spare_33_5      sg13g2_nand2_1    1729.44  1145.34
   spare_33_6      sg13g2_nand2_1    1724.64  1134.00
   spare_33_7      sg13g2_nor2_1     1727.52  1145.34
   spare_33_8      sg13g2_nor2_1     1727.04  1130.22
   spare_33_9      sg13g2_inv_2      1732.32  1126.44
   spare_33_10     sg13g2_inv_2      1726.56  1134.00
   spare_33_11     sg13g2_buf_4      1731.36  1141.56
   spare_33_tie_0  sg13g2_tielo      1722.72  1134.00
   spare_33_tie_1  sg13g2_tielo      1725.60  1145.34
   spare_33_tie_2  sg13g2_tielo      1725.12  1130.22
   spare_33_tie_3  sg13g2_tielo      1720.80  1134.00
   spare_34_0      sg13g2_sdfrbpq_1  1151.04  1564.92
   spare_34_1      sg13g2_mux2_1     1155.36  1568.70
   spare_34_2      sg13g2_a22oi_1    1144.80  1553.58
   spare_34_3      sg13g2_a21oi_1    1156.32  1572.48
   spare_34_4      sg13g2_o21ai_1    1160.16  1568.70
   spare_34_5      sg13g2_nand2_1    1168.80  1572.48
   spare_34_6      sg13g2_nand2_1    1158.72  1572.48
   spare_34_7      sg13g2_nor2_1     1136.64  1568.70
   spare_34_8      sg13g2_nor2_1     1166.88  1572.48
   spare_34_9      sg13g2_inv_2      1153.92  1549.80
   spare_34_10     sg13g2_inv_2      1143.84  1572.48
   spare_34_11     sg13g2_buf_4      1151.04  1561.14
   spare_34_tie_0  sg13g2_tielo      1132.32  1564.92
   spare_34_tie_1  sg13g2_tielo      1169.28  1568.70
   spare_34_tie_2  sg13g2_tielo      1134.72  1568.70
   spare_34_tie_3  sg13g2_tielo      1135.20  1572.48
   spare_35_0      sg13g2_sdfrbpq_1  2564.16  945.00
   spare_35_1      sg13g2_mux2_1     2564.16  941.22
   spare_35_2      sg13g2_a22oi_1    2561.28  941.22
   spare_35_3      sg13g2_a21oi_1    2561.76  945.00
   spare_35_4      sg13g2_o21ai_1    2561.76  948.78
   spare_35_5      sg13g2_nand2_1    2568.00  948.78
   spare_35_6      sg13g2_nand2_1    2559.84  948.78
   spare_35_7      sg13g2_nor2_1     2559.36  941.22
   spare_35_8      sg13g2_nor2_1     2568.96  941.22
   spare_35_9      sg13g2_inv_2      2562.24  937.44
   spare_35_10     sg13g2_inv_2      2564.16  937.44
   spare_35_11     sg13g2_buf_4      2564.16  948.78
   spare_35_tie_0  sg13g2_tielo      2566.08  937.44
   spare_35_tie_1  sg13g2_tielo      2569.92  948.78
   spare_35_tie_2  sg13g2_tielo      2557.92  948.78
   spare_35_tie_3  sg13g2_tielo      2561.28  952.56
   spare_36_0      sg13g2_sdfrbpq_1  537.60   918.54
   spare_36_1      sg13g2_mux2_1     537.60   922.32
   spare_36_2      sg13g2_a22oi_1    534.72   922.32
   spare_36_3      sg13g2_a21oi_1    532.32   922.32
   spare_36_4      sg13g2_o21ai_1    535.20   918.54
   spare_36_5      sg13g2_nand2_1    533.76   926.10
   spare_36_6      sg13g2_nand2_1    533.28   918.54
   spare_36_7      sg13g2_nor2_1     536.16   914.76
   spare_36_8      sg13g2_nor2_1     528.48   922.32
   spare_36_9      sg13g2_inv_2      531.84   926.10
   spare_36_10     sg13g2_inv_2      530.40   922.32
   spare_36_11     sg13g2_buf_4      537.60   926.10
   spare_36_tie_0  sg13g2_tielo      531.36   918.54
   spare_36_tie_1  sg13g2_tielo      534.24   914.76
   spare_36_tie_2  sg13g2_tielo      526.56   922.32
   spare_36_tie_3  sg13g2_tielo      533.76   929.88
   spare_37_0      sg13g2_sdfrbpq_1  1548.00  1731.24
   spare_37_1      sg13g2_mux2_1     1536.96  1731.24
   spare_37_2      sg13g2_a22oi_1    1534.08  1731.24
   spare_37_3      sg13g2_a21oi_1    1536.48  1735.02
   spare_37_4      sg13g2_o21ai_1    1551.36  1738.80
   spare_37_5      sg13g2_nand2_1    1555.68  1735.02
   spare_37_6      sg13g2_nand2_1    1534.56  1727.46
   spare_37_7      sg13g2_nor2_1     1553.76  1723.68
   spare_37_8      sg13g2_nor2_1     1557.60  1727.46
   spare_37_9      sg13g2_inv_2      1557.60  1735.02
   spare_37_10     sg13g2_inv_2      1551.84  1723.68
   spare_37_11     sg13g2_buf_4      1548.00  1723.68
   spare_37_tie_0  sg13g2_tielo      1550.40  1719.90
   spare_37_tie_1  sg13g2_tielo      1532.16  1731.24
   spare_37_tie_2  sg13g2_tielo      1548.00  1716.12
   spare_37_tie_3  sg13g2_tielo      1555.68  1723.68
   spare_38_0      sg13g2_sdfrbpq_1  941.28   359.10
   spare_38_1      sg13g2_mux2_1     941.28   351.54
   spare_38_2      sg13g2_a22oi_1    938.40   351.54
   spare_38_3      sg13g2_a21oi_1    941.28   362.88
   spare_38_4      sg13g2_o21ai_1    946.08   351.54
   spare_38_5      sg13g2_nand2_1    948.48   351.54
   spare_38_6      sg13g2_nand2_1    937.44   362.88
   spare_38_7      sg13g2_nor2_1     950.40   351.54
   spare_38_8      sg13g2_nor2_1     941.28   340.20
   spare_38_9      sg13g2_inv_2      941.28   370.44
   spare_38_10     sg13g2_inv_2      939.36   362.88
   spare_38_11     sg13g2_buf_4      946.08   355.32
   spare_38_tie_0  sg13g2_tielo      939.36   370.44
   spare_38_tie_1  sg13g2_tielo      943.20   340.20
   spare_38_tie_2  sg13g2_tielo      935.52   366.66
   spare_38_tie_3  sg13g2_tielo      941.28   336.42
   spare_39_0      sg13g2_sdfrbpq_1  1147.20  1323.00
   spare_39_1      sg13g2_mux2_1     1147.20  1315.44
   spare_39_2      sg13g2_a22oi_1    1144.32  1323.00
   spare_39_3      sg13g2_a21oi_1    1152.00  1315.44
   spare_39_4      sg13g2_o21ai_1    1141.92  1323.00
   spare_39_5      sg13g2_nand2_1    1140.00  1323.00
   spare_39_6      sg13g2_nand2_1    1147.20  1307.88
   spare_39_7      sg13g2_nor2_1     1139.52  1315.44
   spare_39_8      sg13g2_nor2_1     1138.08  1323.00
   spare_39_9      sg13g2_inv_2      1156.32  1315.44
   spare_39_10     sg13g2_inv_2      1141.44  1315.44
   spare_39_11     sg13g2_buf_4      1143.36  1315.44
   spare_39_tie_0  sg13g2_tielo      1141.44  1326.78
   spare_39_tie_1  sg13g2_tielo      1137.60  1315.44
   spare_39_tie_2  sg13g2_tielo      1136.16  1323.00
   spare_39_tie_3  sg13g2_tielo      1158.24  1315.44
   spare_40_0      sg13g2_sdfrbpq_1  1335.36  139.86
   spare_40_1      sg13g2_mux2_1     1332.96  143.64
   spare_40_2      sg13g2_a22oi_1    1332.48  139.86
   spare_40_3      sg13g2_a21oi_1    1326.72  139.86
   spare_40_4      sg13g2_o21ai_1    1330.08  139.86
   spare_40_5      sg13g2_nand2_1    1323.36  143.64
   spare_40_6      sg13g2_nand2_1    1324.80  139.86
   spare_40_7      sg13g2_nor2_1     1321.44  143.64
   spare_40_8      sg13g2_nor2_1     1322.88  139.86
   spare_40_9      sg13g2_inv_2      1337.28  132.30
   spare_40_10     sg13g2_inv_2      1337.28  151.20
   spare_40_11     sg13g2_buf_4      1329.12  143.64
   spare_40_tie_0  sg13g2_tielo      1319.52  143.64
   spare_40_tie_1  sg13g2_tielo      1320.96  139.86
   spare_40_tie_2  sg13g2_tielo      1335.36  128.52
   spare_40_tie_3  sg13g2_tielo      1335.36  158.76
   spare_41_0      sg13g2_sdfrbpq_1  1741.44  1719.90
   spare_41_1      sg13g2_mux2_1     1741.44  1727.46
   spare_41_2      sg13g2_a22oi_1    1738.56  1719.90
   spare_41_3      sg13g2_a21oi_1    1746.24  1727.46
   spare_41_4      sg13g2_o21ai_1    1736.16  1719.90
   spare_41_5      sg13g2_nand2_1    1734.24  1719.90
   spare_41_6      sg13g2_nand2_1    1752.48  1723.68
   spare_41_7      sg13g2_nor2_1     1741.44  1735.02
   spare_41_8      sg13g2_nor2_1     1737.60  1716.12
   spare_41_9      sg13g2_inv_2      1737.60  1731.24
   spare_41_10     sg13g2_inv_2      1750.56  1723.68
   spare_41_11     sg13g2_buf_4      1741.44  1731.24
   spare_41_tie_0  sg13g2_tielo      1745.28  1731.24
   spare_41_tie_1  sg13g2_tielo      1732.80  1727.46
   spare_41_tie_2  sg13g2_tielo      1728.96  1723.68
   spare_41_tie_3  sg13g2_tielo      1732.32  1719.90
   spare_42_0      sg13g2_sdfrbpq_1  1764.96  351.54
   spare_42_1      sg13g2_mux2_1     1764.96  343.98
   spare_42_2      sg13g2_a22oi_1    1762.08  351.54
   spare_42_3      sg13g2_a21oi_1    1757.76  347.76
   spare_42_4      sg13g2_o21ai_1    1764.96  340.20
   spare_42_5      sg13g2_nand2_1    1762.56  359.10
   spare_42_6      sg13g2_nand2_1    1756.80  355.32
   spare_42_7      sg13g2_nor2_1     1760.16  343.98
   spare_42_8      sg13g2_nor2_1     1763.04  340.20
   spare_42_9      sg13g2_inv_2      1754.88  355.32
   spare_42_10     sg13g2_inv_2      1761.60  355.32
   spare_42_11     sg13g2_buf_4      1760.16  347.76
   spare_42_tie_0  sg13g2_tielo      1758.24  343.98
   spare_42_tie_1  sg13g2_tielo      1758.24  359.10
   spare_42_tie_2  sg13g2_tielo      1764.96  336.42
   spare_42_tie_3  sg13g2_tielo      1761.12  340.20
   spare_43_0      sg13g2_sdfrbpq_1  945.12   1118.88
   spare_43_1      sg13g2_mux2_1     945.12   1115.10
   spare_43_2      sg13g2_a22oi_1    942.24   1118.88
   spare_43_3      sg13g2_a21oi_1    939.84   1118.88
   spare_43_4      sg13g2_o21ai_1    942.72   1115.10
   spare_43_5      sg13g2_nand2_1    937.92   1118.88
   spare_43_6      sg13g2_nand2_1    941.28   1122.66
   spare_43_7      sg13g2_nor2_1     936.00   1118.88
   spare_43_8      sg13g2_nor2_1     943.20   1111.32
   spare_43_9      sg13g2_inv_2      947.04   1111.32
   spare_43_10     sg13g2_inv_2      943.20   1122.66
   spare_43_11     sg13g2_buf_4      945.12   1122.66
   spare_43_tie_0  sg13g2_tielo      939.36   1122.66
   spare_43_tie_1  sg13g2_tielo      941.76   1126.44
   spare_43_tie_2  sg13g2_tielo      934.08   1118.88
   spare_43_tie_3  sg13g2_tielo      945.12   1107.54
   spare_44_0      sg13g2_sdfrbpq_1  727.68   1092.42
   spare_44_1      sg13g2_mux2_1     718.08   1092.42
   spare_44_2      sg13g2_a22oi_1    728.16   1081.08
   spare_44_3      sg13g2_a21oi_1    724.80   1084.86
   spare_44_4      sg13g2_o21ai_1    722.40   1084.86
   spare_44_5      sg13g2_nand2_1    740.16   1088.64
   spare_44_6      sg13g2_nand2_1    724.32   1081.08
   spare_44_7      sg13g2_nor2_1     724.32   1103.76
   spare_44_8      sg13g2_nor2_1     720.48   1084.86
   spare_44_9      sg13g2_inv_2      720.48   1099.98
   spare_44_10     sg13g2_inv_2      726.24   1081.08
   spare_44_11     sg13g2_buf_4      720.48   1096.20
   spare_44_tie_0  sg13g2_tielo      741.12   1096.20
   spare_44_tie_1  sg13g2_tielo      742.08   1088.64
   spare_44_tie_2  sg13g2_tielo      718.56   1084.86
   spare_44_tie_3  sg13g2_tielo      718.56   1099.98
   spare_45_0      sg13g2_sdfrbpq_1  1144.32  158.76
   spare_45_1      sg13g2_mux2_1     1139.52  158.76
   spare_45_2      sg13g2_a22oi_1    1144.32  166.32
   spare_45_3      sg13g2_a21oi_1    1137.12  158.76
   spare_45_4      sg13g2_o21ai_1    1140.48  162.54
   spare_45_5      sg13g2_nand2_1    1142.40  166.32
   spare_45_6      sg13g2_nand2_1    1138.56  162.54
   spare_45_7      sg13g2_nor2_1     1147.20  166.32
   spare_45_8      sg13g2_nor2_1     1148.16  147.42
   spare_45_9      sg13g2_inv_2      1140.48  166.32
   spare_45_10     sg13g2_inv_2      1135.20  158.76
   spare_45_11     sg13g2_buf_4      1142.88  162.54
   spare_45_tie_0  sg13g2_tielo      1149.12  166.32
   spare_45_tie_1  sg13g2_tielo      1146.24  147.42
   spare_45_tie_2  sg13g2_tielo      1138.56  166.32
   spare_45_tie_3  sg13g2_tielo      1151.04  166.32
   spare_46_0      sg13g2_sdfrbpq_1  1355.52  1719.90
   spare_46_1      sg13g2_mux2_1     1355.52  1716.12
   spare_46_2      sg13g2_a22oi_1    1352.64  1719.90
   spare_46_3      sg13g2_a21oi_1    1353.12  1723.68
   spare_46_4      sg13g2_o21ai_1    1356.00  1727.46
   spare_46_5      sg13g2_nand2_1    1346.40  1719.90
   spare_46_6      sg13g2_nand2_1    1353.60  1731.24
   spare_46_7      sg13g2_nor2_1     1349.76  1716.12
   spare_46_8      sg13g2_nor2_1     1357.92  1712.34
   spare_46_9      sg13g2_inv_2      1361.76  1727.46
   spare_46_10     sg13g2_inv_2      1348.32  1719.90
   spare_46_11     sg13g2_buf_4      1355.52  1723.68
   spare_46_tie_0  sg13g2_tielo      1355.52  1708.56
   spare_46_tie_1  sg13g2_tielo      1347.84  1716.12
   spare_46_tie_2  sg13g2_tielo      1351.68  1731.24
   spare_46_tie_3  sg13g2_tielo      1359.84  1712.34
   spare_47_0      sg13g2_sdfrbpq_1  524.16   1092.42
   spare_47_1      sg13g2_mux2_1     525.60   1088.64
   spare_47_2      sg13g2_a22oi_1    522.72   1088.64
   spare_47_3      sg13g2_a21oi_1    523.20   1096.20
   spare_47_4      sg13g2_o21ai_1    525.60   1084.86
   spare_47_5      sg13g2_nand2_1    531.36   1096.20
   spare_47_6      sg13g2_nand2_1    516.00   1092.42
   spare_47_7      sg13g2_nor2_1     528.00   1084.86
   spare_47_8      sg13g2_nor2_1     518.88   1096.20
   spare_47_9      sg13g2_inv_2      525.60   1081.08
   spare_47_10     sg13g2_inv_2      529.44   1096.20
   spare_47_11     sg13g2_buf_4      525.60   1096.20
   spare_47_tie_0  sg13g2_tielo      533.28   1096.20
   spare_47_tie_1  sg13g2_tielo      514.08   1092.42
   spare_47_tie_2  sg13g2_tielo      529.92   1084.86
   spare_47_tie_3  sg13g2_tielo      516.96   1096.20
   spare_48_0      sg13g2_sdfrbpq_1  523.20   1742.58
   spare_48_1      sg13g2_mux2_1     523.20   1746.36
   spare_48_2      sg13g2_a22oi_1    520.32   1746.36
   spare_48_3      sg13g2_a21oi_1    517.92   1746.36
   spare_48_4      sg13g2_o21ai_1    515.04   1735.02
   spare_48_5      sg13g2_nand2_1    521.28   1727.46
   spare_48_6      sg13g2_nand2_1    513.12   1735.02
   spare_48_7      sg13g2_nor2_1     518.88   1750.14
   spare_48_8      sg13g2_nor2_1     514.08   1746.36
   spare_48_9      sg13g2_inv_2      519.36   1727.46
   spare_48_10     sg13g2_inv_2      516.00   1746.36
   spare_48_11     sg13g2_buf_4      523.20   1750.14
   spare_48_tie_0  sg13g2_tielo      513.60   1731.24
   spare_48_tie_1  sg13g2_tielo      516.96   1750.14
   spare_48_tie_2  sg13g2_tielo      512.16   1746.36
   spare_48_tie_3  sg13g2_tielo      523.20   1727.46
   spare_49_0      sg13g2_sdfrbpq_1  321.12   1096.20
   spare_49_1      sg13g2_mux2_1     316.32   1096.20
   spare_49_2      sg13g2_a22oi_1    313.44   1096.20
   spare_49_3      sg13g2_a21oi_1    316.32   1092.42
   spare_49_4      sg13g2_o21ai_1    314.40   1099.98
   spare_49_5      sg13g2_nand2_1    321.12   1107.54
   spare_49_6      sg13g2_nand2_1    320.16   1084.86
   spare_49_7      sg13g2_nor2_1     316.32   1088.64
   spare_49_8      sg13g2_nor2_1     316.32   1103.76
   spare_49_9      sg13g2_inv_2      312.48   1092.42
   spare_49_10     sg13g2_inv_2      314.40   1092.42
   spare_49_11     sg13g2_buf_4      318.72   1092.42
   spare_49_tie_0  sg13g2_tielo      319.20   1107.54
   spare_49_tie_1  sg13g2_tielo      323.04   1107.54
   spare_49_tie_2  sg13g2_tielo      318.24   1084.86
   spare_49_tie_3  sg13g2_tielo      314.40   1088.64
   spare_50_0      sg13g2_sdfrbpq_1  81.12    740.88
   spare_50_1      sg13g2_mux2_1     81.12    744.66
   spare_50_2      sg13g2_a22oi_1    74.40    740.88
   spare_50_3      sg13g2_a21oi_1    89.28    748.44
   spare_50_4      sg13g2_o21ai_1    72.00    740.88
   spare_50_5      sg13g2_nand2_1    70.08    740.88
   spare_50_6      sg13g2_nand2_1    75.84    725.76
   spare_50_7      sg13g2_nor2_1     68.16    740.88
   spare_50_8      sg13g2_nor2_1     73.92    725.76
   spare_50_9      sg13g2_inv_2      96.48    725.76
   spare_50_10     sg13g2_inv_2      88.32    756.00
   spare_50_11     sg13g2_buf_4      77.28    740.88
   spare_50_tie_0  sg13g2_tielo      70.08    737.10
   spare_50_tie_1  sg13g2_tielo      66.24    740.88
   spare_50_tie_2  sg13g2_tielo      80.16    756.00
   spare_50_tie_3  sg13g2_tielo      69.60    714.42
   spare_51_0      sg13g2_sdfrbpq_1  322.56   1738.80
   spare_51_1      sg13g2_mux2_1     322.56   1735.02
   spare_51_2      sg13g2_a22oi_1    319.68   1735.02
   spare_51_3      sg13g2_a21oi_1    315.36   1738.80
   spare_51_4      sg13g2_o21ai_1    327.36   1735.02
   spare_51_5      sg13g2_nand2_1    310.08   1738.80
   spare_51_6      sg13g2_nand2_1    310.08   1735.02
   spare_51_7      sg13g2_nor2_1     308.16   1738.80
   spare_51_8      sg13g2_nor2_1     326.40   1731.24
   spare_51_9      sg13g2_inv_2      333.60   1753.92
   spare_51_10     sg13g2_inv_2      312.00   1735.02
   spare_51_11     sg13g2_buf_4      322.56   1731.24
   spare_51_tie_0  sg13g2_tielo      312.00   1738.80
   spare_51_tie_1  sg13g2_tielo      306.24   1738.80
   spare_51_tie_2  sg13g2_tielo      328.32   1731.24
   spare_51_tie_3  sg13g2_tielo      333.12   1742.58
   spare_52_0      sg13g2_sdfrbpq_1  2580.00  782.46
   spare_52_1      sg13g2_mux2_1     2580.00  786.24
   spare_52_2      sg13g2_a22oi_1    2580.00  797.58
   spare_52_3      sg13g2_a21oi_1    2573.76  774.90
   spare_52_4      sg13g2_o21ai_1    2580.48  790.02
   spare_52_5      sg13g2_nand2_1    2575.68  797.58
   spare_52_6      sg13g2_nand2_1    2595.36  786.24
   spare_52_7      sg13g2_nor2_1     2569.92  774.90
   spare_52_8      sg13g2_nor2_1     2573.76  797.58
   spare_52_9      sg13g2_inv_2      2578.08  797.58
   spare_52_10     sg13g2_inv_2      2568.00  774.90
   spare_52_11     sg13g2_buf_4      2580.00  774.90
   spare_52_tie_0  sg13g2_tielo      2599.20  786.24
   spare_52_tie_1  sg13g2_tielo      2571.84  774.90
   spare_52_tie_2  sg13g2_tielo      2570.88  790.02
   spare_52_tie_3  sg13g2_tielo      2596.80  778.68
   spare_53_0      sg13g2_sdfrbpq_1  1955.52  786.24
   spare_53_1      sg13g2_mux2_1     1955.52  790.02
   spare_53_2      sg13g2_a22oi_1    1957.44  797.58
   spare_53_3      sg13g2_a21oi_1    1953.12  790.02
   spare_53_4      sg13g2_o21ai_1    1963.20  778.68
   spare_53_5      sg13g2_nand2_1    1949.76  797.58
   spare_53_6      sg13g2_nand2_1    1962.24  797.58
   spare_53_7      sg13g2_nor2_1     1951.68  797.58
   spare_53_8      sg13g2_nor2_1     1944.00  782.46
   spare_53_9      sg13g2_inv_2      1968.00  778.68
   spare_53_10     sg13g2_inv_2      1951.20  793.80
   spare_53_11     sg13g2_buf_4      1959.36  778.68
   spare_53_tie_0  sg13g2_tielo      1967.04  790.02
   spare_53_tie_1  sg13g2_tielo      1964.64  793.80
   spare_53_tie_2  sg13g2_tielo      1946.88  793.80
   spare_53_tie_3  sg13g2_tielo      1969.92  778.68
   spare_54_0      sg13g2_sdfrbpq_1  2368.80  786.24
   spare_54_1      sg13g2_mux2_1     2368.80  790.02
   spare_54_2      sg13g2_a22oi_1    2365.92  790.02
   spare_54_3      sg13g2_a21oi_1    2373.60  790.02
   spare_54_4      sg13g2_o21ai_1    2370.24  793.80
   spare_54_5      sg13g2_nand2_1    2366.88  778.68
   spare_54_6      sg13g2_nand2_1    2365.92  793.80
   spare_54_7      sg13g2_nor2_1     2362.08  790.02
   spare_54_8      sg13g2_nor2_1     2368.80  774.90
   spare_54_9      sg13g2_inv_2      2371.68  797.58
   spare_54_10     sg13g2_inv_2      2364.00  790.02
   spare_54_11     sg13g2_buf_4      2368.80  778.68
   spare_54_tie_0  sg13g2_tielo      2364.96  778.68
   spare_54_tie_1  sg13g2_tielo      2372.64  778.68
   spare_54_tie_2  sg13g2_tielo      2358.24  790.02
   spare_54_tie_3  sg13g2_tielo      2366.88  774.90
   spare_55_0      sg13g2_sdfrbpq_1  2158.08  786.24
   spare_55_1      sg13g2_mux2_1     2153.28  786.24
   spare_55_2      sg13g2_a22oi_1    2150.40  786.24
   spare_55_3      sg13g2_a21oi_1    2166.24  782.46
   spare_55_4      sg13g2_o21ai_1    2157.12  778.68
   spare_55_5      sg13g2_nand2_1    2168.64  782.46
   spare_55_6      sg13g2_nand2_1    2158.08  774.90
   spare_55_7      sg13g2_nor2_1     2158.08  797.58
   spare_55_8      sg13g2_nor2_1     2146.56  786.24
   spare_55_9      sg13g2_inv_2      2149.44  782.46
   spare_55_10     sg13g2_inv_2      2156.64  801.36
   spare_55_11     sg13g2_buf_4      2153.76  782.46
   spare_55_tie_0  sg13g2_tielo      2176.80  782.46
   spare_55_tie_1  sg13g2_tielo      2149.44  793.80
   spare_55_tie_2  sg13g2_tielo      2156.16  774.90
   spare_55_tie_3  sg13g2_tielo      2156.16  797.58
   spare_56_0      sg13g2_sdfrbpq_1  1958.40  464.94
   spare_56_1      sg13g2_mux2_1     1958.40  461.16
   spare_56_2      sg13g2_a22oi_1    1955.52  461.16
   spare_56_3      sg13g2_a21oi_1    1952.16  464.94
   spare_56_4      sg13g2_o21ai_1    1955.04  472.50
   spare_56_5      sg13g2_nand2_1    1959.36  472.50
   spare_56_6      sg13g2_nand2_1    1950.24  461.16
   spare_56_7      sg13g2_nor2_1     1953.60  461.16
   spare_56_8      sg13g2_nor2_1     1963.20  461.16
   spare_56_9      sg13g2_inv_2      1950.24  464.94
   spare_56_10     sg13g2_inv_2      1958.40  457.38
   spare_56_11     sg13g2_buf_4      1954.56  464.94
   spare_56_tie_0  sg13g2_tielo      1956.48  457.38
   spare_56_tie_1  sg13g2_tielo      1957.44  472.50
   spare_56_tie_2  sg13g2_tielo      1960.32  457.38
   spare_56_tie_3  sg13g2_tielo      1948.32  464.94
   spare_57_0      sg13g2_sdfrbpq_1  2163.84  1693.44
   spare_57_1      sg13g2_mux2_1     2163.84  1689.66
   spare_57_2      sg13g2_a22oi_1    2159.52  1697.22
   spare_57_3      sg13g2_a21oi_1    2164.80  1701.00
   spare_57_4      sg13g2_o21ai_1    2158.08  1689.66
   spare_57_5      sg13g2_nand2_1    2163.84  1682.10
   spare_57_6      sg13g2_nand2_1    2163.84  1704.78
   spare_57_7      sg13g2_nor2_1     2156.16  1689.66
   spare_57_8      sg13g2_nor2_1     2155.68  1697.22
   spare_57_9      sg13g2_inv_2      2161.92  1682.10
   spare_57_10     sg13g2_inv_2      2157.60  1697.22
   spare_57_11     sg13g2_buf_4      2162.40  1697.22
   spare_57_tie_0  sg13g2_tielo      2161.92  1704.78
   spare_57_tie_1  sg13g2_tielo      2165.76  1682.10
   spare_57_tie_2  sg13g2_tielo      2165.76  1704.78
   spare_57_tie_3  sg13g2_tielo      2154.24  1689.66
   spare_58_0      sg13g2_sdfrbpq_1  1958.40  1697.22
   spare_58_1      sg13g2_mux2_1     1958.40  1693.44
   spare_58_2      sg13g2_a22oi_1    1955.52  1701.00
   spare_58_3      sg13g2_a21oi_1    1956.96  1704.78
   spare_58_4      sg13g2_o21ai_1    1964.64  1704.78
   spare_58_5      sg13g2_nand2_1    1948.32  1689.66
   spare_58_6      sg13g2_nand2_1    1949.28  1704.78
   spare_58_7      sg13g2_nor2_1     1950.72  1685.88
   spare_58_8      sg13g2_nor2_1     1953.12  1704.78
   spare_58_9      sg13g2_inv_2      1955.04  1685.88
   spare_58_10     sg13g2_inv_2      1955.04  1704.78
   spare_58_11     sg13g2_buf_4      1958.40  1701.00
   spare_58_tie_0  sg13g2_tielo      1960.32  1678.32
   spare_58_tie_1  sg13g2_tielo      1960.80  1712.34
   spare_58_tie_2  sg13g2_tielo      1966.56  1689.66
   spare_58_tie_3  sg13g2_tielo      1951.20  1704.78
   spare_59_0      sg13g2_sdfrbpq_1  732.48   309.96
   spare_59_1      sg13g2_mux2_1     732.48   306.18
   spare_59_2      sg13g2_a22oi_1    729.60   309.96
   spare_59_3      sg13g2_a21oi_1    727.20   309.96
   spare_59_4      sg13g2_o21ai_1    730.08   306.18
   spare_59_5      sg13g2_nand2_1    725.28   309.96
   spare_59_6      sg13g2_nand2_1    732.48   302.40
   spare_59_7      sg13g2_nor2_1     732.48   317.52
   spare_59_8      sg13g2_nor2_1     728.64   313.74
   spare_59_9      sg13g2_inv_2      736.32   313.74
   spare_59_10     sg13g2_inv_2      730.56   313.74
   spare_59_11     sg13g2_buf_4      732.48   313.74
   spare_59_tie_0  sg13g2_tielo      728.16   306.18
   spare_59_tie_1  sg13g2_tielo      737.28   306.18
   spare_59_tie_2  sg13g2_tielo      723.36   309.96
   spare_59_tie_3  sg13g2_tielo      730.56   302.40
   ==============  ================  =======  =======
