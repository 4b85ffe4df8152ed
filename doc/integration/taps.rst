.. written by make views from final.odb of build N2, and copied here by make views-update

.. table:: Supply taps of build N2

   ==============  ===  =====  =========  ====================  ====================
   pin             net  edge   layer      x (um)                y (um)
   ==============  ===  =====  =========  ====================  ====================
   VDD_south_898   VDD  south  TopMetal2  888.38 to 908.38      0.00 to 12.00
   VSS_south_936   VSS  south  TopMetal2  926.18 to 946.18      0.00 to 12.00
   VDD_south_1806  VDD  south  TopMetal2  1,795.58 to 1,815.58  0.00 to 12.00
   VSS_south_1843  VSS  south  TopMetal2  1,833.38 to 1,853.38  0.00 to 12.00
   VDD_north_445   VDD  north  TopMetal2  434.78 to 454.78      1,954.00 to 1,966.00
   VSS_north_483   VSS  north  TopMetal2  472.58 to 492.58      1,954.00 to 1,966.00
   VDD_north_1352  VDD  north  TopMetal2  1,341.98 to 1,361.98  1,954.00 to 1,966.00
   VSS_north_1390  VSS  north  TopMetal2  1,379.78 to 1,399.78  1,954.00 to 1,966.00
   VDD_north_2259  VDD  north  TopMetal2  2,249.18 to 2,269.18  1,954.00 to 1,966.00
   VSS_north_2297  VSS  north  TopMetal2  2,286.98 to 2,306.98  1,954.00 to 1,966.00
   ==============  ===  =====  =========  ====================  ====================
