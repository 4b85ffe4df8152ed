Eighth pass: a clean build that did not repeat build K (build M), and its two causes
====================================================================================

This pass ran ``make signoff`` from a clean clone with build K's views
committed (build M), found that the flow does not repeat a build exactly and
that the clock trunk reaches one branch buffer through a jog at the clock-route
check's limit, and changed the clock tree and eco stages for both. Build N2
then ran the changed flow.

Build M: a clean ``make signoff`` at 9adbf84
--------------------------------------------

Build M is ``make signoff`` in a fresh clone of commit 9adbf84 (release 1.1
plus records) with an empty build folder, at 8 threads. Stage times
(build/flow/logs/\*.time): synthesis 110 s, placement 429 s, clock trees
338 s, global route 393 s, detailed route 1,740 s (a 4-thread trial ran
beside it). Global route read the same slack as build K (setup -0.434 ns at
slow, hold +0.050 ns at fast).

The logs of synthesis, floorplan, scan, grid, placement and stitch equal
build K's line for line, times aside. The clock tree stage's log differs in
one line: a copy of a leaf buffer made for a wide leaf net is named
clock_span_450 in build M and clock_span_453 in build K. From global route
on the two builds differ (73,434 against 73,436 components at detailed
route, 6,961,298 against 6,961,413 um of global wire).

.. list-table::
   :header-rows: 1

   * - eco round
     - build K
     - build M
   * - shift: changed nets, antenna rounds
     - 9,980, 3
     - 9,816, 2
   * - func: changed nets, antenna rounds
     - 2,536, 2
     - 2,631, 3
   * - electrical: drivers upsized or buffered
     - 13
     - 20
   * - electrical check passes: setup, hold at sign-off's scaling
     - -0.036 / +0.071 ns, then +0.118 / +0.073 ns
     - -0.004 / +0.091 ns, then +0.165 / +0.091 ns
   * - electrical: clock-route check
     - pass
     - FAIL: clock_trunk_net, 10.3 um on Metal3 at 0.200 um wide

The eco stage stopped on the failed clock-route check, as it is written to
(its database kept as eco_electrical_failed.odb), so build M has no layout.
The whole sign-off run that ``make signoff`` started after it gave SIGNOFF
FAIL: lock, design, size, bench, coverage and mutants passed, and every check
that reads the layout ended in error on the missing build/flow/final.odb;
every own check failed on the same missing file
(runs/excerpts/signoff_build_m.txt). Release 1.1 therefore does not rebuild
from its own commit: a clean clone of it gives a different layout that stops
in the eco.

Cause 1: nets in order of their database handles
------------------------------------------------

Five passes of the clock tree stage (the drivers of wide nets, the fanout
split, the span copies, the leaf moves) took their nets from ``lsort -unique``
on a list of database handles. A handle's text holds the object's address,
which changes from run to run, so the passes took the nets in a different
order in each run. The span copies are numbered in that order, which is the
one line that differs between builds K and M.

Commit c7c04d6 takes the nets in order of name (proc ``unique_nets``). Two
runs of the changed stage side by side at 4 threads, from build M's
stitch.odb, wrote the same DEF (md5 f3f5f02b87c74d2c135cb7f999e50955 for
both). No other list in flow/ is sorted on handles (``lsort`` read in every
flow script).

Cause 2: a trunk buffer's input under a supply strap
----------------------------------------------------

The clock-route check allows a jog below Metal4 of up to 10 um at each trunk
pin. The miss is the jog from the Metal4 spine (x 1397.08 to 1397.48 um) to
clock_branch_2's input pin. The trunk buffers were centred on the clk pin's
x, so each sg13g2_buf_16 lay at x 1376.64 um with its input A (10.26 to
11.44 um into the cell) at 1386.9 to 1388.1 um, under the VSS TopMetal1
strap at 1386.78 to 1392.78 um. The grid joins the Metal1 rails to
TopMetal1 at every row, so the via stacks under the strap block Metal2 to
Metal5, and the trunk reaches the pin from outside that column:

.. list-table::
   :header-rows: 1

   * - database
     - clock_trunk_net near clock_branch_2 (y 859.6 to 864.6 um)
   * - build M, eco_shift.odb and eco_func.odb
     - Metal3 jog x 1387.58 to 1397.38 um, 9.8 um: passes
   * - build M, electrical round
     - Metal3 jog x 1387.1 to 1397.38 um, 10.3 um: fails
   * - build K, final.odb
     - Metal4 at x 1387.0 to 1387.4 um up to y 864.56 um, then Metal5 at
       double width across to the spine: passes

Routing the trunk nets whole again where the check fails (commit dd87888)
was tried on a copy of build M's functional result (electrical round alone,
4 threads): both repeats routed the same 10.3 um jog, and commit ddbbb60
takes the repeats out again.

Commit 0ffe2dc moves each trunk buffer sideways, the shorter way, until the
cell lies 1 um clear of every TopMetal1 strap. In build N2's clock tree
stage every one of the eight (root, trunk, six branches) moved 2.62 um west,
which puts each input pin west of the strap's column.

