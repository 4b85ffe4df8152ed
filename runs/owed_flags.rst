The owed-flag bucket writer
===========================

The owed-run writer (commit b050c85) kept the events that a link owes as at
most two runs of consecutive tags. A cut-off that started a third run moved
run 0 into run 1, and the older run was lost. The link's first late word of
the lost run was then not late, and as a word that is not late it ended
every run, so its late words of the two runs still held were taken too.
Where no event was open they opened their closed events again, and where one
was open they were judged against it. A link cut off from three events with
two jumps or two restarts of the tags between them did this on legal input.

The mend keeps an owed flag for each of the 256 tags on each link, in the
bucket writer. A cut-off sets the flag of the closed tag, a late
end-of-event word clears the flag of its own tag, and any other word
examined, or leaving membership, clears every flag of the link. The flags
take a cut-off in the cycle after the timeout close, as the runs did. The
Events section of the interface manual states the rule and no longer bounds
what a link can owe.

The bench
---------

test=owed is new, written from the Events section. Each part cuts one link
off from three events, with two jumps of the tags ahead or two restarts
behind between them. The link then sends one late ROI and the end-of-event
word of each, and its parts of the six events after the last, 40 cycles
ahead of the other links' parts or 40 cycles after them. The parts are:

- link 1 cut off from 39, 73 and 120, its words first;
- link 2 cut off from 203, 168 and 154, its words first;
- link 3 cut off from 163, 143 and 113, its words last;
- each link with jumps of 20 and 60, 33 and 47, 46 and 34 or 59 and 21,
  and with restarts of 8 and 40, 18 and 30, 28 and 20 or 38 and 10, in
  both orders (16 parts);
- every tag owed: one link opens an event at each of the 256 tags in turn
  while the other three stay silent, with a timeout of 24 cycles. The three
  links then send an end-of-event word with each tag, all 768 late, and 256
  events with every link follow, each whole. This is done with link 0 and
  then link 1 as the opener, so every flag of every link is set, cleared
  and held clear on a word with its tag.

Each part expects TAG_BEHIND to count exactly the late words, TIMEOUTS only
the cut-offs, and every event after them to leave once and whole.
test=restart's part with link 1 cut off from 100, 150 and 200 now expects
all six late words dropped and no event opened again, in place of the
dropped oldest run.

Before and after
----------------

The bench was built with Verilator 5.046 by hand at 8.51 ns, once with the
owed-run writer of commit 52f995a in place of the mended one and once with
the mend.

.. list-table::
   :header-rows: 1

   * - run
     - owed-run writer (52f995a)
     - owed-flag writer
   * - test=owed
     - 355 failed checks
     - passes
   * - link 1 cut off from 39, 73 and 120, its words first
     - 12 events for 9, with 39, 73 and 120 a second time; TAG_AHEAD 3,
       TAG_BEHIND 0 for 6
     - 9 events; TAG_BEHIND 6
   * - link 2 cut off from 203, 168 and 154, its words first
     - 12 events for 9; TAG_BEHIND 36 for 6, TIMEOUTS 12 for 3
     - 9 events; TAG_BEHIND 6, TIMEOUTS 3
   * - link 3 cut off from 163, 143 and 113, its words last
     - 18 events for 9
     - 9 events
   * - test=restart, link 1 cut off from 100, 150 and 200
     - 5 events for 4, with 100 a second time; TAG_BEHIND 4 for 6,
       TIMEOUTS 4 for 3
     - passes
   * - test=restart, test=resume, test=review
     - pass, but for the part above
     - pass

``signoff run signoff/segre_rmu.toml --only lock,design,bench,coverage,mutants``
on the mend gave SIGNOFF PARTIAL with those five checks passed. The bench
passed 15 of 15 items, and its runs took 56 s in all, over the 40 s that the
command advises, since test=owed adds about 0.9 ms of simulated time.
Coverage reached 100% of lines (1,472 of 1,472) and 99.38% of branches (642
of 646). The mutant draws caught 27 of 30 over all modules and 16 of 20 in
control logic, both over their bars. Two of the caught mutants were in the
owed flags, caught by test=owed and test=resume. The seven survivors are in
u_stats' count_any, link 2's SRAM enable, engine 0's rank_step, the bucket
writer's round-robin pointer, the output FIFO's active flag, engine 0's
merge_stall and engine 0's clock gate enable.

Area
----

The flags take 1,024 flops against the 136 of the two runs. ``make synth``
of the mend gives 61,895 cells, against 57,380 for build AJ at commit
343b6b2, and the bucket writer grows from 3,328 cells to 7,776. The cell
area before scan insertion grows from 1.172 mm2 to 1.245 mm2, and the scan
flops of the 888 new flops add about 0.013 mm2 more (14.5 um2 each, from the
kit's slow Liberty). Build AJ's final layout takes 0.5400 of the core with
60 spare groups of about 205 um2 each, so a layout of the mend is estimated
at about 0.556 of the core, or 0.554 with every spare group taken out. That
is above the 54% utilization target, and the finish stage would take out
every spare group. This is an estimate from synthesis.

Build AL took the mend (commit 02b53a7) from synthesis through placement,
at 6 threads, to measure it. The placed design takes 0.528 of the core,
against 0.511 for build AJ at the same stage, and its worst setup slack with
ideal clocks is +0.267 ns. ``make early`` gives SIGNOFF PARTIAL with 4
passed, and ``make check-floorplan`` passes every item. Build AJ added about
0.030 of the core from placement to the final layout, before its finish
stage took spare groups out, so the same step puts build AL's final layout
near 0.557, or 0.554 with all 78 spare groups out. No stage after placement
was run.
