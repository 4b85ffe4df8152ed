Fourteenth pass: owed events of cut-off links, in a new run (build AB)
======================================================================

Late words after a restart of the tags
--------------------------------------

Release 1.5's bucket writer knew a cut-off link's late words only by their
distance from the open event, or from the last closed one while none was
open, and it wrote the cut bits again at every close. With TIMEOUT at 300,
three restarts of the tags after a timeout gave these faults on release
1.5's writer, with the bench of this pass (test=restart):

.. list-table::
   :header-rows: 1

   * - case (test=restart)
     - release 1.5's bucket writer
     - mended
   * - link 0 cut off from 42; the tags restart at 199; link 0's late words
       of 42 come 40 cycles later, with 199 open
     - 14 events for 7: 199 to 204 without link 0's ROI, 42 again with the
       late ROI, then 199 to 204 again with link 0's ROI alone; TIMEOUTS 8,
       TAG_AHEAD 1
     - 7 events, each whole; the two late words dropped (TAG_BEHIND 2)
   * - link 3 cut off from 207 never sends its late words; the tags restart
       at 82 and link 3 sends first
     - link 3's 12 words dropped as behind; 82 to 87 without link 3's ROIs,
       each closed by the timeout (TIMEOUTS 7)
     - 82 to 87 whole, nothing dropped
   * - link 3 cut off from 164; the tags restart at 164
     - the late ROI of the old 164 filed in the new one, and link 3's own
       part of the new 164 left as a second event 164
     - one event 164 with the four links' ROIs; the two late words dropped

The cause was that a late word was known only by its distance from the open
or last closed event (``stale``, ``pop_if_examined`` and ``drop_behind`` in
rtl/rmu_bucket_writer.sv), and that ``cut`` was written again at every close.
In the first case the restarted event was open when link 0's late words came,
so they were ahead of it and ended link 0's part. At that event's close link
0 counted as ended, its cut bit cleared, and its late words then opened 42.
In the second, every new word of link 3 was at or behind 207. In the third,
the late words carried the open event's own tag.

