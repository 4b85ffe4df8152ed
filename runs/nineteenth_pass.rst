Nineteenth pass: build AK and the sign-off command on build AJ
===============================================================

This pass put the layout of build AJ, with the TopMetal2 strap pairs 5 um
apart and the owed-run bucket writer, before the sign-off command. It took
two runs.

Build AK
--------

Build AK ran ``make signoff SIGNOFF_ARGS=--record BUILD_NAME="build AK"``
from an empty build folder in a fresh clone of commit 52f995a, at 8
threads. Commit 52f995a holds the flow inputs of commit 343b6b2, at which
build AJ ran, and build AJ's views. Every database that build AK wrote,
from placement to final.odb, is byte for byte build AJ's, so its layout
repeats build AJ's exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - build AK
     - build AJ
   * - synthesis
     - 182 s
     - 221 s
   * - floorplan, scan, power grid
     - 31 s
     - 33 s
   * - placement
     - 699 s
     - 809 s
   * - scan stitch
     - 81 s
     - 107 s
   * - clock tree
     - 627 s
     - 818 s
   * - global route
     - 983 s
     - 1,141 s
   * - detailed route
     - 7,265 s
     - 7,580 s
   * - eco
     - 7,791 s
     - 7,089 s
   * - finish
     - 457 s
     - 373 s

The eco and finish stages ran on nine cores while the run below took the
other six. Build AK's ``make finish`` and ``make views`` completed, and it
was stopped in the sign-off command's run, so it gave no verdict and wrote
no record. No clean ``make signoff`` has judged this layout.

The sign-off command on build AJ
--------------------------------

``signoff run signoff/segre_rmu.toml`` ran on build AJ's build folder, in
its clone checked out at commit 52f995a, on six cores. The flow inputs
there are those of build AJ's own commit, so no stage was out of date, and
the committed views are build AJ's.
It gave SIGNOFF PASS with 31 checks passed and frozen, levels and faults
not applicable. record passed 22 of 22 items against runs/signoff.csv,
which stays build AE's, since this run was not told to write it. drc
passed, with the kit's extra rule decks, in 7,954 s. ``make checks`` on the
same folder passed every own check. power-ratio had first failed, since it
ran before the run had written its report, and passed once it was run
again (runs/excerpts/signoff_build_aj.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - build AE (release 1.6)
     - build AJ
   * - setup slack at slow
     - +0.221 ns
     - +0.185 ns
   * - worst hold slack
     - +0.002 ns
     - +0.029 ns
   * - power on the workload
     - 48.27 mW
     - 47.55 mW
   * - static IR drop, VDD / VSS
     - 0.453% / 0.519%
     - 0.46% / 0.55%
   * - least EM margin (own check)
     - 33.7%
     - 32.3%
   * - idle over full standard-cell power (own check)
     - 13.4%
     - 11.3%
   * - utilization (own check)
     - 0.5387
     - 0.5400
   * - TopMetal2 strap pairs, least gap (tm2-spacing)
     - 2.0 um (twelve TM2.bR breaches)
     - 5.00 um, 276 pairs
   * - synthesized cells (record)
     - 56,323
     - 57,369
   * - routed wire length (record)
     - 5,643,787 um
     - 5.683 million um

What is open
------------

- This is the sign-off command on build AJ's folder, not one clean
  ``make signoff`` from an empty build folder. Build AK, which was that run,
  repeats build AJ's databases exactly but gave no verdict. Until such a
  run passes, the layout is not released, and release 1.6 stays the last
  release.
- The tree after commit 52f995a holds the owed-flag bucket writer
  (runs/owed_flags.rst), which this layout does not hold.
