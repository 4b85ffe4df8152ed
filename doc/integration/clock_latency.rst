.. written by make views from final.odb of build K, and copied here by make views-update

.. table:: Clock arrival at the port registers, build K (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        3.107  3.263  3.540  0.433
   clk    typ     736        1.967  2.070  2.298  0.331
   clk    fast    736        1.343  1.412  1.591  0.248
   hclk   slow    61         1.168  1.249  1.418  0.250
   hclk   typ     61         0.724  0.775  0.881  0.157
   hclk   fast    61         0.485  0.519  0.592  0.108
   =====  ======  =========  =====  =====  =====  ======