The mend keeps, for each link, the tags of the events that it was cut off
from and has not finished, oldest first, two at most. A word with an owed tag
is dropped whether an event is open or not, counted in TAG_BEHIND and
logged. Its end-of-event word clears that entry, and a word with the second
tag clears the first as well. After a late word, the link's words behind the
oldest owed tag are dropped too, until its end-of-event word (the stray word
of test=resume's event 60). Any other word that the writer examines clears
the link's entries and is taken as any link's word, so a link that never
sends its late words loses nothing. A third event that a link is cut off
from while it owes two is not recorded. A four-entry version added 1,388
cells to the writer (1,622 to 3,010) and 0.004 of utilization at placement,
which would have put the routed block at the 0.54 target. Two entries add
about 8,000 um2 of cells (a trial synthesis of the writer alone, 24,997 to
33,161 um2).

Bench
-----

test=restart is new. It sends the three cases of the table from a fresh
core each, and two more: link 2 owing events 10 and 11 and sending the late
words of both, then owing 20 and 21 and sending those of 21 only, after which
an event 20 is taken whole; and link 1 cut off from 30, 31 and 32, whose late
words of the third open 32 again, as the rule gives. Each case checks the
events seen and their words against the expected rectangles, the counters
and the log entry by entry. The late ROIs lie at rows 600 to 700, away from
the generated ones, so a late ROI filed in an event shows in its words.
test=resume's part with a late end-of-event word of event 120 in a new event
120 now expects that word dropped and link 3's own part of the new 120
filed. Every other check of test=resume is unchanged.

.. list-table::
   :header-rows: 1

   * - bucket writer
     - test=restart
   * - release 1.5's
     - fails in each of the first three cases (the table above); test=resume
       fails in the changed part (7 checks)
   * - mended, one entry a link
     - fails in the two-event case (35 checks)
   * - mended, three entries a link
     - fails in the third-event case (10 checks)
   * - mended, two entries a link
     - passes, and so do the other thirteen runs

``signoff run signoff/segre_rmu.toml --only
lock,design,bench,coverage,mutants`` on the mended RTL::

    PASS  bench        14 of 14 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 209 s

Lines 100% (1,500 of 1,500), branches 99.39% (652 of 656), mutants 27 of 30
and 16 of 20, with the same seven survivors as before (runs/bench.rst). The
CI script on a clean clone of commit 90a1a82 with an empty HOME passed in
737 s.

Build AB: the views run, and what sign-off found
------------------------------------------------

Since the committed views must equal the ones that a clean ``make signoff``
builds (rebuilt), the new layout needs a run that makes its views before the
run that signs it off. Build AB ran ``make finish`` and ``make views`` from
an empty build folder in a fresh clone of commit 6e6b87f, at 8 threads, in
7,940 s (synthesis 79 s, placement 391 s, clock tree 269 s, global route
450 s, detailed route 2,393 s, eco 3,945 s, finish 168 s). Synthesis gave
56,334 cells (55,578 in build AA). The placement of the same commit's RTL
in the CI script's run at 801ea5a read +0.751 ns of setup with ideal clocks
and 0.508 of utilization. Global route had no overflow and read -0.172 ns
at slow on link 3's unit gate enable, as build AA's did (-0.158 ns). The route stage left no
marker and no antenna net. The eco's electrical round ended its first check
pass at setup +0.038 ns and hold +0.031 ns, with no driver over a limit, and
the finish stage kept all 77 spare groups at 0.5389 of the core.

Its views were committed (cfa68a5), and ``signoff run`` on build AB's folder,
in its clone at that commit, ended SIGNOFF FAIL with 27 passed and four
failed: parasitics, clocks, drc and record (drc and record further down;
runs/excerpts/signoff_build_ab.txt)::

    FAIL  parasitics   0 of 3 items passed, 178 s
            fail slow_1p08V_125C: 1 of 73615 loaded nets have no or partial parasitics (unrouted or open?): spare_54_low_2
    FAIL  clocks       12 of 16 items passed, 377 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.99046 ns (at most 0.5), g_link[1].u_link_buffer.slot_data[1][20]$_DFFE_PP_/CLK at 4.103, mean 3.112; 165 of 736 port registers over
            fail slew/func/typ_1p20V_25C: 183.63 ps (at most 150), g_link[2].u_link_buffer.head_full$_DFFE_PN0P_/CLK; 1 of 15094 pins over

Every other check passed, rebuilt, slack (setup +0.038 ns, hold +0.031
ns), lvs, ir and gatesim among them. The clean ``make signoff``
that had started at cfa68a5 (build AC) would have repeated the layout, and
was stopped in its clock tree stage.

The port skew came from one delay buffer of the tree builder's latency
balancing. delaybuf_448_clk in link 1's unit tree stood at (468, 813) um,
325 um from its driver and its one load, both at y 488 to 490, from the clock
tree stage on. Its two wires read 0.25 and 0.24 pF and added about 0.9 ns to
the 165 port registers below it. The slew came from clock_span_20, a leaf
clone that drove one flop of link 2's buffer from 330 um away. Of the clock
buffers of build AB, three stood over 300 um outside the box of their driver
and loads, where build AA's worst stood 195 um outside.

Build AB's sign-off also failed drc on one Metal2 corner, and record on its
power, which is build AA's record (a clean ``make signoff
SIGNOFF_ARGS=--record`` writes its own)::

    FAIL  drc          3 of 4 items passed, 2713 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1421.76, 1130.89) in segre_rmu
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 48.625, recorded as 47.344 (within 0.947)

The M2.b marker is an edge pair from (1421.655, 1130.87) to (1421.86,
1130.915), 0.205 um. It lies in the route stage's wiring of
g_engine[2].u_sweep_engine.roi_row_end[10][3], whose Via1 at (1421.76,
1131.04) and Via2 at (1421.76, 1131.06) are joined by a 20 nm Metal2 path
and a 5 nm jog to x 1421.755, which leaves a notch against the Via2's
Metal2 pad. The router's own check found no violation there. The route
stage's database of build AB already holds it, and no eco round changes that
net. Such short jogs are common (1,366 nets of build AB's eco database have
a Metal2 to Metal5 segment under 40 nm, and 493 nets a Via1 over a Via2, or
a Via2 over a Via3, offset by under 200 nm), so neither pattern alone marks
the fault, and no rule for it was written in this pass.

Build AB2: the eco stage again, stopped in its shift round
----------------------------------------------------------

Two rules went into the eco stage (commits 6fc271a and 801ea5a), and ``make
finish`` ran the eco stage again on build AB's folder, from its route
stage's database, since only the stage's script had changed. A first start
at 6fc271a, with the first rule alone, was stopped in its shift round when
the second rule was written, and the run at 801ea5a is build AB2. Synthesis
had run again at cfa68a5 for design.json's new plusargs, and since the
floorplan stage's hash did not change, its netlist was the same and no stage
before the eco ran again.

The first rule, in the shift round, moved a clock buffer more than 150 um
outside the box of its driver and loads to the middle of that box, the worst
first, with the boxes read again after each move. On build AB's routed
database it moved five buffers::

    eco shift: delaybuf_121_clk moves 410 um, from 1789.9 1228.5 to the middle of its pins at 2074.6 1058.3
    eco shift: delaybuf_448_clk moves 325 um, from 468.5 812.7 to the middle of its pins at 468.0 489.3
    eco shift: clock_span_20 moves 325 um, from 633.6 1470.4 to the middle of its pins at 597.6 1145.4
    eco shift: clkbuf_0__28594_ moves 195 um, from 1614.7 1368.4 to the middle of its pins at 1466.9 1493.0
    eco shift: clkbuf_1_1_0_g_engine\[2\].clk_engine_regs moves 178 um, from 2020.8 1058.4 to the middle of its pins at 1929.7 1362.5

