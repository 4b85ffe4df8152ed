.. written by scripts/compare/release_compare.py from the build folders of build P and build W

.. list-table::
   :header-rows: 1

   * - figure
     - build P
     - build W
   * - setup at slow, functional (sign-off)
     - +0.181 ns
     - +0.124 ns
   * - hold, functional mode, worst corner (sign-off)
     - +0.087 ns
     - +0.030 ns
   * - hold, shift mode, worst corner (sign-off)
     - +0.087 ns
     - +0.030 ns
   * - delay cells (sg13g2_dlygate*), area
     - 2,562, 41,836 um2
     - 598, 9,765 um2
   * - spare cells, area
     - none
     - 1,280, 15,822 um2
   * - decap cells, capacitance (estimate)
     - none
     - 51,005, 2,273 pF
   * - standard cells and area without fill, decap or taps
     - 74,889 cells, 1,598,296 um2
     - 74,128 cells, 1,581,536 um2
   * - utilization (cells and macros over the core)
     - 0.5386
     - 0.5354
   * - power on the workload at slow (sign-off)
     - 47.46 mW
     - 47.53 mW
   * - idle over dense standard-cell power (own check)
     - 10.6%
     - 10.3%
   * - static IR drop per rail (sign-off)
     - VDD 0.459% (4.95 mV), VSS 0.589% (6.36 mV)
     - VDD 0.461% (4.98 mV), VSS 0.590% (6.37 mV)
   * - least EM margin (own check)
     - 23.8%
     - 33.9%
   * - worst clock-pin slew at typical (sign-off)
     - 88.0 ps
     - 85.9 ps
   * - port registers' farthest from the mean arrival at slow (sign-off)
     - clk 0.318 ns, hclk 0.263 ns
     - clk 0.348 ns, hclk 0.265 ns
   * - route and eco stage time at 8 threads
     - route 1,579 s, eco 2,094 s
     - route 2,428 s, eco 3,277 s
