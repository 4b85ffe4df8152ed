.. written by scripts/hold_gap/stage_cells.tcl from the stage databases and timing reports of build U

.. list-table:: Hold cells by stage, build U (fill, decap and taps left out)
   :header-rows: 1

   * - stage
     - delay cells
     - delay cell area (um2)
     - hold buffers (hold*)
     - hold buffer area (um2)
     - standard cells
     - cell area (um2)
     - utilization
     - spare cells
     - flow's worst hold at fast (mode)
   * - placement
     - 0
     - 0
     - 0
     - 0
     - 62195
     - 1425897
     - 0.5060
     - 1280
     - not timed, ideal clocks
   * - clock tree
     - 338
     - 5519
     - 338
     - 5519
     - 72012
     - 1564715
     - 0.5322
     - 1280
     - +0.000 ns (both (scan_en free))
   * - global route
     - 525
     - 8573
     - 525
     - 8573
     - 74024
     - 1580134
     - 0.5352
     - 1280
     - +0.034 ns (both (scan_en free))
   * - route
     - 525
     - 8573
     - 525
     - 8573
     - 74080
     - 1580439
     - 0.5352
     - 1280
     - -0.160 ns (shift)
   * - eco, shift round
     - 593
     - 9683
     - 593
     - 9683
     - 74158
     - 1581603
     - 0.5354
     - 1280
     - +0.030 ns (shift)
   * - eco, functional round
     - 596
     - 9732
     - 596
     - 9732
     - 74121
     - 1581339
     - 0.5354
     - 1280
     - +0.030 ns (functional)
   * - eco, electrical round
     - 598
     - 9765
     - 598
     - 9765
     - 74128
     - 1581536
     - 0.5354
     - 1280
     - +0.031 ns (functional)
   * - finish
     - 598
     - 9765
     - 598
     - 9765
     - 74128
     - 1581536
     - 0.5354
     - 1280
     - +0.030 ns (functional)
