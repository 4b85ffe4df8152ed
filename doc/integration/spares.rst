.. written by make views from final.odb of build AD, and copied here by make views-update

1232 spare cells in 77 groups, 15,228 um2, at the lower left corner of each cell.

.. table:: Spare cells of build AD by kind

   ================  =====
   cell              count
   ================  =====
   sg13g2_a21oi_1    77
   sg13g2_a22oi_1    77
   sg13g2_buf_4      77
   sg13g2_inv_2      154
   sg13g2_mux2_1     77
   sg13g2_nand2_1    154
   sg13g2_nor2_1     154
   sg13g2_o21ai_1    77
   sg13g2_sdfrbpq_1  77
   sg13g2_tielo      308
   ================  =====

.. table:: Spare cells of build AD

   ==============  ================  =======  =======
   instance        cell              x (um)   y (um)
   ==============  ================  =======  =======
   spare_0_0       sg13g2_sdfrbpq_1  1548.00  733.32
   spare_0_1       sg13g2_mux2_1     1547.52  721.98
   spare_0_2       sg13g2_a22oi_1    1547.52  740.88
   spare_0_3       sg13g2_a21oi_1    1543.68  725.76
   spare_0_4       sg13g2_o21ai_1    1541.76  737.10
   spare_0_5       sg13g2_nand2_1    1550.40  740.88
   spare_0_6       sg13g2_nand2_1    1539.84  725.76
   spare_0_7       sg13g2_nor2_1     1535.52  729.54
   spare_0_8       sg13g2_nor2_1     1552.32  721.98
   spare_0_9       sg13g2_inv_2      1545.60  718.20
   spare_0_10      sg13g2_inv_2      1547.52  718.20
   spare_0_11      sg13g2_buf_4      1539.36  729.54
   spare_0_tie_0   sg13g2_tielo      1549.44  718.20
   spare_0_tie_1   sg13g2_tielo      1552.32  740.88
   spare_0_tie_2   sg13g2_tielo      1537.92  725.76
   spare_0_tie_3   sg13g2_tielo      1539.84  737.10
   spare_1_0       sg13g2_sdfrbpq_1  1548.00  1345.68
   spare_1_1       sg13g2_mux2_1     1548.00  1334.34
   spare_1_2       sg13g2_a22oi_1    1545.12  1345.68
   spare_1_3       sg13g2_a21oi_1    1555.68  1341.90
   spare_1_4       sg13g2_o21ai_1    1542.72  1345.68
   spare_1_5       sg13g2_nand2_1    1551.84  1349.46
   spare_1_6       sg13g2_nand2_1    1540.80  1345.68
   spare_1_7       sg13g2_nor2_1     1536.96  1341.90
   spare_1_8       sg13g2_nor2_1     1551.84  1330.56
   spare_1_9       sg13g2_inv_2      1544.16  1334.34
   spare_1_10      sg13g2_inv_2      1546.08  1334.34
   spare_1_11      sg13g2_buf_4      1548.00  1349.46
   spare_1_tie_0   sg13g2_tielo      1546.08  1349.46
   spare_1_tie_1   sg13g2_tielo      1559.52  1349.46
   spare_1_tie_2   sg13g2_tielo      1552.80  1334.34
   spare_1_tie_3   sg13g2_tielo      1538.88  1345.68
   spare_2_0       sg13g2_sdfrbpq_1  1140.00  317.52
   spare_2_1       sg13g2_mux2_1     1140.00  321.30
   spare_2_2       sg13g2_a22oi_1    1137.12  321.30
   spare_2_3       sg13g2_a21oi_1    1133.76  317.52
   spare_2_4       sg13g2_o21ai_1    1144.80  321.30
   spare_2_5       sg13g2_nand2_1    1135.20  321.30
   spare_2_6       sg13g2_nand2_1    1129.92  317.52
   spare_2_7       sg13g2_nor2_1     1133.28  321.30
   spare_2_8       sg13g2_nor2_1     1147.20  321.30
   spare_2_9       sg13g2_inv_2      1127.52  321.30
   spare_2_10      sg13g2_inv_2      1131.84  317.52
   spare_2_11      sg13g2_buf_4      1136.16  317.52
   spare_2_tie_0   sg13g2_tielo      1131.36  321.30
   spare_2_tie_1   sg13g2_tielo      1149.12  321.30
   spare_2_tie_2   sg13g2_tielo      1122.72  317.52
   spare_2_tie_3   sg13g2_tielo      1129.44  321.30
   spare_3_0       sg13g2_sdfrbpq_1  1343.04  1345.68
   spare_3_1       sg13g2_mux2_1     1338.24  1345.68
   spare_3_2       sg13g2_a22oi_1    1348.32  1341.90
   spare_3_3       sg13g2_a21oi_1    1344.00  1330.56
   spare_3_4       sg13g2_o21ai_1    1347.36  1334.34
   spare_3_5       sg13g2_nand2_1    1351.20  1326.78
   spare_3_6       sg13g2_nand2_1    1330.08  1345.68
   spare_3_7       sg13g2_nor2_1     1348.32  1330.56
   spare_3_8       sg13g2_nor2_1     1337.28  1353.24
   spare_3_9       sg13g2_inv_2      1351.20  1341.90
   spare_3_10      sg13g2_inv_2      1332.96  1338.12
   spare_3_11      sg13g2_buf_4      1343.52  1334.34
   spare_3_tie_0   sg13g2_tielo      1332.96  1349.46
   spare_3_tie_1   sg13g2_tielo      1333.44  1334.34
   spare_3_tie_2   sg13g2_tielo      1328.16  1345.68
   spare_3_tie_3   sg13g2_tielo      1346.40  1330.56
   spare_4_0       sg13g2_sdfrbpq_1  1752.96  933.66
   spare_4_1       sg13g2_mux2_1     1748.16  933.66
   spare_4_2       sg13g2_a22oi_1    1745.28  933.66
   spare_4_3       sg13g2_a21oi_1    1746.72  937.44
   spare_4_4       sg13g2_o21ai_1    1742.88  933.66
   spare_4_5       sg13g2_nand2_1    1744.80  937.44
   spare_4_6       sg13g2_nand2_1    1740.96  933.66
   spare_4_7       sg13g2_nor2_1     1754.88  922.32
   spare_4_8       sg13g2_nor2_1     1743.36  929.88
   spare_4_9       sg13g2_inv_2      1757.28  945.00
   spare_4_10      sg13g2_inv_2      1755.36  945.00
   spare_4_11      sg13g2_buf_4      1748.16  929.88
   spare_4_tie_0   sg13g2_tielo      1742.88  937.44
   spare_4_tie_1   sg13g2_tielo      1752.96  918.54
   spare_4_tie_2   sg13g2_tielo      1756.80  922.32
   spare_4_tie_3   sg13g2_tielo      1741.44  929.88
   spare_5_0       sg13g2_sdfrbpq_1  1548.96  929.88
   spare_5_1       sg13g2_mux2_1     1548.96  941.22
   spare_5_2       sg13g2_a22oi_1    1548.96  926.10
   spare_5_3       sg13g2_a21oi_1    1546.56  926.10
   spare_5_4       sg13g2_o21ai_1    1546.56  941.22
   spare_5_5       sg13g2_nand2_1    1548.96  922.32
   spare_5_6       sg13g2_nand2_1    1543.20  948.78
   spare_5_7       sg13g2_nor2_1     1553.76  941.22
   spare_5_8       sg13g2_nor2_1     1543.68  941.22
   spare_5_9       sg13g2_inv_2      1538.88  929.88
   spare_5_10      sg13g2_inv_2      1543.20  929.88
   spare_5_11      sg13g2_buf_4      1545.12  929.88
   spare_5_tie_0   sg13g2_tielo      1555.68  945.00
   spare_5_tie_1   sg13g2_tielo      1553.28  945.00
   spare_5_tie_2   sg13g2_tielo      1537.92  941.22
   spare_5_tie_3   sg13g2_tielo      1536.96  929.88
   spare_6_0       sg13g2_sdfrbpq_1  1548.00  1141.56
   spare_6_1       sg13g2_mux2_1     1548.00  1137.78
   spare_6_2       sg13g2_a22oi_1    1545.12  1137.78
   spare_6_3       sg13g2_a21oi_1    1544.64  1145.34
   spare_6_4       sg13g2_o21ai_1    1542.72  1137.78
   spare_6_5       sg13g2_nand2_1    1542.72  1152.90
   spare_6_6       sg13g2_nand2_1    1540.80  1145.34
   spare_6_7       sg13g2_nor2_1     1542.24  1141.56
   spare_6_8       sg13g2_nor2_1     1555.20  1122.66
   spare_6_9       sg13g2_inv_2      1546.08  1130.22
   spare_6_10      sg13g2_inv_2      1540.80  1152.90
   spare_6_11      sg13g2_buf_4      1544.16  1141.56
   spare_6_tie_0   sg13g2_tielo      1549.44  1152.90
   spare_6_tie_1   sg13g2_tielo      1534.08  1145.34
   spare_6_tie_2   sg13g2_tielo      1536.96  1145.34
   spare_6_tie_3   sg13g2_tielo      1537.92  1141.56
   spare_7_0       sg13g2_sdfrbpq_1  1342.56  721.98
   spare_7_1       sg13g2_mux2_1     1336.32  725.76
   spare_7_2       sg13g2_a22oi_1    1335.84  721.98
   spare_7_3       sg13g2_a21oi_1    1333.92  725.76
   spare_7_4       sg13g2_o21ai_1    1333.44  721.98
   spare_7_5       sg13g2_nand2_1    1332.00  725.76
   spare_7_6       sg13g2_nand2_1    1333.44  710.64
   spare_7_7       sg13g2_nor2_1     1339.68  737.10
   spare_7_8       sg13g2_nor2_1     1338.72  733.32
   spare_7_9       sg13g2_inv_2      1325.28  729.54
   spare_7_10      sg13g2_inv_2      1340.64  733.32
   spare_7_11      sg13g2_buf_4      1342.56  733.32
   spare_7_tie_0   sg13g2_tielo      1331.52  710.64
   spare_7_tie_1   sg13g2_tielo      1337.76  737.10
   spare_7_tie_2   sg13g2_tielo      1341.60  737.10
   spare_7_tie_3   sg13g2_tielo      1336.80  733.32
   spare_8_0       sg13g2_sdfrbpq_1  1957.44  933.66
   spare_8_1       sg13g2_mux2_1     1952.64  933.66
   spare_8_2       sg13g2_a22oi_1    1949.76  933.66
   spare_8_3       sg13g2_a21oi_1    1947.36  933.66
   spare_8_4       sg13g2_o21ai_1    1957.44  945.00
   spare_8_5       sg13g2_nand2_1    1953.12  941.22
   spare_8_6       sg13g2_nand2_1    1945.44  933.66
   spare_8_7       sg13g2_nor2_1     1955.52  945.00
   spare_8_8       sg13g2_nor2_1     1955.04  922.32
   spare_8_9       sg13g2_inv_2      1968.96  945.00
   spare_8_10      sg13g2_inv_2      1956.96  922.32
   spare_8_11      sg13g2_buf_4      1957.44  941.22
   spare_8_tie_0   sg13g2_tielo      1943.52  933.66
   spare_8_tie_1   sg13g2_tielo      1946.88  929.88
   spare_8_tie_2   sg13g2_tielo      1970.88  926.10
   spare_8_tie_3   sg13g2_tielo      1969.44  922.32
   spare_9_0       sg13g2_sdfrbpq_1  1342.56  1549.80
   spare_9_1       sg13g2_mux2_1     1335.84  1546.02
   spare_9_2       sg13g2_a22oi_1    1332.96  1546.02
   spare_9_3       sg13g2_a21oi_1    1339.68  1557.36
   spare_9_4       sg13g2_o21ai_1    1354.08  1538.46
   spare_9_5       sg13g2_nand2_1    1331.04  1546.02
   spare_9_6       sg13g2_nand2_1    1337.76  1557.36
   spare_9_7       sg13g2_nor2_1     1337.76  1553.58
   spare_9_8       sg13g2_nor2_1     1354.56  1542.24
   spare_9_9       sg13g2_inv_2      1329.12  1546.02
   spare_9_10      sg13g2_inv_2      1339.68  1553.58
   spare_9_11      sg13g2_buf_4      1350.72  1542.24
   spare_9_tie_0   sg13g2_tielo      1344.00  1530.90
   spare_9_tie_1   sg13g2_tielo      1335.84  1557.36
   spare_9_tie_2   sg13g2_tielo      1335.84  1553.58
   spare_9_tie_3   sg13g2_tielo      1332.00  1542.24
   spare_10_0      sg13g2_sdfrbpq_1  1548.00  525.42
   spare_10_1      sg13g2_mux2_1     1543.20  525.42
   spare_10_2      sg13g2_a22oi_1    1548.00  517.86
   spare_10_3      sg13g2_a21oi_1    1551.36  529.20
   spare_10_4      sg13g2_o21ai_1    1540.80  525.42
   spare_10_5      sg13g2_nand2_1    1538.88  525.42
   spare_10_6      sg13g2_nand2_1    1541.28  521.64
   spare_10_7      sg13g2_nor2_1     1536.96  525.42
   spare_10_8      sg13g2_nor2_1     1548.00  536.76
   spare_10_9      sg13g2_inv_2      1543.20  517.86
   spare_10_10     sg13g2_inv_2      1543.20  521.64
   spare_10_11     sg13g2_buf_4      1545.12  521.64
   spare_10_tie_0  sg13g2_tielo      1539.36  521.64
   spare_10_tie_1  sg13g2_tielo      1535.04  525.42
   spare_10_tie_2  sg13g2_tielo      1546.08  536.76
   spare_10_tie_3  sg13g2_tielo      1549.92  536.76
   spare_11_0      sg13g2_sdfrbpq_1  1343.52  1137.78
   spare_11_1      sg13g2_mux2_1     1343.52  1134.00
   spare_11_2      sg13g2_a22oi_1    1337.28  1141.56
   spare_11_3      sg13g2_a21oi_1    1341.12  1134.00
   spare_11_4      sg13g2_o21ai_1    1334.88  1141.56
   spare_11_5      sg13g2_nand2_1    1337.28  1149.12
   spare_11_6      sg13g2_nand2_1    1332.96  1137.78
   spare_11_7      sg13g2_nor2_1     1350.72  1134.00
   spare_11_8      sg13g2_nor2_1     1343.52  1126.44
   spare_11_9      sg13g2_inv_2      1328.16  1141.56
   spare_11_10     sg13g2_inv_2      1334.88  1137.78
   spare_11_11     sg13g2_buf_4      1339.68  1137.78
   spare_11_tie_0  sg13g2_tielo      1331.04  1137.78
   spare_11_tie_1  sg13g2_tielo      1352.64  1134.00
   spare_11_tie_2  sg13g2_tielo      1333.44  1149.12
   spare_11_tie_3  sg13g2_tielo      1329.12  1137.78
   spare_12_0      sg13g2_sdfrbpq_1  1338.24  313.74
   spare_12_1      sg13g2_mux2_1     1338.24  309.96
   spare_12_2      sg13g2_a22oi_1    1331.52  309.96
   spare_12_3      sg13g2_a21oi_1    1343.04  309.96
   spare_12_4      sg13g2_o21ai_1    1332.96  298.62
   spare_12_5      sg13g2_nand2_1    1331.04  298.62
   spare_12_6      sg13g2_nand2_1    1332.48  328.86
   spare_12_7      sg13g2_nor2_1     1338.72  302.40
   spare_12_8      sg13g2_nor2_1     1335.84  325.08
   spare_12_9      sg13g2_inv_2      1340.64  302.40
   spare_12_10     sg13g2_inv_2      1341.60  306.18
   spare_12_11     sg13g2_buf_4      1334.40  309.96
   spare_12_tie_0  sg13g2_tielo      1338.24  298.62
   spare_12_tie_1  sg13g2_tielo      1336.32  328.86
   spare_12_tie_2  sg13g2_tielo      1337.76  325.08
   spare_12_tie_3  sg13g2_tielo      1325.28  325.08
   spare_13_0      sg13g2_sdfrbpq_1  1140.96  1137.78
   spare_13_1      sg13g2_mux2_1     1136.16  1137.78
   spare_13_2      sg13g2_a22oi_1    1133.28  1137.78
   spare_13_3      sg13g2_a21oi_1    1136.16  1134.00
   spare_13_4      sg13g2_o21ai_1    1138.08  1126.44
   spare_13_5      sg13g2_nand2_1    1147.20  1141.56
   spare_13_6      sg13g2_nand2_1    1140.96  1149.12
   spare_13_7      sg13g2_nor2_1     1135.20  1118.88
   spare_13_8      sg13g2_nor2_1     1149.12  1141.56
   spare_13_9      sg13g2_inv_2      1139.04  1149.12
   spare_13_10     sg13g2_inv_2      1143.84  1145.34
   spare_13_11     sg13g2_buf_4      1143.36  1141.56
   spare_13_tie_0  sg13g2_tielo      1142.88  1149.12
   spare_13_tie_1  sg13g2_tielo      1151.04  1141.56
   spare_13_tie_2  sg13g2_tielo      1124.16  1137.78
   spare_13_tie_3  sg13g2_tielo      1140.48  1122.66
   spare_14_0      sg13g2_sdfrbpq_1  1136.16  937.44
   spare_14_1      sg13g2_mux2_1     1136.16  926.10
   spare_14_2      sg13g2_a22oi_1    1133.28  941.22
   spare_14_3      sg13g2_a21oi_1    1128.96  929.88
   spare_14_4      sg13g2_o21ai_1    1136.16  922.32
   spare_14_5      sg13g2_nand2_1    1120.80  933.66
   spare_14_6      sg13g2_nand2_1    1139.52  922.32
   spare_14_7      sg13g2_nor2_1     1123.20  929.88
   spare_14_8      sg13g2_nor2_1     1130.40  922.32
   spare_14_9      sg13g2_inv_2      1121.28  929.88
   spare_14_10     sg13g2_inv_2      1140.00  941.22
   spare_14_11     sg13g2_buf_4      1136.16  941.22
   spare_14_tie_0  sg13g2_tielo      1138.56  918.54
   spare_14_tie_1  sg13g2_tielo      1138.56  945.00
   spare_14_tie_2  sg13g2_tielo      1141.44  922.32
   spare_14_tie_3  sg13g2_tielo      1119.36  929.88
   spare_15_0      sg13g2_sdfrbpq_1  2161.92  933.66
   spare_15_1      sg13g2_mux2_1     2161.92  941.22
   spare_15_2      sg13g2_a22oi_1    2166.72  941.22
   spare_15_3      sg13g2_a21oi_1    2152.80  937.44
   spare_15_4      sg13g2_o21ai_1    2155.68  933.66
   spare_15_5      sg13g2_nand2_1    2161.92  926.10
   spare_15_6      sg13g2_nand2_1    2154.24  941.22
   spare_15_7      sg13g2_nor2_1     2153.76  933.66
   spare_15_8      sg13g2_nor2_1     2160.00  926.10
   spare_15_9      sg13g2_inv_2      2163.84  926.10
   spare_15_10     sg13g2_inv_2      2150.88  937.44
   spare_15_11     sg13g2_buf_4      2158.08  933.66
   spare_15_tie_0  sg13g2_tielo      2152.32  941.22
   spare_15_tie_1  sg13g2_tielo      2151.84  933.66
   spare_15_tie_2  sg13g2_tielo      2161.92  952.56
   spare_15_tie_3  sg13g2_tielo      2158.08  926.10
   spare_16_0      sg13g2_sdfrbpq_1  933.60   929.88
   spare_16_1      sg13g2_mux2_1     933.60   933.66
   spare_16_2      sg13g2_a22oi_1    938.40   933.66
   spare_16_3      sg13g2_a21oi_1    924.96   933.66
   spare_16_4      sg13g2_o21ai_1    930.72   937.44
   spare_16_5      sg13g2_nand2_1    934.08   941.22
   spare_16_6      sg13g2_nand2_1    938.88   937.44
   spare_16_7      sg13g2_nor2_1     936.00   941.22
   spare_16_8      sg13g2_nor2_1     936.48   926.10
   spare_16_9      sg13g2_inv_2      940.80   937.44
   spare_16_10     sg13g2_inv_2      941.28   933.66
   spare_16_11     sg13g2_buf_4      929.76   933.66
   spare_16_tie_0  sg13g2_tielo      934.08   922.32
   spare_16_tie_1  sg13g2_tielo      937.92   941.22
   spare_16_tie_2  sg13g2_tielo      938.40   926.10
   spare_16_tie_3  sg13g2_tielo      942.72   937.44
   spare_17_0      sg13g2_sdfrbpq_1  2366.88  937.44
   spare_17_1      sg13g2_mux2_1     2366.88  933.66
   spare_17_2      sg13g2_a22oi_1    2364.00  933.66
   spare_17_3      sg13g2_a21oi_1    2366.88  929.88
   spare_17_4      sg13g2_o21ai_1    2366.88  945.00
   spare_17_5      sg13g2_nand2_1    2369.28  929.88
   spare_17_6      sg13g2_nand2_1    2374.08  933.66
   spare_17_7      sg13g2_nor2_1     2363.04  945.00
   spare_17_8      sg13g2_nor2_1     2362.56  929.88
   spare_17_9      sg13g2_inv_2      2371.20  929.88
   spare_17_10     sg13g2_inv_2      2364.96  945.00
   spare_17_11     sg13g2_buf_4      2369.28  941.22
   spare_17_tie_0  sg13g2_tielo      2371.20  945.00
   spare_17_tie_1  sg13g2_tielo      2354.88  937.44
   spare_17_tie_2  sg13g2_tielo      2365.44  948.78
   spare_17_tie_3  sg13g2_tielo      2376.00  933.66
   spare_18_0      sg13g2_sdfrbpq_1  725.28   937.44
   spare_18_1      sg13g2_mux2_1     725.28   929.88
   spare_18_2      sg13g2_a22oi_1    717.60   937.44
   spare_18_3      sg13g2_a21oi_1    719.04   933.66
   spare_18_4      sg13g2_o21ai_1    722.88   929.88
   spare_18_5      sg13g2_nand2_1    715.68   937.44
   spare_18_6      sg13g2_nand2_1    717.12   933.66
   spare_18_7      sg13g2_nor2_1     725.28   926.10
   spare_18_8      sg13g2_nor2_1     725.28   948.78
   spare_18_9      sg13g2_inv_2      713.76   937.44
   spare_18_10     sg13g2_inv_2      724.32   941.22
   spare_18_11     sg13g2_buf_4      721.44   933.66
   spare_18_tie_0  sg13g2_tielo      720.96   929.88
   spare_18_tie_1  sg13g2_tielo      715.20   933.66
   spare_18_tie_2  sg13g2_tielo      723.36   926.10
   spare_18_tie_3  sg13g2_tielo      723.36   948.78
   spare_19_0      sg13g2_sdfrbpq_1  1341.12  521.64
   spare_19_1      sg13g2_mux2_1     1341.12  525.42
   spare_19_2      sg13g2_a22oi_1    1338.24  525.42
   spare_19_3      sg13g2_a21oi_1    1345.92  525.42
   spare_19_4      sg13g2_o21ai_1    1338.72  521.64
   spare_19_5      sg13g2_nand2_1    1336.80  529.20
   spare_19_6      sg13g2_nand2_1    1332.00  525.42
   spare_19_7      sg13g2_nor2_1     1339.20  532.98
   spare_19_8      sg13g2_nor2_1     1334.88  529.20
   spare_19_9      sg13g2_inv_2      1337.28  532.98
   spare_19_10     sg13g2_inv_2      1341.12  532.98
   spare_19_11     sg13g2_buf_4      1341.12  529.20
   spare_19_tie_0  sg13g2_tielo      1332.96  529.20
   spare_19_tie_1  sg13g2_tielo      1339.20  514.08
   spare_19_tie_2  sg13g2_tielo      1335.36  532.98
   spare_19_tie_3  sg13g2_tielo      1343.52  514.08
   spare_20_0      sg13g2_sdfrbpq_1  1738.56  725.76
   spare_20_1      sg13g2_mux2_1     1733.76  725.76
   spare_20_2      sg13g2_a22oi_1    1731.36  740.88
   spare_20_3      sg13g2_a21oi_1    1751.52  733.32
   spare_20_4      sg13g2_o21ai_1    1722.24  733.32
   spare_20_5      sg13g2_nand2_1    1742.40  740.88
   spare_20_6      sg13g2_nand2_1    1732.80  729.54
   spare_20_7      sg13g2_nor2_1     1734.72  748.44
   spare_20_8      sg13g2_nor2_1     1742.88  744.66
   spare_20_9      sg13g2_inv_2      1720.32  733.32
   spare_20_10     sg13g2_inv_2      1732.80  714.42
   spare_20_11     sg13g2_buf_4      1738.56  740.88
   spare_20_tie_0  sg13g2_tielo      1757.28  729.54
   spare_20_tie_1  sg13g2_tielo      1727.52  740.88
   spare_20_tie_2  sg13g2_tielo      1755.36  729.54
   spare_20_tie_3  sg13g2_tielo      1729.44  740.88
   spare_21_0      sg13g2_sdfrbpq_1  2164.32  325.08
   spare_21_1      sg13g2_mux2_1     2164.32  321.30
   spare_21_2      sg13g2_a22oi_1    2161.44  325.08
   spare_21_3      sg13g2_a21oi_1    2164.32  317.52
   spare_21_4      sg13g2_o21ai_1    2168.16  328.86
   spare_21_5      sg13g2_nand2_1    2164.80  332.64
   spare_21_6      sg13g2_nand2_1    2155.20  325.08
   spare_21_7      sg13g2_nor2_1     2162.40  317.52
   spare_21_8      sg13g2_nor2_1     2166.72  317.52
   spare_21_9      sg13g2_inv_2      2166.72  332.64
   spare_21_10     sg13g2_inv_2      2157.12  325.08
   spare_21_11     sg13g2_buf_4      2164.32  328.86
   spare_21_tie_0  sg13g2_tielo      2158.08  321.30
   spare_21_tie_1  sg13g2_tielo      2171.52  321.30
   spare_21_tie_2  sg13g2_tielo      2164.32  313.74
   spare_21_tie_3  sg13g2_tielo      2160.48  317.52
   spare_22_0      sg13g2_sdfrbpq_1  1958.40  325.08
   spare_22_1      sg13g2_mux2_1     1953.60  325.08
   spare_22_2      sg13g2_a22oi_1    1951.68  317.52
   spare_22_3      sg13g2_a21oi_1    1951.20  325.08
   spare_22_4      sg13g2_o21ai_1    1958.40  309.96
   spare_22_5      sg13g2_nand2_1    1949.76  317.52
   spare_22_6      sg13g2_nand2_1    1949.28  325.08
   spare_22_7      sg13g2_nor2_1     1956.48  309.96
   spare_22_8      sg13g2_nor2_1     1956.48  332.64
   spare_22_9      sg13g2_inv_2      1952.64  313.74
   spare_22_10     sg13g2_inv_2      1954.08  328.86
   spare_22_11     sg13g2_buf_4      1951.20  321.30
   spare_22_tie_0  sg13g2_tielo      1971.84  321.30
   spare_22_tie_1  sg13g2_tielo      1960.80  309.96
   spare_22_tie_2  sg13g2_tielo      1952.16  328.86
   spare_22_tie_3  sg13g2_tielo      1947.84  317.52
   spare_23_0      sg13g2_sdfrbpq_1  1142.40  525.42
   spare_23_1      sg13g2_mux2_1     1143.36  521.64
   spare_23_2      sg13g2_a22oi_1    1144.32  517.86
   spare_23_3      sg13g2_a21oi_1    1140.00  525.42
   spare_23_4      sg13g2_o21ai_1    1137.12  521.64
   spare_23_5      sg13g2_nand2_1    1147.20  510.30
   spare_23_6      sg13g2_nand2_1    1138.08  525.42
   spare_23_7      sg13g2_nor2_1     1135.20  521.64
   spare_23_8      sg13g2_nor2_1     1148.16  521.64
   spare_23_9      sg13g2_inv_2      1141.44  529.20
   spare_23_10     sg13g2_inv_2      1143.36  529.20
   spare_23_11     sg13g2_buf_4      1139.52  521.64
   spare_23_tie_0  sg13g2_tielo      1145.28  529.20
   spare_23_tie_1  sg13g2_tielo      1151.04  517.86
   spare_23_tie_2  sg13g2_tielo      1136.16  525.42
   spare_23_tie_3  sg13g2_tielo      1133.28  521.64
   spare_24_0      sg13g2_sdfrbpq_1  1548.96  1549.80
   spare_24_1      sg13g2_mux2_1     1551.36  1542.24
   spare_24_2      sg13g2_a22oi_1    1546.08  1553.58
   spare_24_3      sg13g2_a21oi_1    1548.96  1557.36
   spare_24_4      sg13g2_o21ai_1    1548.96  1553.58
   spare_24_5      sg13g2_nand2_1    1539.36  1546.02
   spare_24_6      sg13g2_nand2_1    1541.28  1553.58
   spare_24_7      sg13g2_nor2_1     1556.16  1542.24
   spare_24_8      sg13g2_nor2_1     1548.96  1534.68
   spare_24_9      sg13g2_inv_2      1552.80  1538.46
   spare_24_10     sg13g2_inv_2      1547.04  1538.46
   spare_24_11     sg13g2_buf_4      1548.96  1538.46
   spare_24_tie_0  sg13g2_tielo      1537.44  1546.02
   spare_24_tie_1  sg13g2_tielo      1537.92  1549.80
   spare_24_tie_2  sg13g2_tielo      1558.08  1542.24
   spare_24_tie_3  sg13g2_tielo      1547.04  1534.68
   spare_25_0      sg13g2_sdfrbpq_1  2364.48  1549.80
   spare_25_1      sg13g2_mux2_1     2359.68  1549.80
   spare_25_2      sg13g2_a22oi_1    2358.24  1546.02
   spare_25_3      sg13g2_a21oi_1    2361.12  1542.24
   spare_25_4      sg13g2_o21ai_1    2364.96  1568.70
   spare_25_5      sg13g2_nand2_1    2371.20  1542.24
   spare_25_6      sg13g2_nand2_1    2371.20  1557.36
   spare_25_7      sg13g2_nor2_1     2353.44  1546.02
   spare_25_8      sg13g2_nor2_1     2366.88  1530.90
   spare_25_9      sg13g2_inv_2      2373.12  1542.24
   spare_25_10     sg13g2_inv_2      2356.80  1538.46
   spare_25_11     sg13g2_buf_4      2355.84  1549.80
   spare_25_tie_0  sg13g2_tielo      2373.12  1557.36
   spare_25_tie_1  sg13g2_tielo      2355.36  1542.24
   spare_25_tie_2  sg13g2_tielo      2381.28  1549.80
   spare_25_tie_3  sg13g2_tielo      2358.72  1538.46
   spare_26_0      sg13g2_sdfrbpq_1  1140.48  729.54
   spare_26_1      sg13g2_mux2_1     1140.48  725.76
   spare_26_2      sg13g2_a22oi_1    1140.96  733.32
   spare_26_3      sg13g2_a21oi_1    1138.08  737.10
   spare_26_4      sg13g2_o21ai_1    1143.84  733.32
   spare_26_5      sg13g2_nand2_1    1140.96  737.10
   spare_26_6      sg13g2_nand2_1    1136.16  737.10
   spare_26_7      sg13g2_nor2_1     1134.24  718.20
   spare_26_8      sg13g2_nor2_1     1147.20  714.42
   spare_26_9      sg13g2_inv_2      1142.40  706.86
   spare_26_10     sg13g2_inv_2      1142.40  710.64
   spare_26_11     sg13g2_buf_4      1139.52  718.20
   spare_26_tie_0  sg13g2_tielo      1142.88  737.10
   spare_26_tie_1  sg13g2_tielo      1132.32  737.10
   spare_26_tie_2  sg13g2_tielo      1132.32  718.20
   spare_26_tie_3  sg13g2_tielo      1128.48  718.20
   spare_27_0      sg13g2_sdfrbpq_1  1742.40  517.86
   spare_27_1      sg13g2_mux2_1     1740.00  514.08
   spare_27_2      sg13g2_a22oi_1    1741.92  525.42
   spare_27_3      sg13g2_a21oi_1    1738.08  510.30
   spare_27_4      sg13g2_o21ai_1    1740.00  506.52
   spare_27_5      sg13g2_nand2_1    1740.96  529.20
   spare_27_6      sg13g2_nand2_1    1751.04  521.64
   spare_27_7      sg13g2_nor2_1     1736.16  510.30
   spare_27_8      sg13g2_nor2_1     1732.32  521.64
   spare_27_9      sg13g2_inv_2      1739.04  529.20
   spare_27_10     sg13g2_inv_2      1738.08  514.08
   spare_27_11     sg13g2_buf_4      1740.48  510.30
   spare_27_tie_0  sg13g2_tielo      1742.88  529.20
   spare_27_tie_1  sg13g2_tielo      1752.96  521.64
   spare_27_tie_2  sg13g2_tielo      1754.88  521.64
   spare_27_tie_3  sg13g2_tielo      1734.24  510.30
   spare_28_0      sg13g2_sdfrbpq_1  1344.00  926.10
   spare_28_1      sg13g2_mux2_1     1344.00  929.88
   spare_28_2      sg13g2_a22oi_1    1341.12  929.88
   spare_28_3      sg13g2_a21oi_1    1348.80  929.88
   spare_28_4      sg13g2_o21ai_1    1338.72  929.88
   spare_28_5      sg13g2_nand2_1    1342.08  933.66
   spare_28_6      sg13g2_nand2_1    1336.80  929.88
   spare_28_7      sg13g2_nor2_1     1351.20  929.88
   spare_28_8      sg13g2_nor2_1     1344.96  922.32
   spare_28_9      sg13g2_inv_2      1340.16  926.10
   spare_28_10     sg13g2_inv_2      1342.08  926.10
   spare_28_11     sg13g2_buf_4      1344.00  933.66
   spare_28_tie_0  sg13g2_tielo      1340.16  933.66
   spare_28_tie_1  sg13g2_tielo      1334.88  929.88
   spare_28_tie_2  sg13g2_tielo      1353.12  929.88
   spare_28_tie_3  sg13g2_tielo      1342.08  918.54
   spare_29_0      sg13g2_sdfrbpq_1  1746.24  1546.02
   spare_29_1      sg13g2_mux2_1     1746.24  1542.24
   spare_29_2      sg13g2_a22oi_1    1743.36  1542.24
   spare_29_3      sg13g2_a21oi_1    1740.00  1546.02
   spare_29_4      sg13g2_o21ai_1    1746.24  1553.58
   spare_29_5      sg13g2_nand2_1    1736.16  1546.02
   spare_29_6      sg13g2_nand2_1    1738.08  1546.02
   spare_29_7      sg13g2_nor2_1     1753.44  1549.80
   spare_29_8      sg13g2_nor2_1     1755.36  1538.46
   spare_29_9      sg13g2_inv_2      1744.80  1534.68
   spare_29_10     sg13g2_inv_2      1729.92  1546.02
   spare_29_11     sg13g2_buf_4      1742.40  1546.02
   spare_29_tie_0  sg13g2_tielo      1748.16  1557.36
   spare_29_tie_1  sg13g2_tielo      1743.84  1557.36
   spare_29_tie_2  sg13g2_tielo      1759.20  1538.46
   spare_29_tie_3  sg13g2_tielo      1740.48  1534.68
   spare_30_0      sg13g2_sdfrbpq_1  2162.40  1549.80
   spare_30_1      sg13g2_mux2_1     2162.40  1546.02
   spare_30_2      sg13g2_a22oi_1    2159.52  1549.80
   spare_30_3      sg13g2_a21oi_1    2166.24  1553.58
   spare_30_4      sg13g2_o21ai_1    2163.84  1557.36
   spare_30_5      sg13g2_nand2_1    2166.24  1557.36
   spare_30_6      sg13g2_nand2_1    2150.88  1549.80
   spare_30_7      sg13g2_nor2_1     2162.88  1561.14
   spare_30_8      sg13g2_nor2_1     2170.56  1553.58
   spare_30_9      sg13g2_inv_2      2160.48  1538.46
   spare_30_10     sg13g2_inv_2      2168.64  1553.58
   spare_30_11     sg13g2_buf_4      2162.40  1553.58
   spare_30_tie_0  sg13g2_tielo      2156.64  1542.24
   spare_30_tie_1  sg13g2_tielo      2168.16  1557.36
   spare_30_tie_2  sg13g2_tielo      2148.96  1549.80
   spare_30_tie_3  sg13g2_tielo      2164.80  1561.14
   spare_31_0      sg13g2_sdfrbpq_1  1730.88  1137.78
   spare_31_1      sg13g2_mux2_1     1726.08  1137.78
   spare_31_2      sg13g2_a22oi_1    1726.08  1141.56
   spare_31_3      sg13g2_a21oi_1    1723.68  1141.56
   spare_31_4      sg13g2_o21ai_1    1719.84  1137.78
   spare_31_5      sg13g2_nand2_1    1721.76  1141.56
   spare_31_6      sg13g2_nand2_1    1716.00  1141.56
   spare_31_7      sg13g2_nor2_1     1717.92  1137.78
   spare_31_8      sg13g2_nor2_1     1719.84  1141.56
   spare_31_9      sg13g2_inv_2      1731.36  1152.90
   spare_31_10     sg13g2_inv_2      1723.68  1122.66
   spare_31_11     sg13g2_buf_4      1722.24  1137.78
   spare_31_tie_0  sg13g2_tielo      1738.56  1149.12
   spare_31_tie_1  sg13g2_tielo      1717.92  1141.56
   spare_31_tie_2  sg13g2_tielo      1732.80  1122.66
   spare_31_tie_3  sg13g2_tielo      1728.48  1122.66
   spare_32_0      sg13g2_sdfrbpq_1  1964.16  1546.02
   spare_32_1      sg13g2_mux2_1     1964.16  1542.24
   spare_32_2      sg13g2_a22oi_1    1961.28  1546.02
   spare_32_3      sg13g2_a21oi_1    1958.88  1542.24
   spare_32_4      sg13g2_o21ai_1    1961.76  1549.80
   spare_32_5      sg13g2_nand2_1    1955.04  1549.80
   spare_32_6      sg13g2_nand2_1    1956.48  1538.46
   spare_32_7      sg13g2_nor2_1     1953.12  1546.02
   spare_32_8      sg13g2_nor2_1     1956.00  1542.24
   spare_32_9      sg13g2_inv_2      1963.20  1534.68
   spare_32_10     sg13g2_inv_2      1956.96  1549.80
   spare_32_11     sg13g2_buf_4      1964.16  1549.80
   spare_32_tie_0  sg13g2_tielo      1951.20  1546.02
   spare_32_tie_1  sg13g2_tielo      1969.92  1553.58
   spare_32_tie_2  sg13g2_tielo      1954.08  1542.24
   spare_32_tie_3  sg13g2_tielo      1961.28  1534.68
   spare_33_0      sg13g2_sdfrbpq_1  1729.44  1338.12
   spare_33_1      sg13g2_mux2_1     1728.96  1345.68
   spare_33_2      sg13g2_a22oi_1    1728.48  1353.24
   spare_33_3      sg13g2_a21oi_1    1731.36  1334.34
   spare_33_4      sg13g2_o21ai_1    1722.72  1345.68
   spare_33_5      sg13g2_nand2_1    1736.64  1353.24
   spare_33_6      sg13g2_nand2_1    1738.56  1334.34
   spare_33_7      sg13g2_nor2_1     1721.28  1338.12
   spare_33_8      sg13g2_nor2_1     1735.68  1330.56
   spare_33_9      sg13g2_inv_2      1740.48  1334.34
   spare_33_10     sg13g2_inv_2      1733.76  1330.56
   spare_33_11     sg13g2_buf_4      1725.60  1338.12
   spare_33_tie_0  sg13g2_tielo      1736.64  1349.46
   spare_33_tie_1  sg13g2_tielo      1733.76  1334.34
   spare_33_tie_2  sg13g2_tielo      1742.40  1334.34
   spare_33_tie_3  sg13g2_tielo      1738.56  1349.46
   spare_34_0      sg13g2_sdfrbpq_1  934.08   347.76
   spare_34_1      sg13g2_mux2_1     934.08   355.32
   spare_34_2      sg13g2_a22oi_1    930.72   343.98
   spare_34_3      sg13g2_a21oi_1    931.68   355.32
   spare_34_4      sg13g2_o21ai_1    927.36   351.54
   spare_34_5      sg13g2_nand2_1    926.88   336.42
   spare_34_6      sg13g2_nand2_1    924.96   336.42
   spare_34_7      sg13g2_nor2_1     932.16   359.10
   spare_34_8      sg13g2_nor2_1     936.00   359.10
   spare_34_9      sg13g2_inv_2      923.04   336.42
   spare_34_10     sg13g2_inv_2      934.08   359.10
   spare_34_11     sg13g2_buf_4      929.76   351.54
   spare_34_tie_0  sg13g2_tielo      926.40   332.64
   spare_34_tie_1  sg13g2_tielo      937.44   328.86
   spare_34_tie_2  sg13g2_tielo      930.24   359.10
   spare_34_tie_3  sg13g2_tielo      937.92   359.10
   spare_35_0      sg13g2_sdfrbpq_1  2563.20  948.78
   spare_35_1      sg13g2_mux2_1     2563.20  945.00
   spare_35_2      sg13g2_a22oi_1    2560.32  948.78
   spare_35_3      sg13g2_a21oi_1    2557.92  952.56
   spare_35_4      sg13g2_o21ai_1    2563.68  941.22
   spare_35_5      sg13g2_nand2_1    2568.00  945.00
   spare_35_6      sg13g2_nand2_1    2546.40  948.78
   spare_35_7      sg13g2_nor2_1     2561.28  956.34
   spare_35_8      sg13g2_nor2_1     2551.68  952.56
   spare_35_9      sg13g2_inv_2      2572.32  952.56
   spare_35_10     sg13g2_inv_2      2553.60  952.56
   spare_35_11     sg13g2_buf_4      2563.20  956.34
   spare_35_tie_0  sg13g2_tielo      2569.92  945.00
   spare_35_tie_1  sg13g2_tielo      2550.24  948.78
   spare_35_tie_2  sg13g2_tielo      2555.52  952.56
   spare_35_tie_3  sg13g2_tielo      2574.24  952.56
   spare_36_0      sg13g2_sdfrbpq_1  1549.44  1735.02
   spare_36_1      sg13g2_mux2_1     1544.64  1735.02
   spare_36_2      sg13g2_a22oi_1    1541.76  1735.02
   spare_36_3      sg13g2_a21oi_1    1547.04  1742.58
   spare_36_4      sg13g2_o21ai_1    1539.36  1735.02
   spare_36_5      sg13g2_nand2_1    1549.44  1723.68
   spare_36_6      sg13g2_nand2_1    1545.12  1742.58
   spare_36_7      sg13g2_nor2_1     1537.44  1735.02
   spare_36_8      sg13g2_nor2_1     1558.08  1731.24
   spare_36_9      sg13g2_inv_2      1554.72  1727.46
   spare_36_10     sg13g2_inv_2      1556.16  1731.24
   spare_36_11     sg13g2_buf_4      1549.44  1742.58
   spare_36_tie_0  sg13g2_tielo      1551.36  1723.68
   spare_36_tie_1  sg13g2_tielo      1543.20  1742.58
   spare_36_tie_2  sg13g2_tielo      1535.52  1735.02
   spare_36_tie_3  sg13g2_tielo      1560.00  1731.24
   spare_37_0      sg13g2_sdfrbpq_1  1343.52  136.08
   spare_37_1      sg13g2_mux2_1     1343.52  139.86
   spare_37_2      sg13g2_a22oi_1    1340.64  143.64
   spare_37_3      sg13g2_a21oi_1    1341.12  139.86
   spare_37_4      sg13g2_o21ai_1    1348.32  139.86
   spare_37_5      sg13g2_nand2_1    1338.72  143.64
   spare_37_6      sg13g2_nand2_1    1340.16  147.42
   spare_37_7      sg13g2_nor2_1     1336.80  143.64
   spare_37_8      sg13g2_nor2_1     1338.24  147.42
   spare_37_9      sg13g2_inv_2      1338.72  132.30
   spare_37_10     sg13g2_inv_2      1342.08  147.42
   spare_37_11     sg13g2_buf_4      1343.52  143.64
   spare_37_tie_0  sg13g2_tielo      1345.92  147.42
   spare_37_tie_1  sg13g2_tielo      1334.88  143.64
   spare_37_tie_2  sg13g2_tielo      1336.32  147.42
   spare_37_tie_3  sg13g2_tielo      1336.80  132.30
   spare_38_0      sg13g2_sdfrbpq_1  1153.44  1564.92
   spare_38_1      sg13g2_mux2_1     1153.44  1561.14
   spare_38_2      sg13g2_a22oi_1    1150.56  1564.92
   spare_38_3      sg13g2_a21oi_1    1148.16  1564.92
   spare_38_4      sg13g2_o21ai_1    1151.04  1568.70
   spare_38_5      sg13g2_nand2_1    1149.12  1568.70
   spare_38_6      sg13g2_nand2_1    1160.16  1557.36
   spare_38_7      sg13g2_nor2_1     1147.20  1568.70
   spare_38_8      sg13g2_nor2_1     1159.68  1568.70
   spare_38_9      sg13g2_inv_2      1150.56  1572.48
   spare_38_10     sg13g2_inv_2      1146.24  1564.92
   spare_38_11     sg13g2_buf_4      1153.44  1568.70
   spare_38_tie_0  sg13g2_tielo      1146.24  1561.14
   spare_38_tie_1  sg13g2_tielo      1155.84  1557.36
   spare_38_tie_2  sg13g2_tielo      1153.44  1576.26
   spare_38_tie_3  sg13g2_tielo      1145.28  1568.70
   spare_39_0      sg13g2_sdfrbpq_1  1154.40  1319.22
   spare_39_1      sg13g2_mux2_1     1154.40  1323.00
   spare_39_2      sg13g2_a22oi_1    1151.52  1323.00
   spare_39_3      sg13g2_a21oi_1    1148.16  1319.22
   spare_39_4      sg13g2_o21ai_1    1154.40  1311.66
   spare_39_5      sg13g2_nand2_1    1149.60  1315.44
   spare_39_6      sg13g2_nand2_1    1149.60  1323.00
   spare_39_7      sg13g2_nor2_1     1159.20  1323.00
   spare_39_8      sg13g2_nor2_1     1156.80  1311.66
   spare_39_9      sg13g2_inv_2      1144.32  1319.22
   spare_39_10     sg13g2_inv_2      1146.24  1319.22
   spare_39_11     sg13g2_buf_4      1150.56  1319.22
   spare_39_tie_0  sg13g2_tielo      1147.68  1315.44
   spare_39_tie_1  sg13g2_tielo      1161.12  1323.00
   spare_39_tie_2  sg13g2_tielo      1158.72  1311.66
   spare_39_tie_3  sg13g2_tielo      1163.04  1323.00
   spare_40_0      sg13g2_sdfrbpq_1  1743.36  1723.68
   spare_40_1      sg13g2_mux2_1     1743.36  1719.90
   spare_40_2      sg13g2_a22oi_1    1740.48  1723.68
   spare_40_3      sg13g2_a21oi_1    1738.08  1723.68
   spare_40_4      sg13g2_o21ai_1    1740.96  1727.46
   spare_40_5      sg13g2_nand2_1    1736.16  1723.68
   spare_40_6      sg13g2_nand2_1    1743.36  1716.12
   spare_40_7      sg13g2_nor2_1     1750.08  1727.46
   spare_40_8      sg13g2_nor2_1     1748.16  1727.46
   spare_40_9      sg13g2_inv_2      1745.28  1716.12
   spare_40_10     sg13g2_inv_2      1741.44  1719.90
   spare_40_11     sg13g2_buf_4      1743.36  1727.46
   spare_40_tie_0  sg13g2_tielo      1752.00  1727.46
   spare_40_tie_1  sg13g2_tielo      1743.36  1712.34
   spare_40_tie_2  sg13g2_tielo      1743.36  1735.02
   spare_40_tie_3  sg13g2_tielo      1747.20  1716.12
   spare_41_0      sg13g2_sdfrbpq_1  1138.56  158.76
   spare_41_1      sg13g2_mux2_1     1138.56  162.54
   spare_41_2      sg13g2_a22oi_1    1128.96  158.76
   spare_41_3      sg13g2_a21oi_1    1144.32  154.98
   spare_41_4      sg13g2_o21ai_1    1140.96  166.32
   spare_41_5      sg13g2_nand2_1    1134.72  151.20
   spare_41_6      sg13g2_nand2_1    1127.04  158.76
   spare_41_7      sg13g2_nor2_1     1133.28  170.10
   spare_41_8      sg13g2_nor2_1     1154.88  166.32
   spare_41_9      sg13g2_inv_2      1140.48  147.42
   spare_41_10     sg13g2_inv_2      1138.56  147.42
   spare_41_11     sg13g2_buf_4      1134.72  158.76
   spare_41_tie_0  sg13g2_tielo      1132.80  151.20
   spare_41_tie_1  sg13g2_tielo      1125.12  158.76
   spare_41_tie_2  sg13g2_tielo      1144.32  166.32
   spare_41_tie_3  sg13g2_tielo      1131.36  170.10
   spare_42_0      sg13g2_sdfrbpq_1  312.48   1727.46
   spare_42_1      sg13g2_mux2_1     314.88   1735.02
   spare_42_2      sg13g2_a22oi_1    309.60   1727.46
   spare_42_3      sg13g2_a21oi_1    307.20   1727.46
   spare_42_4      sg13g2_o21ai_1    309.12   1738.80
   spare_42_5      sg13g2_nand2_1    319.68   1735.02
   spare_42_6      sg13g2_nand2_1    314.88   1742.58
   spare_42_7      sg13g2_nor2_1     312.96   1746.36
   spare_42_8      sg13g2_nor2_1     307.20   1738.80
   spare_42_9      sg13g2_inv_2      303.36   1727.46
   spare_42_10     sg13g2_inv_2      305.28   1727.46
   spare_42_11     sg13g2_buf_4      312.48   1723.68
   spare_42_tie_0  sg13g2_tielo      321.60   1735.02
   spare_42_tie_1  sg13g2_tielo      312.96   1742.58
   spare_42_tie_2  sg13g2_tielo      305.28   1738.80
   spare_42_tie_3  sg13g2_tielo      301.44   1727.46
   spare_43_0      sg13g2_sdfrbpq_1  945.60   1115.10
   spare_43_1      sg13g2_mux2_1     945.60   1111.32
   spare_43_2      sg13g2_a22oi_1    942.72   1115.10
   spare_43_3      sg13g2_a21oi_1    940.32   1115.10
   spare_43_4      sg13g2_o21ai_1    943.20   1111.32
   spare_43_5      sg13g2_nand2_1    941.76   1118.88
   spare_43_6      sg13g2_nand2_1    945.12   1107.54
   spare_43_7      sg13g2_nor2_1     947.52   1122.66
   spare_43_8      sg13g2_nor2_1     939.84   1118.88
   spare_43_9      sg13g2_inv_2      943.20   1107.54
   spare_43_10     sg13g2_inv_2      943.68   1118.88
   spare_43_11     sg13g2_buf_4      945.60   1118.88
   spare_43_tie_0  sg13g2_tielo      943.20   1122.66
   spare_43_tie_1  sg13g2_tielo      939.36   1111.32
   spare_43_tie_2  sg13g2_tielo      952.32   1118.88
   spare_43_tie_3  sg13g2_tielo      949.44   1122.66
   spare_44_0      sg13g2_sdfrbpq_1  718.08   1092.42
   spare_44_1      sg13g2_mux2_1     719.52   1088.64
   spare_44_2      sg13g2_a22oi_1    721.44   1099.98
   spare_44_3      sg13g2_a21oi_1    717.12   1088.64
   spare_44_4      sg13g2_o21ai_1    719.04   1084.86
   spare_44_5      sg13g2_nand2_1    715.20   1096.20
   spare_44_6      sg13g2_nand2_1    713.28   1096.20
   spare_44_7      sg13g2_nor2_1     725.28   1084.86
   spare_44_8      sg13g2_nor2_1     717.12   1084.86
   spare_44_9      sg13g2_inv_2      711.36   1096.20
   spare_44_10     sg13g2_inv_2      717.60   1099.98
   spare_44_11     sg13g2_buf_4      721.44   1084.86
   spare_44_tie_0  sg13g2_tielo      720.00   1081.08
   spare_44_tie_1  sg13g2_tielo      709.44   1096.20
   spare_44_tie_2  sg13g2_tielo      718.08   1081.08
   spare_44_tie_3  sg13g2_tielo      707.52   1096.20
   spare_45_0      sg13g2_sdfrbpq_1  526.08   1746.36
   spare_45_1      sg13g2_mux2_1     523.68   1742.58
   spare_45_2      sg13g2_a22oi_1    523.20   1746.36
   spare_45_3      sg13g2_a21oi_1    520.80   1746.36
   spare_45_4      sg13g2_o21ai_1    521.28   1742.58
   spare_45_5      sg13g2_nand2_1    526.08   1757.70
   spare_45_6      sg13g2_nand2_1    538.56   1742.58
   spare_45_7      sg13g2_nor2_1     515.04   1746.36
   spare_45_8      sg13g2_nor2_1     536.64   1742.58
   spare_45_9      sg13g2_inv_2      518.88   1746.36
   spare_45_10     sg13g2_inv_2      516.96   1746.36
   spare_45_11     sg13g2_buf_4      526.08   1753.92
   spare_45_tie_0  sg13g2_tielo      513.60   1742.58
   spare_45_tie_1  sg13g2_tielo      524.16   1757.70
   spare_45_tie_2  sg13g2_tielo      534.72   1742.58
   spare_45_tie_3  sg13g2_tielo      524.64   1761.48
   spare_46_0      sg13g2_sdfrbpq_1  525.12   1088.64
   spare_46_1      sg13g2_mux2_1     520.32   1088.64
   spare_46_2      sg13g2_a22oi_1    514.08   1084.86
   spare_46_3      sg13g2_a21oi_1    530.88   1099.98
   spare_46_4      sg13g2_o21ai_1    522.72   1081.08
   spare_46_5      sg13g2_nand2_1    533.28   1099.98
   spare_46_6      sg13g2_nand2_1    520.80   1081.08
   spare_46_7      sg13g2_nor2_1     533.76   1084.86
   spare_46_8      sg13g2_nor2_1     535.20   1092.42
   spare_46_9      sg13g2_inv_2      512.16   1084.86
   spare_46_10     sg13g2_inv_2      508.80   1088.64
   spare_46_11     sg13g2_buf_4      525.12   1081.08
   spare_46_tie_0  sg13g2_tielo      535.68   1084.86
   spare_46_tie_1  sg13g2_tielo      532.32   1081.08
   spare_46_tie_2  sg13g2_tielo      510.24   1084.86
   spare_46_tie_3  sg13g2_tielo      516.48   1081.08
   spare_47_0      sg13g2_sdfrbpq_1  1364.16  1719.90
   spare_47_1      sg13g2_mux2_1     1363.20  1723.68
   spare_47_2      sg13g2_a22oi_1    1360.32  1723.68
   spare_47_3      sg13g2_a21oi_1    1361.76  1719.90
   spare_47_4      sg13g2_o21ai_1    1357.92  1723.68
   spare_47_5      sg13g2_nand2_1    1359.84  1719.90
   spare_47_6      sg13g2_nand2_1    1356.00  1723.68
   spare_47_7      sg13g2_nor2_1     1366.08  1731.24
   spare_47_8      sg13g2_nor2_1     1369.92  1727.46
   spare_47_9      sg13g2_inv_2      1357.92  1719.90
   spare_47_10     sg13g2_inv_2      1364.16  1731.24
   spare_47_11     sg13g2_buf_4      1364.16  1727.46
   spare_47_tie_0  sg13g2_tielo      1354.08  1723.68
   spare_47_tie_1  sg13g2_tielo      1371.84  1727.46
   spare_47_tie_2  sg13g2_tielo      1356.00  1719.90
   spare_47_tie_3  sg13g2_tielo      1352.16  1723.68
   spare_48_0      sg13g2_sdfrbpq_1  76.32    729.54
   spare_48_1      sg13g2_mux2_1     76.32    725.76
   spare_48_2      sg13g2_a22oi_1    84.48    740.88
   spare_48_3      sg13g2_a21oi_1    66.72    733.32
   spare_48_4      sg13g2_o21ai_1    85.92    733.32
   spare_48_5      sg13g2_nand2_1    70.56    729.54
   spare_48_6      sg13g2_nand2_1    59.04    740.88
   spare_48_7      sg13g2_nor2_1     63.84    725.76
   spare_48_8      sg13g2_nor2_1     72.48    725.76
   spare_48_9      sg13g2_inv_2      87.84    752.22
   spare_48_10     sg13g2_inv_2      65.76    725.76
   spare_48_11     sg13g2_buf_4      72.48    729.54
   spare_48_tie_0  sg13g2_tielo      81.12    725.76
   spare_48_tie_1  sg13g2_tielo      68.16    744.66
   spare_48_tie_2  sg13g2_tielo      74.40    725.76
   spare_48_tie_3  sg13g2_tielo      83.04    725.76
   spare_49_0      sg13g2_sdfrbpq_1  1766.40  359.10
   spare_49_1      sg13g2_mux2_1     1766.40  362.88
   spare_49_2      sg13g2_a22oi_1    1763.52  362.88
   spare_49_3      sg13g2_a21oi_1    1760.16  359.10
   spare_49_4      sg13g2_o21ai_1    1763.04  355.32
   spare_49_5      sg13g2_nand2_1    1764.00  351.54
   spare_49_6      sg13g2_nand2_1    1763.52  366.66
   spare_49_7      sg13g2_nor2_1     1759.20  355.32
   spare_49_8      sg13g2_nor2_1     1766.40  347.76
   spare_49_9      sg13g2_inv_2      1771.20  362.88
   spare_49_10     sg13g2_inv_2      1761.12  355.32
   spare_49_11     sg13g2_buf_4      1762.56  359.10
   spare_49_tie_0  sg13g2_tielo      1762.08  351.54
   spare_49_tie_1  sg13g2_tielo      1761.60  366.66
   spare_49_tie_2  sg13g2_tielo      1757.28  355.32
   spare_49_tie_3  sg13g2_tielo      1764.48  347.76
   spare_50_0      sg13g2_sdfrbpq_1  536.64   914.76
   spare_50_1      sg13g2_mux2_1     536.64   910.98
   spare_50_2      sg13g2_a22oi_1    533.76   914.76
   spare_50_3      sg13g2_a21oi_1    531.36   914.76
   spare_50_4      sg13g2_o21ai_1    534.24   910.98
   spare_50_5      sg13g2_nand2_1    529.44   914.76
   spare_50_6      sg13g2_nand2_1    536.64   907.20
   spare_50_7      sg13g2_nor2_1     536.64   922.32
   spare_50_8      sg13g2_nor2_1     532.80   918.54
   spare_50_9      sg13g2_inv_2      540.48   918.54
   spare_50_10     sg13g2_inv_2      534.72   918.54
   spare_50_11     sg13g2_buf_4      536.64   918.54
   spare_50_tie_0  sg13g2_tielo      532.32   910.98
   spare_50_tie_1  sg13g2_tielo      541.44   910.98
   spare_50_tie_2  sg13g2_tielo      527.52   914.76
   spare_50_tie_3  sg13g2_tielo      534.72   907.20
   spare_51_0      sg13g2_sdfrbpq_1  323.52   1096.20
   spare_51_1      sg13g2_mux2_1     323.52   1092.42
   spare_51_2      sg13g2_a22oi_1    320.64   1092.42
   spare_51_3      sg13g2_a21oi_1    317.28   1096.20
   spare_51_4      sg13g2_o21ai_1    320.16   1099.98
   spare_51_5      sg13g2_nand2_1    318.72   1092.42
   spare_51_6      sg13g2_nand2_1    318.24   1099.98
   spare_51_7      sg13g2_nor2_1     313.44   1096.20
   spare_51_8      sg13g2_nor2_1     320.16   1088.64
   spare_51_9      sg13g2_inv_2      316.32   1099.98
   spare_51_10     sg13g2_inv_2      315.36   1096.20
   spare_51_11     sg13g2_buf_4      319.68   1096.20
   spare_51_tie_0  sg13g2_tielo      323.52   1107.54
   spare_51_tie_1  sg13g2_tielo      306.72   1096.20
   spare_51_tie_2  sg13g2_tielo      318.24   1088.64
   spare_51_tie_3  sg13g2_tielo      314.40   1099.98
   spare_52_0      sg13g2_sdfrbpq_1  1953.60  782.46
   spare_52_1      sg13g2_mux2_1     1950.72  786.24
   spare_52_2      sg13g2_a22oi_1    1950.72  782.46
   spare_52_3      sg13g2_a21oi_1    1944.48  782.46
   spare_52_4      sg13g2_o21ai_1    1944.48  786.24
   spare_52_5      sg13g2_nand2_1    1942.56  786.24
   spare_52_6      sg13g2_nand2_1    1961.28  790.02
   spare_52_7      sg13g2_nor2_1     1940.64  782.46
   spare_52_8      sg13g2_nor2_1     1940.64  786.24
   spare_52_9      sg13g2_inv_2      1959.36  778.68
   spare_52_10     sg13g2_inv_2      1946.40  774.90
   spare_52_11     sg13g2_buf_4      1946.88  782.46
   spare_52_tie_0  sg13g2_tielo      1963.20  790.02
   spare_52_tie_1  sg13g2_tielo      1946.40  805.14
   spare_52_tie_2  sg13g2_tielo      1942.56  782.46
   spare_52_tie_3  sg13g2_tielo      1961.28  778.68
   spare_53_0      sg13g2_sdfrbpq_1  2551.68  1515.78
   spare_53_1      sg13g2_mux2_1     2551.68  1512.00
   spare_53_2      sg13g2_a22oi_1    2545.92  1515.78
   spare_53_3      sg13g2_a21oi_1    2549.28  1519.56
   spare_53_4      sg13g2_o21ai_1    2551.68  1523.34
   spare_53_5      sg13g2_nand2_1    2547.36  1512.00
   spare_53_6      sg13g2_nand2_1    2552.64  1508.22
   spare_53_7      sg13g2_nor2_1     2545.44  1512.00
   spare_53_8      sg13g2_nor2_1     2554.56  1508.22
   spare_53_9      sg13g2_inv_2      2551.68  1527.12
   spare_53_10     sg13g2_inv_2      2544.00  1515.78
   spare_53_11     sg13g2_buf_4      2551.68  1519.56
   spare_53_tie_0  sg13g2_tielo      2556.48  1508.22
   spare_53_tie_1  sg13g2_tielo      2549.76  1527.12
   spare_53_tie_2  sg13g2_tielo      2553.60  1527.12
   spare_53_tie_3  sg13g2_tielo      2545.92  1508.22
   spare_54_0      sg13g2_sdfrbpq_1  2368.80  782.46
   spare_54_1      sg13g2_mux2_1     2362.08  786.24
   spare_54_2      sg13g2_a22oi_1    2369.28  793.80
   spare_54_3      sg13g2_a21oi_1    2373.60  790.02
   spare_54_4      sg13g2_o21ai_1    2359.68  786.24
   spare_54_5      sg13g2_nand2_1    2372.16  793.80
   spare_54_6      sg13g2_nand2_1    2376.00  790.02
   spare_54_7      sg13g2_nor2_1     2372.16  797.58
   spare_54_8      sg13g2_nor2_1     2365.92  782.46
   spare_54_9      sg13g2_inv_2      2377.92  790.02
   spare_54_10     sg13g2_inv_2      2357.76  774.90
   spare_54_11     sg13g2_buf_4      2354.40  778.68
   spare_54_tie_0  sg13g2_tielo      2366.88  797.58
   spare_54_tie_1  sg13g2_tielo      2374.08  797.58
   spare_54_tie_2  sg13g2_tielo      2359.20  782.46
   spare_54_tie_3  sg13g2_tielo      2364.96  797.58
   spare_55_0      sg13g2_sdfrbpq_1  1955.04  1693.44
   spare_55_1      sg13g2_mux2_1     1955.04  1697.22
   spare_55_2      sg13g2_a22oi_1    1964.16  1697.22
   spare_55_3      sg13g2_a21oi_1    1952.64  1697.22
   spare_55_4      sg13g2_o21ai_1    1946.88  1693.44
   spare_55_5      sg13g2_nand2_1    1957.92  1704.78
   spare_55_6      sg13g2_nand2_1    1962.72  1704.78
   spare_55_7      sg13g2_nor2_1     1962.72  1701.00
   spare_55_8      sg13g2_nor2_1     1946.88  1689.66
   spare_55_9      sg13g2_inv_2      1943.04  1693.44
   spare_55_10     sg13g2_inv_2      1944.96  1693.44
   spare_55_11     sg13g2_buf_4      1956.96  1701.00
   spare_55_tie_0  sg13g2_tielo      1945.92  1697.22
   spare_55_tie_1  sg13g2_tielo      1959.84  1704.78
   spare_55_tie_2  sg13g2_tielo      1961.76  1712.34
   spare_55_tie_3  sg13g2_tielo      1969.92  1697.22
   spare_56_0      sg13g2_sdfrbpq_1  2331.84  294.84
   spare_56_1      sg13g2_mux2_1     2331.84  291.06
   spare_56_2      sg13g2_a22oi_1    2328.96  294.84
   spare_56_3      sg13g2_a21oi_1    2326.56  294.84
   spare_56_4      sg13g2_o21ai_1    2329.44  291.06
   spare_56_5      sg13g2_nand2_1    2324.64  294.84
   spare_56_6      sg13g2_nand2_1    2331.84  287.28
   spare_56_7      sg13g2_nor2_1     2331.84  302.40
   spare_56_8      sg13g2_nor2_1     2328.00  298.62
   spare_56_9      sg13g2_inv_2      2335.68  298.62
   spare_56_10     sg13g2_inv_2      2329.92  298.62
   spare_56_11     sg13g2_buf_4      2331.84  298.62
   spare_56_tie_0  sg13g2_tielo      2327.52  287.28
   spare_56_tie_1  sg13g2_tielo      2336.64  291.06
   spare_56_tie_2  sg13g2_tielo      2322.72  294.84
   spare_56_tie_3  sg13g2_tielo      2329.92  287.28
   spare_57_0      sg13g2_sdfrbpq_1  324.00   907.20
   spare_57_1      sg13g2_mux2_1     324.00   903.42
   spare_57_2      sg13g2_a22oi_1    321.12   907.20
   spare_57_3      sg13g2_a21oi_1    318.72   907.20
   spare_57_4      sg13g2_o21ai_1    321.60   903.42
   spare_57_5      sg13g2_nand2_1    316.80   907.20
   spare_57_6      sg13g2_nand2_1    324.00   899.64
   spare_57_7      sg13g2_nor2_1     324.00   914.76
   spare_57_8      sg13g2_nor2_1     320.16   910.98
   spare_57_9      sg13g2_inv_2      327.84   910.98
   spare_57_10     sg13g2_inv_2      322.08   910.98
   spare_57_11     sg13g2_buf_4      324.00   910.98
   spare_57_tie_0  sg13g2_tielo      319.68   903.42
   spare_57_tie_1  sg13g2_tielo      328.80   903.42
   spare_57_tie_2  sg13g2_tielo      314.88   907.20
   spare_57_tie_3  sg13g2_tielo      322.08   899.64
   spare_58_0      sg13g2_sdfrbpq_1  2167.68  1697.22
   spare_58_1      sg13g2_mux2_1     2167.68  1701.00
   spare_58_2      sg13g2_a22oi_1    2161.44  1693.44
   spare_58_3      sg13g2_a21oi_1    2164.80  1693.44
   spare_58_4      sg13g2_o21ai_1    2172.48  1701.00
   spare_58_5      sg13g2_nand2_1    2159.04  1689.66
   spare_58_6      sg13g2_nand2_1    2157.12  1689.66
   spare_58_7      sg13g2_nor2_1     2174.88  1701.00
   spare_58_8      sg13g2_nor2_1     2172.48  1689.66
   spare_58_9      sg13g2_inv_2      2176.80  1701.00
   spare_58_10     sg13g2_inv_2      2155.20  1689.66
   spare_58_11     sg13g2_buf_4      2163.84  1697.22
   spare_58_tie_0  sg13g2_tielo      2161.44  1689.66
   spare_58_tie_1  sg13g2_tielo      2174.40  1689.66
   spare_58_tie_2  sg13g2_tielo      2178.72  1701.00
   spare_58_tie_3  sg13g2_tielo      2167.68  1682.10
   spare_59_0      sg13g2_sdfrbpq_1  2566.56  786.24
   spare_59_1      sg13g2_mux2_1     2566.56  782.46
   spare_59_2      sg13g2_a22oi_1    2563.68  786.24
   spare_59_3      sg13g2_a21oi_1    2561.28  786.24
   spare_59_4      sg13g2_o21ai_1    2558.88  786.24
   spare_59_5      sg13g2_nand2_1    2556.96  786.24
   spare_59_6      sg13g2_nand2_1    2569.44  793.80
   spare_59_7      sg13g2_nor2_1     2566.56  774.90
   spare_59_8      sg13g2_nor2_1     2568.96  797.58
   spare_59_9      sg13g2_inv_2      2558.88  782.46
   spare_59_10     sg13g2_inv_2      2564.64  782.46
   spare_59_11     sg13g2_buf_4      2566.56  790.02
   spare_59_tie_0  sg13g2_tielo      2555.04  786.24
   spare_59_tie_1  sg13g2_tielo      2571.36  793.80
   spare_59_tie_2  sg13g2_tielo      2564.64  797.58
   spare_59_tie_3  sg13g2_tielo      2570.88  797.58
   spare_60_0      sg13g2_sdfrbpq_1  1954.08  464.94
   spare_60_1      sg13g2_mux2_1     1954.56  461.16
   spare_60_2      sg13g2_a22oi_1    1947.36  464.94
   spare_60_3      sg13g2_a21oi_1    1958.88  457.38
   spare_60_4      sg13g2_o21ai_1    1942.56  464.94
   spare_60_5      sg13g2_nand2_1    1963.20  457.38
   spare_60_6      sg13g2_nand2_1    1940.16  472.50
   spare_60_7      sg13g2_nor2_1     1956.96  457.38
   spare_60_8      sg13g2_nor2_1     1965.12  457.38
   spare_60_9      sg13g2_inv_2      1967.04  457.38
   spare_60_10     sg13g2_inv_2      1945.44  453.60
   spare_60_11     sg13g2_buf_4      1950.24  464.94
   spare_60_tie_0  sg13g2_tielo      1963.68  476.28
   spare_60_tie_1  sg13g2_tielo      1953.12  480.06
   spare_60_tie_2  sg13g2_tielo      1968.96  457.38
   spare_60_tie_3  sg13g2_tielo      1965.60  468.72
   spare_61_0      sg13g2_sdfrbpq_1  2162.40  786.24
   spare_61_1      sg13g2_mux2_1     2162.40  782.46
   spare_61_2      sg13g2_a22oi_1    2159.52  786.24
   spare_61_3      sg13g2_a21oi_1    2157.12  786.24
   spare_61_4      sg13g2_o21ai_1    2160.00  782.46
   spare_61_5      sg13g2_nand2_1    2164.32  778.68
   spare_61_6      sg13g2_nand2_1    2168.64  790.02
   spare_61_7      sg13g2_nor2_1     2155.68  782.46
   spare_61_8      sg13g2_nor2_1     2169.60  782.46
   spare_61_9      sg13g2_inv_2      2151.36  786.24
   spare_61_10     sg13g2_inv_2      2153.28  786.24
   spare_61_11     sg13g2_buf_4      2162.40  790.02
   spare_61_tie_0  sg13g2_tielo      2166.24  778.68
   spare_61_tie_1  sg13g2_tielo      2161.92  797.58
   spare_61_tie_2  sg13g2_tielo      2170.56  790.02
   spare_61_tie_3  sg13g2_tielo      2153.76  782.46
   spare_62_0      sg13g2_sdfrbpq_1  2165.76  464.94
   spare_62_1      sg13g2_mux2_1     2158.56  468.72
   spare_62_2      sg13g2_a22oi_1    2155.68  468.72
   spare_62_3      sg13g2_a21oi_1    2153.28  468.72
   spare_62_4      sg13g2_o21ai_1    2156.16  472.50
   spare_62_5      sg13g2_nand2_1    2167.20  461.16
   spare_62_6      sg13g2_nand2_1    2164.32  457.38
   spare_62_7      sg13g2_nor2_1     2152.32  476.28
   spare_62_8      sg13g2_nor2_1     2148.48  461.16
   spare_62_9      sg13g2_inv_2      2169.12  461.16
   spare_62_10     sg13g2_inv_2      2146.08  472.50
   spare_62_11     sg13g2_buf_4      2158.56  472.50
   spare_62_tie_0  sg13g2_tielo      2155.20  476.28
   spare_62_tie_1  sg13g2_tielo      2158.56  449.82
   spare_62_tie_2  sg13g2_tielo      2166.24  457.38
   spare_62_tie_3  sg13g2_tielo      2150.40  476.28
   spare_63_0      sg13g2_sdfrbpq_1  744.00   298.62
   spare_63_1      sg13g2_mux2_1     744.00   294.84
   spare_63_2      sg13g2_a22oi_1    741.12   298.62
   spare_63_3      sg13g2_a21oi_1    738.72   298.62
   spare_63_4      sg13g2_o21ai_1    741.60   294.84
   spare_63_5      sg13g2_nand2_1    736.80   298.62
   spare_63_6      sg13g2_nand2_1    744.00   291.06
   spare_63_7      sg13g2_nor2_1     744.00   306.18
   spare_63_8      sg13g2_nor2_1     740.16   302.40
   spare_63_9      sg13g2_inv_2      747.84   302.40
   spare_63_10     sg13g2_inv_2      742.08   302.40
   spare_63_11     sg13g2_buf_4      744.00   302.40
   spare_63_tie_0  sg13g2_tielo      739.68   294.84
   spare_63_tie_1  sg13g2_tielo      748.80   294.84
   spare_63_tie_2  sg13g2_tielo      734.88   298.62
   spare_63_tie_3  sg13g2_tielo      742.08   291.06
   spare_64_0      sg13g2_sdfrbpq_1  705.12   1753.92
   spare_64_1      sg13g2_mux2_1     705.12   1746.36
   spare_64_2      sg13g2_a22oi_1    700.80   1761.48
   spare_64_3      sg13g2_a21oi_1    709.92   1746.36
   spare_64_4      sg13g2_o21ai_1    696.00   1750.14
   spare_64_5      sg13g2_nand2_1    710.88   1757.70
   spare_64_6      sg13g2_nand2_1    713.28   1738.80
   spare_64_7      sg13g2_nor2_1     698.88   1761.48
   spare_64_8      sg13g2_nor2_1     705.12   1735.02
   spare_64_9      sg13g2_inv_2      705.12   1765.26
   spare_64_10     sg13g2_inv_2      708.96   1757.70
   spare_64_11     sg13g2_buf_4      698.40   1750.14
   spare_64_tie_0  sg13g2_tielo      693.60   1746.36
   spare_64_tie_1  sg13g2_tielo      712.32   1742.58
   spare_64_tie_2  sg13g2_tielo      696.96   1761.48
   spare_64_tie_3  sg13g2_tielo      703.20   1735.02
   spare_65_0      sg13g2_sdfrbpq_1  140.16   275.94
   spare_65_1      sg13g2_mux2_1     140.16   279.72
   spare_65_2      sg13g2_a22oi_1    144.96   279.72
   spare_65_3      sg13g2_a21oi_1    137.76   275.94
   spare_65_4      sg13g2_o21ai_1    132.96   279.72
   spare_65_5      sg13g2_nand2_1    125.28   279.72
   spare_65_6      sg13g2_nand2_1    142.08   287.28
   spare_65_7      sg13g2_nor2_1     129.12   279.72
   spare_65_8      sg13g2_nor2_1     123.36   279.72
   spare_65_9      sg13g2_inv_2      138.24   287.28
   spare_65_10     sg13g2_inv_2      127.20   279.72
   spare_65_11     sg13g2_buf_4      142.08   283.50
   spare_65_tie_0  sg13g2_tielo      121.44   279.72
   spare_65_tie_1  sg13g2_tielo      131.04   279.72
   spare_65_tie_2  sg13g2_tielo      140.16   287.28
   spare_65_tie_3  sg13g2_tielo      119.52   279.72
   spare_66_0      sg13g2_sdfrbpq_1  2356.32  1697.22
   spare_66_1      sg13g2_mux2_1     2356.32  1693.44
   spare_66_2      sg13g2_a22oi_1    2353.44  1693.44
   spare_66_3      sg13g2_a21oi_1    2350.08  1697.22
   spare_66_4      sg13g2_o21ai_1    2356.32  1689.66
   spare_66_5      sg13g2_nand2_1    2361.12  1693.44
   spare_66_6      sg13g2_nand2_1    2354.40  1689.66
   spare_66_7      sg13g2_nor2_1     2358.72  1689.66
   spare_66_8      sg13g2_nor2_1     2346.24  1697.22
   spare_66_9      sg13g2_inv_2      2349.60  1693.44
   spare_66_10     sg13g2_inv_2      2351.52  1693.44
   spare_66_11     sg13g2_buf_4      2352.48  1697.22
   spare_66_tie_0  sg13g2_tielo      2349.60  1701.00
   spare_66_tie_1  sg13g2_tielo      2363.04  1693.44
   spare_66_tie_2  sg13g2_tielo      2356.32  1685.88
   spare_66_tie_3  sg13g2_tielo      2353.44  1708.56
   spare_67_0      sg13g2_sdfrbpq_1  517.92   253.26
   spare_67_1      sg13g2_mux2_1     512.64   249.48
   spare_67_2      sg13g2_a22oi_1    511.20   253.26
   spare_67_3      sg13g2_a21oi_1    506.40   249.48
   spare_67_4      sg13g2_o21ai_1    517.92   257.04
   spare_67_5      sg13g2_nand2_1    506.88   245.70
   spare_67_6      sg13g2_nand2_1    517.92   238.14
   spare_67_7      sg13g2_nor2_1     517.92   260.82
   spare_67_8      sg13g2_nor2_1     525.60   245.70
   spare_67_9      sg13g2_inv_2      520.32   257.04
   spare_67_10     sg13g2_inv_2      520.32   260.82
   spare_67_11     sg13g2_buf_4      508.80   249.48
   spare_67_tie_0  sg13g2_tielo      502.08   249.48
   spare_67_tie_1  sg13g2_tielo      523.20   241.92
   spare_67_tie_2  sg13g2_tielo      516.00   238.14
   spare_67_tie_3  sg13g2_tielo      519.84   238.14
   spare_68_0      sg13g2_sdfrbpq_1  984.48   733.32
   spare_68_1      sg13g2_mux2_1     985.92   737.10
   spare_68_2      sg13g2_a22oi_1    976.80   733.32
   spare_68_3      sg13g2_a21oi_1    974.40   733.32
   spare_68_4      sg13g2_o21ai_1    982.08   748.44
   spare_68_5      sg13g2_nand2_1    984.48   748.44
   spare_68_6      sg13g2_nand2_1    988.32   744.66
   spare_68_7      sg13g2_nor2_1     978.72   744.66
   spare_68_8      sg13g2_nor2_1     970.56   733.32
   spare_68_9      sg13g2_inv_2      980.16   748.44
   spare_68_10     sg13g2_inv_2      972.48   733.32
   spare_68_11     sg13g2_buf_4      984.48   744.66
   spare_68_tie_0  sg13g2_tielo      986.40   748.44
   spare_68_tie_1  sg13g2_tielo      990.24   744.66
   spare_68_tie_2  sg13g2_tielo      976.80   744.66
   spare_68_tie_3  sg13g2_tielo      987.36   721.98
   spare_69_0      sg13g2_sdfrbpq_1  313.44   257.04
   spare_69_1      sg13g2_mux2_1     313.44   249.48
   spare_69_2      sg13g2_a22oi_1    308.16   253.26
   spare_69_3      sg13g2_a21oi_1    311.04   257.04
   spare_69_4      sg13g2_o21ai_1    311.04   249.48
   spare_69_5      sg13g2_nand2_1    306.24   253.26
   spare_69_6      sg13g2_nand2_1    311.52   264.60
   spare_69_7      sg13g2_nor2_1     305.28   249.48
   spare_69_8      sg13g2_nor2_1     314.40   268.38
   spare_69_9      sg13g2_inv_2      309.12   249.48
   spare_69_10     sg13g2_inv_2      306.24   264.60
   spare_69_11     sg13g2_buf_4      313.44   264.60
   spare_69_tie_0  sg13g2_tielo      304.32   253.26
   spare_69_tie_1  sg13g2_tielo      303.36   249.48
   spare_69_tie_2  sg13g2_tielo      322.08   249.48
   spare_69_tie_3  sg13g2_tielo      304.32   264.60
   spare_70_0      sg13g2_sdfrbpq_1  84.48    559.44
   spare_70_1      sg13g2_mux2_1     84.48    555.66
   spare_70_2      sg13g2_a22oi_1    77.76    559.44
   spare_70_3      sg13g2_a21oi_1    82.08    555.66
   spare_70_4      sg13g2_o21ai_1    84.48    551.88
   spare_70_5      sg13g2_nand2_1    75.84    559.44
   spare_70_6      sg13g2_nand2_1    82.56    551.88
   spare_70_7      sg13g2_nor2_1     73.92    559.44
   spare_70_8      sg13g2_nor2_1     80.64    551.88
   spare_70_9      sg13g2_inv_2      72.00    559.44
   spare_70_10     sg13g2_inv_2      89.28    555.66
   spare_70_11     sg13g2_buf_4      80.64    559.44
   spare_70_tie_0  sg13g2_tielo      85.92    570.78
   spare_70_tie_1  sg13g2_tielo      82.56    548.10
   spare_70_tie_2  sg13g2_tielo      78.72    551.88
   spare_70_tie_3  sg13g2_tielo      95.04    563.22
   spare_71_0      sg13g2_sdfrbpq_1  1529.76  343.98
   spare_71_1      sg13g2_mux2_1     1529.76  340.20
   spare_71_2      sg13g2_a22oi_1    1526.88  343.98
   spare_71_3      sg13g2_a21oi_1    1524.48  343.98
   spare_71_4      sg13g2_o21ai_1    1527.36  340.20
   spare_71_5      sg13g2_nand2_1    1522.56  343.98
   spare_71_6      sg13g2_nand2_1    1529.76  336.42
   spare_71_7      sg13g2_nor2_1     1529.76  351.54
   spare_71_8      sg13g2_nor2_1     1525.92  347.76
   spare_71_9      sg13g2_inv_2      1533.60  347.76
   spare_71_10     sg13g2_inv_2      1527.84  347.76
   spare_71_11     sg13g2_buf_4      1529.76  347.76
   spare_71_tie_0  sg13g2_tielo      1525.44  340.20
   spare_71_tie_1  sg13g2_tielo      1534.56  340.20
   spare_71_tie_2  sg13g2_tielo      1520.64  343.98
   spare_71_tie_3  sg13g2_tielo      1527.84  336.42
   spare_72_0      sg13g2_sdfrbpq_1  524.16   185.22
   spare_72_1      sg13g2_mux2_1     526.08   189.00
   spare_72_2      sg13g2_a22oi_1    511.20   185.22
   spare_72_3      sg13g2_a21oi_1    526.08   192.78
   spare_72_4      sg13g2_o21ai_1    508.80   185.22
   spare_72_5      sg13g2_nand2_1    527.04   166.32
   spare_72_6      sg13g2_nand2_1    513.60   173.88
   spare_72_7      sg13g2_nor2_1     524.64   196.56
   spare_72_8      sg13g2_nor2_1     528.48   192.78
   spare_72_9      sg13g2_inv_2      510.72   181.44
   spare_72_10     sg13g2_inv_2      512.16   177.66
   spare_72_11     sg13g2_buf_4      514.08   185.22
   spare_72_tie_0  sg13g2_tielo      529.44   170.10
   spare_72_tie_1  sg13g2_tielo      519.84   166.32
   spare_72_tie_2  sg13g2_tielo      522.72   196.56
   spare_72_tie_3  sg13g2_tielo      526.56   162.54
   spare_73_0      sg13g2_sdfrbpq_1  87.84    1194.48
   spare_73_1      sg13g2_mux2_1     83.04    1194.48
   spare_73_2      sg13g2_a22oi_1    96.48    1186.92
   spare_73_3      sg13g2_a21oi_1    62.88    1202.04
   spare_73_4      sg13g2_o21ai_1    84.48    1202.04
   spare_73_5      sg13g2_nand2_1    93.60    1213.38
   spare_73_6      sg13g2_nand2_1    55.68    1213.38
   spare_73_7      sg13g2_nor2_1     98.88    1179.36
   spare_73_8      sg13g2_nor2_1     71.04    1175.58
   spare_73_9      sg13g2_inv_2      82.56    1217.16
   spare_73_10     sg13g2_inv_2      68.16    1190.70
   spare_73_11     sg13g2_buf_4      86.88    1202.04
   spare_73_tie_0  sg13g2_tielo      84.96    1224.72
   spare_73_tie_1  sg13g2_tielo      67.68    1171.80
   spare_73_tie_2  sg13g2_tielo      69.60    1171.80
   spare_73_tie_3  sg13g2_tielo      58.56    1217.16
   spare_74_0      sg13g2_sdfrbpq_1  516.48   464.94
   spare_74_1      sg13g2_mux2_1     513.60   457.38
   spare_74_2      sg13g2_a22oi_1    516.48   449.82
   spare_74_3      sg13g2_a21oi_1    512.16   449.82
   spare_74_4      sg13g2_o21ai_1    507.84   464.94
   spare_74_5      sg13g2_nand2_1    518.40   472.50
   spare_74_6      sg13g2_nand2_1    514.56   449.82
   spare_74_7      sg13g2_nor2_1     505.92   464.94
   spare_74_8      sg13g2_nor2_1     512.64   442.26
   spare_74_9      sg13g2_inv_2      519.36   449.82
   spare_74_10     sg13g2_inv_2      510.24   446.04
   spare_74_11     sg13g2_buf_4      510.24   461.16
   spare_74_tie_0  sg13g2_tielo      504.00   464.94
   spare_74_tie_1  sg13g2_tielo      514.56   442.26
   spare_74_tie_2  sg13g2_tielo      523.20   449.82
   spare_74_tie_3  sg13g2_tielo      502.08   464.94
   spare_75_0      sg13g2_sdfrbpq_1  2350.08  472.50
   spare_75_1      sg13g2_mux2_1     2350.08  476.28
   spare_75_2      sg13g2_a22oi_1    2347.20  476.28
   spare_75_3      sg13g2_a21oi_1    2363.52  480.06
   spare_75_4      sg13g2_o21ai_1    2347.68  464.94
   spare_75_5      sg13g2_nand2_1    2350.08  461.16
   spare_75_6      sg13g2_nand2_1    2353.92  464.94
   spare_75_7      sg13g2_nor2_1     2345.76  461.16
   spare_75_8      sg13g2_nor2_1     2370.72  480.06
   spare_75_9      sg13g2_inv_2      2348.16  461.16
   spare_75_10     sg13g2_inv_2      2342.88  464.94
   spare_75_11     sg13g2_buf_4      2350.08  464.94
   spare_75_tie_0  sg13g2_tielo      2352.00  461.16
   spare_75_tie_1  sg13g2_tielo      2355.84  464.94
   spare_75_tie_2  sg13g2_tielo      2344.80  464.94
   spare_75_tie_3  sg13g2_tielo      2372.64  480.06
   spare_76_0      sg13g2_sdfrbpq_1  165.12   1723.68
   spare_76_1      sg13g2_mux2_1     171.84   1719.90
   spare_76_2      sg13g2_a22oi_1    162.24   1723.68
   spare_76_3      sg13g2_a21oi_1    174.72   1742.58
   spare_76_4      sg13g2_o21ai_1    159.84   1723.68
   spare_76_5      sg13g2_nand2_1    154.08   1723.68
   spare_76_6      sg13g2_nand2_1    156.00   1723.68
   spare_76_7      sg13g2_nor2_1     157.92   1723.68
   spare_76_8      sg13g2_nor2_1     152.16   1723.68
   spare_76_9      sg13g2_inv_2      175.20   1753.92
   spare_76_10     sg13g2_inv_2      189.60   1753.92
   spare_76_11     sg13g2_buf_4      173.76   1727.46
   spare_76_tie_0  sg13g2_tielo      169.44   1753.92
   spare_76_tie_1  sg13g2_tielo      150.24   1731.24
   spare_76_tie_2  sg13g2_tielo      179.04   1753.92
   spare_76_tie_3  sg13g2_tielo      168.00   1757.70
   ==============  ================  =======  =======
