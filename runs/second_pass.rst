Second pass
===========

Whole sign-off run on the eco build
-----------------------------------

The layout of the last build in runs/route.rst (commit d67b352, outline
2,828 x 2,020 um, post-route repair round) was judged by a whole ``signoff
run signoff/segre_rmu.toml -j 6 --record`` from a checkout of that commit.
It finished in 72 minutes::

    SIGNOFF FAIL segre_rmu (not signed off): 17 passed; failed: routing, drc, corners,
    parasitics, goals, record; open: gatesim, rtl, power, ir, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

routing, drc, corners, parasitics, goals and record failed only because
their pending rows from the first pass no longer matched a miss: every other
item of theirs passed. The kit's DRC decks took 4,413 s and found no error
(density not checked). The open checks, with the cause found in the reports
and the paths:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - gatesim, power, ir
     - every bench run fails on the final netlist at its scan_out check
     - the stitched chains drive scan_out from their last flops in
       functional use
   * - rtl
     - 3,686 of 12,825 registers differ from the RTL, 1,989 RTL registers
       unpaired
     - synthesis mapped the engines' register arrays (end_rank,
       roi_column_end and others) as memories and widened their words, so a
       flop named end_rank[1][0] held another element's bit
   * - slack, func
     - setup -1.056 ns at slow, 81 endpoints; hold -0.035 ns at slow, 2
       endpoints
     - the worst path runs into the link 1 unit gate's enable through an
       sg13g2_nand3_1 that drives 0.197 pF (2.66 ns of slew at the flow's
       nominal extraction): the repair round's routing had moved nets after
       the repair, and sign-off's slow corner takes 1.12 times the
       extracted capacitance
   * - slack, shift
     - hold -1.504 ns at slow on 33 endpoints, removal -0.050 ns on 2
     - the flow never timed scan shift, where clk and hclk are one tester
       clock: the paths between the clocks into the synchronizers, which
       functional mode bounds by set_max_delay alone, take hold checks there
       against a clk tree about 1 ns later than hclk's
   * - electrical
     - slew on 260 pins at slow (worst 4.685 ns against 2.507), SRAM A_DOUT
       at 97.3 fF against 64 on 16 pins, fanout 16 against 8 on 18 clock
       buffers, and 153 ports that meet logic with no buffer
     - nets rerouted after the repair round; the tree builder's first buffer
       below some small gates drives 16 sinks; the flow buffers no port
   * - clocks
     - port skew 0.503 ns against 0.5 at slow (4 of 744 port registers,
       link 3's slot registers 0.5 ns early); clock-pin slew 242 ps against
       150 at typical on 13 pins
     - not traced in this pass

What changed for the second pass
--------------------------------

Each change answers one of the misses above (commits 75ec641, b679b24 and
f29f4b6):

- Synthesis turns register arrays into flops word by word before it
  optimizes (``memory -nowiden``), so no word is widened and every flop keeps
  its RTL name, array[element][bit]. Flop count (14,780) and area stayed as
  they were.
- The stitch passes each scan_out through an sg13g2_and2_1 that scan_en
  opens, ahead of the port buffer, and its chain rules check that every such
  gate hangs on the scan-enable tree.
- The clock-tree stage clones any tree buffer with over eight sinks, and
  splits any leaf net whose sinks span over 150 um, the far half taking a
  copy of its buffer (636 copies on the stitched database; the ends stayed
  balanced within 0.08 ns).
- Global-route and eco repairs keep 30% margins on slew and capacitance, and
  setup repair keeps 0.2 ns (global route) and 0.3 ns (eco) of slack margin.
- The eco stage first repairs scan-shift hold in a session of its own that
  reads the shift constraints alone, then the functional round, which clears
  the wires that no longer reach their pins before it extracts. It then
  routes every net globally again, since an incremental global route knew
  nothing of the first session's changes.
- Every switching port gets a buffer (sg13g2_buf_2) at the stitch stage,
  before repair.

Builds
------

Build A (commit 75ec641, 8 threads): clock tree slow WNS -0.006 ns and hold
+0.080 ns; global route no overflow, slow WNS +0.162 ns; detailed route 0
markers. Its eco stage repaired scan-shift hold from -1.355 ns (slow) and
-0.683 ns (fast) to +0.250 and +0.084 ns, but then stopped: the incremental
global route had left 3,037 nets of the cells that the shift session added
or moved without guides, and the detailed router skipped them.

Build A' (A's routed database, eco and finish scripts of b679b24, 6
threads): routed with 0 markers and 0 antenna nets, 74,000 cells without
fill (62,595 logic, 5,137 clock buffers, 4,019 hold buffers, 2,238 diodes,
11 macros). Flow-extracted timing::

    corner  setup wns  setup tns   hold wns   hold tns
    slow       -1.340     -3.842      0.182      0.000
    fast        1.742      0.000      0.060      0.000

