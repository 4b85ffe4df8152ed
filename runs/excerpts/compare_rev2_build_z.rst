.. written by eco/compare.py from the sign-off runs and own checks of release 1.3 (build Z) and revision 2 (build Z)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (build Z)
     - revision 2 (build Z)
   * - sign-off verdict
     - PASS
     - PASS
   * - setup at slow, functional
     - +0.124 ns
     - +0.124 ns
   * - hold, functional mode, worst corner
     - +0.030 ns
     - +0.030 ns
   * - hold, shift mode, worst corner
     - +0.030 ns
     - +0.030 ns
   * - spare cells used
     - none of 1,280
     - 10 of 1,280, in groups 6, 26, 77
   * - nets rerouted (frozen)
     - n/a
     - 26
   * - cells added, removed, moved, resized (frozen)
     - n/a, n/a, n/a, n/a
     - 0, 0, 0, 0
   * - masks changed
     - none
     - Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   * - power on the workload at slow
     - 47.53 mW
     - 47.53 mW
   * - idle over dense standard-cell power (own check)
     - 10.3%
     - 10.3%
   * - static IR drop, VDD
     - 0.461% (4.98 mV)
     - 0.461% (4.98 mV)
   * - static IR drop, VSS
     - 0.590% (6.37 mV)
     - 0.590% (6.37 mV)
   * - least EM margin (own check)
     - 33.9%
     - 33.9%
   * - utilization (own check)
     - 0.5354
     - 0.5354
   * - DRC
     - pass, ran 862 KLayout rules
     - pass, ran 862 KLayout rules
   * - LVS
     - pass
     - pass
