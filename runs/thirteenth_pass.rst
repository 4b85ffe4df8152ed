Thirteenth pass: the behind-tag drop, in a new run (build AA)
=============================================================

Events lost after a pause or a restart of the tags
--------------------------------------------------

While no event was open, the bucket writer dropped every word whose tag was
equal to or behind the last closed tag, from any link, and it kept that tag
from the close until a core reset. The drop is there for the late words of a
link that the timeout cut off from an event (the design review's stale-tag
fault), but it took every link's words. So a pause that put the tags 128 to
255 ahead of the last closed one, and a restart of the tag sequence, lost up
to 128 whole events. On release 1.4's bucket writer, with the testbench of
this pass:

.. list-table::
   :header-rows: 1

   * - case (test=resume)
     - release 1.4's bucket writer
     - mended
   * - every link disabled for 190 events, then joined; events L+192 to
       L+211 sent whole
     - none of the 20 events leaves, TAG_BEHIND 320, LOG_LOST 304
     - all 20 leave, TAG_BEHIND 0
   * - the tags restart 128 ahead of the last closed event; 140 events sent
     - 129 events dropped, TAG_BEHIND 1,032, LOG_LOST 1,016
     - all 140 leave, TAG_BEHIND 0
   * - boundary steps: a timeout cut-off and then an event behind it, the
       closed tag sent again after a normal close, a new event with the
       cut-off tag, an ahead word from a cut-off link, a disable of a
       cut-off link
     - five of the events dropped (TAG_BEHIND up by 16, 12, 10, 12 and 11)
     - every event taken

The mend (rtl/rmu_bucket_writer.sv) keeps one bit a link, set at a close for
the links that were members and had not ended (none unless the timeout
closed the event). Only those links' words at or behind the closed tag are
dropped while no event is open. A link's bit clears when its end-of-event
word of the closed tag is dropped, when it stops being a member (disable or
join), and at the next close. Since a head at or behind the last closed tag
can now open an event, the oldest-tag choice at an opening uses the whole
8-bit distance from the last closed tag; with the earlier 7 bits, a head 198
against one at 71 after event 70 won, and event 71 was lost (test=resume,
the opening step, on a copy with 7 bits: 10 failed checks).

A restart to a tag behind L before a cut-off link has sent its late words of
L lets those words open L again once the restarted event has closed, because
they are ahead of it and end the link's part there. The interface manual
states it (Events). No test sends that sequence.

The mend adds four flops, their next-state logic and a wider comparison,
and revision 2's slave change came with it into rtl/. It went in by a new
run from synthesis rather than as a metal-only change, since the spare
groups' flops are on no clock net and no scan chain.

Bench
-----

Revision 2's slave change and tests are in rtl/ and tb/ now. test=resume is
new, and test=ahb, test=resets and test=revision2 send the behind words that
fill the log while an event is held open, since such words from a link that
ended normally now open an event. Every count, LOG_LOST, STATUS and log
check is kept; the log's [7:0] field now holds the held event's tag. The
reference model drops no word while no event is open (it has no timeout),
and the tags case sends its stale words inside a link's part of an open
event; tests/cases was written again by ``make cases``.

Build AA: the eco stage
-----------------------

Build AA ran the flow from a fresh clone of commit c1abd3f with an empty
build folder, at 8 threads. Synthesis gave 55,578 cells (55,516 in build
W). Placement, the clock tree, global route and detailed route passed (global
route: no overflow, setup -0.158 ns at slow on link 3's unit clock gate; route:
no marker, no antenna net, 2,097 s). The eco stage then stopped in the
electrical round's first check pass::

    eco electrical: check pass 1, setup -0.160 ns, hold 0.032 ns, 1 drivers over a limit: {g_link\[2\].u_link_buffer._200_}
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_link\[1\].u_link_buffer._115_/Y' and net '_29374_' at grid (435600, 486000): found route to 1 pins, expected 2

