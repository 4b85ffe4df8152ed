.. written by make views from final.odb of build AF2, and copied here by make views-update

.. table:: Clock arrival at the port registers, build AF2 (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.935  3.149  3.419  0.483
   clk    typ     736        1.867  1.990  2.145  0.278
   clk    fast    736        1.276  1.346  1.475  0.199
   hclk   slow    61         1.219  1.272  1.348  0.129
   hclk   typ     61         0.758  0.789  0.843  0.085
   hclk   fast    61         0.503  0.528  0.572  0.069
   =====  ======  =========  =====  =====  =====  ======
