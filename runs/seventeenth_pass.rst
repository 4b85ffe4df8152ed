Seventeenth pass: the owed-run bucket writer (build AH)
=======================================================

The owed-range writer of the sixteenth pass kept a link's owed events as one
range of tags, from the oldest owed event to the newest taken forward, and
took every tag in it as late. Two cases made the range cover events that the
link was never cut off from.

- A jump of the tags while a link stays cut off. With 204 owed and the
  tags jumping to 12, the range became 204 to 12, so after a restart at 205
  every word of the link was dropped as late.
- A restart behind the owed event. With 189 owed and the tags restarting at
  171, each cut-off lay outside the range taken forward and moved its end on,
  until the range held every tag. A late word then moved the start past its
  own tag, the next cut-off lay behind the start, and the range again held
  every tag, at every later event.

In both cases the link lost its part of every later event until it was
disabled.

The mend (commit b050c85) keeps at most two runs of consecutive tags a link,
each from its first tag to its last taken forward. A cut-off from a tag that
the link already owes changes nothing. Any other cut-off extends the newest
run when it follows that run's last tag, and otherwise starts a new run,
which takes the older run's place when two are held. Late words and any
other word act on the runs as they acted on the range. The runs take a
cut-off in the cycle after the timeout close, in which late words wait
anyway, and a word with the closed tag of a cut-off link counts as late in
that cycle. The Events section of the interface manual states the runs, the
three cases that a tag cannot tell apart from a new run, and the bound: a
link that stays cut off while the tags jump or restart twice no longer owes
the oldest run.

An exact set of owed tags would take 256 bits a link, 1,024 flops or about
65,000 um2 with scan, where the utilization target left about 8,500 um2 at
build AF2 (0.5384 of 5.293 mm2, against 0.54). The two runs take 34 bits a
link, against 17 for the range.

The bench
---------

test=restart gained six parts, written from the Events section:

- a link cut off from 189 that stays silent while the tags restart 1 to 20
  behind it, with its parts of 189 to 195 either 40 cycles before the other
  links' or 40 cycles after them (40 cases);
- a link cut off from 204 and from the tag after a jump of 20 to 100, after
  which the tags restart at 205, in both orders (12 cases);
- a third run, which drops the oldest, so the link's words of it open the
  event again;
- a restart into an owed run, after which the late words of the run's
  earlier events are still late;
- a restart into either of two owed runs, after which the late words of the
  other run are still late, on links 0 and 2;
- a cut-off link's word of the next event sent at each of twelve cycles
  around the timeout close, with and without the other links waiting.

The last part needs both outcomes, the link ending its part in time and the
link cut off, within its window of twelve cycles. The window was set on this
RTL, and a change of the delay from the link port to the bucket writer by
more than about five cycles moves it.

.. list-table::
   :header-rows: 1

   * - bench
     - owed-range writer (commit a4d221a)
     - owed-run writer
   * - test=restart
     - fails, 831 checks in the first four parts: the cut-off link's words
       after the restart are all dropped; in the restart cases TIMEOUTS 9
       where 2 are expected and TAG_BEHIND 14 where 8 or 2 are
     - passes, with seeds 1 to 6
   * - every other run
     - passes
     - passes

``make bench`` (``signoff run signoff/segre_rmu.toml --only
lock,design,bench,coverage,mutants``) first ran with the first four parts,
on commit 30e162c::

    PASS  coverage     3 of 3 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 519 s
        note: survivor 26 (all): rtl/rmu_bucket_writer.sv:336: '8'(event_tag - owed_first[i][k]) <= owed_span[i][k]' stuck at 0 in 'owed_valid[i][k] && 8'(event_tag - owed_first[i][k]) <= owed_span[i][k]', in the logic of u_bucket_writer.cut_owed

Survivor 26 makes a cut-off from an owed tag start a new run, which drops the
older run, on link 0's newest run alone. The restart into an owed run held
one run, so nothing was dropped. The part with two owed runs on links 0 and 2
followed, and fails 12 checks on a copy of the RTL with the compare held at
0 for link 0's newest run, and 48 with it held at 0 on every link. Line
coverage also left the bucket writer's branch for a word of a cut-off link
in the cycle after the close, which the sweep of send times reaches. With
both parts, on commit 7c9c460::

    PASS  bench        14 of 14 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 531 s

Lines 100% (1,516 of 1,516), branches 99.40% (661 of 665), mutants 27 of 30
and 16 of 20, with the seven survivors of runs/bench.rst (draw numbers 4,
14, 22, 93, 95, 105 and 108). The bench took longer than at the sixteenth
pass because flow runs shared the machine. test=restart simulates about
3 ms, against 0.17 ms before.

Build AH: the views run
-----------------------

Build AH ran ``make finish`` and then ``make views`` from an empty build
folder in a fresh clone of commit b050c85, at 8 threads, to make the views
that its sign-off would be held to. Synthesis gave 57,380 cells against
56,673 for the owed-range writer (a placement of commit a4d221a in its own
clone), and 1.1716 against 1.1614 mm2 of cell area: the bucket writer grew
from 2,580 to 3,328 cells. The placement of the same two commits read:

