Fifth pass: the eco's electrical round, the release run and the area trial
==========================================================================

This pass adds a third eco round that mends the slew and capacitance misses
on the routed functional database, makes the taps check read the LEF abstract
and the integration notes, traces the hold buffers to their causes, and tries
three changes against the utilization miss (build H). Build G, made by
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, with its eco's
last round run again after a setup miss, is the release.

Electrical misses traced
------------------------

Build F left 15 pins over capacitance at slow (runs/fourth_pass.rst). Read on
build F's final database with the slow Liberty:

- eleven sg13g2_mux2_1 of the link buffers (front_data bits) drive two or
  three loads over 400 to 690 um, 302 to 340 fF;
- place12509, a sg13g2_buf_1 from placement's repair, drove a long wire
  after the functional round moved link 3's enable OR beside its gate (384
  fF, 486 x 491 um);
- fanout20356, a sg13g2_buf_1 that the functional round's repair_design
  added itself, drives 8 loads over 454 x 718 um (373 fF);
- a link buffer flop output and two more placement buffers.

The functional round's extraction already showed most of these nets at their
final capacitance (front_data[53] of link 1: 0.297 pF unscaled, 0.296 pF at
sign-off). repair_design there reported 37 capacitance misses, resized 20
cells and inserted 11 buffers, and left these. It judges the nets that it
changes on wire load models (EST-0027: no estimated parasitics), so a net
that it has touched reads as mended. Run again on build F's final database
with the same parasitics, it found 34 misses, resized 3 cells and left 12;
with ``-max_wire_length 600`` it added 484 buffers on 474 long wires and
still reported the same pins, since the spef keeps their old wires until they
are routed again.

Fix: a third eco round, ``electrical``, reads the functional round's routed
database, extracts it, lists the pins over a slew or capacitance limit from
the checker's report (a line that it cannot read stops the round), and gives
each driver the next drive strength of its cell family, or a sg13g2_buf_4 at
its output where the family has none. Only those cells move in legalization,
and only their nets are routed again.

.. list-table::
   :header-rows: 1

   * - trial on build F's functional database
     - figures
   * - electrical round, limits as they are
     - 20 pins over a limit, 17 drivers: 15 upsized (eleven mux2_1, three
       buf_1, one nor2b_1, one sdfrbp_1), one sg13g2_a22oi_1 given a buffer;
       63 nets changed, 61 routed again, 0 markers, 0 antenna nets,
       clock-route check PASS; setup +0.088 ns slow on estimated parasitics
   * - finish, then ``signoff run --only timing,electrical,clocks``
     - slack 42 of 42 (setup +0.1225 ns, hold +0.0725 ns), clocks 16 of 16;
       electrical 17 of 19: one flop output,
       g_link[3].u_clipper.skid_valid's QN, at 300.6 fF against 300
   * - electrical round reading capacitance 5% high
     - 32 pins, 25 drivers, among them skid_valid (sdfrbp_1 to sdfrbp_2) and
       one lockup latch given a buffer; 95 nets changed

The 5% margin went into the flow (commit 189864a) ahead of build G's eco
stage. Build G's whole run then passed electrical, 19 of 19.

Taps in the LEF abstract and the notes
--------------------------------------

The taps check now also reads the LEF abstract that ``make views`` writes
and the taps table of the integration notes, and fails unless both hold the
same ten supply pins as the layout, on the same layer and rectangle to 0.01
um, and the LEF's SIZE equals the die. On build E it passes; it fails on a
tap moved 1 um in the LEF, a widened tap in the notes, a cut-short row and a
missing LEF (runs/checks.rst).

Hold buffers traced
-------------------

Build E's 4,097 hold buffers (66,893 um2, 1.26% of the core), counted by
name in each stage's database:

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers added
     - cause
   * - clock tree
     - 1,966 (32,104 um2)
     - the stage's repair reported 2,211 endpoints under its 0.05 ns margin,
       the worst -0.523 ns on a scan input (SCD) of g_engine[1]; within a
       unit tree, flops behind a fine clock gate are clocked a gate and a
       subtree later than the free flops, and the chain order by place
       mixes the two (the reason; the endpoints were not sorted by kind)
   * - global route
     - 176
     - the stage's repair at its margin
   * - eco, scan shift round
     - 1,743
     - 1,675 endpoints under the 0.1 ns margin, the worst -1.934 ns at
       u_stats.u_sync_snapshot_request.stage1/D: shift mode times hclk
       into clk, and the hclk registers were clocked 1.94 ns at slow ahead
       of the clk port registers (doc/integration/clock_latency.rst of
       build E: 1.236 against 3.175 ns); how many of the buffers serve such
       paths was not counted
   * - eco, functional round
     - 212
     - the round's repair at its margin