The eco stage had added the port buffers after extraction, so their new
nets had no parasitics in the repair. Routed, the input buffer of
link3_valid drove 0.244 pF and a fanout buffer behind it 0.272 pF at 1.7 ns
of slew, which made the worst path (link3_valid to the link 3 unit gate).
Its sign-off run (``-j 6``) was stopped by hand once timing had reported,
since build B shares the cause. What it had reached:

- bench, equiv, structure, crossings, placement and coverage pass.
- Hold and removal pass in both modes at every corner. setup/func/slow is
  -1.678 ns on that path, 37 endpoints.
- Electrical: the fanout, port-buffer and SRAM capacitance items pass.
  Three pins over slew remain (worst 3.274 ns against 2.507 at
  g_link[1].u_link_buffer.out_data[36]), and five over capacitance (worst
  314.3 fF against 300 at g_link[0].u_clipper._23_/X).

Moving the port buffers to the stitch stage, before repair, is commit
f29f4b6 (build C).

Build B: the whole sign-off run
-------------------------------

Build B is the flow of commit b679b24 from the clock tree on, over build A's
synthesis, placement and stitch (``make finish``, 8 threads): clock tree 279
s, global route 486 s, detailed route 1,780 s, eco 2,135 s, finish 195 s.

- Clock tree: slow WNS +0.026 ns, hold +0.081 ns; 636 leaf-net copies and 99
  fanout copies.
- Global route: no overflow (22.5% of resources used), slow WNS +0.132 ns,
  hold +0.048 ns at fast.
- Detailed route: 0 markers, no antenna net after the antenna rounds.
- Eco: scan-shift hold went from -1.466 ns (slow) and -0.731 ns (fast) to
  +0.170 and +0.045 ns. The functional round started from slow WNS
  -0.955 ns and hold -0.068 ns, and added 103 output and 175 input port
  buffers. After the second routing it had 0 markers and 0 antenna nets.

The final layout has 74,728 cells without fill: 62,570 logic, 5,853 clock
buffers, 4,108 hold buffers, 2,186 diodes and 11 macros. Flow-extracted
timing::

    corner  setup wns  setup tns   hold wns   hold tns
    slow       -0.150     -0.182      0.213      0.000
    fast        2.185      0.000      0.032      0.000

The whole run (``signoff run signoff/segre_rmu.toml -j 6 --record``, from a
checkout of b679b24) finished in 62 minutes. Its result lines are in
excerpts/signoff_second_pass.txt::

    SIGNOFF FAIL segre_rmu (not signed off): 17 passed; failed: gatesim, routing, power,
    ir, drc, corners, parasitics, goals, record; open: rtl, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

Each check listed as failed missed only its stale pending row from the first
pass: every other item of theirs passed. The rows were then rewritten from
this run, and runs/signoff.csv is its record. Figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup slack, func
     - -0.582 ns slow (26 endpoints, worst g_engine[1] column_start[5] to
       group_any[20]), +1.347 typical, +2.228 fast
   * - hold slack
     - +0.176 ns slow, +0.115 typical, +0.039 fast, the same in both modes
   * - clock latency, skew
     - mean clk arrival 3.022 ns at slow (hclk 1.356); clock_skew 1.568 ns,
       port_skew 0.695 ns
   * - clocks check
     - port skew 0.632 ns against 0.5 on 129 of 736 port registers (link 0's
       slot registers at 2.390 ns); clock-pin slew 236 ps against 150 on 11
       pins at typical
   * - electrical
     - slew on 15 pins at slow (worst 3.058 ns against 2.507), capacitance on
       3 (worst 313.8 fF against 300); fanout, SRAM pins and port buffers
       pass
   * - power (dense window, slow corner)
     - 48.29 mW: 15.93 mW macros, 13.17 mW clock, 0.12 mW leakage
   * - ir
     - 0.556% (6.0 mV), static, VDD and VSS each over five TopMetal2 pins
   * - drc
     - 0 errors, 3,308 s; density not checked
   * - rtl
     - outputs, clocks, resets and macros proved equal; 4 registers differ,
       4,514 unmatched, 210 undecided, 334 RTL registers without a partner
   * - cells, area
     - 74,717 placed cells, 1.674 mm2 of cells, 0.522 utilization

