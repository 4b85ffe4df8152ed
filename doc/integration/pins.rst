.. written by make views from final.odb of build AJ, and copied here by make views-update

438 signal pins (264 west, 108 south, 66 east, 0 north), at the centre of each pin shape.

.. table:: Signal pins of build AJ

   ===============  =====  ======  ========  ========
   pin              edge   layer   x (um)    y (um)
   ===============  =====  ======  ========  ========
   link1_valid      west   Metal3  0.36      816.90
   link1_ready      west   Metal3  0.36      818.16
   link1_data[63]   west   Metal3  0.36      819.42
   link1_data[62]   west   Metal3  0.36      820.68
   link1_data[61]   west   Metal3  0.36      821.94
   link1_data[60]   west   Metal3  0.36      823.20
   link1_data[59]   west   Metal3  0.36      824.46
   link1_data[58]   west   Metal3  0.36      825.72
   link1_data[57]   west   Metal3  0.36      826.98
   link1_data[56]   west   Metal3  0.36      828.24
   link1_data[55]   west   Metal3  0.36      829.50
   link1_data[54]   west   Metal3  0.36      830.76
   link1_data[53]   west   Metal3  0.36      832.02
   link1_data[52]   west   Metal3  0.36      833.28
   link1_data[51]   west   Metal3  0.36      834.54
   link1_data[50]   west   Metal3  0.36      835.80
   link1_data[49]   west   Metal3  0.36      837.06
   link1_data[48]   west   Metal3  0.36      838.32
   link1_data[47]   west   Metal3  0.36      839.58
   link1_data[46]   west   Metal3  0.36      840.84
   link1_data[45]   west   Metal3  0.36      842.10
   link1_data[44]   west   Metal3  0.36      843.36
   link1_data[43]   west   Metal3  0.36      844.62
   link1_data[42]   west   Metal3  0.36      845.88
   link1_data[41]   west   Metal3  0.36      847.14
   link1_data[40]   west   Metal3  0.36      848.40
   link1_data[39]   west   Metal3  0.36      849.66
   link1_data[38]   west   Metal3  0.36      850.92
   link1_data[37]   west   Metal3  0.36      852.18
   link1_data[36]   west   Metal3  0.36      853.44
   link1_data[35]   west   Metal3  0.36      854.70
   link1_data[34]   west   Metal3  0.36      855.96
   link1_data[33]   west   Metal3  0.36      857.22
   link1_data[32]   west   Metal3  0.36      858.48
   link1_data[31]   west   Metal3  0.36      859.74
   link1_data[30]   west   Metal3  0.36      861.00
   link1_data[29]   west   Metal3  0.36      862.26
   link1_data[28]   west   Metal3  0.36      863.52
   link1_data[27]   west   Metal3  0.36      864.78
   link1_data[26]   west   Metal3  0.36      866.04
   link1_data[25]   west   Metal3  0.36      867.30
   link1_data[24]   west   Metal3  0.36      868.56
   link1_data[23]   west   Metal3  0.36      869.82
   link1_data[22]   west   Metal3  0.36      871.08
   link1_data[21]   west   Metal3  0.36      872.34
   link1_data[20]   west   Metal3  0.36      873.60
   link1_data[19]   west   Metal3  0.36      874.86
   link1_data[18]   west   Metal3  0.36      876.12
   link1_data[17]   west   Metal3  0.36      877.38
   link1_data[16]   west   Metal3  0.36      878.64
   link1_data[15]   west   Metal3  0.36      879.90
   link1_data[14]   west   Metal3  0.36      881.16
   link1_data[13]   west   Metal3  0.36      882.42
   link1_data[12]   west   Metal3  0.36      883.68
   link1_data[11]   west   Metal3  0.36      884.94
   link1_data[10]   west   Metal3  0.36      886.20
   link1_data[9]    west   Metal3  0.36      887.46
   link1_data[8]    west   Metal3  0.36      888.72
   link1_data[7]    west   Metal3  0.36      889.98
   link1_data[6]    west   Metal3  0.36      891.24
   link1_data[5]    west   Metal3  0.36      892.50
   link1_data[4]    west   Metal3  0.36      893.76
   link1_data[3]    west   Metal3  0.36      895.02
   link1_data[2]    west   Metal3  0.36      896.28
   link1_data[1]    west   Metal3  0.36      897.54
   link1_data[0]    west   Metal3  0.36      898.80
   link0_valid      west   Metal3  0.36      900.06
   link0_ready      west   Metal3  0.36      901.32
   link0_data[63]   west   Metal3  0.36      902.58
   link0_data[62]   west   Metal3  0.36      903.84
   link0_data[61]   west   Metal3  0.36      905.10
   link0_data[60]   west   Metal3  0.36      906.36
   link0_data[59]   west   Metal3  0.36      907.62
   link0_data[58]   west   Metal3  0.36      908.88
   link0_data[57]   west   Metal3  0.36      910.14
   link0_data[56]   west   Metal3  0.36      911.40
   link0_data[55]   west   Metal3  0.36      912.66
   link0_data[54]   west   Metal3  0.36      913.92
   link0_data[53]   west   Metal3  0.36      915.18
   link0_data[52]   west   Metal3  0.36      916.44
   link0_data[51]   west   Metal3  0.36      917.70
   link0_data[50]   west   Metal3  0.36      918.96
   link0_data[49]   west   Metal3  0.36      920.22
   link0_data[48]   west   Metal3  0.36      921.48
   link0_data[47]   west   Metal3  0.36      922.74
   link0_data[46]   west   Metal3  0.36      924.00
   link0_data[45]   west   Metal3  0.36      925.26
   link0_data[44]   west   Metal3  0.36      926.52
   link0_data[43]   west   Metal3  0.36      927.78
   link0_data[42]   west   Metal3  0.36      929.04
   link0_data[41]   west   Metal3  0.36      930.30
   link0_data[40]   west   Metal3  0.36      931.56
   link0_data[39]   west   Metal3  0.36      932.82
   link0_data[38]   west   Metal3  0.36      934.08
   link0_data[37]   west   Metal3  0.36      935.34
   link0_data[36]   west   Metal3  0.36      936.60
   link0_data[35]   west   Metal3  0.36      937.86
   link0_data[34]   west   Metal3  0.36      939.12
   link0_data[33]   west   Metal3  0.36      940.38
   link0_data[32]   west   Metal3  0.36      941.64
   link0_data[31]   west   Metal3  0.36      942.90
   link0_data[30]   west   Metal3  0.36      944.16
   link0_data[29]   west   Metal3  0.36      945.42
   link0_data[28]   west   Metal3  0.36      946.68
   link0_data[27]   west   Metal3  0.36      947.94
   link0_data[26]   west   Metal3  0.36      949.20
   link0_data[25]   west   Metal3  0.36      950.46
   link0_data[24]   west   Metal3  0.36      951.72
   link0_data[23]   west   Metal3  0.36      952.98
   link0_data[22]   west   Metal3  0.36      954.24
   link0_data[21]   west   Metal3  0.36      955.50
   link0_data[20]   west   Metal3  0.36      956.76
   link0_data[19]   west   Metal3  0.36      958.02
   link0_data[18]   west   Metal3  0.36      959.28
   link0_data[17]   west   Metal3  0.36      960.54
   link0_data[16]   west   Metal3  0.36      961.80
   link0_data[15]   west   Metal3  0.36      963.06
   link0_data[14]   west   Metal3  0.36      964.32
   link0_data[13]   west   Metal3  0.36      965.58
   link0_data[12]   west   Metal3  0.36      966.84
   link0_data[11]   west   Metal3  0.36      968.10
   link0_data[10]   west   Metal3  0.36      969.36
   link0_data[9]    west   Metal3  0.36      970.62
   link0_data[8]    west   Metal3  0.36      971.88
   link0_data[7]    west   Metal3  0.36      973.14
   link0_data[6]    west   Metal3  0.36      974.40
   link0_data[5]    west   Metal3  0.36      975.66
   link0_data[4]    west   Metal3  0.36      976.92
   link0_data[3]    west   Metal3  0.36      978.18
   link0_data[2]    west   Metal3  0.36      979.44
   link0_data[1]    west   Metal3  0.36      980.70
   link0_data[0]    west   Metal3  0.36      981.96
   link3_valid      west   Metal3  0.36      1,032.36
   link3_ready      west   Metal3  0.36      1,033.62
   link3_data[63]   west   Metal3  0.36      1,034.88
   link3_data[62]   west   Metal3  0.36      1,036.14
   link3_data[61]   west   Metal3  0.36      1,037.40
   link3_data[60]   west   Metal3  0.36      1,038.66
   link3_data[59]   west   Metal3  0.36      1,039.92
   link3_data[58]   west   Metal3  0.36      1,041.18
   link3_data[57]   west   Metal3  0.36      1,042.44
   link3_data[56]   west   Metal3  0.36      1,043.70
   link3_data[55]   west   Metal3  0.36      1,044.96
   link3_data[54]   west   Metal3  0.36      1,046.22
   link3_data[53]   west   Metal3  0.36      1,047.48
   link3_data[52]   west   Metal3  0.36      1,048.74
   link3_data[51]   west   Metal3  0.36      1,050.00
   link3_data[50]   west   Metal3  0.36      1,051.26
   link3_data[49]   west   Metal3  0.36      1,052.52
   link3_data[48]   west   Metal3  0.36      1,053.78
   link3_data[47]   west   Metal3  0.36      1,055.04
   link3_data[46]   west   Metal3  0.36      1,056.30
   link3_data[45]   west   Metal3  0.36      1,057.56
   link3_data[44]   west   Metal3  0.36      1,058.82
   link3_data[43]   west   Metal3  0.36      1,060.08
   link3_data[42]   west   Metal3  0.36      1,061.34
   link3_data[41]   west   Metal3  0.36      1,062.60
   link3_data[40]   west   Metal3  0.36      1,063.86
   link3_data[39]   west   Metal3  0.36      1,065.12
   link3_data[38]   west   Metal3  0.36      1,066.38
   link3_data[37]   west   Metal3  0.36      1,067.64
   link3_data[36]   west   Metal3  0.36      1,068.90
   link3_data[35]   west   Metal3  0.36      1,070.16
   link3_data[34]   west   Metal3  0.36      1,071.42
   link3_data[33]   west   Metal3  0.36      1,072.68
   link3_data[32]   west   Metal3  0.36      1,073.94
   link3_data[31]   west   Metal3  0.36      1,075.20
   link3_data[30]   west   Metal3  0.36      1,076.46
   link3_data[29]   west   Metal3  0.36      1,077.72
   link3_data[28]   west   Metal3  0.36      1,078.98
   link3_data[27]   west   Metal3  0.36      1,080.24
   link3_data[26]   west   Metal3  0.36      1,081.50
   link3_data[25]   west   Metal3  0.36      1,082.76
   link3_data[24]   west   Metal3  0.36      1,084.02
   link3_data[23]   west   Metal3  0.36      1,085.28
   link3_data[22]   west   Metal3  0.36      1,086.54
   link3_data[21]   west   Metal3  0.36      1,087.80
   link3_data[20]   west   Metal3  0.36      1,089.06
   link3_data[19]   west   Metal3  0.36      1,090.32
   link3_data[18]   west   Metal3  0.36      1,091.58
   link3_data[17]   west   Metal3  0.36      1,092.84
   link3_data[16]   west   Metal3  0.36      1,094.10
   link3_data[15]   west   Metal3  0.36      1,095.36
   link3_data[14]   west   Metal3  0.36      1,096.62
   link3_data[13]   west   Metal3  0.36      1,097.88
   link3_data[12]   west   Metal3  0.36      1,099.14
   link3_data[11]   west   Metal3  0.36      1,100.40
   link3_data[10]   west   Metal3  0.36      1,101.66
   link3_data[9]    west   Metal3  0.36      1,102.92
   link3_data[8]    west   Metal3  0.36      1,104.18
   link3_data[7]    west   Metal3  0.36      1,105.44
   link3_data[6]    west   Metal3  0.36      1,106.70
   link3_data[5]    west   Metal3  0.36      1,107.96
   link3_data[4]    west   Metal3  0.36      1,109.22
   link3_data[3]    west   Metal3  0.36      1,110.48
   link3_data[2]    west   Metal3  0.36      1,111.74
   link3_data[1]    west   Metal3  0.36      1,113.00
   link3_data[0]    west   Metal3  0.36      1,114.26
   link2_valid      west   Metal3  0.36      1,115.52
   link2_ready      west   Metal3  0.36      1,116.78
   link2_data[63]   west   Metal3  0.36      1,118.04
   link2_data[62]   west   Metal3  0.36      1,119.30
   link2_data[61]   west   Metal3  0.36      1,120.56
   link2_data[60]   west   Metal3  0.36      1,121.82
   link2_data[59]   west   Metal3  0.36      1,123.08
   link2_data[58]   west   Metal3  0.36      1,124.34
   link2_data[57]   west   Metal3  0.36      1,125.60
   link2_data[56]   west   Metal3  0.36      1,126.86
   link2_data[55]   west   Metal3  0.36      1,128.12
   link2_data[54]   west   Metal3  0.36      1,129.38
   link2_data[53]   west   Metal3  0.36      1,130.64
   link2_data[52]   west   Metal3  0.36      1,131.90
   link2_data[51]   west   Metal3  0.36      1,133.16
   link2_data[50]   west   Metal3  0.36      1,134.42
   link2_data[49]   west   Metal3  0.36      1,135.68
   link2_data[48]   west   Metal3  0.36      1,136.94
   link2_data[47]   west   Metal3  0.36      1,138.20
   link2_data[46]   west   Metal3  0.36      1,139.46
   link2_data[45]   west   Metal3  0.36      1,140.72
   link2_data[44]   west   Metal3  0.36      1,141.98
   link2_data[43]   west   Metal3  0.36      1,143.24
   link2_data[42]   west   Metal3  0.36      1,144.50
   link2_data[41]   west   Metal3  0.36      1,145.76
   link2_data[40]   west   Metal3  0.36      1,147.02
   link2_data[39]   west   Metal3  0.36      1,148.28
   link2_data[38]   west   Metal3  0.36      1,149.54
   link2_data[37]   west   Metal3  0.36      1,150.80
   link2_data[36]   west   Metal3  0.36      1,152.06
   link2_data[35]   west   Metal3  0.36      1,153.32
   link2_data[34]   west   Metal3  0.36      1,154.58
   link2_data[33]   west   Metal3  0.36      1,155.84
   link2_data[32]   west   Metal3  0.36      1,157.10
   link2_data[31]   west   Metal3  0.36      1,158.36
   link2_data[30]   west   Metal3  0.36      1,159.62
   link2_data[29]   west   Metal3  0.36      1,160.88
   link2_data[28]   west   Metal3  0.36      1,162.14
   link2_data[27]   west   Metal3  0.36      1,163.40
   link2_data[26]   west   Metal3  0.36      1,164.66
   link2_data[25]   west   Metal3  0.36      1,165.92
   link2_data[24]   west   Metal3  0.36      1,167.18
   link2_data[23]   west   Metal3  0.36      1,168.44
   link2_data[22]   west   Metal3  0.36      1,169.70
   link2_data[21]   west   Metal3  0.36      1,170.96
   link2_data[20]   west   Metal3  0.36      1,172.22
   link2_data[19]   west   Metal3  0.36      1,173.48
   link2_data[18]   west   Metal3  0.36      1,174.74
   link2_data[17]   west   Metal3  0.36      1,176.00
   link2_data[16]   west   Metal3  0.36      1,177.26
   link2_data[15]   west   Metal3  0.36      1,178.52
   link2_data[14]   west   Metal3  0.36      1,179.78
   link2_data[13]   west   Metal3  0.36      1,181.04
   link2_data[12]   west   Metal3  0.36      1,182.30
   link2_data[11]   west   Metal3  0.36      1,183.56
   link2_data[10]   west   Metal3  0.36      1,184.82
   link2_data[9]    west   Metal3  0.36      1,186.08
   link2_data[8]    west   Metal3  0.36      1,187.34
   link2_data[7]    west   Metal3  0.36      1,188.60
   link2_data[6]    west   Metal3  0.36      1,189.86
   link2_data[5]    west   Metal3  0.36      1,191.12
   link2_data[4]    west   Metal3  0.36      1,192.38
   link2_data[3]    west   Metal3  0.36      1,193.64
   link2_data[2]    west   Metal3  0.36      1,194.90
   link2_data[1]    west   Metal3  0.36      1,196.16
   link2_data[0]    west   Metal3  0.36      1,197.42
   htrans[0]        south  Metal2  955.20    0.36
   hwdata[16]       south  Metal2  956.64    0.36
   hwdata[17]       south  Metal2  958.08    0.36
   hwdata[18]       south  Metal2  959.52    0.36
   hwdata[19]       south  Metal2  960.96    0.36
   hwdata[20]       south  Metal2  962.40    0.36
   hwdata[21]       south  Metal2  963.84    0.36
   hwdata[22]       south  Metal2  965.28    0.36
   hwdata[23]       south  Metal2  966.72    0.36
   hwdata[24]       south  Metal2  968.16    0.36
   hwdata[25]       south  Metal2  969.60    0.36
   hwdata[26]       south  Metal2  971.04    0.36
   hwdata[27]       south  Metal2  972.48    0.36
   hwdata[28]       south  Metal2  973.92    0.36
   hwdata[29]       south  Metal2  975.36    0.36
   hwdata[30]       south  Metal2  976.80    0.36
   hwdata[31]       south  Metal2  978.24    0.36
   scan_in[0]       south  Metal2  979.68    0.36
   scan_in[1]       south  Metal2  981.12    0.36
   scan_in[2]       south  Metal2  982.56    0.36
   scan_in[3]       south  Metal2  984.00    0.36
   scan_in[4]       south  Metal2  985.44    0.36
   scan_in[5]       south  Metal2  986.88    0.36
   scan_in[6]       south  Metal2  988.32    0.36
   scan_in[7]       south  Metal2  989.76    0.36
   haddr[0]         south  Metal2  1,313.76  0.36
   scan_out[4]      south  Metal2  1,315.20  0.36
   hwdata[8]        south  Metal2  1,316.64  0.36
   hwdata[3]        south  Metal2  1,318.08  0.36
   hwdata[2]        south  Metal2  1,319.52  0.36
   hwdata[15]       south  Metal2  1,320.96  0.36
   scan_out[0]      south  Metal2  1,322.40  0.36
   scan_out[5]      south  Metal2  1,323.84  0.36
   hwdata[11]       south  Metal2  1,325.28  0.36
   hresp            south  Metal2  1,326.72  0.36
   hwdata[13]       south  Metal2  1,328.16  0.36
   hwdata[14]       south  Metal2  1,329.60  0.36
   hsize[2]         south  Metal2  1,331.04  0.36
   hrdata[4]        south  Metal2  1,332.48  0.36
   hrdata[3]        south  Metal2  1,333.92  0.36
   hrdata[2]        south  Metal2  1,335.36  0.36
   hrdata[29]       south  Metal2  1,336.80  0.36
   scan_out[2]      south  Metal2  1,338.24  0.36
   hrdata[26]       south  Metal2  1,339.68  0.36
   hrdata[25]       south  Metal2  1,341.12  0.36
   hrdata[23]       south  Metal2  1,342.56  0.36
   rst_n            south  Metal2  1,344.00  0.36
   hrdata[21]       south  Metal2  1,345.44  0.36
   hrdata[9]        south  Metal2  1,346.88  0.36
   hrdata[7]        south  Metal2  1,348.32  0.36
   hrdata[18]       south  Metal2  1,349.76  0.36
   hwrite           south  Metal2  1,351.20  0.36
   hresetn          south  Metal2  1,352.64  0.36
   hrdata[14]       south  Metal2  1,354.08  0.36
   hrdata[12]       south  Metal2  1,355.52  0.36
   hrdata[22]       south  Metal2  1,356.96  0.36
   hwdata[6]        south  Metal2  1,358.40  0.36
   hclk             south  Metal2  1,359.84  0.36
   haddr[9]         south  Metal2  1,361.28  0.36
   hrdata[8]        south  Metal2  1,362.72  0.36
   haddr[6]         south  Metal2  1,364.16  0.36
   haddr[5]         south  Metal2  1,365.60  0.36
   hrdata[16]       south  Metal2  1,367.04  0.36
   hwdata[0]        south  Metal2  1,368.48  0.36
   scan_out[1]      south  Metal2  1,369.92  0.36
   haddr[11]        south  Metal2  1,371.36  0.36
   haddr[10]        south  Metal2  1,372.80  0.36
   haddr[3]         south  Metal2  1,374.24  0.36
   hrdata[5]        south  Metal2  1,375.68  0.36
   hrdata[0]        south  Metal2  1,377.12  0.36
   haddr[1]         south  Metal2  1,378.56  0.36
   hrdata[17]       south  Metal2  1,380.00  0.36
   hrdata[20]       south  Metal2  1,381.44  0.36
   clk              south  Metal2  1,382.40  0.36
   haddr[4]         south  Metal2  1,382.88  0.36
   hrdata[28]       south  Metal2  1,384.32  0.36
   hrdata[31]       south  Metal2  1,385.76  0.36
   hrdata[6]        south  Metal2  1,387.20  0.36
   hready           south  Metal2  1,388.64  0.36
   hrdata[13]       south  Metal2  1,390.08  0.36
   htrans[1]        south  Metal2  1,391.52  0.36
   hwdata[12]       south  Metal2  1,392.96  0.36
   hwdata[1]        south  Metal2  1,394.40  0.36
   hwdata[5]        south  Metal2  1,395.84  0.36
   hwdata[9]        south  Metal2  1,397.28  0.36
   scan_mode        south  Metal2  1,398.72  0.36
   hwdata[4]        south  Metal2  1,400.16  0.36
   scan_out[7]      south  Metal2  1,401.60  0.36
   haddr[2]         south  Metal2  1,403.04  0.36
   scan_out[6]      south  Metal2  1,404.48  0.36
   hrdata[10]       south  Metal2  1,405.92  0.36
   haddr[8]         south  Metal2  1,407.36  0.36
   hrdata[1]        south  Metal2  1,408.80  0.36
   hrdata[24]       south  Metal2  1,410.24  0.36
   hrdata[30]       south  Metal2  1,411.68  0.36
   hreadyout        south  Metal2  1,413.12  0.36
   hwdata[10]       south  Metal2  1,414.56  0.36
   hwdata[7]        south  Metal2  1,416.00  0.36
   scan_out[3]      south  Metal2  1,417.44  0.36
   haddr[7]         south  Metal2  1,418.88  0.36
   hrdata[11]       south  Metal2  1,420.32  0.36
   hrdata[27]       south  Metal2  1,421.76  0.36
   hsize[0]         south  Metal2  1,423.20  0.36
   scan_en          south  Metal2  1,424.64  0.36
   hrdata[15]       south  Metal2  1,426.08  0.36
   hsel             south  Metal2  1,427.52  0.36
   hrdata[19]       south  Metal2  1,428.96  0.36
   hsize[1]         south  Metal2  1,430.40  0.36
   merged_valid     east   Metal3  2,744.64  950.46
   merged_ready     east   Metal3  2,744.64  951.72
   merged_data[63]  east   Metal3  2,744.64  952.98
   merged_data[62]  east   Metal3  2,744.64  954.24
   merged_data[61]  east   Metal3  2,744.64  955.50
   merged_data[60]  east   Metal3  2,744.64  956.76
   merged_data[59]  east   Metal3  2,744.64  958.02
   merged_data[58]  east   Metal3  2,744.64  959.28
   merged_data[57]  east   Metal3  2,744.64  960.54
   merged_data[56]  east   Metal3  2,744.64  961.80
   merged_data[55]  east   Metal3  2,744.64  963.06
   merged_data[54]  east   Metal3  2,744.64  964.32
   merged_data[53]  east   Metal3  2,744.64  965.58
   merged_data[52]  east   Metal3  2,744.64  966.84
   merged_data[51]  east   Metal3  2,744.64  968.10
   merged_data[50]  east   Metal3  2,744.64  969.36
   merged_data[49]  east   Metal3  2,744.64  970.62
   merged_data[48]  east   Metal3  2,744.64  971.88
   merged_data[47]  east   Metal3  2,744.64  973.14
   merged_data[46]  east   Metal3  2,744.64  974.40
   merged_data[45]  east   Metal3  2,744.64  975.66
   merged_data[44]  east   Metal3  2,744.64  976.92
   merged_data[43]  east   Metal3  2,744.64  978.18
   merged_data[42]  east   Metal3  2,744.64  979.44
   merged_data[41]  east   Metal3  2,744.64  980.70
   merged_data[40]  east   Metal3  2,744.64  981.96
   merged_data[39]  east   Metal3  2,744.64  983.22
   merged_data[38]  east   Metal3  2,744.64  984.48
   merged_data[37]  east   Metal3  2,744.64  985.74
   merged_data[36]  east   Metal3  2,744.64  987.00
   merged_data[35]  east   Metal3  2,744.64  988.26
   merged_data[34]  east   Metal3  2,744.64  989.52
   merged_data[33]  east   Metal3  2,744.64  990.78
   merged_data[32]  east   Metal3  2,744.64  992.04
   merged_data[31]  east   Metal3  2,744.64  993.30
   merged_data[30]  east   Metal3  2,744.64  994.56
   merged_data[29]  east   Metal3  2,744.64  995.82
   merged_data[28]  east   Metal3  2,744.64  997.08
   merged_data[27]  east   Metal3  2,744.64  998.34
   merged_data[26]  east   Metal3  2,744.64  999.60
   merged_data[25]  east   Metal3  2,744.64  1,000.86
   merged_data[24]  east   Metal3  2,744.64  1,002.12
   merged_data[23]  east   Metal3  2,744.64  1,003.38
   merged_data[22]  east   Metal3  2,744.64  1,004.64
   merged_data[21]  east   Metal3  2,744.64  1,005.90
   merged_data[20]  east   Metal3  2,744.64  1,007.16
   merged_data[19]  east   Metal3  2,744.64  1,008.42
   merged_data[18]  east   Metal3  2,744.64  1,009.68
   merged_data[17]  east   Metal3  2,744.64  1,010.94
   merged_data[16]  east   Metal3  2,744.64  1,012.20
   merged_data[15]  east   Metal3  2,744.64  1,013.46
   merged_data[14]  east   Metal3  2,744.64  1,014.72
   merged_data[13]  east   Metal3  2,744.64  1,015.98
   merged_data[12]  east   Metal3  2,744.64  1,017.24
   merged_data[11]  east   Metal3  2,744.64  1,018.50
   merged_data[10]  east   Metal3  2,744.64  1,019.76
   merged_data[9]   east   Metal3  2,744.64  1,021.02
   merged_data[8]   east   Metal3  2,744.64  1,022.28
   merged_data[7]   east   Metal3  2,744.64  1,023.54
   merged_data[6]   east   Metal3  2,744.64  1,024.80
   merged_data[5]   east   Metal3  2,744.64  1,026.06
   merged_data[4]   east   Metal3  2,744.64  1,027.32
   merged_data[3]   east   Metal3  2,744.64  1,028.58
   merged_data[2]   east   Metal3  2,744.64  1,029.84
   merged_data[1]   east   Metal3  2,744.64  1,031.10
   merged_data[0]   east   Metal3  2,744.64  1,032.36
   ===============  =====  ======  ========  ========