On build E's routed and extracted database ahead of the shift round, after
the clock tree stage's buffers, only four scan inputs miss hold at fast and
none at slow, so the scan hops within a unit tree hold once those buffers
are in.

Utilization: three changes
--------------------------

Build E's cells took 1.717 mm2 of the freeze outline's 5.297 mm2 core,
0.5609 with the macros, against 0.54. Its registers alone, 14,975
sg13g2_sdfrbp_1 at 68.9 um2, take 1.032 mm2. Build H (branch flopq) tries
three changes, each at its cause:

.. list-table::
   :header-rows: 1

   * - change
     - cause
   * - every register maps to sg13g2_dfrbpq_1, whose scan twin
       sg13g2_sdfrbpq_1 (63.5 um2) has no QN output; a register whose
       inverted output is read takes an inverter (flow/settings.tcl)
     - the flow barred the Q-only flops under the belief that sdfrbp_1 was
       the only flop with a scan twin; the Liberty gives dfrbpq_1 the
       test_cell of sdfrbpq_1, 5.4 um2 smaller than sdfrbp_1
   * - a chain of delay buffers at the hclk root until the hclk registers'
       mean arrival lies within 0.15 ns of the clk port registers' at slow
       (flow/cts.tcl)
     - the shift round's 1,743 hold buffers on hclk-to-clk paths, 1.94 ns
       of insertion delay apart
   * - within each unit's run of a chain, the flops behind fine clock gates
       first and the free flops after them (flow/stitch.tcl)
     - the clock tree stage's 1,966 hold buffers, mostly on scan hops from
       a free flop into a fine-gated one of the same unit

