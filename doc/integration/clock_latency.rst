.. written by make views from final.odb of build AA, and copied here by make views-update

.. table:: Clock arrival at the port registers, build AA (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.989  3.137  3.403  0.415
   clk    typ     736        1.903  1.990  2.149  0.246
   clk    fast    736        1.307  1.357  1.473  0.166
   hclk   slow    61         1.257  1.306  1.394  0.137
   hclk   typ     61         0.777  0.811  0.869  0.092
   hclk   fast    61         0.520  0.545  0.587  0.066
   =====  ======  =========  =====  =====  =====  ======
