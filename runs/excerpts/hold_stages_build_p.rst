.. written by scripts/hold_gap/stage_cells.tcl from the stage databases and timing reports of build P

.. list-table:: Hold cells by stage, build P (fill, decap and taps left out)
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
     - 60915
     - 1410075
     - 0.5030
     - 0
     - not timed, ideal clocks
   * - clock tree
     - 963
     - 15725
     - 963
     - 15725
     - 71372
     - 1559167
     - 0.5312
     - 0
     - +0.048 ns (both (scan_en free))
   * - global route
     - 1065
     - 17391
     - 1065
     - 17391
     - 73357
     - 1573700
     - 0.5339
     - 0
     - +0.050 ns (both (scan_en free))
   * - route
     - 1065
     - 17391
     - 1065
     - 17391
     - 73392
     - 1573890
     - 0.5340
     - 0
     - -0.162 ns (shift)
   * - eco, shift round
     - 2413
     - 39403
     - 2413
     - 39403
     - 74764
     - 1596033
     - 0.5382
     - 0
     - +0.055 ns (shift)
   * - eco, functional round
     - 2562
     - 41836
     - 2564
     - 41851
     - 74887
     - 1598185
     - 0.5386
     - 0
     - +0.100 ns (functional)
   * - eco, electrical round
     - 2562
     - 41836
     - 2564
     - 41851
     - 74889
     - 1598296
     - 0.5386
     - 0
     - +0.096 ns (functional)
   * - finish
     - 2562
     - 41836
     - 2564
     - 41851
     - 74889
     - 1598296
     - 0.5386
     - 0
     - +0.090 ns (functional)