.. list-table::
   :header-rows: 1

   * - placement
     - owed-range writer (a4d221a)
     - owed-run writer (b050c85, build AH)
   * - utilization
     - 0.509
     - 0.511
   * - setup, ideal clocks
     - +0.343 ns (link 2's clipper into closed_counts[59])
     - +0.058 ns (link 3's clipper into log_data[4], through the
       examined word's module and its count)
   * - instances
     - 63,346
     - 64,073

After the clock tree, setup read -0.049 ns at slow on link 3's unit gate
enable, as in builds AA and AB, and global route +0.001 ns with no overflow.
The route stage (4,414 s, with the bench's mutants beside it) left no marker
and no antenna net, but the clock-route check failed on it::

    clock_branch_2      5 clock_trunk    1338.3     51.6     38.8 MISS
    MISS clock_branch_2: 38.8 um on Metal2 at 0.200 um wide
    MISS clock_branch_2: stubs of 51.6 um for 5 pins

The fifth pin of clock_branch_2 is ANTENNA_356, a diode that antenna repair
in the global route stage put on the branch's input of u_sorter_gate and
that legalization placed 15.1 um above the gate, at (1111.68, 956.34) um.
The eco's shift round routes the trunk nets again, read the same stub, and
stopped the stage, as it must on a failed clock-route check::

    Error: eco.tcl, 822 the eco's shift round left 0 markers, 0 antenna nets, routed 1, clock route failed, see build/flow/eco_shift_failed.odb

The clock tree stage now puts a diode beside every input of the trunk nets
once the tree is built, and holds it in place, so that antenna repair finds
nothing to mend there (commit 2ee7fb2). Placed ahead of the tree builder, the
diodes crashed its latency balancing, which walks every input of the trunk
and stops on a cell without an output (signal 11 in
cts::LatencyBalancer::buildGraph).

Build AI
--------

Build AI took build AH's databases up to the scan stitch, which the
unchanged inputs of those stages left valid, and ran ``make finish`` and
``make views`` from the clock tree stage at commit 44bc784, at 8 threads.

Two forms of the fix came first. At commit 2ee7fb2 the diodes were placed
after the tree and left to the legalizer, which put them up to 23.9 um from
their inputs (clock_diode_2 on clock_branch_1), beyond the 10 um that the
clock-route check allows a stub. At commit fba7860 they were created with the
gates and trunk buffers and legalized with them, and stood up to 15.5 um
away (clock_diode_18 on clock_branch_5). Both runs were stopped in global route. At commit 44bc784 each diode
abuts its input's cell on the same row and is held FIRM, and the legalizer
moved other cells by at most 4.8 um to make room. The 19 diodes' pins then
lie 3.1 to 6.6 um from their inputs' pins, and no repair diode joined a trunk
net in global route.

.. list-table::
   :header-rows: 1

   * - stage
     - build AH
     - build AI
   * - clock tree, setup at slow
     - -0.049 ns (link 3's unit gate enable)
     - -0.049 ns (the same)
   * - clock tree, hold
     - +0.003 ns (slow), -0.001 ns (fast)
     - +0.001 ns (slow), -0.001 ns (fast)
   * - global route, setup at slow
     - +0.001 ns
     - -0.173 ns (link 3's unit gate enable), -0.664 ns ahead of repair
       (log_data[7])
   * - global route, hold
     - +0.172 ns (slow), +0.028 ns (fast)
     - +0.143 ns (slow), +0.043 ns (fast)
   * - global route overflow, antenna nets
     - 0, 0
     - 0, 0
   * - repair diodes on trunk nets
     - ANTENNA_356 on clock_branch_2
     - none

Build AI's route stage, started at 19:15, had finished its detailed route
with no marker and was in its antenna rounds (32 nets after the first
route, 4 after the second) when this record was written, so its clock-route
check has not been read. The stage databases of build AI are kept, and its
run continues from the route stage.

What is open
------------

- The clock-route check of build AI's route stage, its eco stage and its
  views. The mend has not passed the eco stage in any build.
- The clean ``make signoff`` at the commit to be released, after the views
  of a run that passes are committed. Nothing of the owed-run writer is
  released.
- The bound of two runs. A link that stays cut off while the tags jump or
  restart twice no longer owes the oldest run, and its late words of those
  events are taken as new words. An exact set of owed tags does not fit the
  utilization target.
- The cost in spare groups. The finish stage takes spare groups out while
  cells and macros exceed 0.54 of the core, and the mend adds about 10,300
  um2 of cells at synthesis, so fewer than build AF2's 79 groups are
  expected. No build has reached the finish stage.
- The worst setup path before repair at global route now runs through the
  examined word's module and count into log_data (-0.664 ns in build AI,
  repaired to -0.173 ns on link 3's unit gate enable). It was not traced
  further.
