Sixteenth pass: the owed-range bucket writer (builds AF, AF2 and AG)
====================================================================

The owed-tag bucket writer of the fourteenth pass kept, for each link, a
table of at most two events that the link was cut off from. Two faults
followed from it.

- A link that stays silent is cut off from every event that closes
  meanwhile. With three events cut off in a row, the third was not
  recorded, so the link's late ROI of it opened it again while no event was
  open, and that event left a second time. A longer table only moves the
  limit.
- After a late word, every word of the link behind the oldest owed tag was
  dropped until the link's end-of-event word of that tag. A link that stopped
  inside an event L never sends that word, so when the tags restarted behind
  L its whole new run was dropped, and the other links' events closed by the
  timeout without its ROIs, until its tags passed L.

The mend (commit ce2e49b) keeps the owed events of a link as one range of
tags, from the oldest owed event to the newest, taken forward modulo 256. A
cut-off outside the range moves its end to the closed tag, and a late word
moves its start up to its own tag (past it for an end-of-event word), so the
end-of-event word of the newest owed event ends the state. Any word outside
the range ends it too. The drop of words behind the oldest owed tag is gone.
The Events section of the interface manual states the rule and the three
cases that a tag cannot tell apart from a new run. Each link keeps a flag and
two tags, 17 bits, where the table took 19.

The bench
---------

test=restart gained two parts, each run twice. In the first, link 0 is cut
off from three events in a row (13 to 15), then from four (24 to 27), and
then sends one late ROI and the end-of-event word of each before its parts
of the next six events, 40 cycles ahead of the other links. In the second,
link 1 sends one ROI of event 61 in time and one late, with no end-of-event
word, and the tags then restart at 220 with link 1's parts of 220 to 225
either 40 cycles ahead of the other links or 40 cycles after them. The part
of test=restart with events 30 to 32 now expects 32 not to leave again, and
in test=resume the word of 57 among link 1's late words of 60 is checked as
the first word of a new run, which opens 57, and link 1's end-of-event word
of 60 after it then opens 60 again (Events, the cases that a tag cannot tell
apart). Every other check of both tests is as before.

.. list-table::
   :header-rows: 1

   * - bench
     - release 1.6's bucket writer (tag v1.6)
     - owed-range bucket writer
   * - test=restart
     - fails, 79 checks: events 15, 26, 27 and 32 leave a second time, and
       after the restart at 220 TAG_BEHIND counts 13 and TIMEOUTS 7
     - passes
   * - test=resume
     - fails, 9 checks, all in its changed part
     - passes
   * - test=review
     - passes
     - passes

The bench stops printing after 60 failures, so test=restart's figures after
the restart at 220 were read on a copy of the bench with the print limit
raised. test=restart and test=resume also pass with seeds 2 to 6.

``make bench`` (``signoff run signoff/segre_rmu.toml --only
lock,design,bench,coverage,mutants``) on commit 6f473b0::

    PASS  bench        14 of 14 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 212 s

Lines 100% (1,493 of 1,493), branches 99.39% (653 of 657), mutants 27 of 30
and 16 of 20. The survivors are the seven of runs/bench.rst, in the same
lines, with the draw's numbers 4, 14, 22, 93, 95, 105 and 108. The CI script
on a clean clone of commit 6f473b0 with an empty HOME passed in 711 s.

Build AF: the new RTL through the flow
--------------------------------------

Build AF ran ``make signoff BUILD_NAME="build AF"`` in a fresh clone of
commit ce2e49b (the mended RTL, before the bench change) with an empty build
folder, at 8 threads. Synthesis gave 56,673 cells (56,334 in build AE).
The stages took 63 s (synthesis), 233 s (placement), 232 s (clock tree), 456
s (global route, no overflow), 2,846 s (detailed route, no marker, no
antenna net) and 5,650 s (eco, beside other runs).

The eco's electrical round found the tie net spare_40_low_1 with loads
unjoined in its extraction in all four check passes::

    eco electrical: check pass 1, 1 nets with loads unjoined in the extraction: spare_40_low_1
    eco electrical: check pass 2, 1 nets with loads unjoined in the extraction: spare_40_low_1
    eco electrical: check pass 3, 1 nets with loads unjoined in the extraction: spare_40_low_1
    eco electrical: after 4 check passes, nets with loads unjoined in the extraction, left to sign-off: spare_40_low_1

The rule of the fourteenth pass clears such a net's wires and routes it
again, and the router gave it the same wires each time. Its tie cell
spare_40_tie_1 sat at (866.40, 907.20) um, 13 um west of its nearest load.
In the extraction the seven pins of spare_40_2 and spare_40_3 form a tree
of their own, with no resistor that joins it to the tie cell's, while the
wire's shapes join them: a Metal2 wire at x = 880.80 um runs from them up to
the Metal3 run from the tie cell, with a via at the meeting point. Since sign-off's parasitics check failed on such a net in
build AB, the run was stopped in the finish stage.