.. list-table::
   :header-rows: 1

   * - stage
     - build E
     - build H
   * - synthesis area (Yosys, without scan)
     - 1.207 mm2
     - 1.147 mm2 (14,975 dfrbpq_1 and 2,546 inv_1)
   * - stitch: utilization, scan hops
     - 0.525, 296 mm
     - 0.508, 332 mm
   * - clock tree: hclk registers against clk port registers (slow)
     - 1.236 against 3.175 ns (final layout)
     - 3.811 against 3.836 ns, 21 delay buffers
   * - clock tree: hold repair
     - 2,211 endpoints under 0.05 ns, 1,966 buffers
     - 1,419 endpoints, 902 buffers reported
   * - global route: setup, hold, overflow
     - -0.379 ns (link 3's and link 1's gate enables), +0.154 ns, none
     - -0.462 ns (link 3's and link 0's gate enables, which the eco's
       functional round moves), +0.118 ns, none
   * - global route: cells, utilization (own check's rule)
     - 75,750, 1.684 mm2, 0.5548
     - 73,549, 1.582 mm2, 0.5355

Build H was carried on to GDS with the eco of commit d3f0fe7 (its shift and
functional rounds from the same code as build G's; its electrical round run
after them with ``ECO_PART=electrical``).

.. list-table::
   :header-rows: 1

   * - stage
     - build E
     - build H
   * - hold buffers: clock tree, global route, shift round, functional
       round, electrical round
     - 1,966, 176, 1,743, 212, none (4,097)
     - 1,244, 102, 1,940, 249, 8 (3,543)
   * - shift round before repair, worst hold at slow
     - -1.934 ns, hclk into clk (u_stats' synchronizers)
     - -0.599 ns, clk into hclk (u_ahb_regs.counter_copy, TNS -167.4 ns)
   * - functional round before repair, setup at slow
     - -0.556 ns (build G)
     - -6.806 ns on link 2's slot registers (slot_data[1][40] and others)
   * - final: setup, hold (the flow's report)
     - +0.190 ns, +0.081 ns (build G, release)
     - -0.254 ns, +0.036 ns
   * - final: cells, utilization (own check)
     - 77,837 (build G), 0.5610
     - 76,066, 1.620 mm2, 0.5427

Reading the figures:

- The Q-only flops gave the largest share: 0.017 of utilization at the
  stitch stage, and they hold to the end.
- Fine-gated flops first cut the clock tree stage's hold buffers from 1,966
  to 1,244.
- The hclk delay moved the shift round's misses from hclk-into-clk to
  clk-into-hclk without cutting their cost: the 21 buffers brought the hclk
  registers to the clk port registers' mean, but the clk registers that
  exchange data with hclk (u_stats and the AHB copies) are clocked earlier
  than that mean. The target should have been those registers' mean
  arrival.
- Build H's functional round started 6.8 ns short on link 2's slot
  registers, where build G started 0.556 ns short, and the rounds closed
  only to -0.254 ns. Why those paths came in so slow after the shift round
  was not traced. The slot registers take link data ANDed with valid, and
  the shift round's hold repair is the only step between route and that
  round that adds cells.

Build H misses both setup and utilization, so it is not released; its three
changes stay on branch flopq. The next trial: keep the Q-only flops and the
chain order, and aim the hclk delay at the mean arrival of the clk registers
on hclk paths, judged by the shift round's hold count before the functional
round.

Release run: build G
--------------------

Build G was made by ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder, cloned at commit 38938a1 and brought to 189864a
(the electrical round's 5% margin) before its eco stage ran. The whole
``make signoff``, flow, views, whole run and own checks, took 3 h 18 min at
eight threads.

.. list-table::
   :header-rows: 1

   * - item
     - build G as first finished
   * - verdict
     - SIGNOFF FAIL: 27 passed; slack and rebuilt failed; lock not compared
       (the clone had no locked limits beside it)
   * - setup at slow
     - -0.081 ns on 2 of 31,135 endpoints, g_engine[1]'s sweep tree
       (column_end to root_sub_any); the functional round had ended at
       -0.393 ns estimated
   * - electrical
     - passes, 19 of 19
   * - rebuilt
     - the LEF equal; the three Liberty models, committed from build E,
       differ in over 1,100 entries each
   * - own checks
     - em (least margin 34.1%), power ratio (11.2%), clock route, taps,
       scan shift and xprop pass; utilization 0.5610 fails

Commit d3f0fe7 adds setup and hold repair at the end of the electrical
round. On build G's routed functional database that round (``ECO_PART=
electrical``) upsized 13 drivers, repaired setup from -0.288 to +0.040 ns on
capacitance read 5% high, and routed 93 changed nets with no marker; the
flow's finish then read +0.190 ns setup and +0.081 ns hold. That round and
finish were run in the release clone, brought to commit 8f64557 (later
commits change no stage), with eco.hash renewed for the new eco script, and
``make views`` and ``make views-update`` gave the views and tables of commit
981e5e4 (whose message names the rerun build G2). ``make signoff SIGNOFF_ARGS=--record`` then ran on 981e5e4, and
``signoff run signoff/segre_rmu.toml --release`` on the same build alongside
it. Excerpts are in runs/excerpts/signoff_build_g.txt.

.. list-table::
   :header-rows: 1

   * - item
     - build G, release (``make signoff SIGNOFF_ARGS=--record`` on 981e5e4)
   * - verdict
     - SIGNOFF PASS: 30 passed (lock and rebuilt among them); frozen,
       levels and faults not applicable; record written
   * - setup, hold at their worst corner
     - +0.190 ns (slow), +0.081 ns (fast); removal +0.108 ns (fast)
   * - electrical
     - 0 pins over; worst capacitance 283.6 fF against 300
   * - clocks
     - worst clock-pin slew 102.1 ps at typical; port registers within
       0.313 ns of the mean at slow
   * - rtl
     - 14,921 of 14,921 registers' next states proved
   * - power, IR
     - 48.100 mW (32.179 mW standard cells); drop 0.562% (VSS), 0.451%
       (VDD)
   * - DRC, LVS, routing, antenna
     - pass, 0 markers, 0 opens, 0 antenna nets
   * - own checks
     - em (least margin 34.1%), power ratio (3.619 against 32.179 mW,
       11.2%), clock route, taps (with the LEF and the notes), scan shift
       and xprop pass; utilization 0.5610 fails
   * - ``signoff run --release``, alongside, before the record was renewed
     - 30 passed; record failed only on setup_slack_ns (0.19003 against
       the recorded -0.043856 of build E, tolerance 0.17)
   * - ``signoff run --release`` on cd05eb5, the renewed record
     - SIGNOFF PASS: 31 passed, record among them; frozen, levels and faults
       not applicable

The first release run read runs/signoff.csv before the record run had
renewed it. The second ran on the commit that holds the renewed record.
