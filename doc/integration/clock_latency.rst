.. written by make views from final.odb of build N2, and copied here by make views-update

.. table:: Clock arrival at the port registers, build N2 (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        3.106  3.236  3.476  0.370
   clk    typ     736        1.963  2.048  2.199  0.236
   clk    fast    736        1.336  1.392  1.517  0.181
   hclk   slow    61         1.184  1.255  1.413  0.230
   hclk   typ     61         0.734  0.779  0.879  0.145
   hclk   fast    61         0.490  0.521  0.591  0.101
   =====  ======  =========  =====  =====  =====  ======
