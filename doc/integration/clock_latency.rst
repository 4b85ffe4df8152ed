.. written by make views from final.odb of build AJ, and copied here by make views-update

.. table:: Clock arrival at the port registers, build AJ (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.911  3.068  3.368  0.458
   clk    typ     736        1.846  1.949  2.115  0.269
   clk    fast    736        1.268  1.331  1.436  0.167
   hclk   slow    61         1.156  1.228  1.290  0.134
   hclk   typ     61         0.718  0.764  0.806  0.088
   hclk   fast    61         0.482  0.512  0.544  0.062
   =====  ======  =========  =====  =====  =====  ======