The shift round then stopped on its clock-route check, after five antenna
rounds that left one antenna net::

    MISS clock_branch_1_net: 30.4 um on Metal3 at 0.200 um wide
    MISS clock_branch_1_net: 26.6 um on Metal3 at 0.200 um wide
    MISS clock_branch_1_net: stubs of 62.2 um for 3 pins
    Error: eco.tcl, 859 the eco's shift round left 0 markers, 1 antenna nets, routed 1, clock route failed, see build/flow/eco_shift_failed.odb

Branch 1 feeds link 1's unit gate, near which delaybuf_448_clk was moved.
The stopped round's database was not read further. The rule was taken out of the eco stage again (71eeaa4). A tree
buffer is better put back by the clock tree stage, ahead of routing and of
that stage's own balance, which was made with the long wires.

The second rule is in the electrical round's check passes. The tie net
spare_54_low_2 was whole for the router and for LVS, but the extraction
joined spare_54_7's two inputs to each other and not to the tie cell, in the
eco's own extraction of its last check pass as at sign-off.
``report_parasitic_annotation -report_unannotated`` lists it as a partially
unannotated driver. On build AB's eco database the net, with its wires
cleared and routed again alone, extracted whole. Each check pass now lists
such nets, routes them again with the changed nets, and ends only when none
is left. Build AB2 stopped in its shift round, before the rule could run.

Build AB3 ran the eco stage again on build AB's route database at commit
71eeaa4 (``make finish``), with the tie-net rule and without the shift
round's buffer moves. Its shift and functional rounds changed the same nets
as build AB's (713 and 776), and the electrical round's check passes read::

    eco electrical: check pass 1, 1 nets with loads unjoined in the extraction: spare_54_low_2
    eco electrical: check pass 1, setup 0.038 ns, hold 0.031 ns, 0 drivers over a limit:
    eco electrical: check pass 2, 0 nets with loads unjoined in the extraction:
    eco electrical: check pass 2, setup 0.038 ns, hold 0.031 ns, 0 drivers over a limit:

The eco stage took 4,960 s, with no router marker and no antenna net.
After the finish stage, ``signoff run signoff/segre_rmu.toml --only
lock,parasitics`` on build AB3's folder passed parasitics, 3 of 3 items
(164 s). No other check ran on build AB3.

The clock tree stage
--------------------

A first trial of the same rule in the clock tree stage, after its step that
moves leaf buffers to their registers, ran the stage alone on build AB's
scan stitch database. It moved one buffer (clkbuf_0__28594_, 194 um), since
delaybuf_448_clk, clock_span_20 and delaybuf_121_clk still stood within 150
um of their pins at that step. It was not committed. Their positions at that
step, ahead of legalization, lay on the srams: delaybuf_448_clk at y 652 on
link 1's sram (512 to 631 um, with its 20 um halo), and clock_span_20 at y
1319 under link 2's sram. The builder puts its buffers along the tree's
wires, which cross the srams, and the legalizer took each to the nearest
free row, which lay beyond the sram (y 813 above bank 0, y 1472 above link
2's sram).

The stage now moves a tree buffer that stands on an sram or its halo to the
middle of the box of its driver and loads, or, where that middle is on an
sram too, to the pin of that box nearest to the middle, ahead of
legalization (commit b37e24d). On build AB's scan stitch database it moved
219 buffers::

    clock: delaybuf_448_clk moves off an sram from 469.7 652.2 to 425.5 488.9
    clock: clock_span_20 moves off an sram from 637.5 1318.6 to 507.3 1143.7
    clock: 219 tree buffers moved off the srams

No tree buffer of the stage's database then stood more than 196 um outside
the box of its pins (clkbuf_0__28594_, 195 um in build AA too), and the
stage's hold repair added 599 hold buffers (586 in build AB). The stage's own
estimate of the latest port register stayed at 3.943 ns, as in build AB, so
whether sign-off's port skew is met is not known until the rest of the flow
and sign-off have run on it. The flow from the clock tree stage on was
started on that database and did not finish in this pass.

With its wires cleared and routed again alone on build AB's eco database,
g_engine[2].u_sweep_engine.roi_row_end[10][3] took another path, with no jog
near the M2.b marker. That was read from the database's wires; no DRC ran on
it.

Not run
-------

No ``make signoff`` ran on the mend's layout, so the mend is not released.
Build AB's sign-off run is the only sign-off of it. The own checks and
the power integrity tables did not run on build AB.
