.. written by make views from final.odb of build G, and copied here by make views-update

.. table:: Clock arrival at the port registers, build G (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        2.981  3.181  3.386  0.405
   clk    typ     736        1.890  2.004  2.127  0.238
   clk    fast    736        1.293  1.357  1.454  0.161
   hclk   slow    61         1.180  1.237  1.325  0.144
   hclk   typ     61         0.729  0.767  0.826  0.096
   hclk   fast    61         0.487  0.513  0.555  0.068
   =====  ======  =========  =====  =====  =====  ======
