.. written by make views from final.odb of build D, and copied here by make views-update

.. table:: Supply taps of build D

   ==============  ===  =====  =========  ====================  ====================
   pin             net  edge   layer      x (um)                y (um)
   ==============  ===  =====  =========  ====================  ====================
   VSS_south_936   VSS  south  TopMetal2  926.18 to 946.18      0.00 to 12.00
   VDD_south_974   VDD  south  TopMetal2  963.98 to 983.98      0.00 to 12.00
   VDD_south_1881  VDD  south  TopMetal2  1,871.18 to 1,891.18  0.00 to 12.00
   VSS_south_1919  VSS  south  TopMetal2  1,908.98 to 1,928.98  0.00 to 12.00
   VDD_north_445   VDD  north  TopMetal2  434.78 to 454.78      2,008.00 to 2,020.00
   VSS_north_483   VSS  north  TopMetal2  472.58 to 492.58      2,008.00 to 2,020.00
   VSS_north_1390  VSS  north  TopMetal2  1,379.78 to 1,399.78  2,008.00 to 2,020.00
   VDD_north_1428  VDD  north  TopMetal2  1,417.58 to 1,437.58  2,008.00 to 2,020.00
   VDD_north_2335  VDD  north  TopMetal2  2,324.78 to 2,344.78  2,008.00 to 2,020.00
   VSS_north_2373  VSS  north  TopMetal2  2,362.58 to 2,382.58  2,008.00 to 2,020.00
   ==============  ===  =====  =========  ====================  ====================
