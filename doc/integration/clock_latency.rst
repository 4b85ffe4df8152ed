.. written by make views from final.odb of build AB, and copied here by make views-update

.. table:: Clock arrival at the port registers, build AB (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.956  3.309  4.008  1.052
   clk    typ     736        1.879  2.105  2.543  0.665
   clk    fast    736        1.289  1.435  1.712  0.424
   hclk   slow    61         1.166  1.224  1.327  0.161
   hclk   typ     61         0.722  0.760  0.828  0.106
   hclk   fast    61         0.482  0.510  0.557  0.076
   =====  ======  =========  =====  =====  =====  ======
