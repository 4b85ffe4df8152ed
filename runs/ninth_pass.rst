Ninth pass: a clean build that repeats build N2 (build P)
=========================================================

This pass ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit f286efa, whose committed views are build N2's (runs/eighth_pass.rst),
to find out whether the flow now repeats a build exactly, and so whether a
clean checkout signs off.

Build P: a clean ``make signoff`` at f286efa
--------------------------------------------

Build P is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
f286efa with an empty build folder, at 8 threads; nothing was copied into
it. Stage times (build/flow/logs/\*.time): synthesis 80 s, floorplan 5 s,
placement 295 s, scan 1 s, scan stitch 37 s, grid 7 s, clock trees 260 s,
global route 349 s, detailed route 1,579 s, eco 2,094 s, finish 151 s.

Against build N2, whose stages up to the scan stitch were build M's and
whose later stages ran at commit 0ffe2dc (the commits between change only
views, documents and records):

.. list-table::
   :header-rows: 1

   * - what was compared
     - result
   * - each stage's log, synthesis to finish (a diff with the lines of
       times and memory left out)
     - equal line for line, every stage
   * - each stage's input hash (build/flow/\*.hash)
     - equal for every stage but detailed route, whose input grt.odb
       differs in its bytes; its DEF and its routing guides, written out
       from both databases, are equal (md5)
   * - route.odb
     - equal in its bytes (the eco stage's input hash is equal)
   * - the 42 reports in build/flow/reports
     - equal in their bytes
   * - final.def, final.v
     - equal (md5)
   * - final.spef
     - differs only in its \*DATE line
   * - final.gds
     - differs only in the dates of its BGNLIB record and of 273 BGNSTR
       records (a record-by-record compare of the two files)

So the flow at 8 threads now repeats a build exactly from synthesis to the
layout: build P's layout is build N2's.

The whole run
-------------

The whole run (``signoff run signoff/segre_rmu.toml --record``, in ``make
signoff``) gave SIGNOFF PASS: 30 checks passed, and frozen, levels, faults
and record had nothing to judge (record, because this run wrote its figures
to runs/signoff.csv rather than comparing them). rebuilt passed 4 of 4: the
LEF and the three Liberty models that the run's views step wrote equal
build N2's, which are committed. drc took 2,727 s. Every own check passed,
and ``make power-integrity`` wrote its tables; ``make signoff`` exited 0
after 2 h 18 min (runs/excerpts/signoff_build_p.txt).

After the run, in the same clone: ``make power-integrity
POWER_INTEGRITY_OPTIONS='--odb-build "build P" --run-build "build P"'``
wrote doc/power_integrity_tables.rst and the two drop maps, and ``make
routed-picture`` wrote doc/routed.png; both are committed with
runs/signoff.csv from the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - build K (release 1.1)
     - build P
   * - setup at slow, worst endpoint
     - +0.124 ns
     - +0.181 ns, g_engine[1]'s sweep tree group_any[2] to
       u_sweep_runs.jump[27]
   * - hold at fast, worst endpoint (both modes)
     - +0.073 ns
     - +0.087 ns, input link2_valid to link 2's slot_write
   * - removal, recovery
     - +0.170 ns, +2.278 ns
     - +0.174 ns (shift, fast), +2.135 ns (func, slow)
   * - worst capacitance at slow; worst SRAM A_MEN slew
     - 287.2 fF; 0.473 ns
     - 285.8 fF (link 1's buffer _45_); 0.560 ns (limit 0.595)
   * - port registers from the mean (clk, hclk); clock-pin slew at typical
     - 0.382, 0.263 ns; 87.3 ps
     - 0.318, 0.263 ns; 88.0 ps
   * - LVS instances compared
     - 259,567
     - 259,648
   * - static IR drop, VSS and VDD
     - 0.588%, 0.459%
     - 0.589% (6.36 mV), 0.459% (4.95 mV)
   * - power at the workload; idle standard-cell ratio (own check)
     - 47.47 mW; 10.7%
     - 47.46 mW; 10.6% (3.342 of 31.540 mW)
   * - EM least margin (own check)
     - 22.5%
     - 23.8%
   * - utilization (own check); cell area
     - 0.5391; 1.601 mm2
     - 0.5386; 1.598 mm2
   * - wire length (sign-off's figure)
     - 5.262 m
     - 5.249 m
   * - eco stage time at 8 threads
     - 5,274 s
     - 2,094 s

Release run
-----------

``signoff run signoff/segre_rmu.toml --release``, with an output folder of
its own, ran on build P's build folder in its clone after ``make signoff``,
with runs/signoff.csv as build P's run had written it. It gave SIGNOFF PASS
under the release bars: 31 checks passed, record 22 of 22 items within 2% of
build P's record, drc in 813 s with the note that the kit's extra rules are
not run at release for a block of over 10,000 cells
(runs/excerpts/release_build_p.txt). The clone's checkout differed from
commit 6672012 only in README.rst, doc/integration.rst, runs/README.rst,
runs/ninth_pass.rst and runs/excerpts/signoff_build_p.txt.

The same command ran again on a clone checked out at tag v1.2 (e8a63ee),
with its build folder linked to build P's: SIGNOFF PASS, 31 checks passed,
record 22 of 22, drc 819 s (the same excerpt).
