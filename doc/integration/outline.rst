.. written by make views from final.odb of build AJ, and copied here by make views-update

.. table:: Outline of build AJ (um)

   ==========  ======================  ======================================
   item        size                    detail
   ==========  ======================  ======================================
   die         2,745.00 x 1,966.00     5.397 mm2, aspect 1.40:1
   core        2,724.48 x 1,942.92     (10.08, 11.34) to (2,734.56, 1,954.26)
   core inset  west 10.08, east 10.44  south 11.34, north 11.74
   ==========  ======================  ======================================