Legalization of the new cells only (trial on build K's route.odb)
-----------------------------------------------------------------

Branch trial-k (runs/sixth_pass.rst) held every cell that an eco round did
not add or resize in place while the round legalized. Branch trial-k2 carries
the same change on main's eco (commit 84b2032 there). Its three eco rounds ran
at 4 threads on a copy of build K's route.odb, then the finish stage, then
``signoff run signoff/segre_rmu.toml --only slack,electrical,clocks``; build
K's figures are from its own eco at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - build K
     - trial-k2
   * - shift round: changed nets, rerouted nets, antenna rounds
     - 9,980, 7,361, 3
     - 6,906, 4,290, 1
   * - func round: changed nets, rerouted nets, antenna rounds
     - 2,536, 2,210, 2
     - 1,419, 1,179, 1
   * - electrical round: check passes
     - 2
     - 1 (setup +0.131 ns, hold +0.091 ns, no driver over a limit)
   * - eco stage time
     - 5,274 s at 8 threads
     - 4,763 s at 4 threads
   * - instances, delay cells (sg13g2_dlygate*)
     - 75,139, 2,692
     - 74,946, 2,628
   * - utilization (own check on final.odb)
     - 0.5391
     - 0.5388
   * - sign-off setup, hold (``--only slack,electrical,clocks``)
     - +0.124 ns, +0.073 ns
     - +0.133 ns, +0.091 ns
   * - sign-off electrical: worst capacitance
     - 287.2 fF
     - 284.6 fF
   * - sign-off clocks: port registers within, clock-pin slew
     - 0.382 ns, 87.3 ps
     - 0.335 ns, 87.4 ps

The three checks passed on the trial; the rest of sign-off did not run on
it. Commit 55475e6 takes the change into the eco on main, together with a
second one: each electrical check pass routes the trunk nets whole, as the
round itself does, so that no pass routes changed nets beside trunk wires
that the router's eco mode may rip up.

Build N and build N2
--------------------

Build N (a fresh clone of 55475e6, pulled to dd87888 before its eco; the
stages up to the scan stitch copied from build M, whose inputs are the same)
was stopped in its shift round once the strap cause was found; it is not a
result. Its shift round changed 8,948 nets.

Build N2 is ``make signoff`` in a fresh clone of 0ffe2dc, with the stages
up to the scan stitch copied from build M (their inputs are the same and
their logs equal build K's), at 8 threads. Stage times: clock trees 273 s,
global route 351 s, detailed route 1,486 s, eco 2,115 s (build K: 5,274 s),
finish 154 s. Global route read setup -0.394 ns at slow (build K -0.434 ns),
hold +0.050 ns at fast, no overflow; the unit arrivals in the clock tree
report moved by at most 3 ps against build M's.

The route stage's own wiring still reached clock_branch_2 through a 12.7 um
Metal3 jog (the clock-route script run by hand on route.odb): with the
buffers 2.62 um west of the strap, the input pin lay further from the spine,
which the router had put east of the strap. Each eco round routes the trunk
nets whole again, and there the jogs were short:

.. list-table::
   :header-rows: 1

   * - eco round
     - changed nets, rerouted nets, antenna rounds
     - clock_trunk_net stubs (total, longest)
     - result
   * - shift
     - 6,942, 4,255, 1
     - 0.7 um, 0.7 um
     - hold -0.302 ns slow and -0.162 ns fast before repair
   * - func
     - 1,459, 1,228, 1
     - 1.4 um, 0.7 um
     - 64 port delay buffers taken out, two enable drivers moved
   * - electrical
     - 147, 145, 0
     - 1.4 um, 0.7 um
     - 14 drivers upsized or buffered; check pass 1: setup +0.181 ns, hold
       +0.087 ns, no driver over a limit, the loop ends

Finish: setup +0.181 ns at slow, hold +0.090 ns at fast (final_timing.txt),
74,900 instances without fill, 2,562 delay cells (sg13g2_dlygate*, build K
2,692); utilization 0.5386 (own check on final.odb, run by hand ahead of
the whole run's).

A second placement of the trunk (branch trial-gap, commit 7dbc687 there)
puts the trunk and branch buffers in the middle of the gap between the two
TopMetal1 straps nearest the clk pin (x 1370.88 um). Its clock tree, global
route and detailed route stages ran at 6 threads from build M's stitch.odb:
the route stage's own wiring passed the clock-route check with trunk stubs of
at most 5.0 um (clock_trunk 3.0 um in all), and global route read setup
-0.340 ns. It is not carried on: build N2's views come from 0ffe2dc.

The whole run (``signoff run signoff/segre_rmu.toml``, in ``make signoff``)
gave SIGNOFF FAIL with 30 checks passed and one failed, rebuilt: the
committed Liberty models were still build K's (1,394 to 1,444 entries of
each differ, the clk pin's capacitance and arcs among them). Every other
check passed, among them slack (setup +0.181 ns, g_engine[1]'s sweep tree
group_any[2] to u_sweep_runs.jump[27]; hold +0.087 ns, input link2_valid to
link 2's slot_write), electrical (worst capacitance 285.8 fF against 300),
clocks (port registers within 0.318 ns for clk and 0.263 ns for hclk,
clock-pin slew 88.0 ps), rtl, drc (2,807 s), lvs, ir (0.589%), power
(47.46 mW) and record (22 of 22 figures within 2% of build K's record).
Every own check passed: em least margin 23.8%, idle ratio 10.6%, clock
route, utilization 0.5386, taps, shift-exceptions, scan shift (8 chains,
14,975 bits) and xprop; the power integrity tables were written in the
build's clone and are not committed (doc/power_integrity.rst stays build
K's). runs/excerpts/signoff_build_n2.txt holds the lines.

Build N2's views and integration tables are committed after it (``make
views BUILD_NAME="build N2"`` on a copy of its final database and
parasitics, ``make views-update``). At that commit (8934752), ``signoff run
signoff/segre_rmu.toml --only rebuilt`` on build N2's build folder passed,
4 of 4 items; the other checks did not run again. What has not run: ``make signoff`` with
those views committed, from a clean clone; with the flow now taking nets in
a fixed order it should rebuild build N2, and that run is what shows it.
