.. written by make views from final.odb of build AJ, and copied here by make views-update

8 chains hold 15,115 flops.

.. table:: Scan chains of build AJ

   =====  ==========  ===========  =====  ==============  ==========
   chain  scan in     scan out     flops  lockup latches  hclk flops
   =====  ==========  ===========  =====  ==============  ==========
   0      scan_in[0]  scan_out[0]  1890   4               0
   1      scan_in[1]  scan_out[1]  1890   7               0
   2      scan_in[2]  scan_out[2]  1890   4               0
   3      scan_in[3]  scan_out[3]  1889   7               468
   4      scan_in[4]  scan_out[4]  1889   4               0
   5      scan_in[5]  scan_out[5]  1889   4               0
   6      scan_in[6]  scan_out[6]  1889   4               0
   7      scan_in[7]  scan_out[7]  1889   4               0
   =====  ==========  ===========  =====  ==============  ==========
