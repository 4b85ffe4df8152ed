.. written by make views from final.odb of build AJ, and copied here by make views-update

.. table:: Supply taps of build AJ

   ===  ===  =====  =========  ====================  ====================
   pin  net  edge   layer      x (um)                y (um)
   ===  ===  =====  =========  ====================  ====================
   VDD  VDD  south  TopMetal2  888.38 to 908.38      0.00 to 12.00
   VDD  VDD  south  TopMetal2  1,795.58 to 1,815.58  0.00 to 12.00
   VDD  VDD  north  TopMetal2  434.78 to 454.78      1,954.00 to 1,966.00
   VDD  VDD  north  TopMetal2  1,341.98 to 1,361.98  1,954.00 to 1,966.00
   VDD  VDD  north  TopMetal2  2,249.18 to 2,269.18  1,954.00 to 1,966.00
   VSS  VSS  south  TopMetal2  926.18 to 946.18      0.00 to 12.00
   VSS  VSS  south  TopMetal2  1,833.38 to 1,853.38  0.00 to 12.00
   VSS  VSS  north  TopMetal2  472.58 to 492.58      1,954.00 to 1,966.00
   VSS  VSS  north  TopMetal2  1,379.78 to 1,399.78  1,954.00 to 1,966.00
   VSS  VSS  north  TopMetal2  2,286.98 to 2,306.98  1,954.00 to 1,966.00
   ===  ===  =====  =========  ====================  ====================