The rtl comparison now pairs the register arrays by name. What remains
unmatched sits mostly behind flops that synthesis names after the port net
that they drive: row_last's flops carry the name emit_rectangle[16] to [25],
an output of the same unit. Naming the flops right after elaboration, before
optimization merges the wires, is the next change to synthesis. That needs a
new synthesis and so a new layout.

Own checks on build B (``make`` targets of scripts/checks.mk; last lines in
excerpts/checks_second_pass.txt):

- scan shift: PASS, 8 chains, 14,780 bits in 3,697 cycles.
- Four-state reset simulation: PASS.
- EM: PASS, least margin 30.6%.
- Utilization: 0.5223, PASS.
- Taps: PASS.
- Clock route: FAIL. clock_delay_21_net, the net of a balance buffer below
  the trunk, runs 13.2 um on Metal3 at minimum width.
- Power ratio: FAIL. Idle standard-cell power is 6.884 mW, 21.3% of the
  dense 32.366 mW. The two power runs were made with ``signoff run --only
  power`` once the stale power row had gone.

Build C: port buffers at the stitch stage
-----------------------------------------

Build C is the flow of commit f29f4b6 from synthesis, in its own build
folder (``make finish FLOW_BUILD=build/flow_c``, 8 threads). The stitch
stage added 305 input and 103 output buffers before its repair (stitch WNS
+0.242 ns on placement estimates).

- Clock tree: slow WNS +0.026 ns, hold +0.081 ns.
- Global route: no overflow, slow WNS +0.112 ns, hold +0.048 ns at fast.
- Detailed route: 2,142 s, 0 markers.
- Eco: scan-shift hold went from -1.446 ns and -0.721 ns to +0.223 and
  +0.092 ns. The functional round started from slow WNS -0.386 ns.

The final layout has 74,459 cells without fill, with 0 markers and 0
antenna nets. Flow-extracted timing::

    corner  setup wns  setup tns   hold wns   hold tns
    slow       -0.261     -0.567      0.152      0.000
    fast        2.250      0.000      0.037      0.000

A whole sign-off run on build C (``signoff run signoff/segre_rmu.toml -j
8``, from a checkout of commit 7ea6c56, which holds the rewritten pending
rows) finished in about 62 minutes::

    SIGNOFF FAIL segre_rmu (not signed off): 25 passed; failed: record; open: rtl, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults

- Pass: every check but the five below, drc (0 errors, 3,621 s),
  gatesim, power (48.27 mW), ir, routing, lvs and goals among them.
- Setup at slow: -0.859 ns on 39 endpoints, worse than build B. The worst
  path is g_link[1].u_link_buffer.out_valid to out_data[42]. Hold +0.041 ns.
- Electrical: 11 pins over slew and 1 over capacitance (304.5 fF). The worst
  slew is again the link 1 buffer's _719_, at 3.262 ns, a net routed round
  the SRAM after the repair round.
- Clocks: port skew 0.633 ns on 129 of 736 port registers; clock-pin slew
  245 ps at typical on 14 pins.
- rtl: the same figures as build B.
- record: setup_slack_ns -0.859 against build B's recorded -0.582. The
  record stays build B's, with a pending row.

So moving the port buffers ahead of repair cleared the port paths, but a
slower data net of link 1 took their place. The repair round had run with a
30% slew margin, so these nets were most likely routed longer by the eco
stage's second routing than in the extraction that it repaired. This was
reasoned from the figures, not traced net by net. A further repair on the
final routing, which changes only the nets that it touches, is the next step
for setup, slew and capacitance.
