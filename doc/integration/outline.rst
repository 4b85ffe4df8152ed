.. written by make views from final.odb of build D, and copied here by make views-update

.. table:: Outline of build D (um)

   ==========  ======================  ======================================
   item        size                    detail
   ==========  ======================  ======================================
   die         2,828.00 x 2,020.00     5.713 mm2, aspect 1.40:1
   core        2,807.52 x 1,995.84     (10.08, 11.34) to (2,817.60, 2,007.18)
   core inset  west 10.08, east 10.40  south 11.34, north 12.82
   ==========  ======================  ======================================
