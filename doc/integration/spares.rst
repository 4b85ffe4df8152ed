.. written by make views from final.odb of build AA, and copied here by make views-update

1280 spare cells in 80 groups, 15,822 um2, at the lower left corner of each cell.

.. table:: Spare cells of build AA by kind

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

.. table:: Spare cells of build AA

   ==============  ================  =======  =======
   instance        cell              x (um)   y (um)
   ==============  ================  =======  =======
   spare_0_0       sg13g2_sdfrbpq_1  1668.00  1277.64
   spare_0_1       sg13g2_mux2_1     1668.00  1273.86
   spare_0_2       sg13g2_a22oi_1    1665.12  1277.64
   spare_0_3       sg13g2_a21oi_1    1662.72  1277.64
   spare_0_4       sg13g2_o21ai_1    1665.60  1273.86
   spare_0_5       sg13g2_nand2_1    1666.56  1281.42
   spare_0_6       sg13g2_nand2_1    1672.80  1296.54
   spare_0_7       sg13g2_nor2_1     1658.40  1273.86
   spare_0_8       sg13g2_nor2_1     1655.52  1285.20
   spare_0_9       sg13g2_inv_2      1670.88  1296.54
   spare_0_10      sg13g2_inv_2      1674.72  1285.20
   spare_0_11      sg13g2_buf_4      1668.00  1285.20
   spare_0_tie_0   sg13g2_tielo      1668.00  1262.52
   spare_0_tie_1   sg13g2_tielo      1656.48  1273.86
   spare_0_tie_2   sg13g2_tielo      1659.36  1285.20
   spare_0_tie_3   sg13g2_tielo      1666.08  1262.52
   spare_1_0       sg13g2_sdfrbpq_1  1668.48  699.30
   spare_1_1       sg13g2_mux2_1     1657.92  695.52
   spare_1_2       sg13g2_a22oi_1    1665.60  699.30
   spare_1_3       sg13g2_a21oi_1    1660.80  687.96
   spare_1_4       sg13g2_o21ai_1    1663.20  687.96
   spare_1_5       sg13g2_nand2_1    1671.36  680.40
   spare_1_6       sg13g2_nand2_1    1650.72  687.96
   spare_1_7       sg13g2_nor2_1     1656.96  687.96
   spare_1_8       sg13g2_nor2_1     1669.44  680.40
   spare_1_9       sg13g2_inv_2      1658.88  687.96
   spare_1_10      sg13g2_inv_2      1665.60  687.96
   spare_1_11      sg13g2_buf_4      1668.48  687.96
   spare_1_tie_0   sg13g2_tielo      1675.20  687.96
   spare_1_tie_1   sg13g2_tielo      1679.04  684.18
   spare_1_tie_2   sg13g2_tielo      1673.28  680.40
   spare_1_tie_3   sg13g2_tielo      1665.60  680.40
   spare_2_0       sg13g2_sdfrbpq_1  1668.48  888.30
   spare_2_1       sg13g2_mux2_1     1663.68  880.74
   spare_2_2       sg13g2_a22oi_1    1668.48  869.40
   spare_2_3       sg13g2_a21oi_1    1661.28  895.86
   spare_2_4       sg13g2_o21ai_1    1664.64  895.86
   spare_2_5       sg13g2_nand2_1    1662.72  903.42
   spare_2_6       sg13g2_nand2_1    1671.36  865.62
   spare_2_7       sg13g2_nor2_1     1657.44  899.64
   spare_2_8       sg13g2_nor2_1     1661.76  880.74
   spare_2_9       sg13g2_inv_2      1685.28  888.30
   spare_2_10      sg13g2_inv_2      1660.32  865.62
   spare_2_11      sg13g2_buf_4      1668.48  880.74
   spare_2_tie_0   sg13g2_tielo      1658.88  895.86
   spare_2_tie_1   sg13g2_tielo      1666.08  903.42
   spare_2_tie_2   sg13g2_tielo      1687.20  888.30
   spare_2_tie_3   sg13g2_tielo      1676.16  899.64
   spare_3_0       sg13g2_sdfrbpq_1  1473.60  1081.08
   spare_3_1       sg13g2_mux2_1     1473.60  1088.64
   spare_3_2       sg13g2_a22oi_1    1466.88  1081.08
   spare_3_3       sg13g2_a21oi_1    1471.20  1088.64
   spare_3_4       sg13g2_o21ai_1    1468.80  1088.64
   spare_3_5       sg13g2_nand2_1    1478.40  1088.64
   spare_3_6       sg13g2_nand2_1    1467.84  1092.42
   spare_3_7       sg13g2_nor2_1     1464.00  1084.86
   spare_3_8       sg13g2_nor2_1     1471.68  1092.42
   spare_3_9       sg13g2_inv_2      1465.44  1088.64
   spare_3_10      sg13g2_inv_2      1482.72  1096.20
   spare_3_11      sg13g2_buf_4      1473.60  1092.42
   spare_3_tie_0   sg13g2_tielo      1462.56  1081.08
   spare_3_tie_1   sg13g2_tielo      1469.76  1092.42
   spare_3_tie_2   sg13g2_tielo      1487.52  1084.86
   spare_3_tie_3   sg13g2_tielo      1470.72  1073.52
   spare_4_0       sg13g2_sdfrbpq_1  1473.60  1281.42
   spare_4_1       sg13g2_mux2_1     1473.60  1285.20
   spare_4_2       sg13g2_a22oi_1    1476.48  1273.86
   spare_4_3       sg13g2_a21oi_1    1469.76  1270.08
   spare_4_4       sg13g2_o21ai_1    1479.36  1273.86
   spare_4_5       sg13g2_nand2_1    1451.52  1281.42
   spare_4_6       sg13g2_nand2_1    1481.28  1270.08
   spare_4_7       sg13g2_nor2_1     1485.12  1270.08
   spare_4_8       sg13g2_nor2_1     1461.60  1273.86
   spare_4_9       sg13g2_inv_2      1488.96  1270.08
   spare_4_10      sg13g2_inv_2      1473.12  1300.32
   spare_4_11      sg13g2_buf_4      1472.16  1277.64
   spare_4_tie_0   sg13g2_tielo      1488.96  1285.20
   spare_4_tie_1   sg13g2_tielo      1476.48  1266.30
   spare_4_tie_2   sg13g2_tielo      1470.24  1277.64
   spare_4_tie_3   sg13g2_tielo      1465.92  1300.32
   spare_5_0       sg13g2_sdfrbpq_1  1277.28  306.18
   spare_5_1       sg13g2_mux2_1     1272.48  306.18
   spare_5_2       sg13g2_a22oi_1    1277.28  313.74
   spare_5_3       sg13g2_a21oi_1    1270.08  306.18
   spare_5_4       sg13g2_o21ai_1    1286.40  298.62
   spare_5_5       sg13g2_nand2_1    1268.16  302.40
   spare_5_6       sg13g2_nand2_1    1282.56  313.74
   spare_5_7       sg13g2_nor2_1     1265.76  309.96
   spare_5_8       sg13g2_nor2_1     1286.40  309.96
   spare_5_9       sg13g2_inv_2      1280.16  291.06
   spare_5_10      sg13g2_inv_2      1285.92  291.06
   spare_5_11      sg13g2_buf_4      1282.56  298.62
   spare_5_tie_0   sg13g2_tielo      1267.68  309.96
   spare_5_tie_1   sg13g2_tielo      1286.88  302.40
   spare_5_tie_2   sg13g2_tielo      1261.44  298.62
   spare_5_tie_3   sg13g2_tielo      1288.32  309.96
   spare_6_0       sg13g2_sdfrbpq_1  1277.76  1277.64
   spare_6_1       sg13g2_mux2_1     1277.76  1281.42
   spare_6_2       sg13g2_a22oi_1    1270.08  1277.64
   spare_6_3       sg13g2_a21oi_1    1275.36  1281.42
   spare_6_4       sg13g2_o21ai_1    1279.68  1266.30
   spare_6_5       sg13g2_nand2_1    1275.36  1285.20
   spare_6_6       sg13g2_nand2_1    1277.28  1262.52
   spare_6_7       sg13g2_nor2_1     1274.88  1288.98
   spare_6_8       sg13g2_nor2_1     1262.88  1277.64
   spare_6_9       sg13g2_inv_2      1272.96  1288.98
   spare_6_10      sg13g2_inv_2      1264.80  1277.64
   spare_6_11      sg13g2_buf_4      1277.28  1285.20
   spare_6_tie_0   sg13g2_tielo      1277.76  1266.30
   spare_6_tie_1   sg13g2_tielo      1294.56  1281.42
   spare_6_tie_2   sg13g2_tielo      1260.96  1277.64
   spare_6_tie_3   sg13g2_tielo      1285.92  1262.52
   spare_7_0       sg13g2_sdfrbpq_1  1666.56  1084.86
   spare_7_1       sg13g2_mux2_1     1661.76  1084.86
   spare_7_2       sg13g2_a22oi_1    1666.56  1077.30
   spare_7_3       sg13g2_a21oi_1    1656.96  1084.86
   spare_7_4       sg13g2_o21ai_1    1664.16  1077.30
   spare_7_5       sg13g2_nand2_1    1655.04  1084.86
   spare_7_6       sg13g2_nand2_1    1662.24  1077.30
   spare_7_7       sg13g2_nor2_1     1664.64  1073.52
   spare_7_8       sg13g2_nor2_1     1653.12  1084.86
   spare_7_9       sg13g2_inv_2      1660.32  1077.30
   spare_7_10      sg13g2_inv_2      1666.56  1073.52
   spare_7_11      sg13g2_buf_4      1669.44  1081.08
   spare_7_tie_0   sg13g2_tielo      1672.80  1092.42
   spare_7_tie_1   sg13g2_tielo      1662.72  1073.52
   spare_7_tie_2   sg13g2_tielo      1675.68  1077.30
   spare_7_tie_3   sg13g2_tielo      1651.20  1084.86
   spare_8_0       sg13g2_sdfrbpq_1  1084.32  880.74
   spare_8_1       sg13g2_mux2_1     1084.32  888.30
   spare_8_2       sg13g2_a22oi_1    1084.80  892.08
   spare_8_3       sg13g2_a21oi_1    1089.12  888.30
   spare_8_4       sg13g2_o21ai_1    1081.92  884.52
   spare_8_5       sg13g2_nand2_1    1080.00  884.52
   spare_8_6       sg13g2_nand2_1    1078.56  895.86
   spare_8_7       sg13g2_nor2_1     1084.32  876.96
   spare_8_8       sg13g2_nor2_1     1082.40  899.64
   spare_8_9       sg13g2_inv_2      1076.64  895.86
   spare_8_10      sg13g2_inv_2      1083.84  895.86
   spare_8_11      sg13g2_buf_4      1084.32  884.52
   spare_8_tie_0   sg13g2_tielo      1080.48  899.64
   spare_8_tie_1   sg13g2_tielo      1086.24  876.96
   spare_8_tie_2   sg13g2_tielo      1074.72  895.86
   spare_8_tie_3   sg13g2_tielo      1080.48  895.86
   spare_9_0       sg13g2_sdfrbpq_1  1860.96  888.30
   spare_9_1       sg13g2_mux2_1     1860.96  884.52
   spare_9_2       sg13g2_a22oi_1    1858.08  884.52
   spare_9_3       sg13g2_a21oi_1    1858.56  892.08
   spare_9_4       sg13g2_o21ai_1    1853.76  888.30
   spare_9_5       sg13g2_nand2_1    1851.84  888.30
   spare_9_6       sg13g2_nand2_1    1867.20  892.08
   spare_9_7       sg13g2_nor2_1     1854.24  884.52
   spare_9_8       sg13g2_nor2_1     1868.16  884.52
   spare_9_9       sg13g2_inv_2      1849.92  888.30
   spare_9_10      sg13g2_inv_2      1856.16  884.52
   spare_9_11      sg13g2_buf_4      1860.96  892.08
   spare_9_tie_0   sg13g2_tielo      1861.44  899.64
   spare_9_tie_1   sg13g2_tielo      1856.64  895.86
   spare_9_tie_2   sg13g2_tielo      1865.28  895.86
   spare_9_tie_3   sg13g2_tielo      1869.12  892.08
   spare_10_0      sg13g2_sdfrbpq_1  1277.76  1474.20
   spare_10_1      sg13g2_mux2_1     1272.96  1474.20
   spare_10_2      sg13g2_a22oi_1    1277.28  1481.76
   spare_10_3      sg13g2_a21oi_1    1270.56  1474.20
   spare_10_4      sg13g2_o21ai_1    1272.00  1477.98
   spare_10_5      sg13g2_nand2_1    1272.96  1485.54
   spare_10_6      sg13g2_nand2_1    1275.36  1481.76
   spare_10_7      sg13g2_nor2_1     1266.72  1474.20
   spare_10_8      sg13g2_nor2_1     1277.76  1462.86
   spare_10_9      sg13g2_inv_2      1281.60  1466.64
   spare_10_10     sg13g2_inv_2      1268.64  1474.20
   spare_10_11     sg13g2_buf_4      1277.76  1466.64
   spare_10_tie_0  sg13g2_tielo      1270.08  1477.98
   spare_10_tie_1  sg13g2_tielo      1284.00  1481.76
   spare_10_tie_2  sg13g2_tielo      1264.80  1474.20
   spare_10_tie_3  sg13g2_tielo      1275.84  1462.86
   spare_11_0      sg13g2_sdfrbpq_1  1471.68  691.74
   spare_11_1      sg13g2_mux2_1     1473.60  699.30
   spare_11_2      sg13g2_a22oi_1    1462.56  691.74
   spare_11_3      sg13g2_a21oi_1    1469.28  703.08
   spare_11_4      sg13g2_o21ai_1    1478.40  699.30
   spare_11_5      sg13g2_nand2_1    1475.52  703.08
   spare_11_6      sg13g2_nand2_1    1459.20  691.74
   spare_11_7      sg13g2_nor2_1     1488.48  691.74
   spare_11_8      sg13g2_nor2_1     1480.80  699.30
   spare_11_9      sg13g2_inv_2      1462.08  687.96
   spare_11_10     sg13g2_inv_2      1471.68  706.86
   spare_11_11     sg13g2_buf_4      1471.68  703.08
   spare_11_tie_0  sg13g2_tielo      1458.24  687.96
   spare_11_tie_1  sg13g2_tielo      1492.32  703.08
   spare_11_tie_2  sg13g2_tielo      1479.36  714.42
   spare_11_tie_3  sg13g2_tielo      1460.16  687.96
   spare_12_0      sg13g2_sdfrbpq_1  1475.52  884.52
   spare_12_1      sg13g2_mux2_1     1468.32  888.30
   spare_12_2      sg13g2_a22oi_1    1472.64  884.52
   spare_12_3      sg13g2_a21oi_1    1475.52  880.74
   spare_12_4      sg13g2_o21ai_1    1470.24  884.52
   spare_12_5      sg13g2_nand2_1    1466.40  884.52
   spare_12_6      sg13g2_nand2_1    1473.60  880.74
   spare_12_7      sg13g2_nor2_1     1477.92  880.74
   spare_12_8      sg13g2_nor2_1     1468.32  892.08
   spare_12_9      sg13g2_inv_2      1466.40  888.30
   spare_12_10     sg13g2_inv_2      1470.24  892.08
   spare_12_11     sg13g2_buf_4      1472.16  892.08
   spare_12_tie_0  sg13g2_tielo      1471.68  880.74
   spare_12_tie_1  sg13g2_tielo      1479.84  895.86
   spare_12_tie_2  sg13g2_tielo      1474.56  899.64
   spare_12_tie_3  sg13g2_tielo      1464.48  884.52
   spare_13_0      sg13g2_sdfrbpq_1  1277.76  695.52
   spare_13_1      sg13g2_mux2_1     1277.76  691.74
   spare_13_2      sg13g2_a22oi_1    1271.04  695.52
   spare_13_3      sg13g2_a21oi_1    1274.40  699.30
   spare_13_4      sg13g2_o21ai_1    1277.76  687.96
   spare_13_5      sg13g2_nand2_1    1280.16  703.08
   spare_13_6      sg13g2_nand2_1    1274.40  703.08
   spare_13_7      sg13g2_nor2_1     1264.80  695.52
   spare_13_8      sg13g2_nor2_1     1262.88  695.52
   spare_13_9      sg13g2_inv_2      1268.16  691.74
   spare_13_10     sg13g2_inv_2      1276.32  703.08
   spare_13_11     sg13g2_buf_4      1273.92  695.52
   spare_13_tie_0  sg13g2_tielo      1275.36  680.40
   spare_13_tie_1  sg13g2_tielo      1287.84  699.30
   spare_13_tie_2  sg13g2_tielo      1260.96  691.74
   spare_13_tie_3  sg13g2_tielo      1266.24  691.74
   spare_14_0      sg13g2_sdfrbpq_1  1668.48  498.96
   spare_14_1      sg13g2_mux2_1     1668.48  502.74
   spare_14_2      sg13g2_a22oi_1    1665.60  495.18
   spare_14_3      sg13g2_a21oi_1    1666.08  502.74
   spare_14_4      sg13g2_o21ai_1    1662.24  498.96
   spare_14_5      sg13g2_nand2_1    1664.16  502.74
   spare_14_6      sg13g2_nand2_1    1660.32  498.96
   spare_14_7      sg13g2_nor2_1     1663.68  495.18
   spare_14_8      sg13g2_nor2_1     1673.28  502.74
   spare_14_9      sg13g2_inv_2      1670.88  491.40
   spare_14_10     sg13g2_inv_2      1668.96  491.40
   spare_14_11     sg13g2_buf_4      1664.64  498.96
   spare_14_tie_0  sg13g2_tielo      1661.76  495.18
   spare_14_tie_1  sg13g2_tielo      1672.80  491.40
   spare_14_tie_2  sg13g2_tielo      1659.84  495.18
   spare_14_tie_3  sg13g2_tielo      1667.04  510.30
   spare_15_0      sg13g2_sdfrbpq_1  1667.52  1470.42
   spare_15_1      sg13g2_mux2_1     1667.52  1481.76
   spare_15_2      sg13g2_a22oi_1    1664.64  1470.42
   spare_15_3      sg13g2_a21oi_1    1658.40  1474.20
   spare_15_4      sg13g2_o21ai_1    1660.80  1477.98
   spare_15_5      sg13g2_nand2_1    1658.88  1477.98
   spare_15_6      sg13g2_nand2_1    1662.24  1466.64
   spare_15_7      sg13g2_nor2_1     1681.44  1474.20
   spare_15_8      sg13g2_nor2_1     1660.32  1466.64
   spare_15_9      sg13g2_inv_2      1676.16  1481.76
   spare_15_10     sg13g2_inv_2      1662.72  1470.42
   spare_15_11     sg13g2_buf_4      1660.80  1474.20
   spare_15_tie_0  sg13g2_tielo      1683.36  1474.20
   spare_15_tie_1  sg13g2_tielo      1680.00  1477.98
   spare_15_tie_2  sg13g2_tielo      1658.40  1466.64
   spare_15_tie_3  sg13g2_tielo      1661.76  1462.86
   spare_16_0      sg13g2_sdfrbpq_1  1091.04  306.18
   spare_16_1      sg13g2_mux2_1     1086.24  306.18
   spare_16_2      sg13g2_a22oi_1    1083.36  306.18
   spare_16_3      sg13g2_a21oi_1    1083.84  309.96
   spare_16_4      sg13g2_o21ai_1    1101.12  298.62
   spare_16_5      sg13g2_nand2_1    1076.64  302.40
   spare_16_6      sg13g2_nand2_1    1090.08  317.52
   spare_16_7      sg13g2_nor2_1     1080.00  309.96
   spare_16_8      sg13g2_nor2_1     1107.84  294.84
   spare_16_9      sg13g2_inv_2      1085.28  313.74
   spare_16_10     sg13g2_inv_2      1081.92  309.96
   spare_16_11     sg13g2_buf_4      1092.00  317.52
   spare_16_tie_0  sg13g2_tielo      1104.00  313.74
   spare_16_tie_1  sg13g2_tielo      1088.16  317.52
   spare_16_tie_2  sg13g2_tielo      1095.84  317.52
   spare_16_tie_3  sg13g2_tielo      1078.08  309.96
   spare_17_0      sg13g2_sdfrbpq_1  2056.80  888.30
   spare_17_1      sg13g2_mux2_1     2056.32  884.52
   spare_17_2      sg13g2_a22oi_1    2056.32  899.64
   spare_17_3      sg13g2_a21oi_1    2059.68  892.08
   spare_17_4      sg13g2_o21ai_1    2052.96  895.86
   spare_17_5      sg13g2_nand2_1    2051.04  895.86
   spare_17_6      sg13g2_nand2_1    2054.40  899.64
   spare_17_7      sg13g2_nor2_1     2070.72  880.74
   spare_17_8      sg13g2_nor2_1     2059.20  899.64
   spare_17_9      sg13g2_inv_2      2049.12  895.86
   spare_17_10     sg13g2_inv_2      2065.92  873.18
   spare_17_11     sg13g2_buf_4      2063.04  880.74
   spare_17_tie_0  sg13g2_tielo      2056.32  873.18
   spare_17_tie_1  sg13g2_tielo      2052.48  899.64
   spare_17_tie_2  sg13g2_tielo      2070.72  876.96
   spare_17_tie_3  sg13g2_tielo      2061.12  899.64
   spare_18_0      sg13g2_sdfrbpq_1  1475.04  495.18
   spare_18_1      sg13g2_mux2_1     1477.92  502.74
   spare_18_2      sg13g2_a22oi_1    1468.32  495.18
   spare_18_3      sg13g2_a21oi_1    1475.04  506.52
   spare_18_4      sg13g2_o21ai_1    1455.36  495.18
   spare_18_5      sg13g2_nand2_1    1479.36  506.52
   spare_18_6      sg13g2_nand2_1    1471.20  483.84
   spare_18_7      sg13g2_nor2_1     1486.08  498.96
   spare_18_8      sg13g2_nor2_1     1473.12  506.52
   spare_18_9      sg13g2_inv_2      1485.12  506.52
   spare_18_10     sg13g2_inv_2      1477.44  506.52
   spare_18_11     sg13g2_buf_4      1482.24  498.96
   spare_18_tie_0  sg13g2_tielo      1453.44  495.18
   spare_18_tie_1  sg13g2_tielo      1487.04  506.52
   spare_18_tie_2  sg13g2_tielo      1488.96  506.52
   spare_18_tie_3  sg13g2_tielo      1474.08  483.84
   spare_19_0      sg13g2_sdfrbpq_1  1277.76  888.30
   spare_19_1      sg13g2_mux2_1     1274.40  884.52
   spare_19_2      sg13g2_a22oi_1    1274.88  888.30
   spare_19_3      sg13g2_a21oi_1    1272.48  888.30
   spare_19_4      sg13g2_o21ai_1    1272.00  884.52
   spare_19_5      sg13g2_nand2_1    1277.76  880.74
   spare_19_6      sg13g2_nand2_1    1273.92  892.08
   spare_19_7      sg13g2_nor2_1     1270.08  884.52
   spare_19_8      sg13g2_nor2_1     1275.84  880.74
   spare_19_9      sg13g2_inv_2      1279.68  880.74
   spare_19_10     sg13g2_inv_2      1275.84  892.08
   spare_19_11     sg13g2_buf_4      1277.76  892.08
   spare_19_tie_0  sg13g2_tielo      1272.00  892.08
   spare_19_tie_1  sg13g2_tielo      1272.48  880.74
   spare_19_tie_2  sg13g2_tielo      1277.76  876.96
   spare_19_tie_3  sg13g2_tielo      1273.92  876.96
   spare_20_0      sg13g2_sdfrbpq_1  1278.72  1084.86
   spare_20_1      sg13g2_mux2_1     1278.72  1081.08
   spare_20_2      sg13g2_a22oi_1    1276.32  1088.64
   spare_20_3      sg13g2_a21oi_1    1272.48  1084.86
   spare_20_4      sg13g2_o21ai_1    1278.72  1092.42
   spare_20_5      sg13g2_nand2_1    1272.48  1088.64
   spare_20_6      sg13g2_nand2_1    1278.72  1073.52
   spare_20_7      sg13g2_nor2_1     1261.44  1084.86
   spare_20_8      sg13g2_nor2_1     1270.08  1077.30
   spare_20_9      sg13g2_inv_2      1283.52  1096.20
   spare_20_10     sg13g2_inv_2      1274.40  1088.64
   spare_20_11     sg13g2_buf_4      1274.88  1084.86
   spare_20_tie_0  sg13g2_tielo      1280.16  1096.20
   spare_20_tie_1  sg13g2_tielo      1276.80  1073.52
   spare_20_tie_2  sg13g2_tielo      1280.64  1073.52
   spare_20_tie_3  sg13g2_tielo      1259.52  1084.86
   spare_21_0      sg13g2_sdfrbpq_1  1086.24  1081.08
   spare_21_1      sg13g2_mux2_1     1081.44  1081.08
   spare_21_2      sg13g2_a22oi_1    1086.24  1073.52
   spare_21_3      sg13g2_a21oi_1    1079.04  1081.08
   spare_21_4      sg13g2_o21ai_1    1081.92  1077.30
   spare_21_5      sg13g2_nand2_1    1077.12  1081.08
   spare_21_6      sg13g2_nand2_1    1080.00  1077.30
   spare_21_7      sg13g2_nor2_1     1089.12  1073.52
   spare_21_8      sg13g2_nor2_1     1079.04  1084.86
   spare_21_9      sg13g2_inv_2      1075.20  1081.08
   spare_21_10     sg13g2_inv_2      1080.96  1084.86
   spare_21_11     sg13g2_buf_4      1084.32  1077.30
   spare_21_tie_0  sg13g2_tielo      1086.24  1069.74
   spare_21_tie_1  sg13g2_tielo      1091.04  1092.42
   spare_21_tie_2  sg13g2_tielo      1077.12  1084.86
   spare_21_tie_3  sg13g2_tielo      1073.28  1081.08
   spare_22_0      sg13g2_sdfrbpq_1  2250.72  888.30
   spare_22_1      sg13g2_mux2_1     2250.72  884.52
   spare_22_2      sg13g2_a22oi_1    2244.00  884.52
   spare_22_3      sg13g2_a21oi_1    2250.72  880.74
   spare_22_4      sg13g2_o21ai_1    2250.72  895.86
   spare_22_5      sg13g2_nand2_1    2240.16  884.52
   spare_22_6      sg13g2_nand2_1    2248.80  880.74
   spare_22_7      sg13g2_nor2_1     2253.12  880.74
   spare_22_8      sg13g2_nor2_1     2253.12  895.86
   spare_22_9      sg13g2_inv_2      2242.08  884.52
   spare_22_10     sg13g2_inv_2      2244.96  888.30
   spare_22_11     sg13g2_buf_4      2246.88  884.52
   spare_22_tie_0  sg13g2_tielo      2244.00  892.08
   spare_22_tie_1  sg13g2_tielo      2250.72  876.96
   spare_22_tie_2  sg13g2_tielo      2258.40  884.52
   spare_22_tie_3  sg13g2_tielo      2255.04  880.74
   spare_23_0      sg13g2_sdfrbpq_1  1276.80  498.96
   spare_23_1      sg13g2_mux2_1     1272.00  498.96
   spare_23_2      sg13g2_a22oi_1    1276.80  506.52
   spare_23_3      sg13g2_a21oi_1    1269.60  498.96
   spare_23_4      sg13g2_o21ai_1    1267.20  498.96
   spare_23_5      sg13g2_nand2_1    1262.88  487.62
   spare_23_6      sg13g2_nand2_1    1274.88  487.62
   spare_23_7      sg13g2_nor2_1     1269.60  480.06
   spare_23_8      sg13g2_nor2_1     1272.96  487.62
   spare_23_9      sg13g2_inv_2      1286.88  502.74
   spare_23_10     sg13g2_inv_2      1271.04  487.62
   spare_23_11     sg13g2_buf_4      1276.80  487.62
   spare_23_tie_0  sg13g2_tielo      1262.88  498.96
   spare_23_tie_1  sg13g2_tielo      1265.76  502.74
   spare_23_tie_2  sg13g2_tielo      1276.80  514.08
   spare_23_tie_3  sg13g2_tielo      1260.96  487.62
   spare_24_0      sg13g2_sdfrbpq_1  1665.60  1663.20
   spare_24_1      sg13g2_mux2_1     1665.60  1670.76
   spare_24_2      sg13g2_a22oi_1    1662.72  1663.20
   spare_24_3      sg13g2_a21oi_1    1663.20  1670.76
   spare_24_4      sg13g2_o21ai_1    1660.80  1670.76
   spare_24_5      sg13g2_nand2_1    1654.08  1670.76
   spare_24_6      sg13g2_nand2_1    1662.72  1674.54
   spare_24_7      sg13g2_nor2_1     1672.80  1670.76
   spare_24_8      sg13g2_nor2_1     1665.60  1655.64
   spare_24_9      sg13g2_inv_2      1665.60  1678.32
   spare_24_10     sg13g2_inv_2      1668.00  1674.54
   spare_24_11     sg13g2_buf_4      1659.84  1666.98
   spare_24_tie_0  sg13g2_tielo      1661.28  1655.64
   spare_24_tie_1  sg13g2_tielo      1669.92  1674.54
   spare_24_tie_2  sg13g2_tielo      1660.80  1674.54
   spare_24_tie_3  sg13g2_tielo      1674.72  1670.76
   spare_25_0      sg13g2_sdfrbpq_1  1474.08  1663.20
   spare_25_1      sg13g2_mux2_1     1474.08  1670.76
   spare_25_2      sg13g2_a22oi_1    1471.20  1670.76
   spare_25_3      sg13g2_a21oi_1    1478.88  1670.76
   spare_25_4      sg13g2_o21ai_1    1470.72  1674.54
   spare_25_5      sg13g2_nand2_1    1466.88  1670.76
   spare_25_6      sg13g2_nand2_1    1486.56  1666.98
   spare_25_7      sg13g2_nor2_1     1468.80  1674.54
   spare_25_8      sg13g2_nor2_1     1464.96  1670.76
   spare_25_9      sg13g2_inv_2      1476.00  1655.64
   spare_25_10     sg13g2_inv_2      1468.32  1663.20
   spare_25_11     sg13g2_buf_4      1470.24  1663.20
   spare_25_tie_0  sg13g2_tielo      1488.48  1666.98
   spare_25_tie_1  sg13g2_tielo      1466.88  1674.54
   spare_25_tie_2  sg13g2_tielo      1463.04  1670.76
   spare_25_tie_3  sg13g2_tielo      1485.12  1670.76
   spare_26_0      sg13g2_sdfrbpq_1  1475.04  1474.20
   spare_26_1      sg13g2_mux2_1     1470.24  1466.64
   spare_26_2      sg13g2_a22oi_1    1468.32  1474.20
   spare_26_3      sg13g2_a21oi_1    1467.84  1466.64
   spare_26_4      sg13g2_o21ai_1    1486.56  1470.42
   spare_26_5      sg13g2_nand2_1    1463.52  1459.08
   spare_26_6      sg13g2_nand2_1    1488.96  1470.42
   spare_26_7      sg13g2_nor2_1     1468.80  1477.98
   spare_26_8      sg13g2_nor2_1     1475.04  1455.30
   spare_26_9      sg13g2_inv_2      1460.64  1477.98
   spare_26_10     sg13g2_inv_2      1470.24  1481.76
   spare_26_11     sg13g2_buf_4      1471.20  1474.20
   spare_26_tie_0  sg13g2_tielo      1483.20  1462.86
   spare_26_tie_1  sg13g2_tielo      1491.84  1474.20
   spare_26_tie_2  sg13g2_tielo      1473.12  1455.30
   spare_26_tie_3  sg13g2_tielo      1476.96  1451.52
   spare_27_0      sg13g2_sdfrbpq_1  1085.76  480.06
   spare_27_1      sg13g2_mux2_1     1085.76  487.62
   spare_27_2      sg13g2_a22oi_1    1082.88  487.62
   spare_27_3      sg13g2_a21oi_1    1085.76  468.72
   spare_27_4      sg13g2_o21ai_1    1090.56  487.62
   spare_27_5      sg13g2_nand2_1    1091.04  472.50
   spare_27_6      sg13g2_nand2_1    1083.84  468.72
   spare_27_7      sg13g2_nor2_1     1079.04  487.62
   spare_27_8      sg13g2_nor2_1     1092.96  472.50
   spare_27_9      sg13g2_inv_2      1081.92  468.72
   spare_27_10     sg13g2_inv_2      1080.96  487.62
   spare_27_11     sg13g2_buf_4      1092.48  476.28
   spare_27_tie_0  sg13g2_tielo      1073.76  476.28
   spare_27_tie_1  sg13g2_tielo      1086.72  464.94
   spare_27_tie_2  sg13g2_tielo      1086.72  495.18
   spare_27_tie_3  sg13g2_tielo      1077.12  487.62
   spare_28_0      sg13g2_sdfrbpq_1  2056.32  306.18
   spare_28_1      sg13g2_mux2_1     2056.32  313.74
   spare_28_2      sg13g2_a22oi_1    2053.44  313.74
   spare_28_3      sg13g2_a21oi_1    2061.12  313.74
   spare_28_4      sg13g2_o21ai_1    2063.52  313.74
   spare_28_5      sg13g2_nand2_1    2056.80  298.62
   spare_28_6      sg13g2_nand2_1    2055.84  321.30
   spare_28_7      sg13g2_nor2_1     2047.20  313.74
   spare_28_8      sg13g2_nor2_1     2054.88  298.62
   spare_28_9      sg13g2_inv_2      2058.72  298.62
   spare_28_10     sg13g2_inv_2      2049.12  313.74
   spare_28_11     sg13g2_buf_4      2048.64  306.18
   spare_28_tie_0  sg13g2_tielo      2065.92  313.74
   spare_28_tie_1  sg13g2_tielo      2053.92  321.30
   spare_28_tie_2  sg13g2_tielo      2056.32  294.84
   spare_28_tie_3  sg13g2_tielo      2056.32  325.08
   spare_29_0      sg13g2_sdfrbpq_1  1086.72  1270.08
   spare_29_1      sg13g2_mux2_1     1084.80  1273.86
   spare_29_2      sg13g2_a22oi_1    1090.56  1266.30
   spare_29_3      sg13g2_a21oi_1    1074.72  1273.86
   spare_29_4      sg13g2_o21ai_1    1084.32  1262.52
   spare_29_5      sg13g2_nand2_1    1090.56  1285.20
   spare_29_6      sg13g2_nand2_1    1072.80  1273.86
   spare_29_7      sg13g2_nor2_1     1084.80  1285.20
   spare_29_8      sg13g2_nor2_1     1098.24  1277.64
   spare_29_9      sg13g2_inv_2      1080.48  1262.52
   spare_29_10     sg13g2_inv_2      1080.48  1281.42
   spare_29_11     sg13g2_buf_4      1086.72  1262.52
   spare_29_tie_0  sg13g2_tielo      1070.88  1273.86
   spare_29_tie_1  sg13g2_tielo      1082.88  1285.20
   spare_29_tie_2  sg13g2_tielo      1082.88  1258.74
   spare_29_tie_3  sg13g2_tielo      1078.56  1281.42
   spare_30_0      sg13g2_sdfrbpq_1  2249.28  313.74
   spare_30_1      sg13g2_mux2_1     2244.48  313.74
   spare_30_2      sg13g2_a22oi_1    2241.60  313.74
   spare_30_3      sg13g2_a21oi_1    2245.92  321.30
   spare_30_4      sg13g2_o21ai_1    2239.20  313.74
   spare_30_5      sg13g2_nand2_1    2234.88  306.18
   spare_30_6      sg13g2_nand2_1    2259.84  317.52
   spare_30_7      sg13g2_nor2_1     2235.36  313.74
   spare_30_8      sg13g2_nor2_1     2246.40  302.40
   spare_30_9      sg13g2_inv_2      2259.84  309.96
   spare_30_10     sg13g2_inv_2      2257.92  317.52
   spare_30_11     sg13g2_buf_4      2252.16  321.30
   spare_30_tie_0  sg13g2_tielo      2261.76  317.52
   spare_30_tie_1  sg13g2_tielo      2249.28  298.62
   spare_30_tie_2  sg13g2_tielo      2237.28  313.74
   spare_30_tie_3  sg13g2_tielo      2233.44  313.74
   spare_31_0      sg13g2_sdfrbpq_1  890.40   899.64
   spare_31_1      sg13g2_mux2_1     890.40   895.86
   spare_31_2      sg13g2_a22oi_1    888.48   903.42
   spare_31_3      sg13g2_a21oi_1    888.00   895.86
   spare_31_4      sg13g2_o21ai_1    884.16   899.64
   spare_31_5      sg13g2_nand2_1    886.08   895.86
   spare_31_6      sg13g2_nand2_1    880.80   895.86
   spare_31_7      sg13g2_nor2_1     891.36   892.08
   spare_31_8      sg13g2_nor2_1     882.72   903.42
   spare_31_9      sg13g2_inv_2      878.88   895.86
   spare_31_10     sg13g2_inv_2      884.64   903.42
   spare_31_11     sg13g2_buf_4      886.56   899.64
   spare_31_tie_0  sg13g2_tielo      893.28   892.08
   spare_31_tie_1  sg13g2_tielo      897.12   895.86
   spare_31_tie_2  sg13g2_tielo      890.40   888.30
   spare_31_tie_3  sg13g2_tielo      880.80   899.64
   spare_32_0      sg13g2_sdfrbpq_1  1279.68  124.74
   spare_32_1      sg13g2_mux2_1     1277.28  128.52
   spare_32_2      sg13g2_a22oi_1    1276.32  136.08
   spare_32_3      sg13g2_a21oi_1    1273.92  136.08
   spare_32_4      sg13g2_o21ai_1    1279.68  139.86
   spare_32_5      sg13g2_nand2_1    1270.56  132.30
   spare_32_6      sg13g2_nand2_1    1266.72  132.30
   spare_32_7      sg13g2_nor2_1     1271.52  120.96
   spare_32_8      sg13g2_nor2_1     1289.28  132.30
   spare_32_9      sg13g2_inv_2      1277.28  117.18
   spare_32_10     sg13g2_inv_2      1275.84  120.96
   spare_32_11     sg13g2_buf_4      1273.44  128.52
   spare_32_tie_0  sg13g2_tielo      1282.08  139.86
   spare_32_tie_1  sg13g2_tielo      1264.80  132.30
   spare_32_tie_2  sg13g2_tielo      1269.60  120.96
   spare_32_tie_3  sg13g2_tielo      1287.36  120.96
   spare_33_0      sg13g2_sdfrbpq_1  2252.16  1655.64
   spare_33_1      sg13g2_mux2_1     2252.16  1651.86
   spare_33_2      sg13g2_a22oi_1    2249.28  1655.64
   spare_33_3      sg13g2_a21oi_1    2246.88  1655.64
   spare_33_4      sg13g2_o21ai_1    2249.76  1651.86
   spare_33_5      sg13g2_nand2_1    2243.04  1655.64
   spare_33_6      sg13g2_nand2_1    2254.08  1648.08
   spare_33_7      sg13g2_nor2_1     2249.76  1666.98
   spare_33_8      sg13g2_nor2_1     2259.36  1651.86
   spare_33_9      sg13g2_inv_2      2252.16  1644.30
   spare_33_10     sg13g2_inv_2      2244.96  1655.64
   spare_33_11     sg13g2_buf_4      2252.16  1659.42
   spare_33_tie_0  sg13g2_tielo      2256.00  1666.98
   spare_33_tie_1  sg13g2_tielo      2249.28  1663.20
   spare_33_tie_2  sg13g2_tielo      2250.24  1644.30
   spare_33_tie_3  sg13g2_tielo      2247.84  1666.98
   spare_34_0      sg13g2_sdfrbpq_1  690.24   1069.74
   spare_34_1      sg13g2_mux2_1     685.44   1069.74
   spare_34_2      sg13g2_a22oi_1    687.36   1077.30
   spare_34_3      sg13g2_a21oi_1    683.04   1069.74
   spare_34_4      sg13g2_o21ai_1    694.08   1065.96
   spare_34_5      sg13g2_nand2_1    696.48   1065.96
   spare_34_6      sg13g2_nand2_1    691.20   1081.08
   spare_34_7      sg13g2_nor2_1     695.52   1081.08
   spare_34_8      sg13g2_nor2_1     683.52   1077.30
   spare_34_9      sg13g2_inv_2      683.52   1062.18
   spare_34_10     sg13g2_inv_2      685.44   1077.30
   spare_34_11     sg13g2_buf_4      690.24   1058.40
   spare_34_tie_0  sg13g2_tielo      695.04   1077.30
   spare_34_tie_1  sg13g2_tielo      681.60   1077.30
   spare_34_tie_2  sg13g2_tielo      681.12   1054.62
   spare_34_tie_3  sg13g2_tielo      696.48   1062.18
   spare_35_0      sg13g2_sdfrbpq_1  2053.92  1655.64
   spare_35_1      sg13g2_mux2_1     2053.92  1651.86
   spare_35_2      sg13g2_a22oi_1    2051.04  1655.64
   spare_35_3      sg13g2_a21oi_1    2048.64  1655.64
   spare_35_4      sg13g2_o21ai_1    2051.52  1651.86
   spare_35_5      sg13g2_nand2_1    2046.72  1655.64
   spare_35_6      sg13g2_nand2_1    2053.92  1648.08
   spare_35_7      sg13g2_nor2_1     2050.08  1659.42
   spare_35_8      sg13g2_nor2_1     2057.76  1659.42
   spare_35_9      sg13g2_inv_2      2053.44  1663.20
   spare_35_10     sg13g2_inv_2      2052.00  1659.42
   spare_35_11     sg13g2_buf_4      2053.92  1659.42
   spare_35_tie_0  sg13g2_tielo      2049.60  1651.86
   spare_35_tie_1  sg13g2_tielo      2055.84  1648.08
   spare_35_tie_2  sg13g2_tielo      2048.16  1659.42
   spare_35_tie_3  sg13g2_tielo      2059.68  1659.42
   spare_36_0      sg13g2_sdfrbpq_1  1291.20  1651.86
   spare_36_1      sg13g2_mux2_1     1291.20  1655.64
   spare_36_2      sg13g2_a22oi_1    1288.32  1655.64
   spare_36_3      sg13g2_a21oi_1    1284.00  1651.86
   spare_36_4      sg13g2_o21ai_1    1296.00  1655.64
   spare_36_5      sg13g2_nand2_1    1282.08  1651.86
   spare_36_6      sg13g2_nand2_1    1289.28  1659.42
   spare_36_7      sg13g2_nor2_1     1294.08  1644.30
   spare_36_8      sg13g2_nor2_1     1284.48  1655.64
   spare_36_9      sg13g2_inv_2      1280.16  1651.86
   spare_36_10     sg13g2_inv_2      1286.40  1655.64
   spare_36_11     sg13g2_buf_4      1291.20  1659.42
   spare_36_tie_0  sg13g2_tielo      1287.36  1659.42
   spare_36_tie_1  sg13g2_tielo      1296.00  1644.30
   spare_36_tie_2  sg13g2_tielo      1282.56  1655.64
   spare_36_tie_3  sg13g2_tielo      1292.64  1640.52
   spare_37_0      sg13g2_sdfrbpq_1  504.00   1065.96
   spare_37_1      sg13g2_mux2_1     504.00   1062.18
   spare_37_2      sg13g2_a22oi_1    495.36   1058.40
   spare_37_3      sg13g2_a21oi_1    491.04   1073.52
   spare_37_4      sg13g2_o21ai_1    508.80   1062.18
   spare_37_5      sg13g2_nand2_1    498.24   1062.18
   spare_37_6      sg13g2_nand2_1    506.40   1058.40
   spare_37_7      sg13g2_nor2_1     490.08   1062.18
   spare_37_8      sg13g2_nor2_1     504.00   1054.62
   spare_37_9      sg13g2_inv_2      505.92   1054.62
   spare_37_10     sg13g2_inv_2      495.84   1073.52
   spare_37_11     sg13g2_buf_4      500.16   1062.18
   spare_37_tie_0  sg13g2_tielo      507.84   1054.62
   spare_37_tie_1  sg13g2_tielo      504.48   1081.08
   spare_37_tie_2  sg13g2_tielo      508.32   1077.30
   spare_37_tie_3  sg13g2_tielo      489.12   1073.52
   spare_38_0      sg13g2_sdfrbpq_1  701.76   907.20
   spare_38_1      sg13g2_mux2_1     696.96   907.20
   spare_38_2      sg13g2_a22oi_1    698.88   903.42
   spare_38_3      sg13g2_a21oi_1    694.56   907.20
   spare_38_4      sg13g2_o21ai_1    706.56   903.42
   spare_38_5      sg13g2_nand2_1    692.64   907.20
   spare_38_6      sg13g2_nand2_1    699.84   914.76
   spare_38_7      sg13g2_nor2_1     695.04   903.42
   spare_38_8      sg13g2_nor2_1     690.72   907.20
   spare_38_9      sg13g2_inv_2      701.76   895.86
   spare_38_10     sg13g2_inv_2      696.96   903.42
   spare_38_11     sg13g2_buf_4      701.76   914.76
   spare_38_tie_0  sg13g2_tielo      693.60   910.98
   spare_38_tie_1  sg13g2_tielo      693.12   903.42
   spare_38_tie_2  sg13g2_tielo      688.80   907.20
   spare_38_tie_3  sg13g2_tielo      699.84   895.86
   spare_39_0      sg13g2_sdfrbpq_1  1870.56  317.52
   spare_39_1      sg13g2_mux2_1     1870.56  313.74
   spare_39_2      sg13g2_a22oi_1    1870.08  321.30
   spare_39_3      sg13g2_a21oi_1    1868.16  313.74
   spare_39_4      sg13g2_o21ai_1    1864.32  317.52
   spare_39_5      sg13g2_nand2_1    1870.56  309.96
   spare_39_6      sg13g2_nand2_1    1866.24  313.74
   spare_39_7      sg13g2_nor2_1     1866.24  321.30
   spare_39_8      sg13g2_nor2_1     1872.00  325.08
   spare_39_9      sg13g2_inv_2      1868.64  309.96
   spare_39_10     sg13g2_inv_2      1868.16  321.30
   spare_39_11     sg13g2_buf_4      1866.72  317.52
   spare_39_tie_0  sg13g2_tielo      1864.32  321.30
   spare_39_tie_1  sg13g2_tielo      1867.68  325.08
   spare_39_tie_2  sg13g2_tielo      1873.92  325.08
   spare_39_tie_3  sg13g2_tielo      1870.56  328.86
   spare_40_0      sg13g2_sdfrbpq_1  2445.12  873.18
   spare_40_1      sg13g2_mux2_1     2445.12  869.40
   spare_40_2      sg13g2_a22oi_1    2442.24  873.18
   spare_40_3      sg13g2_a21oi_1    2442.72  876.96
   spare_40_4      sg13g2_o21ai_1    2448.96  876.96
   spare_40_5      sg13g2_nand2_1    2449.92  869.40
   spare_40_6      sg13g2_nand2_1    2438.88  869.40
   spare_40_7      sg13g2_nor2_1     2451.36  876.96
   spare_40_8      sg13g2_nor2_1     2451.84  869.40
   spare_40_9      sg13g2_inv_2      2436.96  869.40
   spare_40_10     sg13g2_inv_2      2433.12  869.40
   spare_40_11     sg13g2_buf_4      2445.12  876.96
   spare_40_tie_0  sg13g2_tielo      2453.28  876.96
   spare_40_tie_1  sg13g2_tielo      2433.12  873.18
   spare_40_tie_2  sg13g2_tielo      2449.92  880.74
   spare_40_tie_3  sg13g2_tielo      2435.04  869.40
   spare_41_0      sg13g2_sdfrbpq_1  1087.20  147.42
   spare_41_1      sg13g2_mux2_1     1087.20  143.64
   spare_41_2      sg13g2_a22oi_1    1084.32  147.42
   spare_41_3      sg13g2_a21oi_1    1080.96  143.64
   spare_41_4      sg13g2_o21ai_1    1078.56  143.64
   spare_41_5      sg13g2_nand2_1    1089.12  132.30
   spare_41_6      sg13g2_nand2_1    1084.80  154.98
   spare_41_7      sg13g2_nor2_1     1087.20  128.52
   spare_41_8      sg13g2_nor2_1     1087.20  158.76
   spare_41_9      sg13g2_inv_2      1091.04  132.30
   spare_41_10     sg13g2_inv_2      1087.20  132.30
   spare_41_11     sg13g2_buf_4      1083.36  143.64
   spare_41_tie_0  sg13g2_tielo      1082.88  154.98
   spare_41_tie_1  sg13g2_tielo      1071.36  143.64
   spare_41_tie_2  sg13g2_tielo      1085.28  128.52
   spare_41_tie_3  sg13g2_tielo      1085.28  158.76
   spare_42_0      sg13g2_sdfrbpq_1  886.56   1069.74
   spare_42_1      sg13g2_mux2_1     886.56   1065.96
   spare_42_2      sg13g2_a22oi_1    883.68   1069.74
   spare_42_3      sg13g2_a21oi_1    881.28   1069.74
   spare_42_4      sg13g2_o21ai_1    884.16   1065.96
   spare_42_5      sg13g2_nand2_1    879.36   1069.74
   spare_42_6      sg13g2_nand2_1    882.72   1073.52
   spare_42_7      sg13g2_nor2_1     882.24   1065.96
   spare_42_8      sg13g2_nor2_1     888.00   1062.18
   spare_42_9      sg13g2_inv_2      877.44   1069.74
   spare_42_10     sg13g2_inv_2      884.64   1073.52
   spare_42_11     sg13g2_buf_4      886.56   1073.52
   spare_42_tie_0  sg13g2_tielo      880.80   1073.52
   spare_42_tie_1  sg13g2_tielo      880.32   1065.96
   spare_42_tie_2  sg13g2_tielo      889.92   1062.18
   spare_42_tie_3  sg13g2_tielo      875.52   1069.74
   spare_43_0      sg13g2_sdfrbpq_1  1442.88  313.74
   spare_43_1      sg13g2_mux2_1     1442.40  317.52
   spare_43_2      sg13g2_a22oi_1    1442.88  309.96
   spare_43_3      sg13g2_a21oi_1    1440.48  309.96
   spare_43_4      sg13g2_o21ai_1    1436.64  313.74
   spare_43_5      sg13g2_nand2_1    1444.32  306.18
   spare_43_6      sg13g2_nand2_1    1442.40  306.18
   spare_43_7      sg13g2_nor2_1     1438.56  309.96
   spare_43_8      sg13g2_nor2_1     1434.72  313.74
   spare_43_9      sg13g2_inv_2      1446.24  306.18
   spare_43_10     sg13g2_inv_2      1436.64  309.96
   spare_43_11     sg13g2_buf_4      1439.04  313.74
   spare_43_tie_0  sg13g2_tielo      1430.88  313.74
   spare_43_tie_1  sg13g2_tielo      1432.80  313.74
   spare_43_tie_2  sg13g2_tielo      1448.16  306.18
   spare_43_tie_3  sg13g2_tielo      1434.72  309.96
   spare_44_0      sg13g2_sdfrbpq_1  1852.80  1496.88
   spare_44_1      sg13g2_mux2_1     1852.80  1493.10
   spare_44_2      sg13g2_a22oi_1    1849.92  1493.10
   spare_44_3      sg13g2_a21oi_1    1846.56  1496.88
   spare_44_4      sg13g2_o21ai_1    1844.16  1496.88
   spare_44_5      sg13g2_nand2_1    1846.08  1493.10
   spare_44_6      sg13g2_nand2_1    1842.24  1496.88
   spare_44_7      sg13g2_nor2_1     1852.80  1508.22
   spare_44_8      sg13g2_nor2_1     1844.16  1493.10
   spare_44_9      sg13g2_inv_2      1843.68  1500.66
   spare_44_10     sg13g2_inv_2      1848.00  1493.10
   spare_44_11     sg13g2_buf_4      1848.96  1496.88
   spare_44_tie_0  sg13g2_tielo      1850.88  1508.22
   spare_44_tie_1  sg13g2_tielo      1854.72  1485.54
   spare_44_tie_2  sg13g2_tielo      1854.72  1508.22
   spare_44_tie_3  sg13g2_tielo      1841.76  1500.66
   spare_45_0      sg13g2_sdfrbpq_1  1849.92  468.72
   spare_45_1      sg13g2_mux2_1     1845.12  468.72
   spare_45_2      sg13g2_a22oi_1    1849.44  461.16
   spare_45_3      sg13g2_a21oi_1    1852.32  461.16
   spare_45_4      sg13g2_o21ai_1    1852.32  457.38
   spare_45_5      sg13g2_nand2_1    1849.92  457.38
   spare_45_6      sg13g2_nand2_1    1850.88  480.06
   spare_45_7      sg13g2_nor2_1     1838.40  468.72
   spare_45_8      sg13g2_nor2_1     1841.28  472.50
   spare_45_9      sg13g2_inv_2      1848.96  480.06
   spare_45_10     sg13g2_inv_2      1844.64  457.38
   spare_45_11     sg13g2_buf_4      1849.44  464.94
   spare_45_tie_0  sg13g2_tielo      1854.72  457.38
   spare_45_tie_1  sg13g2_tielo      1836.48  468.72
   spare_45_tie_2  sg13g2_tielo      1839.36  472.50
   spare_45_tie_3  sg13g2_tielo      1849.92  453.60
   spare_46_0      sg13g2_sdfrbpq_1  1853.28  1674.54
   spare_46_1      sg13g2_mux2_1     1853.28  1670.76
   spare_46_2      sg13g2_a22oi_1    1850.40  1670.76
   spare_46_3      sg13g2_a21oi_1    1847.04  1674.54
   spare_46_4      sg13g2_o21ai_1    1853.28  1682.10
   spare_46_5      sg13g2_nand2_1    1855.68  1682.10
   spare_46_6      sg13g2_nand2_1    1855.20  1685.88
   spare_46_7      sg13g2_nor2_1     1849.44  1685.88
   spare_46_8      sg13g2_nor2_1     1857.60  1682.10
   spare_46_9      sg13g2_inv_2      1853.28  1685.88
   spare_46_10     sg13g2_inv_2      1851.36  1685.88
   spare_46_11     sg13g2_buf_4      1849.44  1674.54
   spare_46_tie_0  sg13g2_tielo      1851.36  1693.44
   spare_46_tie_1  sg13g2_tielo      1867.20  1682.10
   spare_46_tie_2  sg13g2_tielo      1849.44  1663.20
   spare_46_tie_3  sg13g2_tielo      1847.52  1685.88
   spare_47_0      sg13g2_sdfrbpq_1  303.36   1693.44
   spare_47_1      sg13g2_mux2_1     303.36   1697.22
   spare_47_2      sg13g2_a22oi_1    300.48   1693.44
   spare_47_3      sg13g2_a21oi_1    298.08   1693.44
   spare_47_4      sg13g2_o21ai_1    300.96   1689.66
   spare_47_5      sg13g2_nand2_1    296.16   1697.22
   spare_47_6      sg13g2_nand2_1    299.52   1697.22
   spare_47_7      sg13g2_nor2_1     299.04   1689.66
   spare_47_8      sg13g2_nor2_1     294.24   1697.22
   spare_47_9      sg13g2_inv_2      297.12   1689.66
   spare_47_10     sg13g2_inv_2      301.44   1697.22
   spare_47_11     sg13g2_buf_4      303.36   1689.66
   spare_47_tie_0  sg13g2_tielo      292.32   1697.22
   spare_47_tie_1  sg13g2_tielo      295.20   1693.44
   spare_47_tie_2  sg13g2_tielo      320.16   1693.44
   spare_47_tie_3  sg13g2_tielo      290.40   1697.22
   spare_48_0      sg13g2_sdfrbpq_1  72.00    695.52
   spare_48_1      sg13g2_mux2_1     67.20    695.52
   spare_48_2      sg13g2_a22oi_1    58.08    687.96
   spare_48_3      sg13g2_a21oi_1    76.80    703.08
   spare_48_4      sg13g2_o21ai_1    77.76    687.96
   spare_48_5      sg13g2_nand2_1    57.60    691.74
   spare_48_6      sg13g2_nand2_1    52.80    695.52
   spare_48_7      sg13g2_nor2_1     48.96    695.52
   spare_48_8      sg13g2_nor2_1     59.04    680.40
   spare_48_9      sg13g2_inv_2      84.00    706.86
   spare_48_10     sg13g2_inv_2      50.88    695.52
   spare_48_11     sg13g2_buf_4      59.52    691.74
   spare_48_tie_0  sg13g2_tielo      83.04    684.18
   spare_48_tie_1  sg13g2_tielo      47.04    695.52
   spare_48_tie_2  sg13g2_tielo      84.48    710.64
   spare_48_tie_3  sg13g2_tielo      53.76    684.18
   spare_49_0      sg13g2_sdfrbpq_1  1086.72  691.74
   spare_49_1      sg13g2_mux2_1     1082.40  695.52
   spare_49_2      sg13g2_a22oi_1    1083.84  703.08
   spare_49_3      sg13g2_a21oi_1    1080.00  695.52
   spare_49_4      sg13g2_o21ai_1    1080.48  699.30
   spare_49_5      sg13g2_nand2_1    1081.92  703.08
   spare_49_6      sg13g2_nand2_1    1076.16  695.52
   spare_49_7      sg13g2_nor2_1     1078.56  699.30
   spare_49_8      sg13g2_nor2_1     1086.72  706.86
   spare_49_9      sg13g2_inv_2      1080.00  703.08
   spare_49_10     sg13g2_inv_2      1078.08  695.52
   spare_49_11     sg13g2_buf_4      1086.72  703.08
   spare_49_tie_0  sg13g2_tielo      1090.56  703.08
   spare_49_tie_1  sg13g2_tielo      1074.24  695.52
   spare_49_tie_2  sg13g2_tielo      1076.64  699.30
   spare_49_tie_3  sg13g2_tielo      1084.80  710.64
   spare_50_0      sg13g2_sdfrbpq_1  2053.92  1508.22
   spare_50_1      sg13g2_mux2_1     2049.12  1508.22
   spare_50_2      sg13g2_a22oi_1    2053.92  1523.34
   spare_50_3      sg13g2_a21oi_1    2059.68  1515.78
   spare_50_4      sg13g2_o21ai_1    2046.72  1508.22
   spare_50_5      sg13g2_nand2_1    2052.00  1500.66
   spare_50_6      sg13g2_nand2_1    2053.92  1527.12
   spare_50_7      sg13g2_nor2_1     2048.16  1504.44
   spare_50_8      sg13g2_nor2_1     2060.16  1519.56
   spare_50_9      sg13g2_inv_2      2056.80  1523.34
   spare_50_10     sg13g2_inv_2      2044.80  1508.22
   spare_50_11     sg13g2_buf_4      2053.92  1500.66
   spare_50_tie_0  sg13g2_tielo      2042.88  1508.22
   spare_50_tie_1  sg13g2_tielo      2055.84  1527.12
   spare_50_tie_2  sg13g2_tielo      2050.08  1527.12
   spare_50_tie_3  sg13g2_tielo      2057.76  1500.66
   spare_51_0      sg13g2_sdfrbpq_1  2442.72  1512.00
   spare_51_1      sg13g2_mux2_1     2437.92  1512.00
   spare_51_2      sg13g2_a22oi_1    2435.04  1512.00
   spare_51_3      sg13g2_a21oi_1    2444.64  1519.56
   spare_51_4      sg13g2_o21ai_1    2450.40  1515.78
   spare_51_5      sg13g2_nand2_1    2447.04  1519.56
   spare_51_6      sg13g2_nand2_1    2440.80  1496.88
   spare_51_7      sg13g2_nor2_1     2452.80  1515.78
   spare_51_8      sg13g2_nor2_1     2458.56  1504.44
   spare_51_9      sg13g2_inv_2      2448.96  1519.56
   spare_51_10     sg13g2_inv_2      2452.32  1508.22
   spare_51_11     sg13g2_buf_4      2446.56  1515.78
   spare_51_tie_0  sg13g2_tielo      2453.76  1519.56
   spare_51_tie_1  sg13g2_tielo      2439.84  1500.66
   spare_51_tie_2  sg13g2_tielo      2463.36  1508.22
   spare_51_tie_3  sg13g2_tielo      2438.40  1530.90
   spare_52_0      sg13g2_sdfrbpq_1  2254.08  1512.00
   spare_52_1      sg13g2_mux2_1     2253.60  1508.22
   spare_52_2      sg13g2_a22oi_1    2251.20  1512.00
   spare_52_3      sg13g2_a21oi_1    2250.24  1515.78
   spare_52_4      sg13g2_o21ai_1    2247.84  1515.78
   spare_52_5      sg13g2_nand2_1    2254.08  1523.34
   spare_52_6      sg13g2_nand2_1    2252.16  1500.66
   spare_52_7      sg13g2_nor2_1     2252.16  1523.34
   spare_52_8      sg13g2_nor2_1     2256.00  1500.66
   spare_52_9      sg13g2_inv_2      2244.48  1515.78
   spare_52_10     sg13g2_inv_2      2254.08  1500.66
   spare_52_11     sg13g2_buf_4      2249.76  1508.22
   spare_52_tie_0  sg13g2_tielo      2247.84  1508.22
   spare_52_tie_1  sg13g2_tielo      2250.24  1500.66
   spare_52_tie_2  sg13g2_tielo      2250.24  1523.34
   spare_52_tie_3  sg13g2_tielo      2261.76  1519.56
   spare_53_0      sg13g2_sdfrbpq_1  328.32   1073.52
   spare_53_1      sg13g2_mux2_1     324.96   1069.74
   spare_53_2      sg13g2_a22oi_1    325.44   1065.96
   spare_53_3      sg13g2_a21oi_1    328.32   1084.86
   spare_53_4      sg13g2_o21ai_1    318.72   1077.30
   spare_53_5      sg13g2_nand2_1    334.56   1084.86
   spare_53_6      sg13g2_nand2_1    334.56   1062.18
   spare_53_7      sg13g2_nor2_1     335.52   1081.08
   spare_53_8      sg13g2_nor2_1     328.32   1088.64
   spare_53_9      sg13g2_inv_2      316.80   1077.30
   spare_53_10     sg13g2_inv_2      326.40   1084.86
   spare_53_11     sg13g2_buf_4      328.32   1065.96
   spare_53_tie_0  sg13g2_tielo      332.64   1062.18
   spare_53_tie_1  sg13g2_tielo      332.64   1084.86
   spare_53_tie_2  sg13g2_tielo      335.52   1065.96
   spare_53_tie_3  sg13g2_tielo      323.04   1062.18
   spare_54_0      sg13g2_sdfrbpq_1  2059.20  453.60
   spare_54_1      sg13g2_mux2_1     2055.84  457.38
   spare_54_2      sg13g2_a22oi_1    2052.96  457.38
   spare_54_3      sg13g2_a21oi_1    2057.28  446.04
   spare_54_4      sg13g2_o21ai_1    2048.16  457.38
   spare_54_5      sg13g2_nand2_1    2048.64  449.82
   spare_54_6      sg13g2_nand2_1    2040.96  449.82
   spare_54_7      sg13g2_nor2_1     2042.88  457.38
   spare_54_8      sg13g2_nor2_1     2051.52  468.72
   spare_54_9      sg13g2_inv_2      2048.64  442.26
   spare_54_10     sg13g2_inv_2      2050.56  442.26
   spare_54_11     sg13g2_buf_4      2055.84  449.82
   spare_54_tie_0  sg13g2_tielo      2044.80  457.38
   spare_54_tie_1  sg13g2_tielo      2066.88  457.38
   spare_54_tie_2  sg13g2_tielo      2046.72  449.82
   spare_54_tie_3  sg13g2_tielo      2040.48  453.60
   spare_55_0      sg13g2_sdfrbpq_1  2647.20  1035.72
   spare_55_1      sg13g2_mux2_1     2647.20  1031.94
   spare_55_2      sg13g2_a22oi_1    2644.32  1031.94
   spare_55_3      sg13g2_a21oi_1    2640.96  1035.72
   spare_55_4      sg13g2_o21ai_1    2652.00  1031.94
   spare_55_5      sg13g2_nand2_1    2642.40  1031.94
   spare_55_6      sg13g2_nand2_1    2650.56  1028.16
   spare_55_7      sg13g2_nor2_1     2637.12  1035.72
   spare_55_8      sg13g2_nor2_1     2644.32  1028.16
   spare_55_9      sg13g2_inv_2      2640.48  1031.94
   spare_55_10     sg13g2_inv_2      2639.04  1035.72
   spare_55_11     sg13g2_buf_4      2643.36  1035.72
   spare_55_tie_0  sg13g2_tielo      2650.56  1020.60
   spare_55_tie_1  sg13g2_tielo      2656.32  1031.94
   spare_55_tie_2  sg13g2_tielo      2635.20  1035.72
   spare_55_tie_3  sg13g2_tielo      2638.56  1031.94
   spare_56_0      sg13g2_sdfrbpq_1  2417.28  1651.86
   spare_56_1      sg13g2_mux2_1     2414.88  1648.08
   spare_56_2      sg13g2_a22oi_1    2412.00  1648.08
   spare_56_3      sg13g2_a21oi_1    2414.88  1659.42
   spare_56_4      sg13g2_o21ai_1    2409.60  1648.08
   spare_56_5      sg13g2_nand2_1    2417.28  1659.42
   spare_56_6      sg13g2_nand2_1    2407.68  1648.08
   spare_56_7      sg13g2_nor2_1     2422.08  1655.64
   spare_56_8      sg13g2_nor2_1     2414.88  1663.20
   spare_56_9      sg13g2_inv_2      2419.20  1659.42
   spare_56_10     sg13g2_inv_2      2420.16  1655.64
   spare_56_11     sg13g2_buf_4      2416.32  1655.64
   spare_56_tie_0  sg13g2_tielo      2405.76  1648.08
   spare_56_tie_1  sg13g2_tielo      2424.00  1655.64
   spare_56_tie_2  sg13g2_tielo      2412.96  1663.20
   spare_56_tie_3  sg13g2_tielo      2416.80  1663.20
   spare_57_0      sg13g2_sdfrbpq_1  503.52   884.52
   spare_57_1      sg13g2_mux2_1     503.52   880.74
   spare_57_2      sg13g2_a22oi_1    500.64   880.74
   spare_57_3      sg13g2_a21oi_1    505.44   876.96
   spare_57_4      sg13g2_o21ai_1    503.52   892.08
   spare_57_5      sg13g2_nand2_1    499.20   888.30
   spare_57_6      sg13g2_nand2_1    496.32   892.08
   spare_57_7      sg13g2_nor2_1     508.32   880.74
   spare_57_8      sg13g2_nor2_1     501.60   892.08
   spare_57_9      sg13g2_inv_2      509.28   888.30
   spare_57_10     sg13g2_inv_2      507.36   888.30
   spare_57_11     sg13g2_buf_4      503.52   888.30
   spare_57_tie_0  sg13g2_tielo      507.84   876.96
   spare_57_tie_1  sg13g2_tielo      505.92   892.08
   spare_57_tie_2  sg13g2_tielo      497.28   888.30
   spare_57_tie_3  sg13g2_tielo      494.40   892.08
   spare_58_0      sg13g2_sdfrbpq_1  2614.56  903.42
   spare_58_1      sg13g2_mux2_1     2614.56  899.64
   spare_58_2      sg13g2_a22oi_1    2611.68  903.42
   spare_58_3      sg13g2_a21oi_1    2609.28  903.42
   spare_58_4      sg13g2_o21ai_1    2612.16  899.64
   spare_58_5      sg13g2_nand2_1    2607.36  903.42
   spare_58_6      sg13g2_nand2_1    2614.56  895.86
   spare_58_7      sg13g2_nor2_1     2614.56  910.98
   spare_58_8      sg13g2_nor2_1     2610.72  907.20
   spare_58_9      sg13g2_inv_2      2618.40  907.20
   spare_58_10     sg13g2_inv_2      2612.64  907.20
   spare_58_11     sg13g2_buf_4      2614.56  907.20
   spare_58_tie_0  sg13g2_tielo      2610.24  899.64
   spare_58_tie_1  sg13g2_tielo      2619.36  899.64
   spare_58_tie_2  sg13g2_tielo      2605.44  903.42
   spare_58_tie_3  sg13g2_tielo      2612.64  895.86
   spare_59_0      sg13g2_sdfrbpq_1  121.92   253.26
   spare_59_1      sg13g2_mux2_1     117.12   253.26
   spare_59_2      sg13g2_a22oi_1    121.92   241.92
   spare_59_3      sg13g2_a21oi_1    102.24   249.48
   spare_59_4      sg13g2_o21ai_1    127.20   238.14
   spare_59_5      sg13g2_nand2_1    120.00   241.92
   spare_59_6      sg13g2_nand2_1    100.32   249.48
   spare_59_7      sg13g2_nor2_1     112.80   234.36
   spare_59_8      sg13g2_nor2_1     118.08   241.92
   spare_59_9      sg13g2_inv_2      120.96   234.36
   spare_59_10     sg13g2_inv_2      103.68   253.26
   spare_59_11     sg13g2_buf_4      113.28   253.26
   spare_59_tie_0  sg13g2_tielo      101.76   253.26
   spare_59_tie_1  sg13g2_tielo      114.72   238.14
   spare_59_tie_2  sg13g2_tielo      120.00   268.38
   spare_59_tie_3  sg13g2_tielo      112.80   238.14
   spare_60_0      sg13g2_sdfrbpq_1  1677.12  359.10
   spare_60_1      sg13g2_mux2_1     1673.76  362.88
   spare_60_2      sg13g2_a22oi_1    1670.88  362.88
   spare_60_3      sg13g2_a21oi_1    1674.24  351.54
   spare_60_4      sg13g2_o21ai_1    1673.76  366.66
   spare_60_5      sg13g2_nand2_1    1676.16  366.66
   spare_60_6      sg13g2_nand2_1    1673.76  347.76
   spare_60_7      sg13g2_nor2_1     1669.92  366.66
   spare_60_8      sg13g2_nor2_1     1680.48  351.54
   spare_60_9      sg13g2_inv_2      1661.76  351.54
   spare_60_10     sg13g2_inv_2      1676.16  347.76
   spare_60_11     sg13g2_buf_4      1670.40  351.54
   spare_60_tie_0  sg13g2_tielo      1678.08  347.76
   spare_60_tie_1  sg13g2_tielo      1668.00  366.66
   spare_60_tie_2  sg13g2_tielo      1682.40  351.54
   spare_60_tie_3  sg13g2_tielo      1663.68  351.54
   spare_61_0      sg13g2_sdfrbpq_1  317.76   888.30
   spare_61_1      sg13g2_mux2_1     317.76   884.52
   spare_61_2      sg13g2_a22oi_1    314.88   884.52
   spare_61_3      sg13g2_a21oi_1    311.52   884.52
   spare_61_4      sg13g2_o21ai_1    317.76   880.74
   spare_61_5      sg13g2_nand2_1    309.60   884.52
   spare_61_6      sg13g2_nand2_1    322.56   884.52
   spare_61_7      sg13g2_nor2_1     315.84   880.74
   spare_61_8      sg13g2_nor2_1     320.16   880.74
   spare_61_9      sg13g2_inv_2      306.24   888.30
   spare_61_10     sg13g2_inv_2      312.00   888.30
   spare_61_11     sg13g2_buf_4      313.92   888.30
   spare_61_tie_0  sg13g2_tielo      320.64   895.86
   spare_61_tie_1  sg13g2_tielo      307.68   884.52
   spare_61_tie_2  sg13g2_tielo      324.48   884.52
   spare_61_tie_3  sg13g2_tielo      317.76   876.96
   spare_62_0      sg13g2_sdfrbpq_1  2056.80  1024.38
   spare_62_1      sg13g2_mux2_1     2056.80  1020.60
   spare_62_2      sg13g2_a22oi_1    2053.92  1020.60
   spare_62_3      sg13g2_a21oi_1    2050.56  1035.72
   spare_62_4      sg13g2_o21ai_1    2059.20  1016.82
   spare_62_5      sg13g2_nand2_1    2053.44  1013.04
   spare_62_6      sg13g2_nand2_1    2063.52  1020.60
   spare_62_7      sg13g2_nor2_1     2059.20  1013.04
   spare_62_8      sg13g2_nor2_1     2043.84  1031.94
   spare_62_9      sg13g2_inv_2      2065.44  1020.60
   spare_62_10     sg13g2_inv_2      2048.64  1035.72
   spare_62_11     sg13g2_buf_4      2052.96  1016.82
   spare_62_tie_0  sg13g2_tielo      2056.80  1013.04
   spare_62_tie_1  sg13g2_tielo      2050.56  1039.50
   spare_62_tie_2  sg13g2_tielo      2061.60  1020.60
   spare_62_tie_3  sg13g2_tielo      2075.04  1020.60
   spare_63_0      sg13g2_sdfrbpq_1  2447.04  1028.16
   spare_63_1      sg13g2_mux2_1     2447.04  1016.82
   spare_63_2      sg13g2_a22oi_1    2444.16  1028.16
   spare_63_3      sg13g2_a21oi_1    2438.40  1024.38
   spare_63_4      sg13g2_o21ai_1    2441.76  1028.16
   spare_63_5      sg13g2_nand2_1    2462.88  1024.38
   spare_63_6      sg13g2_nand2_1    2436.48  1020.60
   spare_63_7      sg13g2_nor2_1     2444.16  1016.82
   spare_63_8      sg13g2_nor2_1     2442.24  1016.82
   spare_63_9      sg13g2_inv_2      2458.08  1016.82
   spare_63_10     sg13g2_inv_2      2451.84  1016.82
   spare_63_11     sg13g2_buf_4      2447.04  1031.94
   spare_63_tie_0  sg13g2_tielo      2438.40  1028.16
   spare_63_tie_1  sg13g2_tielo      2453.28  1031.94
   spare_63_tie_2  sg13g2_tielo      2438.40  1020.60
   spare_63_tie_3  sg13g2_tielo      2460.00  1016.82
   spare_64_0      sg13g2_sdfrbpq_1  504.00   241.92
   spare_64_1      sg13g2_mux2_1     504.00   245.70
   spare_64_2      sg13g2_a22oi_1    501.12   245.70
   spare_64_3      sg13g2_a21oi_1    491.52   245.70
   spare_64_4      sg13g2_o21ai_1    498.72   245.70
   spare_64_5      sg13g2_nand2_1    505.92   238.14
   spare_64_6      sg13g2_nand2_1    504.00   234.36
   spare_64_7      sg13g2_nor2_1     507.84   238.14
   spare_64_8      sg13g2_nor2_1     489.60   245.70
   spare_64_9      sg13g2_inv_2      498.72   253.26
   spare_64_10     sg13g2_inv_2      504.00   238.14
   spare_64_11     sg13g2_buf_4      501.60   249.48
   spare_64_tie_0  sg13g2_tielo      502.08   234.36
   spare_64_tie_1  sg13g2_tielo      505.92   234.36
   spare_64_tie_2  sg13g2_tielo      487.68   245.70
   spare_64_tie_3  sg13g2_tielo      496.80   253.26
   spare_65_0      sg13g2_sdfrbpq_1  2254.08  1024.38
   spare_65_1      sg13g2_mux2_1     2249.28  1024.38
   spare_65_2      sg13g2_a22oi_1    2254.08  1016.82
   spare_65_3      sg13g2_a21oi_1    2246.88  1024.38
   spare_65_4      sg13g2_o21ai_1    2254.08  1031.94
   spare_65_5      sg13g2_nand2_1    2252.16  1016.82
   spare_65_6      sg13g2_nand2_1    2252.16  1031.94
   spare_65_7      sg13g2_nor2_1     2248.32  1020.60
   spare_65_8      sg13g2_nor2_1     2256.48  1031.94
   spare_65_9      sg13g2_inv_2      2256.96  1016.82
   spare_65_10     sg13g2_inv_2      2250.24  1020.60
   spare_65_11     sg13g2_buf_4      2252.16  1020.60
   spare_65_tie_0  sg13g2_tielo      2243.04  1024.38
   spare_65_tie_1  sg13g2_tielo      2255.52  1013.04
   spare_65_tie_2  sg13g2_tielo      2250.24  1016.82
   spare_65_tie_3  sg13g2_tielo      2250.24  1031.94
   spare_66_0      sg13g2_sdfrbpq_1  2249.28  453.60
   spare_66_1      sg13g2_mux2_1     2249.76  449.82
   spare_66_2      sg13g2_a22oi_1    2246.40  453.60
   spare_66_3      sg13g2_a21oi_1    2244.00  453.60
   spare_66_4      sg13g2_o21ai_1    2246.88  446.04
   spare_66_5      sg13g2_nand2_1    2242.08  453.60
   spare_66_6      sg13g2_nand2_1    2251.20  446.04
   spare_66_7      sg13g2_nor2_1     2249.28  461.16
   spare_66_8      sg13g2_nor2_1     2245.44  457.38
   spare_66_9      sg13g2_inv_2      2253.12  457.38
   spare_66_10     sg13g2_inv_2      2247.36  457.38
   spare_66_11     sg13g2_buf_4      2249.28  457.38
   spare_66_tie_0  sg13g2_tielo      2241.60  449.82
   spare_66_tie_1  sg13g2_tielo      2254.56  449.82
   spare_66_tie_2  sg13g2_tielo      2240.16  453.60
   spare_66_tie_3  sg13g2_tielo      2249.28  446.04
   spare_67_0      sg13g2_sdfrbpq_1  500.16   1723.68
   spare_67_1      sg13g2_mux2_1     495.36   1723.68
   spare_67_2      sg13g2_a22oi_1    503.04   1712.34
   spare_67_3      sg13g2_a21oi_1    503.04   1735.02
   spare_67_4      sg13g2_o21ai_1    500.64   1712.34
   spare_67_5      sg13g2_nand2_1    505.44   1735.02
   spare_67_6      sg13g2_nand2_1    509.28   1716.12
   spare_67_7      sg13g2_nor2_1     505.92   1712.34
   spare_67_8      sg13g2_nor2_1     503.04   1708.56
   spare_67_9      sg13g2_inv_2      503.04   1738.80
   spare_67_10     sg13g2_inv_2      501.12   1735.02
   spare_67_11     sg13g2_buf_4      505.44   1716.12
   spare_67_tie_0  sg13g2_tielo      499.20   1735.02
   spare_67_tie_1  sg13g2_tielo      507.36   1735.02
   spare_67_tie_2  sg13g2_tielo      507.84   1712.34
   spare_67_tie_3  sg13g2_tielo      511.68   1731.24
   spare_68_0      sg13g2_sdfrbpq_1  1100.64  1614.06
   spare_68_1      sg13g2_mux2_1     1100.64  1610.28
   spare_68_2      sg13g2_a22oi_1    1093.92  1614.06
   spare_68_3      sg13g2_a21oi_1    1100.64  1621.62
   spare_68_4      sg13g2_o21ai_1    1095.36  1610.28
   spare_68_5      sg13g2_nand2_1    1093.44  1610.28
   spare_68_6      sg13g2_nand2_1    1100.64  1625.40
   spare_68_7      sg13g2_nor2_1     1091.52  1610.28
   spare_68_8      sg13g2_nor2_1     1089.60  1610.28
   spare_68_9      sg13g2_inv_2      1111.68  1610.28
   spare_68_10     sg13g2_inv_2      1092.00  1614.06
   spare_68_11     sg13g2_buf_4      1096.80  1614.06
   spare_68_tie_0  sg13g2_tielo      1100.64  1629.18
   spare_68_tie_1  sg13g2_tielo      1095.84  1625.40
   spare_68_tie_2  sg13g2_tielo      1091.52  1606.50
   spare_68_tie_3  sg13g2_tielo      1087.68  1610.28
   spare_69_0      sg13g2_sdfrbpq_1  687.84   1731.24
   spare_69_1      sg13g2_mux2_1     683.04   1731.24
   spare_69_2      sg13g2_a22oi_1    690.72   1742.58
   spare_69_3      sg13g2_a21oi_1    680.64   1731.24
   spare_69_4      sg13g2_o21ai_1    684.00   1727.46
   spare_69_5      sg13g2_nand2_1    678.72   1731.24
   spare_69_6      sg13g2_nand2_1    691.68   1746.36
   spare_69_7      sg13g2_nor2_1     676.80   1731.24
   spare_69_8      sg13g2_nor2_1     688.32   1719.90
   spare_69_9      sg13g2_inv_2      696.00   1746.36
   spare_69_10     sg13g2_inv_2      693.60   1746.36
   spare_69_11     sg13g2_buf_4      686.40   1727.46
   spare_69_tie_0  sg13g2_tielo      674.88   1731.24
   spare_69_tie_1  sg13g2_tielo      690.24   1719.90
   spare_69_tie_2  sg13g2_tielo      689.76   1746.36
   spare_69_tie_3  sg13g2_tielo      684.48   1719.90
   spare_70_0      sg13g2_sdfrbpq_1  707.52   245.70
   spare_70_1      sg13g2_mux2_1     707.52   249.48
   spare_70_2      sg13g2_a22oi_1    707.52   257.04
   spare_70_3      sg13g2_a21oi_1    716.16   253.26
   spare_70_4      sg13g2_o21ai_1    705.12   257.04
   spare_70_5      sg13g2_nand2_1    707.52   264.60
   spare_70_6      sg13g2_nand2_1    696.00   249.48
   spare_70_7      sg13g2_nor2_1     703.20   257.04
   spare_70_8      sg13g2_nor2_1     705.60   238.14
   spare_70_9      sg13g2_inv_2      705.60   264.60
   spare_70_10     sg13g2_inv_2      707.52   238.14
   spare_70_11     sg13g2_buf_4      712.32   249.48
   spare_70_tie_0  sg13g2_tielo      709.44   238.14
   spare_70_tie_1  sg13g2_tielo      709.44   260.82
   spare_70_tie_2  sg13g2_tielo      701.76   241.92
   spare_70_tie_3  sg13g2_tielo      718.56   253.26
   spare_71_0      sg13g2_sdfrbpq_1  911.52   461.16
   spare_71_1      sg13g2_mux2_1     913.92   457.38
   spare_71_2      sg13g2_a22oi_1    911.04   457.38
   spare_71_3      sg13g2_a21oi_1    915.84   468.72
   spare_71_4      sg13g2_o21ai_1    904.32   461.16
   spare_71_5      sg13g2_nand2_1    910.08   453.60
   spare_71_6      sg13g2_nand2_1    902.40   461.16
   spare_71_7      sg13g2_nor2_1     927.36   468.72
   spare_71_8      sg13g2_nor2_1     918.72   453.60
   spare_71_9      sg13g2_inv_2      903.36   464.94
   spare_71_10     sg13g2_inv_2      912.00   453.60
   spare_71_11     sg13g2_buf_4      918.72   457.38
   spare_71_tie_0  sg13g2_tielo      908.16   453.60
   spare_71_tie_1  sg13g2_tielo      900.48   461.16
   spare_71_tie_2  sg13g2_tielo      919.20   468.72
   spare_71_tie_3  sg13g2_tielo      901.44   464.94
   spare_72_0      sg13g2_sdfrbpq_1  323.04   238.14
   spare_72_1      sg13g2_mux2_1     319.68   245.70
   spare_72_2      sg13g2_a22oi_1    317.76   249.48
   spare_72_3      sg13g2_a21oi_1    315.84   238.14
   spare_72_4      sg13g2_o21ai_1    321.60   230.58
   spare_72_5      sg13g2_nand2_1    323.04   260.82
   spare_72_6      sg13g2_nand2_1    315.36   253.26
   spare_72_7      sg13g2_nor2_1     313.92   238.14
   spare_72_8      sg13g2_nor2_1     319.68   230.58
   spare_72_9      sg13g2_inv_2      321.12   260.82
   spare_72_10     sg13g2_inv_2      333.12   241.92
   spare_72_11     sg13g2_buf_4      320.64   249.48
   spare_72_tie_0  sg13g2_tielo      324.96   260.82
   spare_72_tie_1  sg13g2_tielo      325.44   226.80
   spare_72_tie_2  sg13g2_tielo      341.28   245.70
   spare_72_tie_3  sg13g2_tielo      312.00   238.14
   spare_73_0      sg13g2_sdfrbpq_1  74.88    548.10
   spare_73_1      sg13g2_mux2_1     70.08    548.10
   spare_73_2      sg13g2_a22oi_1    75.84    555.66
   spare_73_3      sg13g2_a21oi_1    72.48    540.54
   spare_73_4      sg13g2_o21ai_1    73.92    559.44
   spare_73_5      sg13g2_nand2_1    78.72    540.54
   spare_73_6      sg13g2_nand2_1    74.88    567.00
   spare_73_7      sg13g2_nor2_1     70.56    540.54
   spare_73_8      sg13g2_nor2_1     79.68    555.66
   spare_73_9      sg13g2_inv_2      70.56    529.20
   spare_73_10     sg13g2_inv_2      77.76    567.00
   spare_73_11     sg13g2_buf_4      74.88    540.54
   spare_73_tie_0  sg13g2_tielo      81.60    555.66
   spare_73_tie_1  sg13g2_tielo      75.36    532.98
   spare_73_tie_2  sg13g2_tielo      58.56    548.10
   spare_73_tie_3  sg13g2_tielo      86.88    544.32
   spare_74_0      sg13g2_sdfrbpq_1  499.68   453.60
   spare_74_1      sg13g2_mux2_1     497.76   457.38
   spare_74_2      sg13g2_a22oi_1    494.88   453.60
   spare_74_3      sg13g2_a21oi_1    496.32   449.82
   spare_74_4      sg13g2_o21ai_1    489.12   457.38
   spare_74_5      sg13g2_nand2_1    489.12   453.60
   spare_74_6      sg13g2_nand2_1    494.40   449.82
   spare_74_7      sg13g2_nor2_1     496.80   442.26
   spare_74_8      sg13g2_nor2_1     487.20   453.60
   spare_74_9      sg13g2_inv_2      485.28   453.60
   spare_74_10     sg13g2_inv_2      491.04   453.60
   spare_74_11     sg13g2_buf_4      493.92   457.38
   spare_74_tie_0  sg13g2_tielo      514.56   468.72
   spare_74_tie_1  sg13g2_tielo      494.88   442.26
   spare_74_tie_2  sg13g2_tielo      504.96   464.94
   spare_74_tie_3  sg13g2_tielo      483.36   453.60
   spare_75_0      sg13g2_sdfrbpq_1  2400.00  291.06
   spare_75_1      sg13g2_mux2_1     2400.00  287.28
   spare_75_2      sg13g2_a22oi_1    2397.12  291.06
   spare_75_3      sg13g2_a21oi_1    2394.72  291.06
   spare_75_4      sg13g2_o21ai_1    2397.60  287.28
   spare_75_5      sg13g2_nand2_1    2392.80  291.06
   spare_75_6      sg13g2_nand2_1    2400.00  283.50
   spare_75_7      sg13g2_nor2_1     2400.00  298.62
   spare_75_8      sg13g2_nor2_1     2396.16  294.84
   spare_75_9      sg13g2_inv_2      2403.84  294.84
   spare_75_10     sg13g2_inv_2      2398.08  294.84
   spare_75_11     sg13g2_buf_4      2400.00  294.84
   spare_75_tie_0  sg13g2_tielo      2395.68  287.28
   spare_75_tie_1  sg13g2_tielo      2404.80  287.28
   spare_75_tie_2  sg13g2_tielo      2390.88  291.06
   spare_75_tie_3  sg13g2_tielo      2398.08  283.50
   spare_76_0      sg13g2_sdfrbpq_1  1661.76  1795.50
   spare_76_1      sg13g2_mux2_1     1661.76  1799.28
   spare_76_2      sg13g2_a22oi_1    1658.88  1803.06
   spare_76_3      sg13g2_a21oi_1    1666.56  1799.28
   spare_76_4      sg13g2_o21ai_1    1655.52  1799.28
   spare_76_5      sg13g2_nand2_1    1666.08  1803.06
   spare_76_6      sg13g2_nand2_1    1654.56  1803.06
   spare_76_7      sg13g2_nor2_1     1670.88  1799.28
   spare_76_8      sg13g2_nor2_1     1665.60  1814.40
   spare_76_9      sg13g2_inv_2      1657.44  1810.62
   spare_76_10     sg13g2_inv_2      1668.96  1799.28
   spare_76_11     sg13g2_buf_4      1657.92  1795.50
   spare_76_tie_0  sg13g2_tielo      1652.64  1799.28
   spare_76_tie_1  sg13g2_tielo      1673.28  1806.84
   spare_76_tie_2  sg13g2_tielo      1667.52  1814.40
   spare_76_tie_3  sg13g2_tielo      1654.56  1806.84
   spare_77_0      sg13g2_sdfrbpq_1  95.04    1141.56
   spare_77_1      sg13g2_mux2_1     95.04    1137.78
   spare_77_2      sg13g2_a22oi_1    92.16    1137.78
   spare_77_3      sg13g2_a21oi_1    88.80    1141.56
   spare_77_4      sg13g2_o21ai_1    109.44   1130.22
   spare_77_5      sg13g2_nand2_1    105.12   1152.90
   spare_77_6      sg13g2_nand2_1    95.04    1152.90
   spare_77_7      sg13g2_nor2_1     105.12   1156.68
   spare_77_8      sg13g2_nor2_1     83.04    1141.56
   spare_77_9      sg13g2_inv_2      96.96    1152.90
   spare_77_10     sg13g2_inv_2      84.96    1141.56
   spare_77_11     sg13g2_buf_4      91.20    1141.56
   spare_77_tie_0  sg13g2_tielo      84.96    1137.78
   spare_77_tie_1  sg13g2_tielo      81.12    1141.56
   spare_77_tie_2  sg13g2_tielo      88.32    1134.00
   spare_77_tie_3  sg13g2_tielo      107.04   1152.90
   spare_78_0      sg13g2_sdfrbpq_1  1423.68  158.76
   spare_78_1      sg13g2_mux2_1     1422.72  162.54
   spare_78_2      sg13g2_a22oi_1    1425.60  154.98
   spare_78_3      sg13g2_a21oi_1    1428.48  154.98
   spare_78_4      sg13g2_o21ai_1    1416.48  162.54
   spare_78_5      sg13g2_nand2_1    1430.88  154.98
   spare_78_6      sg13g2_nand2_1    1412.16  158.76
   spare_78_7      sg13g2_nor2_1     1428.96  151.20
   spare_78_8      sg13g2_nor2_1     1414.56  162.54
   spare_78_9      sg13g2_inv_2      1410.24  158.76
   spare_78_10     sg13g2_inv_2      1417.92  158.76
   spare_78_11     sg13g2_buf_4      1419.84  158.76
   spare_78_tie_0  sg13g2_tielo      1430.88  151.20
   spare_78_tie_1  sg13g2_tielo      1412.64  162.54
   spare_78_tie_2  sg13g2_tielo      1432.80  151.20
   spare_78_tie_3  sg13g2_tielo      1410.72  162.54
   spare_79_0      sg13g2_sdfrbpq_1  505.44   1496.88
   spare_79_1      sg13g2_mux2_1     501.60   1500.66
   spare_79_2      sg13g2_a22oi_1    494.88   1500.66
   spare_79_3      sg13g2_a21oi_1    492.48   1500.66
   spare_79_4      sg13g2_o21ai_1    495.36   1496.88
   spare_79_5      sg13g2_nand2_1    509.28   1493.10
   spare_79_6      sg13g2_nand2_1    514.56   1508.22
   spare_79_7      sg13g2_nor2_1     515.04   1512.00
   spare_79_8      sg13g2_nor2_1     511.20   1493.10
   spare_79_9      sg13g2_inv_2      491.04   1504.44
   spare_79_10     sg13g2_inv_2      513.12   1512.00
   spare_79_11     sg13g2_buf_4      501.60   1496.88
   spare_79_tie_0  sg13g2_tielo      499.20   1493.10
   spare_79_tie_1  sg13g2_tielo      498.24   1512.00
   spare_79_tie_2  sg13g2_tielo      498.72   1508.22
   spare_79_tie_3  sg13g2_tielo      493.44   1496.88
   ==============  ================  =======  =======
