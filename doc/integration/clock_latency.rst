.. written by make views from final.odb of build W, and copied here by make views-update

.. table:: Clock arrival at the port registers, build W (ns)

   =====  ======  =========  =====  =====  =====  ======
   clock  corner  registers  min    mean   max    spread
   =====  ======  =========  =====  =====  =====  ======
   clk    slow    736        3.136  3.271  3.541  0.405
   clk    typ     736        1.984  2.076  2.265  0.280
   clk    fast    736        1.353  1.417  1.547  0.194
   hclk   slow    61         1.182  1.255  1.417  0.235
   hclk   typ     61         0.733  0.779  0.882  0.148
   hclk   fast    61         0.490  0.521  0.593  0.103
   =====  ======  =========  =====  =====  =====  ======