The worst path ran from link1_valid through an inverter into a nor3
(g_link[1].u_link_buffer._115_) beside the port, whose output drove the
enable of a fine clock gate of link 1's buffer (_604_) 356 um away and one
cell beside itself. The net carried 0.212 pF of extracted wire, and the nor3
took 1.89 ns with a 2.47 ns slew; the path read -0.279 ns at slow with the
capacitance 5% high. Both the functional round and the electrical round had
tried to buffer the net and failed (RSZ-0075), and the second time
repair_timing stopped (RSZ-0074). It is the case that the functional round
already mends for the unit gates, whose enable driver it moves beside the
gate (build E), on a fine gate.

The functional round now puts a sg13g2_buf_8 beside the driver of each fine
gate's enable that lies over 100 um from the gate and reaches a port within
three combinational cells, and lets it drive the gate alone; the driver
stays for its other loads. Of 32 fine gates over 100 um from their enable's
driver, two qualify: link 1's _604_ (356 um) and one gate of the AHB slave
(153 um). repair_timing -setup now goes on past an RSZ-0074, since the
repairs made up to then stand and sign-off judges what is left. The first
version of the rule looked for the port at the driver's own inputs only and
buffered nothing, since the nor3 takes the valid through an inverter; that
run was stopped in its electrical round.

The shift round's database of the stopped run was kept, since the change
touches only the functional round, and the functional and electrical rounds
ran again by hand (ECO_PART=func, then ECO_PART=electrical), as the stage
runs them. The stage's hash was then written for the committed script, so
that make took the database as the stage's output.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record BUILD_NAME="build AA"`` ran at commit
4cce205 on build AA's folder, in which every stage up to the eco was up to
date. Its first start, at d69687e, had stopped at once on rebuilt (the
committed Liberty models were build W's, the LEF equal); build AA's views
were committed at 4cce205 and the run started again.

It took 3,886 s and exited 0 (runs/excerpts/signoff_build_aa.txt)::

    SIGNOFF PASS segre_rmu: 30 passed; not applicable: frozen, levels, faults, record
    PASS em           PASS em: 1965140 wire segments and via arrays within 0.28 times the LEF limit, least margin 33.7%
    PASS power-ratio  PASS power ratio: idle standard-cell power is 10.7% of the dense figure
    PASS utilization  PASS utilization: 0.5355 of the core, at most 0.54
    PASS scan-shift   scan shift: PASS, 8 chains, 14983 bits in 3747 cycles

Every own check passed, and the power integrity tables were written. The
slack check read setup +0.112 ns at slow on g_engine[1]'s sweep tree
(tag_pipe[6] to fifo_second[4]), no longer at a link's clock gate. Hold read
+0.033 ns at fast in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - build W (release 1.3's layout)
     - build AA
   * - setup slack at slow
     - +0.124 ns
     - +0.112 ns
   * - hold slack at fast
     - +0.030 ns
     - +0.033 ns
   * - synthesized cells (synth_stat.txt)
     - 55,516
     - 55,578
   * - placed standard cells, hold buffers
     - 74,128, 598
     - 74,217, 617
   * - utilization (own check)
     - 0.5354
     - 0.5355
   * - power, IR drop VDD / VSS
     - 47.53 mW, 0.461% / 0.590%
     - 47.34 mW, 0.455% / 0.511%
   * - least EM margin, idle ratio (own checks)
     - 33.9%, 10.3%
     - 33.7%, 10.7%

``signoff run signoff/segre_rmu.toml --release`` then ran on build AA's
folder in the same clone, from 15:45 to 16:03: SIGNOFF PASS, 31 passed,
record 22 of 22, with the kit's extra DRC rules left out for a block of over
10,000 cells (runs/excerpts/release_build_aa.txt).

What was not run: a second clean ``make signoff`` from an empty build
folder, which would repeat the eco stage whole.
