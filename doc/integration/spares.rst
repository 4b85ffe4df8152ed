.. written by make views from final.odb of build AF2, and copied here by make views-update

1264 spare cells in 79 groups, 15,624 um2, at the lower left corner of each cell.

.. table:: Spare cells of build AF2 by kind

   ================  =====
   cell              count
   ================  =====
   sg13g2_a21oi_1    79
   sg13g2_a22oi_1    79
   sg13g2_buf_4      79
   sg13g2_inv_2      158
   sg13g2_mux2_1     79
   sg13g2_nand2_1    158
   sg13g2_nor2_1     158
   sg13g2_o21ai_1    79
   sg13g2_sdfrbpq_1  79
   sg13g2_tielo      316
   ================  =====

.. table:: Spare cells of build AF2

   ==============  ================  =======  =======
   instance        cell              x (um)   y (um)
   ==============  ================  =======  =======
   spare_0_0       sg13g2_sdfrbpq_1  1474.56  1281.42
   spare_0_1       sg13g2_mux2_1     1469.76  1277.64
   spare_0_2       sg13g2_a22oi_1    1474.08  1285.20
   spare_0_3       sg13g2_a21oi_1    1464.48  1277.64
   spare_0_4       sg13g2_o21ai_1    1477.44  1270.08
   spare_0_5       sg13g2_nand2_1    1462.56  1277.64
   spare_0_6       sg13g2_nand2_1    1460.64  1277.64
   spare_0_7       sg13g2_nor2_1     1479.84  1270.08
   spare_0_8       sg13g2_nor2_1     1479.84  1285.20
   spare_0_9       sg13g2_inv_2      1470.24  1266.30
   spare_0_10      sg13g2_inv_2      1472.16  1273.86
   spare_0_11      sg13g2_buf_4      1473.60  1270.08
   spare_0_tie_0   sg13g2_tielo      1458.72  1277.64
   spare_0_tie_1   sg13g2_tielo      1481.76  1270.08
   spare_0_tie_2   sg13g2_tielo      1468.32  1266.30
   spare_0_tie_3   sg13g2_tielo      1456.80  1277.64
   spare_1_0       sg13g2_sdfrbpq_1  1668.48  1277.64
   spare_1_1       sg13g2_mux2_1     1668.48  1273.86
   spare_1_2       sg13g2_a22oi_1    1665.60  1273.86
   spare_1_3       sg13g2_a21oi_1    1662.24  1277.64
   spare_1_4       sg13g2_o21ai_1    1659.84  1277.64
   spare_1_5       sg13g2_nand2_1    1661.76  1281.42
   spare_1_6       sg13g2_nand2_1    1676.64  1273.86
   spare_1_7       sg13g2_nor2_1     1659.84  1281.42
   spare_1_8       sg13g2_nor2_1     1678.56  1273.86
   spare_1_9       sg13g2_inv_2      1668.48  1262.52
   spare_1_10      sg13g2_inv_2      1663.68  1281.42
   spare_1_11      sg13g2_buf_4      1664.64  1277.64
   spare_1_tie_0   sg13g2_tielo      1668.48  1292.76
   spare_1_tie_1   sg13g2_tielo      1680.48  1273.86
   spare_1_tie_2   sg13g2_tielo      1677.60  1285.20
   spare_1_tie_3   sg13g2_tielo      1655.52  1281.42
   spare_2_0       sg13g2_sdfrbpq_1  1668.96  691.74
   spare_2_1       sg13g2_mux2_1     1664.16  691.74
   spare_2_2       sg13g2_a22oi_1    1664.16  695.52
   spare_2_3       sg13g2_a21oi_1    1661.76  695.52
   spare_2_4       sg13g2_o21ai_1    1657.92  691.74
   spare_2_5       sg13g2_nand2_1    1662.72  680.40
   spare_2_6       sg13g2_nand2_1    1663.68  684.18
   spare_2_7       sg13g2_nor2_1     1656.00  691.74
   spare_2_8       sg13g2_nor2_1     1663.20  699.30
   spare_2_9       sg13g2_inv_2      1661.76  684.18
   spare_2_10      sg13g2_inv_2      1665.60  684.18
   spare_2_11      sg13g2_buf_4      1660.32  691.74
   spare_2_tie_0   sg13g2_tielo      1654.08  691.74
   spare_2_tie_1   sg13g2_tielo      1668.96  706.86
   spare_2_tie_2   sg13g2_tielo      1652.16  691.74
   spare_2_tie_3   sg13g2_tielo      1667.04  706.86
   spare_3_0       sg13g2_sdfrbpq_1  1667.52  888.30
   spare_3_1       sg13g2_mux2_1     1662.72  888.30
   spare_3_2       sg13g2_a22oi_1    1650.24  880.74
   spare_3_3       sg13g2_a21oi_1    1656.48  888.30
   spare_3_4       sg13g2_o21ai_1    1647.84  880.74
   spare_3_5       sg13g2_nand2_1    1680.00  869.40
   spare_3_6       sg13g2_nand2_1    1672.80  899.64
   spare_3_7       sg13g2_nor2_1     1644.00  880.74
   spare_3_8       sg13g2_nor2_1     1678.08  869.40
   spare_3_9       sg13g2_inv_2      1673.28  861.84
   spare_3_10      sg13g2_inv_2      1662.24  903.42
   spare_3_11      sg13g2_buf_4      1658.88  888.30
   spare_3_tie_0   sg13g2_tielo      1674.72  899.64
   spare_3_tie_1   sg13g2_tielo      1654.56  892.08
   spare_3_tie_2   sg13g2_tielo      1645.92  880.74
   spare_3_tie_3   sg13g2_tielo      1665.60  858.06
   spare_4_0       sg13g2_sdfrbpq_1  1275.36  298.62
   spare_4_1       sg13g2_mux2_1     1275.36  302.40
   spare_4_2       sg13g2_a22oi_1    1280.16  302.40
   spare_4_3       sg13g2_a21oi_1    1283.04  302.40
   spare_4_4       sg13g2_o21ai_1    1265.28  298.62
   spare_4_5       sg13g2_nand2_1    1276.32  313.74
   spare_4_6       sg13g2_nand2_1    1270.08  294.84
   spare_4_7       sg13g2_nor2_1     1263.36  298.62
   spare_4_8       sg13g2_nor2_1     1285.44  306.18
   spare_4_9       sg13g2_inv_2      1275.36  317.52
   spare_4_10      sg13g2_inv_2      1283.52  306.18
   spare_4_11      sg13g2_buf_4      1271.52  302.40
   spare_4_tie_0   sg13g2_tielo      1261.44  298.62
   spare_4_tie_1   sg13g2_tielo      1287.36  306.18
   spare_4_tie_2   sg13g2_tielo      1273.44  317.52
   spare_4_tie_3   sg13g2_tielo      1277.28  317.52
   spare_5_0       sg13g2_sdfrbpq_1  1859.04  888.30
   spare_5_1       sg13g2_mux2_1     1859.04  884.52
   spare_5_2       sg13g2_a22oi_1    1851.84  888.30
   spare_5_3       sg13g2_a21oi_1    1859.04  880.74
   spare_5_4       sg13g2_o21ai_1    1862.88  892.08
   spare_5_5       sg13g2_nand2_1    1861.44  880.74
   spare_5_6       sg13g2_nand2_1    1850.40  903.42
   spare_5_7       sg13g2_nor2_1     1855.20  880.74
   spare_5_8       sg13g2_nor2_1     1863.36  903.42
   spare_5_9       sg13g2_inv_2      1860.96  876.96
   spare_5_10      sg13g2_inv_2      1857.12  880.74
   spare_5_11      sg13g2_buf_4      1859.04  892.08
   spare_5_tie_0   sg13g2_tielo      1853.28  880.74
   spare_5_tie_1   sg13g2_tielo      1865.76  880.74
   spare_5_tie_2   sg13g2_tielo      1861.44  903.42
   spare_5_tie_3   sg13g2_tielo      1859.52  903.42
   spare_6_0       sg13g2_sdfrbpq_1  1084.32  892.08
   spare_6_1       sg13g2_mux2_1     1084.32  888.30
   spare_6_2       sg13g2_a22oi_1    1081.44  888.30
   spare_6_3       sg13g2_a21oi_1    1079.04  888.30
   spare_6_4       sg13g2_o21ai_1    1081.92  884.52
   spare_6_5       sg13g2_nand2_1    1084.32  895.86
   spare_6_6       sg13g2_nand2_1    1088.16  884.52
   spare_6_7       sg13g2_nor2_1     1082.40  880.74
   spare_6_8       sg13g2_nor2_1     1086.24  880.74
   spare_6_9       sg13g2_inv_2      1086.24  895.86
   spare_6_10      sg13g2_inv_2      1084.32  880.74
   spare_6_11      sg13g2_buf_4      1084.32  884.52
   spare_6_tie_0   sg13g2_tielo      1090.08  884.52
   spare_6_tie_1   sg13g2_tielo      1084.32  876.96
   spare_6_tie_2   sg13g2_tielo      1088.16  880.74
   spare_6_tie_3   sg13g2_tielo      1088.16  895.86
   spare_7_0       sg13g2_sdfrbpq_1  1472.64  695.52
   spare_7_1       sg13g2_mux2_1     1472.64  691.74
   spare_7_2       sg13g2_a22oi_1    1469.76  691.74
   spare_7_3       sg13g2_a21oi_1    1466.40  695.52
   spare_7_4       sg13g2_o21ai_1    1464.00  695.52
   spare_7_5       sg13g2_nand2_1    1462.08  695.52
   spare_7_6       sg13g2_nand2_1    1469.28  703.08
   spare_7_7       sg13g2_nor2_1     1460.16  695.52
   spare_7_8       sg13g2_nor2_1     1460.64  691.74
   spare_7_9       sg13g2_inv_2      1467.36  703.08
   spare_7_10      sg13g2_inv_2      1467.36  699.30
   spare_7_11      sg13g2_buf_4      1468.80  695.52
   spare_7_tie_0   sg13g2_tielo      1483.20  699.30
   spare_7_tie_1   sg13g2_tielo      1458.24  695.52
   spare_7_tie_2   sg13g2_tielo      1465.44  703.08
   spare_7_tie_3   sg13g2_tielo      1483.68  691.74
   spare_8_0       sg13g2_sdfrbpq_1  1277.76  1277.64
   spare_8_1       sg13g2_mux2_1     1275.84  1285.20
   spare_8_2       sg13g2_a22oi_1    1270.56  1273.86
   spare_8_3       sg13g2_a21oi_1    1277.76  1288.98
   spare_8_4       sg13g2_o21ai_1    1273.44  1285.20
   spare_8_5       sg13g2_nand2_1    1281.60  1288.98
   spare_8_6       sg13g2_nand2_1    1264.80  1270.08
   spare_8_7       sg13g2_nor2_1     1273.44  1266.30
   spare_8_8       sg13g2_nor2_1     1271.52  1285.20
   spare_8_9       sg13g2_inv_2      1275.84  1266.30
   spare_8_10      sg13g2_inv_2      1277.76  1266.30
   spare_8_11      sg13g2_buf_4      1273.92  1277.64
   spare_8_tie_0   sg13g2_tielo      1283.52  1288.98
   spare_8_tie_1   sg13g2_tielo      1268.64  1270.08
   spare_8_tie_2   sg13g2_tielo      1269.60  1285.20
   spare_8_tie_3   sg13g2_tielo      1263.84  1277.64
   spare_9_0       sg13g2_sdfrbpq_1  1082.88  306.18
   spare_9_1       sg13g2_mux2_1     1085.76  294.84
   spare_9_2       sg13g2_a22oi_1    1082.88  298.62
   spare_9_3       sg13g2_a21oi_1    1090.56  294.84
   spare_9_4       sg13g2_o21ai_1    1075.68  294.84
   spare_9_5       sg13g2_nand2_1    1081.44  317.52
   spare_9_6       sg13g2_nand2_1    1098.24  294.84
   spare_9_7       sg13g2_nor2_1     1071.84  294.84
   spare_9_8       sg13g2_nor2_1     1096.32  294.84
   spare_9_9       sg13g2_inv_2      1076.16  287.28
   spare_9_10      sg13g2_inv_2      1080.96  306.18
   spare_9_11      sg13g2_buf_4      1081.92  294.84
   spare_9_tie_0   sg13g2_tielo      1094.40  294.84
   spare_9_tie_1   sg13g2_tielo      1091.04  325.08
   spare_9_tie_2   sg13g2_tielo      1083.84  287.28
   spare_9_tie_3   sg13g2_tielo      1103.04  302.40
   spare_10_0      sg13g2_sdfrbpq_1  1665.60  1081.08
   spare_10_1      sg13g2_mux2_1     1661.28  1084.86
   spare_10_2      sg13g2_a22oi_1    1662.72  1081.08
   spare_10_3      sg13g2_a21oi_1    1658.88  1084.86
   spare_10_4      sg13g2_o21ai_1    1666.56  1096.20
   spare_10_5      sg13g2_nand2_1    1663.68  1077.30
   spare_10_6      sg13g2_nand2_1    1655.04  1084.86
   spare_10_7      sg13g2_nor2_1     1662.72  1099.98
   spare_10_8      sg13g2_nor2_1     1661.76  1077.30
   spare_10_9      sg13g2_inv_2      1669.44  1077.30
   spare_10_10     sg13g2_inv_2      1656.96  1084.86
   spare_10_11     sg13g2_buf_4      1665.60  1077.30
   spare_10_tie_0  sg13g2_tielo      1663.68  1096.20
   spare_10_tie_1  sg13g2_tielo      1659.84  1077.30
   spare_10_tie_2  sg13g2_tielo      1675.20  1077.30
   spare_10_tie_3  sg13g2_tielo      1663.20  1073.52
   spare_11_0      sg13g2_sdfrbpq_1  1278.72  1470.42
   spare_11_1      sg13g2_mux2_1     1278.72  1466.64
   spare_11_2      sg13g2_a22oi_1    1272.00  1466.64
   spare_11_3      sg13g2_a21oi_1    1277.76  1459.08
   spare_11_4      sg13g2_o21ai_1    1278.72  1481.76
   spare_11_5      sg13g2_nand2_1    1281.12  1481.76
   spare_11_6      sg13g2_nand2_1    1290.72  1477.98
   spare_11_7      sg13g2_nor2_1     1272.00  1477.98
   spare_11_8      sg13g2_nor2_1     1278.72  1493.10
   spare_11_9      sg13g2_inv_2      1274.88  1481.76
   spare_11_10     sg13g2_inv_2      1276.80  1481.76
   spare_11_11     sg13g2_buf_4      1274.88  1466.64
   spare_11_tie_0  sg13g2_tielo      1271.04  1462.86
   spare_11_tie_1  sg13g2_tielo      1283.04  1481.76
   spare_11_tie_2  sg13g2_tielo      1270.08  1477.98
   spare_11_tie_3  sg13g2_tielo      1277.76  1485.54
   spare_12_0      sg13g2_sdfrbpq_1  1276.32  1084.86
   spare_12_1      sg13g2_mux2_1     1276.32  1081.08
   spare_12_2      sg13g2_a22oi_1    1273.44  1084.86
   spare_12_3      sg13g2_a21oi_1    1271.04  1084.86
   spare_12_4      sg13g2_o21ai_1    1273.92  1088.64
   spare_12_5      sg13g2_nand2_1    1280.16  1088.64
   spare_12_6      sg13g2_nand2_1    1272.00  1088.64
   spare_12_7      sg13g2_nor2_1     1277.28  1092.42
   spare_12_8      sg13g2_nor2_1     1267.20  1084.86
   spare_12_9      sg13g2_inv_2      1270.08  1088.64
   spare_12_10     sg13g2_inv_2      1269.12  1084.86
   spare_12_11     sg13g2_buf_4      1276.32  1088.64
   spare_12_tie_0  sg13g2_tielo      1273.44  1077.30
   spare_12_tie_1  sg13g2_tielo      1269.60  1081.08
   spare_12_tie_2  sg13g2_tielo      1265.28  1084.86
   spare_12_tie_3  sg13g2_tielo      1272.48  1092.42
   spare_13_0      sg13g2_sdfrbpq_1  1666.56  1474.20
   spare_13_1      sg13g2_mux2_1     1666.56  1470.42
   spare_13_2      sg13g2_a22oi_1    1663.68  1474.20
   spare_13_3      sg13g2_a21oi_1    1661.76  1470.42
   spare_13_4      sg13g2_o21ai_1    1665.12  1466.64
   spare_13_5      sg13g2_nand2_1    1663.20  1466.64
   spare_13_6      sg13g2_nand2_1    1662.24  1481.76
   spare_13_7      sg13g2_nor2_1     1672.32  1466.64
   spare_13_8      sg13g2_nor2_1     1660.32  1481.76
   spare_13_9      sg13g2_inv_2      1676.64  1477.98
   spare_13_10     sg13g2_inv_2      1664.16  1481.76
   spare_13_11     sg13g2_buf_4      1666.56  1477.98
   spare_13_tie_0  sg13g2_tielo      1677.60  1470.42
   spare_13_tie_1  sg13g2_tielo      1674.24  1466.64
   spare_13_tie_2  sg13g2_tielo      1658.40  1466.64
   spare_13_tie_3  sg13g2_tielo      1680.48  1477.98
   spare_14_0      sg13g2_sdfrbpq_1  1079.04  495.18
   spare_14_1      sg13g2_mux2_1     1089.60  491.40
   spare_14_2      sg13g2_a22oi_1    1088.64  502.74
   spare_14_3      sg13g2_a21oi_1    1086.24  487.62
   spare_14_4      sg13g2_o21ai_1    1091.52  502.74
   spare_14_5      sg13g2_nand2_1    1070.88  491.40
   spare_14_6      sg13g2_nand2_1    1095.84  502.74
   spare_14_7      sg13g2_nor2_1     1084.80  476.28
   spare_14_8      sg13g2_nor2_1     1068.96  491.40
   spare_14_9      sg13g2_inv_2      1079.52  480.06
   spare_14_10     sg13g2_inv_2      1093.92  502.74
   spare_14_11     sg13g2_buf_4      1084.80  483.84
   spare_14_tie_0  sg13g2_tielo      1097.76  502.74
   spare_14_tie_1  sg13g2_tielo      1086.72  476.28
   spare_14_tie_2  sg13g2_tielo      1079.04  510.30
   spare_14_tie_3  sg13g2_tielo      1067.04  491.40
   spare_15_0      sg13g2_sdfrbpq_1  1473.60  1081.08
   spare_15_1      sg13g2_mux2_1     1468.80  1081.08
   spare_15_2      sg13g2_a22oi_1    1471.68  1077.30
   spare_15_3      sg13g2_a21oi_1    1464.48  1084.86
   spare_15_4      sg13g2_o21ai_1    1466.40  1081.08
   spare_15_5      sg13g2_nand2_1    1462.56  1084.86
   spare_15_6      sg13g2_nand2_1    1474.56  1096.20
   spare_15_7      sg13g2_nor2_1     1469.76  1077.30
   spare_15_8      sg13g2_nor2_1     1464.48  1081.08
   spare_15_9      sg13g2_inv_2      1482.72  1088.64
   spare_15_10     sg13g2_inv_2      1480.80  1088.64
   spare_15_11     sg13g2_buf_4      1483.68  1084.86
   spare_15_tie_0  sg13g2_tielo      1460.64  1084.86
   spare_15_tie_1  sg13g2_tielo      1468.80  1096.20
   spare_15_tie_2  sg13g2_tielo      1475.52  1099.98
   spare_15_tie_3  sg13g2_tielo      1467.84  1077.30
   spare_16_0      sg13g2_sdfrbpq_1  1473.12  888.30
   spare_16_1      sg13g2_mux2_1     1468.32  888.30
   spare_16_2      sg13g2_a22oi_1    1468.80  884.52
   spare_16_3      sg13g2_a21oi_1    1466.40  884.52
   spare_16_4      sg13g2_o21ai_1    1462.08  888.30
   spare_16_5      sg13g2_nand2_1    1464.48  892.08
   spare_16_6      sg13g2_nand2_1    1483.20  892.08
   spare_16_7      sg13g2_nor2_1     1462.56  892.08
   spare_16_8      sg13g2_nor2_1     1469.76  899.64
   spare_16_9      sg13g2_inv_2      1473.12  873.18
   spare_16_10     sg13g2_inv_2      1464.48  884.52
   spare_16_11     sg13g2_buf_4      1464.48  888.30
   spare_16_tie_0  sg13g2_tielo      1473.12  903.42
   spare_16_tie_1  sg13g2_tielo      1465.44  880.74
   spare_16_tie_2  sg13g2_tielo      1464.96  895.86
   spare_16_tie_3  sg13g2_tielo      1485.12  892.08
   spare_17_0      sg13g2_sdfrbpq_1  1278.24  691.74
   spare_17_1      sg13g2_mux2_1     1278.24  695.52
   spare_17_2      sg13g2_a22oi_1    1271.04  695.52
   spare_17_3      sg13g2_a21oi_1    1280.16  684.18
   spare_17_4      sg13g2_o21ai_1    1282.08  699.30
   spare_17_5      sg13g2_nand2_1    1286.40  699.30
   spare_17_6      sg13g2_nand2_1    1284.48  687.96
   spare_17_7      sg13g2_nor2_1     1265.28  691.74
   spare_17_8      sg13g2_nor2_1     1266.72  695.52
   spare_17_9      sg13g2_inv_2      1267.20  684.18
   spare_17_10     sg13g2_inv_2      1284.96  680.40
   spare_17_11     sg13g2_buf_4      1274.40  691.74
   spare_17_tie_0  sg13g2_tielo      1282.56  684.18
   spare_17_tie_1  sg13g2_tielo      1284.48  699.30
   spare_17_tie_2  sg13g2_tielo      1263.36  691.74
   spare_17_tie_3  sg13g2_tielo      1269.12  691.74
   spare_18_0      sg13g2_sdfrbpq_1  1471.20  1470.42
   spare_18_1      sg13g2_mux2_1     1466.40  1470.42
   spare_18_2      sg13g2_a22oi_1    1463.52  1470.42
   spare_18_3      sg13g2_a21oi_1    1461.12  1470.42
   spare_18_4      sg13g2_o21ai_1    1474.08  1462.86
   spare_18_5      sg13g2_nand2_1    1474.08  1477.98
   spare_18_6      sg13g2_nand2_1    1459.20  1470.42
   spare_18_7      sg13g2_nor2_1     1471.20  1459.08
   spare_18_8      sg13g2_nor2_1     1477.92  1477.98
   spare_18_9      sg13g2_inv_2      1457.28  1470.42
   spare_18_10     sg13g2_inv_2      1476.00  1477.98
   spare_18_11     sg13g2_buf_4      1466.40  1474.20
   spare_18_tie_0  sg13g2_tielo      1475.04  1459.08
   spare_18_tie_1  sg13g2_tielo      1479.84  1477.98
   spare_18_tie_2  sg13g2_tielo      1462.08  1474.20
   spare_18_tie_3  sg13g2_tielo      1455.36  1470.42
   spare_19_0      sg13g2_sdfrbpq_1  1666.56  498.96
   spare_19_1      sg13g2_mux2_1     1666.56  495.18
   spare_19_2      sg13g2_a22oi_1    1663.68  495.18
   spare_19_3      sg13g2_a21oi_1    1660.32  498.96
   spare_19_4      sg13g2_o21ai_1    1671.36  491.40
   spare_19_5      sg13g2_nand2_1    1659.84  495.18
   spare_19_6      sg13g2_nand2_1    1656.00  498.96
   spare_19_7      sg13g2_nor2_1     1670.40  483.84
   spare_19_8      sg13g2_nor2_1     1675.20  495.18
   spare_19_9      sg13g2_inv_2      1657.92  495.18
   spare_19_10     sg13g2_inv_2      1661.76  495.18
   spare_19_11     sg13g2_buf_4      1662.72  498.96
   spare_19_tie_0  sg13g2_tielo      1654.08  498.96
   spare_19_tie_1  sg13g2_tielo      1665.12  510.30
   spare_19_tie_2  sg13g2_tielo      1678.56  491.40
   spare_19_tie_3  sg13g2_tielo      1657.44  502.74
   spare_20_0      sg13g2_sdfrbpq_1  2055.36  892.08
   spare_20_1      sg13g2_mux2_1     2055.36  888.30
   spare_20_2      sg13g2_a22oi_1    2052.48  895.86
   spare_20_3      sg13g2_a21oi_1    2049.12  892.08
   spare_20_4      sg13g2_o21ai_1    2055.36  884.52
   spare_20_5      sg13g2_nand2_1    2047.20  892.08
   spare_20_6      sg13g2_nand2_1    2057.76  884.52
   spare_20_7      sg13g2_nor2_1     2051.52  903.42
   spare_20_8      sg13g2_nor2_1     2055.36  880.74
   spare_20_9      sg13g2_inv_2      2055.36  903.42
   spare_20_10     sg13g2_inv_2      2042.40  895.86
   spare_20_11     sg13g2_buf_4      2051.52  892.08
   spare_20_tie_0  sg13g2_tielo      2056.80  876.96
   spare_20_tie_1  sg13g2_tielo      2050.08  895.86
   spare_20_tie_2  sg13g2_tielo      2053.44  880.74
   spare_20_tie_3  sg13g2_tielo      2053.44  903.42
   spare_21_0      sg13g2_sdfrbpq_1  1282.56  495.18
   spare_21_1      sg13g2_mux2_1     1282.56  491.40
   spare_21_2      sg13g2_a22oi_1    1279.68  495.18
   spare_21_3      sg13g2_a21oi_1    1282.56  487.62
   spare_21_4      sg13g2_o21ai_1    1274.88  495.18
   spare_21_5      sg13g2_nand2_1    1278.72  502.74
   spare_21_6      sg13g2_nand2_1    1275.84  487.62
   spare_21_7      sg13g2_nor2_1     1270.56  495.18
   spare_21_8      sg13g2_nor2_1     1281.60  506.52
   spare_21_9      sg13g2_inv_2      1273.92  491.40
   spare_21_10     sg13g2_inv_2      1275.84  491.40
   spare_21_11     sg13g2_buf_4      1282.56  498.96
   spare_21_tie_0  sg13g2_tielo      1273.92  487.62
   spare_21_tie_1  sg13g2_tielo      1272.48  498.96
   spare_21_tie_2  sg13g2_tielo      1279.68  506.52
   spare_21_tie_3  sg13g2_tielo      1274.40  480.06
   spare_22_0      sg13g2_sdfrbpq_1  2252.64  888.30
   spare_22_1      sg13g2_mux2_1     2250.24  895.86
   spare_22_2      sg13g2_a22oi_1    2249.76  888.30
   spare_22_3      sg13g2_a21oi_1    2247.36  888.30
   spare_22_4      sg13g2_o21ai_1    2243.04  895.86
   spare_22_5      sg13g2_nand2_1    2245.44  888.30
   spare_22_6      sg13g2_nand2_1    2252.16  880.74
   spare_22_7      sg13g2_nor2_1     2254.08  880.74
   spare_22_8      sg13g2_nor2_1     2248.80  899.64
   spare_22_9      sg13g2_inv_2      2242.08  899.64
   spare_22_10     sg13g2_inv_2      2250.72  899.64
   spare_22_11     sg13g2_buf_4      2252.64  899.64
   spare_22_tie_0  sg13g2_tielo      2256.00  880.74
   spare_22_tie_1  sg13g2_tielo      2246.88  899.64
   spare_22_tie_2  sg13g2_tielo      2245.44  895.86
   spare_22_tie_3  sg13g2_tielo      2257.92  880.74
   spare_23_0      sg13g2_sdfrbpq_1  1477.92  498.96
   spare_23_1      sg13g2_mux2_1     1477.92  495.18
   spare_23_2      sg13g2_a22oi_1    1478.40  502.74
   spare_23_3      sg13g2_a21oi_1    1475.52  495.18
   spare_23_4      sg13g2_o21ai_1    1471.68  498.96
   spare_23_5      sg13g2_nand2_1    1477.92  491.40
   spare_23_6      sg13g2_nand2_1    1477.92  506.52
   spare_23_7      sg13g2_nor2_1     1473.60  495.18
   spare_23_8      sg13g2_nor2_1     1482.72  495.18
   spare_23_9      sg13g2_inv_2      1485.12  502.74
   spare_23_10     sg13g2_inv_2      1483.20  502.74
   spare_23_11     sg13g2_buf_4      1474.08  498.96
   spare_23_tie_0  sg13g2_tielo      1476.00  491.40
   spare_23_tie_1  sg13g2_tielo      1476.00  506.52
   spare_23_tie_2  sg13g2_tielo      1479.84  491.40
   spare_23_tie_3  sg13g2_tielo      1479.84  506.52
   spare_24_0      sg13g2_sdfrbpq_1  1669.44  1670.76
   spare_24_1      sg13g2_mux2_1     1669.44  1666.98
   spare_24_2      sg13g2_a22oi_1    1666.56  1670.76
   spare_24_3      sg13g2_a21oi_1    1667.04  1666.98
   spare_24_4      sg13g2_o21ai_1    1667.04  1674.54
   spare_24_5      sg13g2_nand2_1    1673.28  1674.54
   spare_24_6      sg13g2_nand2_1    1667.52  1678.32
   spare_24_7      sg13g2_nor2_1     1671.36  1678.32
   spare_24_8      sg13g2_nor2_1     1675.20  1674.54
   spare_24_9      sg13g2_inv_2      1669.44  1682.10
   spare_24_10     sg13g2_inv_2      1669.44  1678.32
   spare_24_11     sg13g2_buf_4      1669.44  1674.54
   spare_24_tie_0  sg13g2_tielo      1673.28  1678.32
   spare_24_tie_1  sg13g2_tielo      1661.76  1666.98
   spare_24_tie_2  sg13g2_tielo      1668.96  1659.42
   spare_24_tie_3  sg13g2_tielo      1675.20  1678.32
   spare_25_0      sg13g2_sdfrbpq_1  1084.32  1081.08
   spare_25_1      sg13g2_mux2_1     1084.32  1077.30
   spare_25_2      sg13g2_a22oi_1    1081.44  1077.30
   spare_25_3      sg13g2_a21oi_1    1078.08  1081.08
   spare_25_4      sg13g2_o21ai_1    1084.32  1073.52
   spare_25_5      sg13g2_nand2_1    1080.00  1084.86
   spare_25_6      sg13g2_nand2_1    1086.24  1088.64
   spare_25_7      sg13g2_nor2_1     1078.08  1084.86
   spare_25_8      sg13g2_nor2_1     1084.32  1092.42
   spare_25_9      sg13g2_inv_2      1084.80  1069.74
   spare_25_10     sg13g2_inv_2      1084.32  1088.64
   spare_25_11     sg13g2_buf_4      1084.32  1084.86
   spare_25_tie_0  sg13g2_tielo      1076.16  1084.86
   spare_25_tie_1  sg13g2_tielo      1072.32  1081.08
   spare_25_tie_2  sg13g2_tielo      1082.40  1092.42
   spare_25_tie_3  sg13g2_tielo      1086.24  1092.42
   spare_26_0      sg13g2_sdfrbpq_1  2444.64  888.30
   spare_26_1      sg13g2_mux2_1     2439.84  888.30
   spare_26_2      sg13g2_a22oi_1    2432.64  888.30
   spare_26_3      sg13g2_a21oi_1    2444.64  873.18
   spare_26_4      sg13g2_o21ai_1    2440.80  880.74
   spare_26_5      sg13g2_nand2_1    2443.68  895.86
   spare_26_6      sg13g2_nand2_1    2454.72  876.96
   spare_26_7      sg13g2_nor2_1     2440.32  869.40
   spare_26_8      sg13g2_nor2_1     2440.32  892.08
   spare_26_9      sg13g2_inv_2      2453.28  873.18
   spare_26_10     sg13g2_inv_2      2440.32  903.42
   spare_26_11     sg13g2_buf_4      2442.24  892.08
   spare_26_tie_0  sg13g2_tielo      2435.52  873.18
   spare_26_tie_1  sg13g2_tielo      2455.20  873.18
   spare_26_tie_2  sg13g2_tielo      2444.64  903.42
   spare_26_tie_3  sg13g2_tielo      2436.48  876.96
   spare_27_0      sg13g2_sdfrbpq_1  1472.64  1670.76
   spare_27_1      sg13g2_mux2_1     1472.64  1666.98
   spare_27_2      sg13g2_a22oi_1    1469.76  1670.76
   spare_27_3      sg13g2_a21oi_1    1467.36  1670.76
   spare_27_4      sg13g2_o21ai_1    1470.24  1666.98
   spare_27_5      sg13g2_nand2_1    1474.56  1678.32
   spare_27_6      sg13g2_nand2_1    1466.40  1666.98
   spare_27_7      sg13g2_nor2_1     1479.36  1666.98
   spare_27_8      sg13g2_nor2_1     1472.64  1659.42
   spare_27_9      sg13g2_inv_2      1472.64  1682.10
   spare_27_10     sg13g2_inv_2      1477.44  1666.98
   spare_27_11     sg13g2_buf_4      1472.64  1674.54
   spare_27_tie_0  sg13g2_tielo      1464.48  1666.98
   spare_27_tie_1  sg13g2_tielo      1481.28  1666.98
   spare_27_tie_2  sg13g2_tielo      1474.56  1659.42
   spare_27_tie_3  sg13g2_tielo      1474.56  1682.10
   spare_28_0      sg13g2_sdfrbpq_1  1088.16  1270.08
   spare_28_1      sg13g2_mux2_1     1083.36  1270.08
   spare_28_2      sg13g2_a22oi_1    1087.68  1277.64
   spare_28_3      sg13g2_a21oi_1    1081.92  1266.30
   spare_28_4      sg13g2_o21ai_1    1085.28  1277.64
   spare_28_5      sg13g2_nand2_1    1083.36  1277.64
   spare_28_6      sg13g2_nand2_1    1090.08  1281.42
   spare_28_7      sg13g2_nor2_1     1081.92  1262.52
   spare_28_8      sg13g2_nor2_1     1078.08  1266.30
   spare_28_9      sg13g2_inv_2      1081.44  1277.64
   spare_28_10     sg13g2_inv_2      1088.16  1281.42
   spare_28_11     sg13g2_buf_4      1079.52  1270.08
   spare_28_tie_0  sg13g2_tielo      1083.36  1254.96
   spare_28_tie_1  sg13g2_tielo      1088.16  1285.20
   spare_28_tie_2  sg13g2_tielo      1092.00  1281.42
   spare_28_tie_3  sg13g2_tielo      1080.00  1262.52
   spare_29_0      sg13g2_sdfrbpq_1  1282.56  892.08
   spare_29_1      sg13g2_mux2_1     1282.56  884.52
   spare_29_2      sg13g2_a22oi_1    1279.68  884.52
   spare_29_3      sg13g2_a21oi_1    1282.56  880.74
   spare_29_4      sg13g2_o21ai_1    1287.36  884.52
   spare_29_5      sg13g2_nand2_1    1277.76  884.52
   spare_29_6      sg13g2_nand2_1    1291.68  888.30
   spare_29_7      sg13g2_nor2_1     1280.64  880.74
   spare_29_8      sg13g2_nor2_1     1284.96  880.74
   spare_29_9      sg13g2_inv_2      1272.48  895.86
   spare_29_10     sg13g2_inv_2      1274.40  895.86
   spare_29_11     sg13g2_buf_4      1276.32  895.86
   spare_29_tie_0  sg13g2_tielo      1275.84  880.74
   spare_29_tie_1  sg13g2_tielo      1289.76  884.52
   spare_29_tie_2  sg13g2_tielo      1293.60  888.30
   spare_29_tie_3  sg13g2_tielo      1278.72  880.74
   spare_30_0      sg13g2_sdfrbpq_1  2055.36  309.96
   spare_30_1      sg13g2_mux2_1     2055.36  306.18
   spare_30_2      sg13g2_a22oi_1    2052.48  309.96
   spare_30_3      sg13g2_a21oi_1    2055.36  302.40
   spare_30_4      sg13g2_o21ai_1    2055.36  317.52
   spare_30_5      sg13g2_nand2_1    2060.16  306.18
   spare_30_6      sg13g2_nand2_1    2053.44  302.40
   spare_30_7      sg13g2_nor2_1     2061.12  313.74
   spare_30_8      sg13g2_nor2_1     2057.76  302.40
   spare_30_9      sg13g2_inv_2      2062.08  306.18
   spare_30_10     sg13g2_inv_2      2059.20  313.74
   spare_30_11     sg13g2_buf_4      2055.36  313.74
   spare_30_tie_0  sg13g2_tielo      2055.36  298.62
   spare_30_tie_1  sg13g2_tielo      2055.36  321.30
   spare_30_tie_2  sg13g2_tielo      2051.52  302.40
   spare_30_tie_3  sg13g2_tielo      2063.04  313.74
   spare_31_0      sg13g2_sdfrbpq_1  1087.20  680.40
   spare_31_1      sg13g2_mux2_1     1090.56  684.18
   spare_31_2      sg13g2_a22oi_1    1080.48  687.96
   spare_31_3      sg13g2_a21oi_1    1084.80  672.84
   spare_31_4      sg13g2_o21ai_1    1083.84  691.74
   spare_31_5      sg13g2_nand2_1    1078.56  687.96
   spare_31_6      sg13g2_nand2_1    1081.92  691.74
   spare_31_7      sg13g2_nor2_1     1076.64  687.96
   spare_31_8      sg13g2_nor2_1     1083.84  665.28
   spare_31_9      sg13g2_inv_2      1087.20  695.52
   spare_31_10     sg13g2_inv_2      1082.88  672.84
   spare_31_11     sg13g2_buf_4      1087.20  672.84
   spare_31_tie_0  sg13g2_tielo      1080.00  691.74
   spare_31_tie_1  sg13g2_tielo      1074.72  687.96
   spare_31_tie_2  sg13g2_tielo      1074.24  676.62
   spare_31_tie_3  sg13g2_tielo      1104.00  680.40
   spare_32_0      sg13g2_sdfrbpq_1  2254.08  1655.64
   spare_32_1      sg13g2_mux2_1     2254.08  1651.86
   spare_32_2      sg13g2_a22oi_1    2251.20  1651.86
   spare_32_3      sg13g2_a21oi_1    2254.08  1663.20
   spare_32_4      sg13g2_o21ai_1    2251.68  1663.20
   spare_32_5      sg13g2_nand2_1    2245.92  1659.42
   spare_32_6      sg13g2_nand2_1    2243.04  1659.42
   spare_32_7      sg13g2_nor2_1     2253.60  1666.98
   spare_32_8      sg13g2_nor2_1     2247.36  1666.98
   spare_32_9      sg13g2_inv_2      2251.68  1666.98
   spare_32_10     sg13g2_inv_2      2256.48  1663.20
   spare_32_11     sg13g2_buf_4      2250.24  1655.64
   spare_32_tie_0  sg13g2_tielo      2241.12  1659.42
   spare_32_tie_1  sg13g2_tielo      2264.64  1659.42
   spare_32_tie_2  sg13g2_tielo      2257.92  1666.98
   spare_32_tie_3  sg13g2_tielo      2249.76  1666.98
   spare_33_0      sg13g2_sdfrbpq_1  696.96   1069.74
   spare_33_1      sg13g2_mux2_1     696.96   1073.52
   spare_33_2      sg13g2_a22oi_1    705.60   1073.52
   spare_33_3      sg13g2_a21oi_1    694.56   1073.52
   spare_33_4      sg13g2_o21ai_1    692.16   1077.30
   spare_33_5      sg13g2_nand2_1    696.96   1084.86
   spare_33_6      sg13g2_nand2_1    692.16   1081.08
   spare_33_7      sg13g2_nor2_1     690.24   1058.40
   spare_33_8      sg13g2_nor2_1     687.84   1077.30
   spare_33_9      sg13g2_inv_2      713.76   1069.74
   spare_33_10     sg13g2_inv_2      695.52   1065.96
   spare_33_11     sg13g2_buf_4      701.76   1073.52
   spare_33_tie_0  sg13g2_tielo      695.04   1084.86
   spare_33_tie_1  sg13g2_tielo      698.88   1084.86
   spare_33_tie_2  sg13g2_tielo      710.40   1073.52
   spare_33_tie_3  sg13g2_tielo      703.20   1058.40
   spare_34_0      sg13g2_sdfrbpq_1  691.20   899.64
   spare_34_1      sg13g2_mux2_1     691.20   903.42
   spare_34_2      sg13g2_a22oi_1    682.56   903.42
   spare_34_3      sg13g2_a21oi_1    684.00   899.64
   spare_34_4      sg13g2_o21ai_1    692.64   907.20
   spare_34_5      sg13g2_nand2_1    689.76   892.08
   spare_34_6      sg13g2_nand2_1    685.92   892.08
   spare_34_7      sg13g2_nor2_1     691.20   888.30
   spare_34_8      sg13g2_nor2_1     691.20   910.98
   spare_34_9      sg13g2_inv_2      672.96   899.64
   spare_34_10     sg13g2_inv_2      696.00   903.42
   spare_34_11     sg13g2_buf_4      692.64   895.86
   spare_34_tie_0  sg13g2_tielo      695.52   907.20
   spare_34_tie_1  sg13g2_tielo      688.32   888.30
   spare_34_tie_2  sg13g2_tielo      689.76   884.52
   spare_34_tie_3  sg13g2_tielo      693.12   888.30
   spare_35_0      sg13g2_sdfrbpq_1  2243.04  309.96
   spare_35_1      sg13g2_mux2_1     2243.04  313.74
   spare_35_2      sg13g2_a22oi_1    2240.16  313.74
   spare_35_3      sg13g2_a21oi_1    2243.04  302.40
   spare_35_4      sg13g2_o21ai_1    2247.84  313.74
   spare_35_5      sg13g2_nand2_1    2232.48  309.96
   spare_35_6      sg13g2_nand2_1    2243.04  298.62
   spare_35_7      sg13g2_nor2_1     2250.72  302.40
   spare_35_8      sg13g2_nor2_1     2234.40  313.74
   spare_35_9      sg13g2_inv_2      2230.56  309.96
   spare_35_10     sg13g2_inv_2      2236.32  313.74
   spare_35_11     sg13g2_buf_4      2239.20  309.96
   spare_35_tie_0  sg13g2_tielo      2241.12  298.62
   spare_35_tie_1  sg13g2_tielo      2249.76  298.62
   spare_35_tie_2  sg13g2_tielo      2254.56  306.18
   spare_35_tie_3  sg13g2_tielo      2252.64  302.40
   spare_36_0      sg13g2_sdfrbpq_1  2054.40  1655.64
   spare_36_1      sg13g2_mux2_1     2054.40  1651.86
   spare_36_2      sg13g2_a22oi_1    2051.52  1651.86
   spare_36_3      sg13g2_a21oi_1    2052.00  1655.64
   spare_36_4      sg13g2_o21ai_1    2052.00  1659.42
   spare_36_5      sg13g2_nand2_1    2050.08  1659.42
   spare_36_6      sg13g2_nand2_1    2049.60  1651.86
   spare_36_7      sg13g2_nor2_1     2059.20  1651.86
   spare_36_8      sg13g2_nor2_1     2052.48  1648.08
   spare_36_9      sg13g2_inv_2      2052.48  1663.20
   spare_36_10     sg13g2_inv_2      2054.40  1663.20
   spare_36_11     sg13g2_buf_4      2054.40  1648.08
   spare_36_tie_0  sg13g2_tielo      2048.16  1659.42
   spare_36_tie_1  sg13g2_tielo      2047.68  1651.86
   spare_36_tie_2  sg13g2_tielo      2061.12  1651.86
   spare_36_tie_3  sg13g2_tielo      2054.40  1644.30
   spare_37_0      sg13g2_sdfrbpq_1  1285.44  132.30
   spare_37_1      sg13g2_mux2_1     1285.44  136.08
   spare_37_2      sg13g2_a22oi_1    1284.48  139.86
   spare_37_3      sg13g2_a21oi_1    1279.20  128.52
   spare_37_4      sg13g2_o21ai_1    1279.20  136.08
   spare_37_5      sg13g2_nand2_1    1277.28  136.08
   spare_37_6      sg13g2_nand2_1    1295.52  136.08
   spare_37_7      sg13g2_nor2_1     1278.72  139.86
   spare_37_8      sg13g2_nor2_1     1297.44  136.08
   spare_37_9      sg13g2_inv_2      1276.80  139.86
   spare_37_10     sg13g2_inv_2      1277.28  128.52
   spare_37_11     sg13g2_buf_4      1281.60  128.52
   spare_37_tie_0  sg13g2_tielo      1294.56  120.96
   spare_37_tie_1  sg13g2_tielo      1302.24  132.30
   spare_37_tie_2  sg13g2_tielo      1299.36  136.08
   spare_37_tie_3  sg13g2_tielo      1274.88  139.86
   spare_38_0      sg13g2_sdfrbpq_1  501.12   1069.74
   spare_38_1      sg13g2_mux2_1     501.12   1065.96
   spare_38_2      sg13g2_a22oi_1    498.24   1065.96
   spare_38_3      sg13g2_a21oi_1    493.92   1069.74
   spare_38_4      sg13g2_o21ai_1    501.12   1077.30
   spare_38_5      sg13g2_nand2_1    503.52   1077.30
   spare_38_6      sg13g2_nand2_1    507.84   1073.52
   spare_38_7      sg13g2_nor2_1     497.28   1058.40
   spare_38_8      sg13g2_nor2_1     497.28   1077.30
   spare_38_9      sg13g2_inv_2      489.60   1069.74
   spare_38_10     sg13g2_inv_2      499.20   1077.30
   spare_38_11     sg13g2_buf_4      501.12   1062.18
   spare_38_tie_0  sg13g2_tielo      505.44   1077.30
   spare_38_tie_1  sg13g2_tielo      502.08   1058.40
   spare_38_tie_2  sg13g2_tielo      509.76   1073.52
   spare_38_tie_3  sg13g2_tielo      490.08   1058.40
   spare_39_0      sg13g2_sdfrbpq_1  887.04   1065.96
   spare_39_1      sg13g2_mux2_1     887.04   1062.18
   spare_39_2      sg13g2_a22oi_1    884.16   1069.74
   spare_39_3      sg13g2_a21oi_1    880.80   1065.96
   spare_39_4      sg13g2_o21ai_1    887.04   1058.40
   spare_39_5      sg13g2_nand2_1    878.88   1065.96
   spare_39_6      sg13g2_nand2_1    882.24   1069.74
   spare_39_7      sg13g2_nor2_1     885.12   1058.40
   spare_39_8      sg13g2_nor2_1     885.12   1073.52
   spare_39_9      sg13g2_inv_2      880.80   1062.18
   spare_39_10     sg13g2_inv_2      887.04   1073.52
   spare_39_11     sg13g2_buf_4      887.04   1069.74
   spare_39_tie_0  sg13g2_tielo      876.96   1065.96
   spare_39_tie_1  sg13g2_tielo      880.32   1069.74
   spare_39_tie_2  sg13g2_tielo      894.24   1062.18
   spare_39_tie_3  sg13g2_tielo      887.04   1077.30
   spare_40_0      sg13g2_sdfrbpq_1  882.72   903.42
   spare_40_1      sg13g2_mux2_1     882.72   899.64
   spare_40_2      sg13g2_a22oi_1    879.84   903.42
   spare_40_3      sg13g2_a21oi_1    880.32   899.64
   spare_40_4      sg13g2_o21ai_1    882.72   910.98
   spare_40_5      sg13g2_nand2_1    878.40   899.64
   spare_40_6      sg13g2_nand2_1    880.80   910.98
   spare_40_7      sg13g2_nor2_1     875.52   899.64
   spare_40_8      sg13g2_nor2_1     876.48   892.08
   spare_40_9      sg13g2_inv_2      882.72   914.76
   spare_40_10     sg13g2_inv_2      871.20   903.42
   spare_40_11     sg13g2_buf_4      882.72   907.20
   spare_40_tie_0  sg13g2_tielo      886.56   895.86
   spare_40_tie_1  sg13g2_tielo      874.08   910.98
   spare_40_tie_2  sg13g2_tielo      888.00   910.98
   spare_40_tie_3  sg13g2_tielo      884.64   914.76
   spare_41_0      sg13g2_sdfrbpq_1  1872.00  317.52
   spare_41_1      sg13g2_mux2_1     1872.00  313.74
   spare_41_2      sg13g2_a22oi_1    1869.12  313.74
   spare_41_3      sg13g2_a21oi_1    1872.00  309.96
   spare_41_4      sg13g2_o21ai_1    1864.32  317.52
   spare_41_5      sg13g2_nand2_1    1874.40  309.96
   spare_41_6      sg13g2_nand2_1    1874.88  325.08
   spare_41_7      sg13g2_nor2_1     1878.72  313.74
   spare_41_8      sg13g2_nor2_1     1879.68  321.30
   spare_41_9      sg13g2_inv_2      1860.48  317.52
   spare_41_10     sg13g2_inv_2      1876.80  313.74
   spare_41_11     sg13g2_buf_4      1872.00  321.30
   spare_41_tie_0  sg13g2_tielo      1867.68  309.96
   spare_41_tie_1  sg13g2_tielo      1876.32  309.96
   spare_41_tie_2  sg13g2_tielo      1876.80  325.08
   spare_41_tie_3  sg13g2_tielo      1880.64  313.74
   spare_42_0      sg13g2_sdfrbpq_1  1850.40  1500.66
   spare_42_1      sg13g2_mux2_1     1849.92  1496.88
   spare_42_2      sg13g2_a22oi_1    1851.36  1504.44
   spare_42_3      sg13g2_a21oi_1    1844.16  1500.66
   spare_42_4      sg13g2_o21ai_1    1847.52  1496.88
   spare_42_5      sg13g2_nand2_1    1842.24  1500.66
   spare_42_6      sg13g2_nand2_1    1856.16  1504.44
   spare_42_7      sg13g2_nor2_1     1840.32  1500.66
   spare_42_8      sg13g2_nor2_1     1858.08  1504.44
   spare_42_9      sg13g2_inv_2      1849.92  1489.32
   spare_42_10     sg13g2_inv_2      1854.24  1504.44
   spare_42_11     sg13g2_buf_4      1846.56  1500.66
   spare_42_tie_0  sg13g2_tielo      1838.40  1500.66
   spare_42_tie_1  sg13g2_tielo      1860.00  1504.44
   spare_42_tie_2  sg13g2_tielo      1848.00  1489.32
   spare_42_tie_3  sg13g2_tielo      1841.76  1512.00
   spare_43_0      sg13g2_sdfrbpq_1  1288.32  1644.30
   spare_43_1      sg13g2_mux2_1     1288.32  1648.08
   spare_43_2      sg13g2_a22oi_1    1288.32  1636.74
   spare_43_3      sg13g2_a21oi_1    1287.84  1651.86
   spare_43_4      sg13g2_o21ai_1    1285.92  1636.74
   spare_43_5      sg13g2_nand2_1    1285.92  1651.86
   spare_43_6      sg13g2_nand2_1    1288.32  1655.64
   spare_43_7      sg13g2_nor2_1     1280.64  1640.52
   spare_43_8      sg13g2_nor2_1     1288.80  1632.96
   spare_43_9      sg13g2_inv_2      1284.00  1636.74
   spare_43_10     sg13g2_inv_2      1282.56  1640.52
   spare_43_11     sg13g2_buf_4      1284.48  1644.30
   spare_43_tie_0  sg13g2_tielo      1284.00  1651.86
   spare_43_tie_1  sg13g2_tielo      1286.40  1655.64
   spare_43_tie_2  sg13g2_tielo      1290.24  1655.64
   spare_43_tie_3  sg13g2_tielo      1278.72  1640.52
   spare_44_0      sg13g2_sdfrbpq_1  1848.48  472.50
   spare_44_1      sg13g2_mux2_1     1848.48  476.28
   spare_44_2      sg13g2_a22oi_1    1841.76  476.28
   spare_44_3      sg13g2_a21oi_1    1853.28  476.28
   spare_44_4      sg13g2_o21ai_1    1839.36  476.28
   spare_44_5      sg13g2_nand2_1    1837.92  464.94
   spare_44_6      sg13g2_nand2_1    1855.68  476.28
   spare_44_7      sg13g2_nor2_1     1833.12  480.06
   spare_44_8      sg13g2_nor2_1     1857.60  476.28
   spare_44_9      sg13g2_inv_2      1836.00  464.94
   spare_44_10     sg13g2_inv_2      1851.84  480.06
   spare_44_11     sg13g2_buf_4      1844.64  472.50
   spare_44_tie_0  sg13g2_tielo      1836.00  468.72
   spare_44_tie_1  sg13g2_tielo      1837.92  468.72
   spare_44_tie_2  sg13g2_tielo      1859.52  476.28
   spare_44_tie_3  sg13g2_tielo      1848.00  457.38
   spare_45_0      sg13g2_sdfrbpq_1  1448.64  317.52
   spare_45_1      sg13g2_mux2_1     1441.92  313.74
   spare_45_2      sg13g2_a22oi_1    1439.04  313.74
   spare_45_3      sg13g2_a21oi_1    1437.12  325.08
   spare_45_4      sg13g2_o21ai_1    1452.48  309.96
   spare_45_5      sg13g2_nand2_1    1449.60  328.86
   spare_45_6      sg13g2_nand2_1    1433.28  325.08
   spare_45_7      sg13g2_nor2_1     1446.72  332.64
   spare_45_8      sg13g2_nor2_1     1435.20  313.74
   spare_45_9      sg13g2_inv_2      1454.88  309.96
   spare_45_10     sg13g2_inv_2      1437.12  313.74
   spare_45_11     sg13g2_buf_4      1438.56  321.30
   spare_45_tie_0  sg13g2_tielo      1447.68  302.40
   spare_45_tie_1  sg13g2_tielo      1451.52  328.86
   spare_45_tie_2  sg13g2_tielo      1459.20  321.30
   spare_45_tie_3  sg13g2_tielo      1435.20  325.08
   spare_46_0      sg13g2_sdfrbpq_1  1854.24  1670.76
   spare_46_1      sg13g2_mux2_1     1849.44  1670.76
   spare_46_2      sg13g2_a22oi_1    1854.24  1663.20
   spare_46_3      sg13g2_a21oi_1    1849.44  1674.54
   spare_46_4      sg13g2_o21ai_1    1852.80  1678.32
   spare_46_5      sg13g2_nand2_1    1857.12  1663.20
   spare_46_6      sg13g2_nand2_1    1850.88  1678.32
   spare_46_7      sg13g2_nor2_1     1850.40  1663.20
   spare_46_8      sg13g2_nor2_1     1859.04  1663.20
   spare_46_9      sg13g2_inv_2      1848.96  1678.32
   spare_46_10     sg13g2_inv_2      1852.32  1663.20
   spare_46_11     sg13g2_buf_4      1851.84  1674.54
   spare_46_tie_0  sg13g2_tielo      1848.48  1663.20
   spare_46_tie_1  sg13g2_tielo      1856.64  1682.10
   spare_46_tie_2  sg13g2_tielo      1860.96  1663.20
   spare_46_tie_3  sg13g2_tielo      1847.04  1678.32
   spare_47_0      sg13g2_sdfrbpq_1  1094.40  1504.44
   spare_47_1      sg13g2_mux2_1     1094.40  1500.66
   spare_47_2      sg13g2_a22oi_1    1091.52  1504.44
   spare_47_3      sg13g2_a21oi_1    1089.12  1504.44
   spare_47_4      sg13g2_o21ai_1    1092.00  1500.66
   spare_47_5      sg13g2_nand2_1    1087.20  1504.44
   spare_47_6      sg13g2_nand2_1    1098.24  1508.22
   spare_47_7      sg13g2_nor2_1     1085.28  1504.44
   spare_47_8      sg13g2_nor2_1     1096.80  1496.88
   spare_47_9      sg13g2_inv_2      1094.40  1493.10
   spare_47_10     sg13g2_inv_2      1092.48  1508.22
   spare_47_11     sg13g2_buf_4      1094.40  1508.22
   spare_47_tie_0  sg13g2_tielo      1094.40  1515.78
   spare_47_tie_1  sg13g2_tielo      1086.72  1508.22
   spare_47_tie_2  sg13g2_tielo      1098.72  1496.88
   spare_47_tie_3  sg13g2_tielo      1092.48  1493.10
   spare_48_0      sg13g2_sdfrbpq_1  506.88   873.18
   spare_48_1      sg13g2_mux2_1     506.88   884.52
   spare_48_2      sg13g2_a22oi_1    500.64   880.74
   spare_48_3      sg13g2_a21oi_1    504.48   884.52
   spare_48_4      sg13g2_o21ai_1    500.64   873.18
   spare_48_5      sg13g2_nand2_1    489.60   869.40
   spare_48_6      sg13g2_nand2_1    498.72   873.18
   spare_48_7      sg13g2_nor2_1     502.56   884.52
   spare_48_8      sg13g2_nor2_1     502.08   892.08
   spare_48_9      sg13g2_inv_2      496.80   895.86
   spare_48_10     sg13g2_inv_2      499.68   888.30
   spare_48_11     sg13g2_buf_4      503.04   873.18
   spare_48_tie_0  sg13g2_tielo      512.64   892.08
   spare_48_tie_1  sg13g2_tielo      506.88   892.08
   spare_48_tie_2  sg13g2_tielo      493.44   880.74
   spare_48_tie_3  sg13g2_tielo      491.52   869.40
   spare_49_0      sg13g2_sdfrbpq_1  298.56   1678.32
   spare_49_1      sg13g2_mux2_1     298.56   1674.54
   spare_49_2      sg13g2_a22oi_1    295.68   1678.32
   spare_49_3      sg13g2_a21oi_1    293.28   1678.32
   spare_49_4      sg13g2_o21ai_1    296.16   1674.54
   spare_49_5      sg13g2_nand2_1    291.36   1678.32
   spare_49_6      sg13g2_nand2_1    298.56   1670.76
   spare_49_7      sg13g2_nor2_1     298.56   1685.88
   spare_49_8      sg13g2_nor2_1     294.72   1682.10
   spare_49_9      sg13g2_inv_2      302.40   1682.10
   spare_49_10     sg13g2_inv_2      296.64   1682.10
   spare_49_11     sg13g2_buf_4      298.56   1682.10
   spare_49_tie_0  sg13g2_tielo      294.24   1674.54
   spare_49_tie_1  sg13g2_tielo      303.36   1674.54
   spare_49_tie_2  sg13g2_tielo      289.44   1678.32
   spare_49_tie_3  sg13g2_tielo      296.64   1670.76
   spare_50_0      sg13g2_sdfrbpq_1  1084.80  151.20
   spare_50_1      sg13g2_mux2_1     1084.32  147.42
   spare_50_2      sg13g2_a22oi_1    1078.08  154.98
   spare_50_3      sg13g2_a21oi_1    1081.92  147.42
   spare_50_4      sg13g2_o21ai_1    1089.60  158.76
   spare_50_5      sg13g2_nand2_1    1076.16  154.98
   spare_50_6      sg13g2_nand2_1    1078.08  147.42
   spare_50_7      sg13g2_nor2_1     1078.08  151.20
   spare_50_8      sg13g2_nor2_1     1074.24  154.98
   spare_50_9      sg13g2_inv_2      1097.28  162.54
   spare_50_10     sg13g2_inv_2      1080.00  151.20
   spare_50_11     sg13g2_buf_4      1080.96  154.98
   spare_50_tie_0  sg13g2_tielo      1084.80  166.32
   spare_50_tie_1  sg13g2_tielo      1071.36  147.42
   spare_50_tie_2  sg13g2_tielo      1090.08  162.54
   spare_50_tie_3  sg13g2_tielo      1095.36  162.54
   spare_51_0      sg13g2_sdfrbpq_1  2055.84  1508.22
   spare_51_1      sg13g2_mux2_1     2055.84  1504.44
   spare_51_2      sg13g2_a22oi_1    2052.96  1508.22
   spare_51_3      sg13g2_a21oi_1    2060.64  1512.00
   spare_51_4      sg13g2_o21ai_1    2050.56  1508.22
   spare_51_5      sg13g2_nand2_1    2053.92  1504.44
   spare_51_6      sg13g2_nand2_1    2048.64  1508.22
   spare_51_7      sg13g2_nor2_1     2054.40  1527.12
   spare_51_8      sg13g2_nor2_1     2046.72  1508.22
   spare_51_9      sg13g2_inv_2      2064.48  1519.56
   spare_51_10     sg13g2_inv_2      2059.68  1515.78
   spare_51_11     sg13g2_buf_4      2054.40  1519.56
   spare_51_tie_0  sg13g2_tielo      2041.92  1512.00
   spare_51_tie_1  sg13g2_tielo      2049.12  1519.56
   spare_51_tie_2  sg13g2_tielo      2051.04  1523.34
   spare_51_tie_3  sg13g2_tielo      2063.04  1504.44
   spare_52_0      sg13g2_sdfrbpq_1  2254.08  1512.00
   spare_52_1      sg13g2_mux2_1     2254.08  1508.22
   spare_52_2      sg13g2_a22oi_1    2251.20  1512.00
   spare_52_3      sg13g2_a21oi_1    2251.68  1508.22
   spare_52_4      sg13g2_o21ai_1    2257.92  1515.78
   spare_52_5      sg13g2_nand2_1    2249.76  1508.22
   spare_52_6      sg13g2_nand2_1    2244.96  1512.00
   spare_52_7      sg13g2_nor2_1     2247.84  1508.22
   spare_52_8      sg13g2_nor2_1     2245.92  1508.22
   spare_52_9      sg13g2_inv_2      2249.28  1504.44
   spare_52_10     sg13g2_inv_2      2249.28  1512.00
   spare_52_11     sg13g2_buf_4      2254.08  1515.78
   spare_52_tie_0  sg13g2_tielo      2256.00  1523.34
   spare_52_tie_1  sg13g2_tielo      2240.64  1512.00
   spare_52_tie_2  sg13g2_tielo      2249.76  1500.66
   spare_52_tie_3  sg13g2_tielo      2247.36  1504.44
   spare_53_0      sg13g2_sdfrbpq_1  2441.76  1515.78
   spare_53_1      sg13g2_mux2_1     2440.32  1508.22
   spare_53_2      sg13g2_a22oi_1    2436.00  1512.00
   spare_53_3      sg13g2_a21oi_1    2436.48  1519.56
   spare_53_4      sg13g2_o21ai_1    2441.76  1527.12
   spare_53_5      sg13g2_nand2_1    2436.00  1523.34
   spare_53_6      sg13g2_nand2_1    2444.16  1527.12
   spare_53_7      sg13g2_nor2_1     2437.92  1527.12
   spare_53_8      sg13g2_nor2_1     2434.08  1523.34
   spare_53_9      sg13g2_inv_2      2452.80  1508.22
   spare_53_10     sg13g2_inv_2      2439.84  1527.12
   spare_53_11     sg13g2_buf_4      2445.12  1508.22
   spare_53_tie_0  sg13g2_tielo      2446.08  1527.12
   spare_53_tie_1  sg13g2_tielo      2436.00  1527.12
   spare_53_tie_2  sg13g2_tielo      2454.72  1508.22
   spare_53_tie_3  sg13g2_tielo      2439.36  1500.66
   spare_54_0      sg13g2_sdfrbpq_1  331.20   1081.08
   spare_54_1      sg13g2_mux2_1     331.20   1077.30
   spare_54_2      sg13g2_a22oi_1    328.32   1081.08
   spare_54_3      sg13g2_a21oi_1    328.80   1077.30
   spare_54_4      sg13g2_o21ai_1    335.04   1084.86
   spare_54_5      sg13g2_nand2_1    329.76   1092.42
   spare_54_6      sg13g2_nand2_1    326.88   1092.42
   spare_54_7      sg13g2_nor2_1     333.12   1073.52
   spare_54_8      sg13g2_nor2_1     336.96   1096.20
   spare_54_9      sg13g2_inv_2      331.20   1069.74
   spare_54_10     sg13g2_inv_2      331.20   1073.52
   spare_54_11     sg13g2_buf_4      331.20   1084.86
   spare_54_tie_0  sg13g2_tielo      335.04   1073.52
   spare_54_tie_1  sg13g2_tielo      338.88   1084.86
   spare_54_tie_2  sg13g2_tielo      329.76   1099.98
   spare_54_tie_3  sg13g2_tielo      329.28   1069.74
   spare_55_0      sg13g2_sdfrbpq_1  76.80    695.52
   spare_55_1      sg13g2_mux2_1     72.00    695.52
   spare_55_2      sg13g2_a22oi_1    70.56    699.30
   spare_55_3      sg13g2_a21oi_1    65.76    695.52
   spare_55_4      sg13g2_o21ai_1    76.80    706.86
   spare_55_5      sg13g2_nand2_1    68.16    691.74
   spare_55_6      sg13g2_nand2_1    71.52    687.96
   spare_55_7      sg13g2_nor2_1     63.84    695.52
   spare_55_8      sg13g2_nor2_1     74.88    706.86
   spare_55_9      sg13g2_inv_2      79.20    706.86
   spare_55_10     sg13g2_inv_2      68.64    699.30
   spare_55_11     sg13g2_buf_4      68.16    695.52
   spare_55_tie_0  sg13g2_tielo      70.56    703.08
   spare_55_tie_1  sg13g2_tielo      66.72    699.30
   spare_55_tie_2  sg13g2_tielo      66.24    691.74
   spare_55_tie_3  sg13g2_tielo      69.60    687.96
   spare_56_0      sg13g2_sdfrbpq_1  2058.24  453.60
   spare_56_1      sg13g2_mux2_1     2058.24  457.38
   spare_56_2      sg13g2_a22oi_1    2059.20  449.82
   spare_56_3      sg13g2_a21oi_1    2055.84  457.38
   spare_56_4      sg13g2_o21ai_1    2058.24  446.04
   spare_56_5      sg13g2_nand2_1    2062.08  449.82
   spare_56_6      sg13g2_nand2_1    2063.04  457.38
   spare_56_7      sg13g2_nor2_1     2056.32  446.04
   spare_56_8      sg13g2_nor2_1     2057.28  461.16
   spare_56_9      sg13g2_inv_2      2061.12  461.16
   spare_56_10     sg13g2_inv_2      2059.20  461.16
   spare_56_11     sg13g2_buf_4      2054.40  453.60
   spare_56_tie_0  sg13g2_tielo      2064.00  449.82
   spare_56_tie_1  sg13g2_tielo      2060.64  446.04
   spare_56_tie_2  sg13g2_tielo      2064.96  457.38
   spare_56_tie_3  sg13g2_tielo      2051.52  461.16
   spare_57_0      sg13g2_sdfrbpq_1  902.40   453.60
   spare_57_1      sg13g2_mux2_1     899.52   449.82
   spare_57_2      sg13g2_a22oi_1    896.64   449.82
   spare_57_3      sg13g2_a21oi_1    895.68   461.16
   spare_57_4      sg13g2_o21ai_1    895.68   457.38
   spare_57_5      sg13g2_nand2_1    894.72   449.82
   spare_57_6      sg13g2_nand2_1    893.76   461.16
   spare_57_7      sg13g2_nor2_1     901.44   442.26
   spare_57_8      sg13g2_nor2_1     893.76   457.38
   spare_57_9      sg13g2_inv_2      892.80   449.82
   spare_57_10     sg13g2_inv_2      906.24   461.16
   spare_57_11     sg13g2_buf_4      902.40   461.16
   spare_57_tie_0  sg13g2_tielo      891.84   461.16
   spare_57_tie_1  sg13g2_tielo      891.84   457.38
   spare_57_tie_2  sg13g2_tielo      894.72   446.04
   spare_57_tie_3  sg13g2_tielo      890.88   449.82
   spare_58_0      sg13g2_sdfrbpq_1  2648.64  1035.72
   spare_58_1      sg13g2_mux2_1     2648.64  1031.94
   spare_58_2      sg13g2_a22oi_1    2645.76  1031.94
   spare_58_3      sg13g2_a21oi_1    2642.40  1035.72
   spare_58_4      sg13g2_o21ai_1    2653.44  1031.94
   spare_58_5      sg13g2_nand2_1    2645.76  1043.28
   spare_58_6      sg13g2_nand2_1    2657.76  1031.94
   spare_58_7      sg13g2_nor2_1     2637.12  1035.72
   spare_58_8      sg13g2_nor2_1     2640.00  1031.94
   spare_58_9      sg13g2_inv_2      2659.68  1031.94
   spare_58_10     sg13g2_inv_2      2643.84  1031.94
   spare_58_11     sg13g2_buf_4      2644.80  1035.72
   spare_58_tie_0  sg13g2_tielo      2635.20  1035.72
   spare_58_tie_1  sg13g2_tielo      2655.84  1028.16
   spare_58_tie_2  sg13g2_tielo      2661.60  1031.94
   spare_58_tie_3  sg13g2_tielo      2648.64  1020.60
   spare_59_0      sg13g2_sdfrbpq_1  2419.20  1648.08
   spare_59_1      sg13g2_mux2_1     2419.20  1644.30
   spare_59_2      sg13g2_a22oi_1    2416.32  1648.08
   spare_59_3      sg13g2_a21oi_1    2413.92  1648.08
   spare_59_4      sg13g2_o21ai_1    2416.80  1644.30
   spare_59_5      sg13g2_nand2_1    2412.00  1648.08
   spare_59_6      sg13g2_nand2_1    2415.36  1640.52
   spare_59_7      sg13g2_nor2_1     2419.20  1655.64
   spare_59_8      sg13g2_nor2_1     2415.36  1651.86
   spare_59_9      sg13g2_inv_2      2423.04  1651.86
   spare_59_10     sg13g2_inv_2      2417.28  1651.86
   spare_59_11     sg13g2_buf_4      2419.20  1651.86
   spare_59_tie_0  sg13g2_tielo      2414.88  1644.30
   spare_59_tie_1  sg13g2_tielo      2424.00  1644.30
   spare_59_tie_2  sg13g2_tielo      2410.08  1648.08
   spare_59_tie_3  sg13g2_tielo      2417.28  1640.52
   spare_60_0      sg13g2_sdfrbpq_1  322.08   888.30
   spare_60_1      sg13g2_mux2_1     322.08   884.52
   spare_60_2      sg13g2_a22oi_1    319.20   884.52
   spare_60_3      sg13g2_a21oi_1    315.84   888.30
   spare_60_4      sg13g2_o21ai_1    322.08   880.74
   spare_60_5      sg13g2_nand2_1    323.04   895.86
   spare_60_6      sg13g2_nand2_1    317.28   884.52
   spare_60_7      sg13g2_nor2_1     317.28   892.08
   spare_60_8      sg13g2_nor2_1     326.88   884.52
   spare_60_9      sg13g2_inv_2      320.16   880.74
   spare_60_10     sg13g2_inv_2      313.92   888.30
   spare_60_11     sg13g2_buf_4      318.24   888.30
   spare_60_tie_0  sg13g2_tielo      324.48   880.74
   spare_60_tie_1  sg13g2_tielo      312.00   888.30
   spare_60_tie_2  sg13g2_tielo      324.96   895.86
   spare_60_tie_3  sg13g2_tielo      315.36   884.52
   spare_61_0      sg13g2_sdfrbpq_1  2624.64  914.76
   spare_61_1      sg13g2_mux2_1     2624.64  910.98
   spare_61_2      sg13g2_a22oi_1    2621.76  914.76
   spare_61_3      sg13g2_a21oi_1    2619.36  914.76
   spare_61_4      sg13g2_o21ai_1    2622.24  910.98
   spare_61_5      sg13g2_nand2_1    2617.44  914.76
   spare_61_6      sg13g2_nand2_1    2624.64  907.20
   spare_61_7      sg13g2_nor2_1     2620.80  918.54
   spare_61_8      sg13g2_nor2_1     2628.48  918.54
   spare_61_9      sg13g2_inv_2      2620.32  910.98
   spare_61_10     sg13g2_inv_2      2622.72  918.54
   spare_61_11     sg13g2_buf_4      2624.64  918.54
   spare_61_tie_0  sg13g2_tielo      2629.44  910.98
   spare_61_tie_1  sg13g2_tielo      2615.52  914.76
   spare_61_tie_2  sg13g2_tielo      2622.72  907.20
   spare_61_tie_3  sg13g2_tielo      2626.56  907.20
   spare_62_0      sg13g2_sdfrbpq_1  2245.92  453.60
   spare_62_1      sg13g2_mux2_1     2245.92  449.82
   spare_62_2      sg13g2_a22oi_1    2243.04  449.82
   spare_62_3      sg13g2_a21oi_1    2250.72  449.82
   spare_62_4      sg13g2_o21ai_1    2247.84  461.16
   spare_62_5      sg13g2_nand2_1    2253.12  449.82
   spare_62_6      sg13g2_nand2_1    2245.92  464.94
   spare_62_7      sg13g2_nor2_1     2241.12  461.16
   spare_62_8      sg13g2_nor2_1     2233.44  453.60
   spare_62_9      sg13g2_inv_2      2234.40  446.04
   spare_62_10     sg13g2_inv_2      2248.80  442.26
   spare_62_11     sg13g2_buf_4      2245.92  457.38
   spare_62_tie_0  sg13g2_tielo      2236.80  457.38
   spare_62_tie_1  sg13g2_tielo      2255.04  449.82
   spare_62_tie_2  sg13g2_tielo      2247.84  464.94
   spare_62_tie_3  sg13g2_tielo      2243.52  438.48
   spare_63_0      sg13g2_sdfrbpq_1  504.00   1712.34
   spare_63_1      sg13g2_mux2_1     505.44   1719.90
   spare_63_2      sg13g2_a22oi_1    508.32   1704.78
   spare_63_3      sg13g2_a21oi_1    497.76   1712.34
   spare_63_4      sg13g2_o21ai_1    495.36   1712.34
   spare_63_5      sg13g2_nand2_1    493.44   1712.34
   spare_63_6      sg13g2_nand2_1    504.00   1731.24
   spare_63_7      sg13g2_nor2_1     508.32   1701.00
   spare_63_8      sg13g2_nor2_1     491.52   1712.34
   spare_63_9      sg13g2_inv_2      520.32   1716.12
   spare_63_10     sg13g2_inv_2      510.24   1701.00
   spare_63_11     sg13g2_buf_4      500.16   1712.34
   spare_63_tie_0  sg13g2_tielo      502.08   1731.24
   spare_63_tie_1  sg13g2_tielo      505.92   1731.24
   spare_63_tie_2  sg13g2_tielo      511.20   1704.78
   spare_63_tie_3  sg13g2_tielo      514.08   1723.68
   spare_64_0      sg13g2_sdfrbpq_1  300.00   264.60
   spare_64_1      sg13g2_mux2_1     300.00   268.38
   spare_64_2      sg13g2_a22oi_1    297.12   268.38
   spare_64_3      sg13g2_a21oi_1    293.76   264.60
   spare_64_4      sg13g2_o21ai_1    300.00   272.16
   spare_64_5      sg13g2_nand2_1    295.20   268.38
   spare_64_6      sg13g2_nand2_1    304.80   268.38
   spare_64_7      sg13g2_nor2_1     298.08   272.16
   spare_64_8      sg13g2_nor2_1     302.40   272.16
   spare_64_9      sg13g2_inv_2      289.92   264.60
   spare_64_10     sg13g2_inv_2      291.84   264.60
   spare_64_11     sg13g2_buf_4      296.16   264.60
   spare_64_tie_0  sg13g2_tielo      293.28   268.38
   spare_64_tie_1  sg13g2_tielo      306.72   268.38
   spare_64_tie_2  sg13g2_tielo      300.00   275.94
   spare_64_tie_3  sg13g2_tielo      296.16   272.16
   spare_65_0      sg13g2_sdfrbpq_1  1675.20  359.10
   spare_65_1      sg13g2_mux2_1     1670.40  359.10
   spare_65_2      sg13g2_a22oi_1    1675.20  366.66
   spare_65_3      sg13g2_a21oi_1    1668.00  359.10
   spare_65_4      sg13g2_o21ai_1    1665.60  359.10
   spare_65_5      sg13g2_nand2_1    1670.88  366.66
   spare_65_6      sg13g2_nand2_1    1683.36  355.32
   spare_65_7      sg13g2_nor2_1     1673.28  347.76
   spare_65_8      sg13g2_nor2_1     1677.12  340.20
   spare_65_9      sg13g2_inv_2      1668.96  366.66
   spare_65_10     sg13g2_inv_2      1673.76  343.98
   spare_65_11     sg13g2_buf_4      1675.20  347.76
   spare_65_tie_0  sg13g2_tielo      1685.28  355.32
   spare_65_tie_1  sg13g2_tielo      1664.64  355.32
   spare_65_tie_2  sg13g2_tielo      1682.40  351.54
   spare_65_tie_3  sg13g2_tielo      1671.36  347.76
   spare_66_0      sg13g2_sdfrbpq_1  499.20   257.04
   spare_66_1      sg13g2_mux2_1     501.12   253.26
   spare_66_2      sg13g2_a22oi_1    496.32   257.04
   spare_66_3      sg13g2_a21oi_1    494.88   253.26
   spare_66_4      sg13g2_o21ai_1    502.56   264.60
   spare_66_5      sg13g2_nand2_1    508.32   260.82
   spare_66_6      sg13g2_nand2_1    504.96   264.60
   spare_66_7      sg13g2_nor2_1     509.28   245.70
   spare_66_8      sg13g2_nor2_1     487.20   257.04
   spare_66_9      sg13g2_inv_2      502.56   268.38
   spare_66_10     sg13g2_inv_2      511.20   245.70
   spare_66_11     sg13g2_buf_4      502.56   260.82
   spare_66_tie_0  sg13g2_tielo      506.88   264.60
   spare_66_tie_1  sg13g2_tielo      497.28   268.38
   spare_66_tie_2  sg13g2_tielo      490.56   253.26
   spare_66_tie_3  sg13g2_tielo      502.56   241.92
   spare_67_0      sg13g2_sdfrbpq_1  2058.24  1024.38
   spare_67_1      sg13g2_mux2_1     2058.72  1020.60
   spare_67_2      sg13g2_a22oi_1    2054.40  1028.16
   spare_67_3      sg13g2_a21oi_1    2052.00  1028.16
   spare_67_4      sg13g2_o21ai_1    2063.52  1020.60
   spare_67_5      sg13g2_nand2_1    2062.08  1016.82
   spare_67_6      sg13g2_nand2_1    2065.92  1020.60
   spare_67_7      sg13g2_nor2_1     2047.68  1028.16
   spare_67_8      sg13g2_nor2_1     2064.00  1016.82
   spare_67_9      sg13g2_inv_2      2067.84  1020.60
   spare_67_10     sg13g2_inv_2      2060.16  1016.82
   spare_67_11     sg13g2_buf_4      2057.28  1031.94
   spare_67_tie_0  sg13g2_tielo      2061.12  1035.72
   spare_67_tie_1  sg13g2_tielo      2045.76  1028.16
   spare_67_tie_2  sg13g2_tielo      2065.92  1016.82
   spare_67_tie_3  sg13g2_tielo      2061.60  1043.28
   spare_68_0      sg13g2_sdfrbpq_1  2448.48  1020.60
   spare_68_1      sg13g2_mux2_1     2448.48  1028.16
   spare_68_2      sg13g2_a22oi_1    2445.60  1020.60
   spare_68_3      sg13g2_a21oi_1    2453.28  1028.16
   spare_68_4      sg13g2_o21ai_1    2453.76  1031.94
   spare_68_5      sg13g2_nand2_1    2452.32  1016.82
   spare_68_6      sg13g2_nand2_1    2460.96  1039.50
   spare_68_7      sg13g2_nor2_1     2436.00  1024.38
   spare_68_8      sg13g2_nor2_1     2439.36  1020.60
   spare_68_9      sg13g2_inv_2      2435.04  1035.72
   spare_68_10     sg13g2_inv_2      2438.40  1039.50
   spare_68_11     sg13g2_buf_4      2448.48  1016.82
   spare_68_tie_0  sg13g2_tielo      2454.24  1016.82
   spare_68_tie_1  sg13g2_tielo      2458.56  1050.84
   spare_68_tie_2  sg13g2_tielo      2434.08  1024.38
   spare_68_tie_3  sg13g2_tielo      2441.28  1016.82
   spare_69_0      sg13g2_sdfrbpq_1  903.36   355.32
   spare_69_1      sg13g2_mux2_1     903.36   362.88
   spare_69_2      sg13g2_a22oi_1    896.64   362.88
   spare_69_3      sg13g2_a21oi_1    900.48   359.10
   spare_69_4      sg13g2_o21ai_1    899.52   366.66
   spare_69_5      sg13g2_nand2_1    901.44   355.32
   spare_69_6      sg13g2_nand2_1    898.56   355.32
   spare_69_7      sg13g2_nor2_1     892.32   351.54
   spare_69_8      sg13g2_nor2_1     895.68   366.66
   spare_69_9      sg13g2_inv_2      890.40   351.54
   spare_69_10     sg13g2_inv_2      898.56   359.10
   spare_69_11     sg13g2_buf_4      899.52   362.88
   spare_69_tie_0  sg13g2_tielo      898.08   370.44
   spare_69_tie_1  sg13g2_tielo      896.16   370.44
   spare_69_tie_2  sg13g2_tielo      894.24   370.44
   spare_69_tie_3  sg13g2_tielo      888.96   347.76
   spare_70_0      sg13g2_sdfrbpq_1  2252.16  1020.60
   spare_70_1      sg13g2_mux2_1     2261.28  1016.82
   spare_70_2      sg13g2_a22oi_1    2249.28  1020.60
   spare_70_3      sg13g2_a21oi_1    2246.88  1020.60
   spare_70_4      sg13g2_o21ai_1    2252.16  1035.72
   spare_70_5      sg13g2_nand2_1    2243.04  1020.60
   spare_70_6      sg13g2_nand2_1    2244.96  1031.94
   spare_70_7      sg13g2_nor2_1     2254.56  1035.72
   spare_70_8      sg13g2_nor2_1     2256.48  1035.72
   spare_70_9      sg13g2_inv_2      2258.88  1035.72
   spare_70_10     sg13g2_inv_2      2268.96  1020.60
   spare_70_11     sg13g2_buf_4      2246.88  1031.94
   spare_70_tie_0  sg13g2_tielo      2239.20  1035.72
   spare_70_tie_1  sg13g2_tielo      2241.12  1020.60
   spare_70_tie_2  sg13g2_tielo      2240.64  1028.16
   spare_70_tie_3  sg13g2_tielo      2252.16  1009.26
   spare_71_0      sg13g2_sdfrbpq_1  71.04    1232.28
   spare_71_1      sg13g2_mux2_1     66.24    1232.28
   spare_71_2      sg13g2_a22oi_1    85.92    1239.84
   spare_71_3      sg13g2_a21oi_1    60.00    1232.28
   spare_71_4      sg13g2_o21ai_1    71.04    1220.94
   spare_71_5      sg13g2_nand2_1    75.36    1220.94
   spare_71_6      sg13g2_nand2_1    100.80   1247.40
   spare_71_7      sg13g2_nor2_1     55.20    1236.06
   spare_71_8      sg13g2_nor2_1     69.12    1220.94
   spare_71_9      sg13g2_inv_2      69.12    1243.62
   spare_71_10     sg13g2_inv_2      71.04    1243.62
   spare_71_11     sg13g2_buf_4      62.40    1232.28
   spare_71_tie_0  sg13g2_tielo      72.96    1243.62
   spare_71_tie_1  sg13g2_tielo      60.96    1228.50
   spare_71_tie_2  sg13g2_tielo      82.08    1251.18
   spare_71_tie_3  sg13g2_tielo      52.32    1236.06
   spare_72_0      sg13g2_sdfrbpq_1  676.32   1731.24
   spare_72_1      sg13g2_mux2_1     676.32   1738.80
   spare_72_2      sg13g2_a22oi_1    673.44   1731.24
   spare_72_3      sg13g2_a21oi_1    681.12   1738.80
   spare_72_4      sg13g2_o21ai_1    666.72   1727.46
   spare_72_5      sg13g2_nand2_1    664.32   1738.80
   spare_72_6      sg13g2_nand2_1    685.92   1727.46
   spare_72_7      sg13g2_nor2_1     670.08   1723.68
   spare_72_8      sg13g2_nor2_1     683.52   1738.80
   spare_72_9      sg13g2_inv_2      663.36   1735.02
   spare_72_10     sg13g2_inv_2      665.28   1735.02
   spare_72_11     sg13g2_buf_4      672.48   1738.80
   spare_72_tie_0  sg13g2_tielo      662.40   1738.80
   spare_72_tie_1  sg13g2_tielo      664.80   1727.46
   spare_72_tie_2  sg13g2_tielo      668.16   1723.68
   spare_72_tie_3  sg13g2_tielo      685.44   1738.80
   spare_73_0      sg13g2_sdfrbpq_1  682.08   253.26
   spare_73_1      sg13g2_mux2_1     677.28   253.26
   spare_73_2      sg13g2_a22oi_1    674.40   253.26
   spare_73_3      sg13g2_a21oi_1    693.12   264.60
   spare_73_4      sg13g2_o21ai_1    679.20   268.38
   spare_73_5      sg13g2_nand2_1    672.48   253.26
   spare_73_6      sg13g2_nand2_1    672.00   260.82
   spare_73_7      sg13g2_nor2_1     689.76   268.38
   spare_73_8      sg13g2_nor2_1     693.12   268.38
   spare_73_9      sg13g2_inv_2      681.60   241.92
   spare_73_10     sg13g2_inv_2      682.08   249.48
   spare_73_11     sg13g2_buf_4      682.08   272.16
   spare_73_tie_0  sg13g2_tielo      680.16   272.16
   spare_73_tie_1  sg13g2_tielo      685.92   272.16
   spare_73_tie_2  sg13g2_tielo      674.88   268.38
   spare_73_tie_3  sg13g2_tielo      670.08   260.82
   spare_74_0      sg13g2_sdfrbpq_1  88.32    839.16
   spare_74_1      sg13g2_mux2_1     88.32    835.38
   spare_74_2      sg13g2_a22oi_1    85.44    839.16
   spare_74_3      sg13g2_a21oi_1    85.92    835.38
   spare_74_4      sg13g2_o21ai_1    88.32    831.60
   spare_74_5      sg13g2_nand2_1    73.44    827.82
   spare_74_6      sg13g2_nand2_1    92.16    854.28
   spare_74_7      sg13g2_nor2_1     93.12    831.60
   spare_74_8      sg13g2_nor2_1     69.60    827.82
   spare_74_9      sg13g2_inv_2      67.68    827.82
   spare_74_10     sg13g2_inv_2      71.04    839.16
   spare_74_11     sg13g2_buf_4      75.36    842.94
   spare_74_tie_0  sg13g2_tielo      86.40    831.60
   spare_74_tie_1  sg13g2_tielo      96.00    850.50
   spare_74_tie_2  sg13g2_tielo      90.72    831.60
   spare_74_tie_3  sg13g2_tielo      65.76    827.82
   spare_75_0      sg13g2_sdfrbpq_1  140.16   302.40
   spare_75_1      sg13g2_mux2_1     140.16   306.18
   spare_75_2      sg13g2_a22oi_1    144.96   306.18
   spare_75_3      sg13g2_a21oi_1    137.76   302.40
   spare_75_4      sg13g2_o21ai_1    140.16   298.62
   spare_75_5      sg13g2_nand2_1    150.24   306.18
   spare_75_6      sg13g2_nand2_1    145.92   294.84
   spare_75_7      sg13g2_nor2_1     133.92   309.96
   spare_75_8      sg13g2_nor2_1     133.44   302.40
   spare_75_9      sg13g2_inv_2      144.00   298.62
   spare_75_10     sg13g2_inv_2      145.92   298.62
   spare_75_11     sg13g2_buf_4      136.32   306.18
   spare_75_tie_0  sg13g2_tielo      132.00   309.96
   spare_75_tie_1  sg13g2_tielo      135.36   298.62
   spare_75_tie_2  sg13g2_tielo      131.52   302.40
   spare_75_tie_3  sg13g2_tielo      138.72   317.52
   spare_76_0      sg13g2_sdfrbpq_1  505.92   461.16
   spare_76_1      sg13g2_mux2_1     501.12   461.16
   spare_76_2      sg13g2_a22oi_1    494.40   461.16
   spare_76_3      sg13g2_a21oi_1    493.92   464.94
   spare_76_4      sg13g2_o21ai_1    502.56   472.50
   spare_76_5      sg13g2_nand2_1    498.24   472.50
   spare_76_6      sg13g2_nand2_1    489.12   457.38
   spare_76_7      sg13g2_nor2_1     507.36   449.82
   spare_76_8      sg13g2_nor2_1     496.80   449.82
   spare_76_9      sg13g2_inv_2      492.96   449.82
   spare_76_10     sg13g2_inv_2      497.76   453.60
   spare_76_11     sg13g2_buf_4      506.88   453.60
   spare_76_tie_0  sg13g2_tielo      500.64   472.50
   spare_76_tie_1  sg13g2_tielo      494.88   449.82
   spare_76_tie_2  sg13g2_tielo      496.32   472.50
   spare_76_tie_3  sg13g2_tielo      517.92   472.50
   spare_77_0      sg13g2_sdfrbpq_1  87.84    544.32
   spare_77_1      sg13g2_mux2_1     83.04    544.32
   spare_77_2      sg13g2_a22oi_1    91.20    536.76
   spare_77_3      sg13g2_a21oi_1    80.64    559.44
   spare_77_4      sg13g2_o21ai_1    75.36    536.76
   spare_77_5      sg13g2_nand2_1    88.80    555.66
   spare_77_6      sg13g2_nand2_1    80.16    532.98
   spare_77_7      sg13g2_nor2_1     78.72    559.44
   spare_77_8      sg13g2_nor2_1     83.04    536.76
   spare_77_9      sg13g2_inv_2      90.72    555.66
   spare_77_10     sg13g2_inv_2      82.08    532.98
   spare_77_11     sg13g2_buf_4      79.20    548.10
   spare_77_tie_0  sg13g2_tielo      94.56    551.88
   spare_77_tie_1  sg13g2_tielo      78.24    532.98
   spare_77_tie_2  sg13g2_tielo      76.80    559.44
   spare_77_tie_3  sg13g2_tielo      78.24    529.20
   spare_78_0      sg13g2_sdfrbpq_1  1679.52  1795.50
   spare_78_1      sg13g2_mux2_1     1679.52  1791.72
   spare_78_2      sg13g2_a22oi_1    1676.64  1795.50
   spare_78_3      sg13g2_a21oi_1    1677.12  1791.72
   spare_78_4      sg13g2_o21ai_1    1677.12  1799.28
   spare_78_5      sg13g2_nand2_1    1679.52  1803.06
   spare_78_6      sg13g2_nand2_1    1683.36  1799.28
   spare_78_7      sg13g2_nor2_1     1677.60  1787.94
   spare_78_8      sg13g2_nor2_1     1677.60  1803.06
   spare_78_9      sg13g2_inv_2      1681.44  1787.94
   spare_78_10     sg13g2_inv_2      1679.52  1787.94
   spare_78_11     sg13g2_buf_4      1679.52  1799.28
   spare_78_tie_0  sg13g2_tielo      1681.44  1803.06
   spare_78_tie_1  sg13g2_tielo      1686.24  1791.72
   spare_78_tie_2  sg13g2_tielo      1675.68  1787.94
   spare_78_tie_3  sg13g2_tielo      1683.36  1787.94
   ==============  ================  =======  =======
