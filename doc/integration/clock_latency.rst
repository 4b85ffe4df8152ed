.. written by make views from final.odb of build AD, and copied here by make views-update

.. table:: Clock arrival at the port registers, build AD (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.969  3.149  3.377  0.408
   clk    typ     736        1.879  1.990  2.131  0.253
   clk    fast    736        1.287  1.349  1.442  0.155
   hclk   slow    61         1.163  1.219  1.328  0.165
   hclk   typ     61         0.720  0.759  0.830  0.110
   hclk   fast    61         0.481  0.510  0.559  0.078
   =====  ======  =========  =====  =====  =====  ======
