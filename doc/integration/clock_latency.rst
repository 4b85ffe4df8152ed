.. written by make views from final.odb of build E, and copied here by make views-update

.. table:: Clock arrival at the port registers, build E (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        3.011  3.175  3.376  0.365
   clk    typ     736        1.909  2.000  2.120  0.211
   clk    fast    736        1.306  1.354  1.450  0.144
   hclk   slow    61         1.182  1.236  1.322  0.141
   hclk   typ     61         0.731  0.766  0.824  0.094
   hclk   fast    61         0.486  0.513  0.555  0.069
   =====  ======  =========  =====  =====  =====  ======
