Seventh pass: the electrical round's check passes at sign-off's scaling, and build K
====================================================================================

This pass changes what ends the eco electrical round's check passes, tries the
change on build I6's routed functional database, and then builds the block
once from a clean clone (build K) with ``make signoff``.

Check passes read slack as sign-off reads it
--------------------------------------------

Build I6's electrical round (runs/sixth_pass.rst) extracted its routed result
after each check pass and read slack and the Liberty limits both with the
capacitance 5% high. Its fourth pass read setup -0.001 ns there and stopped
the round with no layout, while sign-off's own reading of the third pass's
routed result (finish run on it by hand) gave setup +0.166 ns.

Commit 88b6774 splits the two readings. Each pass extracts its routed result
once (flow/eco.tcl, proc ``extract``) and reads the spef at sign-off's scaling
(1.12 at slow, 0.88 at fast) for the setup and hold slack that ends the loop;
it then reads the same spef 5% high (proc ``read_scaled``), the netlist
unchanged between the two, for the slew and capacitance limits and for the
repairs. The rest stays as in runs/sixth_pass.rst: a pass with no driver over
a limit and no negative slack ends the loop, a driver still over a limit at
the fourth pass stops the round, and a slack still negative there is printed
and left to sign-off.

Trial on build I6's functional database
---------------------------------------

A copy of build I6's build folder (its functional round's result,
eco_func.odb, as made at commit 483e4f0) ran the electrical round at commit
bc92f99, at 4 threads (``ECO_PART=electrical``); the log lines below are the
round's own. The round's first repair on its own extraction (capacitance 5%
high) went from setup -0.272 ns to +0.106 ns on the changed nets' estimates
and upsized or buffered 19 drivers (12 of them link 2's mux outputs).

.. list-table::
   :header-rows: 1

   * - check pass
     - setup, sign-off's scaling
     - hold
     - drivers over a limit (5% high)
     - nets changed
   * - 1
     - -0.003 ns
     - +0.095 ns
     - 2: link 2's ``_51_`` and ``_34_``
     - 18
   * - 2
     - +0.160 ns
     - +0.094 ns
     - 1: link 2's ``_197_``
     - 4
   * - 3
     - +0.160 ns
     - +0.094 ns
     - none; the loop ends
     -

The first pass's -0.003 ns equals what sign-off read on build I3's layout
(-0.003386 ns, the same endpoint family), and its two drivers are the two that
failed electrical there: the first reading now matches sign-off's. The round
ended with 152 changed nets, 0 router markers, 0 antenna nets after two
antenna rounds, the clock-route check passed, 75,089 instances. The finish
stage was then run on it at 4 threads, and ``signoff run
signoff/segre_rmu.toml --only slack,electrical,clocks`` on the result passed
all three checks: setup +0.166 ns (slow), hold +0.094 ns (fast), 19 of 19
electrical items, 16 of 16 clocks items. The other checks did not run on this
trial; it is not a flow build.

Build K: a clean ``make signoff``
---------------------------------

Build K is ``make signoff`` in a fresh clone of commit bc92f99 (the change
above and build I3's record) with an empty build folder, at 8 threads. Stage
times (build/flow/logs/\*.time): synthesis 106 s, placement 374 s, clock
trees 330 s, global route 421 s, detailed route 1,465 s, eco 5,274 s,
finish 216 s. Global route read setup -0.434 ns at slow and utilization
0.5342 (73,425 cells; the own utilization script on grt.odb), as build I did.

.. list-table::
   :header-rows: 1

   * - eco round
     - before repair (setup, hold; flow's reading)
     - changed nets
     - antenna rounds
     - router markers, antenna nets
   * - shift
     - hold -0.264 ns slow, -0.147 ns fast; after repair +0.239 and +0.091
     - 9,980
     - 3
     - 0, 0
   * - func
     - 78 port delay buffers taken out, two unit gate enable drivers
       moved beside their gates
     - 2,536
     - 2
     - 0, 0
   * - electrical
     - setup -0.276 ns slow on its own extraction (5% high); 13 drivers
       upsized or buffered; after repair +0.105 ns on estimates
     - 138
     - 1
     - 0, 0

The electrical round's check passes:

.. list-table::
   :header-rows: 1

   * - check pass
     - setup, sign-off's scaling
     - hold
     - drivers over a limit (5% high)
     - nets changed
   * - 1
     - -0.036 ns
     - +0.071 ns
     - 2: link 2's ``_103_`` and ``_48_``
     - 18
   * - 2
     - +0.118 ns
     - +0.073 ns
     - none; the loop ends
     -

Finish: setup +0.124 ns at slow, hold +0.073 ns at fast
(final_timing.txt), 75,139 instances without fill, 11 of them macros. Eight
chains of 1,871 or 1,872 flops with 4 to 7 lockup latches each.

The whole run (``signoff run signoff/segre_rmu.toml``, in ``make signoff``)
gave SIGNOFF FAIL with 30 checks passed and one failed, rebuilt: the
committed Liberty models were still build G's, and 1,685 to 1,741 entries
of each differed from build K's (the clock pin's arcs 0.1 to 0.3 ns apart).
Every other check passed, among them slack (setup +0.124 ns, input
link1_valid into link 1's unit clock gate enable; hold +0.073 ns), electrical
(worst capacitance 287.2 fF against 300), clocks (port registers within
0.382 ns, clock-pin slew 87.3 ps), rtl (14,936 of 14,936 registers), drc
(862 rules, 3,307 s), lvs, ir (0.588%) and record (22 of 22 figures within
2% of build I3's). Every own check passed: utilization 0.5391, em least
margin 22.5%, idle ratio 10.7%, clock route, taps, shift-exceptions, scan
shift and xprop; and the power integrity tables were written.

Commit b99f115 then commits build K's views and integration tables (``make
views BUILD_NAME="build K"``, ``make views-update``) and empties
signoff/pending, whose only row, utilization, build K meets.

On that commit, in the same clone and build folder:

- ``make signoff SIGNOFF_ARGS=--record`` found the flow up to date (no stage
  ran again), wrote the views, and gave SIGNOFF PASS (30 passed; frozen,
  levels, faults and record not applicable, record because --record wrote
  runs/signoff.csv) with every own check PASS and the power integrity tables
  written. Its figures are those of the clean run above; runs/signoff.csv is
  committed from it.
- ``signoff run signoff/segre_rmu.toml --release``, in a second clone of the
  same commit whose build folder is the same one, started once the views
  were written: SIGNOFF PASS under the release bars, 31 passed, record among
  them (22 of 22 figures within 2% of build I3's record).

At commit e18b7bb, which holds runs/signoff.csv from build K,
``signoff run signoff/segre_rmu.toml --release`` ran again on the same build
folder: SIGNOFF PASS, 31 passed, record 22 of 22 figures within 2%. That
commit is tagged v1.1.

runs/excerpts/signoff_build_k.txt holds the lines of the four runs. What has
not run: a whole ``make signoff`` from a clean clone with build K's views
already committed; it differs from build K's clean run only in the views
that rebuilt compares.
