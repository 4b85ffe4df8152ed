.. written by make views from final.odb of build D, and copied here by make views-update

.. table:: Clock arrival at the port registers, build D (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.280  2.626  3.287  1.007
   clk    typ     736        1.464  1.678  2.072  0.608
   clk    fast    736        1.004  1.145  1.405  0.401
   hclk   slow    61         1.120  1.158  1.188  0.068
   hclk   typ     61         0.692  0.717  0.735  0.043
   hclk   fast    61         0.463  0.480  0.492  0.028
   =====  ======  =========  =====  =====  =====  ======
