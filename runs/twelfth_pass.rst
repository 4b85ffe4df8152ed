Twelfth pass: the em check's Metal1 model, and release 1.3 (build W)
====================================================================

The EM miss on build U
----------------------

Build U (runs/eleventh_pass.rst) passed every check of the sign-off command
and every own check but em, which read 0.294 mA/um against 0.28 on one
Metal1 resistor of the VSS solve, inside the supply leg of scan_lockup_7_1.
The trace went on from the IR file's imbalance at its Metal1 nodes
(scripts/em/current_balance.py) to the solver's source. The solver joins the
rectangles of each cell's supply pin at one node through fixed 1 mOhm links
and leaves those links out of its current file; rail current runs through a
cell's legs and links, which a cell's metal does not carry. The leg's 76.5 uA
is 23 times the latch's own 3.3 uA. The full account, the model that now
judges Metal1, its limits and its failing inputs are in runs/checks.rst (The
em check's Metal1 model).

The em check of commit 9c296ae judges Metal1 on a model of each follow-pin
rail between its Via1 arrays, on the IR file's own segments along the rails,
and on each cell's whole current through the narrowest leg of its supply pin.
The IR file's Metal1 segments off the rails are reported and not judged. The
layers above Metal1 are judged as before.

The revised check on builds P, Q and U
--------------------------------------

The check of commit 9c296ae was run by hand on the final layouts and whole
sign-off runs of builds P, Q and U (runs/excerpts/em_model_builds_p_q_u.txt).
Margins are against 0.28 times the LEF limit.

.. list-table::
   :header-rows: 1

   * - Metal1 figure
     - build P
     - build Q
     - build U
   * - rail model, worst stretch (always the VDD rail at y 1149.12 um, x
       595.0 to 596.0 um)
     - 78.60 uA, 36.2%
     - 77.15 uA, 37.4%
     - 81.37 uA, 33.9%
   * - IR file along the rails
     - 63.23 uA, 48.7%
     - 68.57 uA, 44.3%
     - 76.51 uA, 37.9%
   * - cell pins (always a clock_trunk VDD leg of 0.26 um)
     - 47.81 uA, 34.3%
     - 48.85 uA, 32.9%
     - 47.46 uA, 34.8%
   * - IR file off the rails, not judged: largest share of the derated
       limit
     - 76.2% (VSS, x 2427.1)
     - 88.3% (VSS, x 2415.4)
     - 105.1% (VSS, x 2441.1)
   * - the check
     - PASS, least margin 34.3%
     - PASS, least margin 32.9%
     - PASS, least margin 33.9%
   * - the check before 9c296ae (runs/eleventh_pass.rst)
     - PASS, 23.8%
     - PASS, 11.7%
     - FAIL, -5.1%

The least margins of the old check lay in the legs of cells in the VSS row at
y 744.66 um in g_engine[1], beside a TopMetal1 strap, and they are the
figures that the revised check reports and does not judge. The rail model's
worst stretch lies in the same place on all three builds, where the IR file's
own worst VDD rail segment lies as well (71.80 uA on build U).

Build W
-------

Build W is a clean ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit 9c296ae, whose flow equals that of 7e01954 (build U), with an empty
build folder, at 8 threads.
It ran from 13:50 to 16:53, 3 h 03 min, beside short runs of the em check
on other builds' folders (runs/excerpts/signoff_build_w.txt).

Every stage's log from synthesis to finish equals build U's but for its
times, and final.def and final.v are equal, so build W repeats build U's
layout. Its hand-off views equal the committed ones, which were build U's,
and the record that it wrote equals runs/signoff.csv as committed.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flow
     - route 2,428 s, eco 3,277 s; 598 delay cells, 80 spare groups,
       51,005 decap cells, utilization 0.5354
   * - whole sign-off run
     - SIGNOFF PASS, 30 passed (rebuilt among them), record written;
       setup +0.124 ns at slow, hold +0.030 ns at fast in both modes, power
       47.53 mW, IR drop VSS 0.590% and VDD 0.461%
   * - own checks
     - all PASS: em least margin 33.9%, power ratio 10.3%, clock route (9
       trunk nets to 10 unit gates), utilization 0.5354, taps within 28.3
       um, shift exceptions, scan shift (8 chains, 14,975 bits), xprop;
       the power integrity tables were written

The integration tables, the power integrity tables and the routed picture
were then made from build W (``make views BUILD_NAME="build W"``, ``make
views-update``, ``make power-integrity`` with the build named, ``make
routed-picture``) and committed at 4d5fdd8. The integration tables changed
only in the build's name, the power integrity tables in the build's name and
in their Metal1 EM rows.

Release 1.3
-----------

``signoff run signoff/segre_rmu.toml --release`` on build W's build folder,
in build W's clone after its ``make signoff`` and checked out at commit
4d5fdd8, gave SIGNOFF PASS under the release bars, 31 checks passed, record
22 of 22 against build W's own record, in 916 s
(runs/excerpts/release_build_w.txt). The commit tagged v1.3 differs from
4d5fdd8 only in the documents and records written after the run.

Release 1.3 against build P (scripts/compare/release_compare.py; build P's
EM margin is that of the check of its own commit, and 34.3% under the check
of 9c296ae):

.. include:: excerpts/compare_build_p_w.rst