The electrical round now moves the tie cell of a tie net that reads so in two
check passes in a row onto its first load by name, and legalization places
it beside that load (commit 87ef8d5).

Build AF2: the views run
------------------------

Build AF2 copied build AF's folder, ran the electrical round again at commit
87ef8d5 by the command that the eco stage runs (``ECO_PART=electrical``) on
build AF's functional round, with eco.hash written first so that ``make``
takes the round's database, and then ``make finish`` and ``make views``
(2,310 s, 180 s and about 3 min). Its check passes read::

    eco electrical: check pass 2, 1 nets with loads unjoined in the extraction: spare_40_low_1
    eco: tie cell spare_40_tie_1 of spare_40_low_1 moved onto spare_40_2
    eco electrical: check pass 3, 0 nets with loads unjoined in the extraction:
    eco electrical: check pass 3, setup 0.087 ns, hold 0.016 ns, 0 drivers over a limit:

Legalization put the tie cell at (874.08, 910.98) um. Build AF2's LEF equals
build AE's, and its Liberty models and integration tables were committed at
6b9f397.

.. image:: excerpts/routed_build_af2.png
   :alt: routed layout of build AF2 without fill: SRAMs west and east, cells in between, clock trunk up the spine

Build AF2's routed layout ahead of fill, from ``make routed-picture`` on its
eco database. doc/routed.png stays build AE's, the layout of release 1.6.

Sign-off on build AF2
---------------------

``make signoff BUILD_NAME="build AF2"`` ran in build AF2's clone at commit
6b9f397, which holds build AF2's views, on build AF2's folder: the finish
stage was up to date, and ``make views``, ``signoff run``, the own checks and
the power integrity tables ran in 3,788 s. It gave SIGNOFF PASS, 31 passed,
with rebuilt 4 of 4 and record 22 of 22 against build AE's record, and every
own check passed (runs/excerpts/signoff_build_af2.txt)::

    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  slack        42 of 42 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 481 s
    PASS  lvs          11 of 11 items passed, 881 s
    PASS  drc          3 of 3 items passed, 2999 s
    SIGNOFF PASS segre_rmu: 31 passed; not applicable: frozen, levels, faults
    PASS em           PASS em: 1977763 wire segments and via arrays within 0.28 times the LEF limit, least margin 29.6%
    PASS power-ratio  PASS power ratio: idle standard-cell power is 11.5% of the dense figure

.. list-table::
   :header-rows: 1

   * - figure
     - build AE (release 1.6)
     - build AF2
   * - setup slack at slow
     - +0.221 ns (link1_valid into link 1's unit gate)
     - +0.087 ns (g_link[1]'s clipper out_valid into the bucket writer's
       log_data[7])
   * - worst hold slack
     - +0.002 ns (slow, both modes); +0.022 ns at fast
     - +0.016 ns (fast, both modes: g_link[1]'s write_pointer[3] into its
       slot_read scan input); +0.057 ns at slow
   * - port skew of clk at slow (limit 0.5 ns)
     - 0.393 ns
     - 0.381 ns
   * - worst clock-pin slew at typical (limit 150 ps)
     - 87.8 ps
     - 99.5 ps
   * - power on the workload
     - 48.27 mW
     - 47.64 mW
   * - static IR drop, VDD / VSS
     - 0.453% / 0.519%
     - 0.456% / 0.543%
   * - least EM margin (own check)
     - 33.7%
     - 29.6% (Metal1 rail model, VSS)
   * - idle over full standard-cell power (own check)
     - 13.4%
     - 11.5% (3.643 against 31.723 mW)
   * - utilization (own check)
     - 0.5387
     - 0.5384
   * - synthesized cells (record)
     - 56,323
     - 56,662
   * - placed standard cells without fill or decap
     - 75,369
     - 75,471, of which 598 hold buffers, 6,435 clock buffers, 1,264
       spares (79 groups) and 1,862 diodes
   * - routed wire length (record)
     - 5,643,787 um
     - 5,636,137 um
   * - LVS
     - 263,216 instances compared
     - 263,470 instances compared

The worst setup path at slow now runs from link 1's clipper into the
bucket writer's log entry register, and the hold buffers fell from 937 to
598. Neither change was traced further.

What is owed
------------

Build AF2 is not a clean ``make signoff`` from an empty build folder: its
electrical round ran by hand on build AF's functional round, as in build AD.
Build AG, ``make signoff SIGNOFF_ARGS=--record BUILD_NAME="build AG"`` in a
fresh clone of 6b9f397 with an empty build folder, was started and stopped in
its eco stage, since it could not reach its end within the time set for
landing. Its synthesis netlist and its scan stitch, clock tree and route
databases are equal, byte for byte, to build AF's (route 3,161 s). Its
global route database differs from build AF's in content, and was not read
further. The owed-range writer is not released until a clean run at its
commit passes.
