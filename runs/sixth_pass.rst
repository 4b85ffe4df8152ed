Sixth pass: shift-mode hold on D pins, and the area trial carried through
=========================================================================

This pass traces the hold buffers of build H's shift round and its setup loss
to their causes, takes the hold check off the functional paths between the
clocks while shifting, and carries the area changes of build H through a
clean build (build I). It also sizes the scan enable tree's buffers from
their loads, makes the eco stop when a round leaves the clock trunk off its
layers, and tries a chain order by fine gate at the clock tree and global
route stages (build J).

Shift round traced
------------------

Build H's eco database ahead of the shift round (eco_shift_input.odb, its
own extraction), timed with the shift constraints at both corners, listed
its hold misses by endpoint pin and by launching and capturing clock:

.. list-table::
   :header-rows: 1

   * - corner
     - D, clk into hclk
     - D, clk into clk
     - RESET_B
     - SCD
   * - slow
     - 343
     - 0
     - 6
     - 0
   * - fast
     - 341
     - 3
     - 6
     - 1

Every miss but 16 lies on a functional path from a clk register into the D
pin of an hclk register (u_ahb_regs.counter_copy, worst -0.599 ns at slow).
The round put 1,940 hold buffers on them. No flop loads its D pin while
shifting: scan_en holds each scan flop's SCE at 1, and the Liberty gives the
scan flop the next state ``(SCE*SCD)+(SCE'*D)``. The Liberty's hold check on D
carries no condition on SCE, so the timer checks it anyway. In build E the
same paths missed the other way, hclk into clk (1,743 buffers), because the
hclk tree was 1.94 ns early; build H's hclk delay chain only turned them
round. Both clock trees take 5% early and late derates over some 3.6 ns of
insertion with no common path, so a short path between the clocks misses
hold in one direction or the other whatever the balance.

Fix (constraints/shift.sdc): two hold exceptions in shift mode, from clk to
the D pins of the hclk registers and from hclk to the D pins of the clk
registers. Scan hops (SCD), the lockup latches and the reset pins keep their
checks. A new own check, scripts/shift_exceptions, shows the premise on the
final netlist: the case analysis on scan_en in the shift constraints, every
flop a scan flop whose Liberty next state equals SCD once SCE is 1 (all
values of the other inputs tried), and every SCE driven from scan_en through
non-inverting buffers alone. It fails on four bad inputs (runs/checks.rst).
On build H's shift-round database the new constraints leave 16 hold misses.
``signoff run --only sdc,constrained,exceptions,slack`` on build H's final
layout with the new constraints: sdc, constrained and exceptions pass
(exceptions=12, excepted_endpoints=1,244); slack fails only on build H's
known setup miss.

The hclk delay chain of build H is left out, since those paths were its only
purpose.

The functional round's setup loss of build H
--------------------------------------------

Build H's functional round started at -6.806 ns. Its worst path, read on
eco_func_input.odb with that round's extraction at slow: link2_valid, through
its port buffer and a hold buffer, into g_link[2].u_link_buffer._243_
(buf_1), then fanout4158 (buf_1, 0.521 pF, 3.27 ns slew), _267_, fanout4059
(buf_1, 0.476 pF) and the and2 _269_ (0.437 pF) into slot_data[1][40]. The
loads of fanout4158 lie within 70 x 125 um of it at global route, so 0.52 pF
is several millimetres of wire. The shift round had changed 12,169 nets and
routed 8,605 of them again, and had left three trunk nets off their layers.
The long wires were not measured; their nets being among the rerouted ones
is the explanation that fits, and it is not proved. With the hold exceptions,
the shift round of build I changes few nets (below).

Scan enable tree
----------------

The stitch stage built the tree with sg13g2_buf_2 leaves and sg13g2_buf_4
above them, 2,219 buffers at the Liberty fanout of 8. Its fanout cannot be
raised, since signoff holds clocks and nets to that limit. The scan enable
changes only between shift and capture, against the 50 ns shift clock, so
each level now starts from the smallest buffer (buf_1, buf_2, then buf_4)
and the stage's electrical repair upsizes where a slew or load limit needs
it. Build I's stitch summary: 1,941 buf_1, 243 buf_2, 35 buf_4 after repair
(none upsized), 0.507 of the core against 0.508 in build H.

Eco: trunk nets and the clock-route check
-----------------------------------------

Every eco round now clears the wires of the nets under a non-default rule
and routes them whole, as the functional and electrical rounds already did
(build H's shift round had left clock_branch_2, 4 and 5 with up to 32.4 um
on Metal3 at minimum width), and a round whose routed database fails the
clock-route check stops the stage, its database kept as
eco_ROUND_failed.odb.

Build I
-------

Build I was made by ``make finish`` in a fresh clone with an empty build
folder at commit e02b07f (Q-only scan flops and fine-gated flops first from
build H, the shift-mode hold exceptions, the scan enable sizing and the eco
changes above), at eight threads: synthesis 119 s, route 1,850 s, eco
3,775 s, finish 184 s.

.. list-table::
   :header-rows: 1

   * - stage
     - build H
     - build I
   * - synthesis area (Yosys, without scan)
     - 1.147 mm2
     - 1.147 mm2
   * - stitch: utilization
     - 0.508
     - 0.507
   * - clock tree: hold endpoints, buffers inserted
     - 1,419, 902
     - 1,271, 1,064 (no hclk delay chain)
   * - global route: setup, hold (slow, fast)
     - -0.462 ns, +0.118 and +0.049 ns
     - -0.434 ns, +0.119 and +0.050 ns
   * - global route: cells, utilization (own check's rule)
     - 73,549, 1.582 mm2, 0.5355
     - 73,425, 1.575 mm2, 0.5342
   * - route: markers, antenna nets
     - 0, 0
     - 0, 0 (two antenna rounds)
   * - shift round before repair: worst hold (slow, fast)
     - -0.599 ns, -0.216 ns (TNS -167.4 ns at slow)
     - -0.261 ns, -0.146 ns (TNS -0.570 and -1.270 ns), u_core_reset's
       RESET_B
   * - shift round: delay cells added, nets changed, clock route
     - 1,940, 12,169, fail
     - 1,291, 9,821, pass
   * - functional round before repair: setup at slow
     - -6.806 ns (link 2's slot registers)
     - -0.885 ns (g_engine[1]'s sweep tree, group_full and root_sub_any)
   * - functional round: hold buffers, nets changed, clock route
     - 249, not kept, pass
     - 210, 2,259, pass
   * - electrical round: drivers upsized or buffered; setup before and
       after repair (estimated)
     - 8 hold buffers; not kept
     - 18 (13 sg13g2_mux2_1 of link 2's buffer among them); -0.321 to
       +0.041 ns
   * - final: setup, hold at slow and fast (the flow's report)
     - -0.254 ns, +0.073 and +0.036 ns
     - +0.102 ns, +0.233 and +0.092 ns
   * - final: cells, utilization (own check)
     - 76,066, 1.620 mm2, 0.5427
     - 75,147, 1.601 mm2, 0.5391

The shift round's log says ``Inserted 95 hold buffers`` (RSZ-0032), but the
round added 1,291 sg13g2_dlygate4sd3_1 cells (1,157 in route.odb, 2,448 in
eco_shift.odb) and its area column reads +0.7%. They serve the 1,477
endpoints that the round's 0.1 ns hold margin takes in; the misses themselves
were 16. Of the 1,290 new cells that head a chain, 779 drive a scan input
(SCD), 92 a D pin and the rest logic inputs (read on eco_shift.odb against
the names in route.odb). The new cells left 1,232 overlaps, and the full
legalization after them moved cells by up to 66 um, which is why 9,821 nets
changed.

Port registers of link 2 (build I's whole run)
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on build I (commit 7e52db8 of the
release clone, views from build I) failed one check:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 468 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.6603 ns (at most 0.5), g_link[2].u_link_buffer.slot_data[1][22]$_DFFE_PP_/CLK at 3.917, mean 3.257; 112 of 736 port registers over

Read with the slow Liberty on each stage's extraction (the clock tree stage's
port_registers query, latest arrival at each clock pin):

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - mean of 736
     - g_link[2], 132 registers
     - g_link[0], [1], [3]
   * - route.odb, extracted ahead of the shift round
     - 3.564 ns
     - 3.946 ns (3.606 to 3.990)
     - 3.400 to 3.553 ns
   * - final.odb, final_slow.spef
     - 3.565 ns
     - 3.972 ns (3.612 to 4.113)
     - 3.397 to 3.544 ns
   * - build G's final.odb, final_slow.spef
     - 3.443 ns
     - 3.502 ns (3.420 to 3.647)
     - 3.320 to 3.625 ns

The clock tree stage had put all 743 port registers between 3.776 and 4.076
ns on placement estimates. Along the clock path of slot_data[1][22] on
route.odb, the nets of link 2's unit tree below its gate read 0.321 pF
(g_link[2].clk_link, driven by clock_gate_3), 0.291 pF (clknet_0) and
0.204 pF (clknet_leaf_3) extracted, against 0.061, 0.086 and 0.060 pF
estimated; clknet_0's driver stands at y 1,472 um and its source at y 1,147
um. The other units' trees did not move that way, so link 2's port registers
ended 0.4 ns behind the rest. The wires of those nets were not measured.

Fix (flow/eco.tcl, electrical round, commit 0324897): on the extracted
routed database, each group of port registers whose latest member lies more
than 0.2 ns above the mean loses delay buffers (clock_port_N, the tree
stage's port balance) from the top of its chain, as many as bring it there,
keeping the chain's last buffer, which drives the group. The round's setup
and hold repair follows, and the changed nets are routed again. The round was
run again on build I's routed functional database, in a fresh clone at that
commit with build I's build folder copied in and the eco stage's hash renewed
for the new script, and finish after it: build I2. Every stage before that
round is build I's.

Build I2 took 78 delay buffers out of 32 groups of link 2's port registers
(1 to 3 a group, 0.11 to 0.47 ns). Its finish read setup +0.132 ns and hold
+0.095 ns (fast); the port registers' latest arrival lay 0.302 ns above the
mean (3.520 ns, same query as above), and utilization 0.5390.
``make signoff SIGNOFF_ARGS=--record`` on it (views from build I2): clocks
passed, and electrical failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 209 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_link[2].u_link_buffer._34_/X 302.7 fF (at most 300), g_link[2].u_link_buffer._51_/X 302.1 fF (at most 300)

The two nets are front_data[58] and front_data[42] of link 2's buffer,
driven by sg13g2_mux2_1. The electrical round's own extraction, read 5% high,
gave them 245.6 and 296.2 fF (208.8 and 251.9 fF unscaled), under the limit,
so the round left them; the layout after the round's routing gives them
270.2 and 269.6 fF unscaled. The round's changes were routed after its
extraction, and those two nets came out longer. The run was stopped after
this; its DRC had not finished.

Fix (commit 024e21c): the port balance moves to the functional round, ahead
of that round's repair, so that the electrical round extracts the layout
with the buffers already out and routed. Build I3: the functional and
electrical rounds run again on build I's routed shift-round database, in a
fresh clone at that commit with build I's build folder copied in and the eco
stage's hash renewed, then finish. Every stage up to the shift round is build
I's.

Build I3's functional round took 71 delay buffers out (its extraction is
not read 5% high, so fewer groups came over 0.2 ns than in build I2), and
ended at -0.527 ns estimated with 2,373 nets changed; the electrical round
upsized or buffered 19 drivers (20 pins) and ended at +0.049 ns estimated.
Finish read:

.. code-block:: text

   corner  setup wns  setup tns   hold wns   hold tns
   slow       -0.003     -0.003      0.234      0.000
   fast        2.388      0.000      0.095      0.000

one endpoint short, g_engine[1].u_sweep_engine.u_sweep_tree.fifo_second[3].
The port registers' latest arrival lay 0.277 ns above the mean (3.520 ns);
utilization 0.5390 (1.600 mm2 of cells). The electrical round's repair had
ended 0.052 ns above the routed result. Fix (commit 526edcf): that round's
setup margin goes from 0.05 to 0.1 ns (build I4: the electrical round run
again on build I3's routed functional database).

Build I3's ``make signoff SIGNOFF_ARGS=--record`` (views from build I3)
then showed the two capacitance misses of build I2 again, with the port
balance now in the functional round:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 222 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_link[2].u_link_buffer._51_/X 308 fF (at most 300), g_link[2].u_link_buffer._34_/X 303.8 fF (at most 300)
   FAIL  slack        41 of 42 items passed, 227 s
           fail setup/func/slow_1p08V_125C: -0.003386 ns (at least 0), g_engine[1].u_sweep_engine.u_sweep_tree.tag_pipe[7]$_DFF_PN0_/Q to g_engine[1].u_sweep_engine.u_sweep_tree.fifo_second[3]$_DFF_P_/D; 1 of 31134 endpoints miss, by 0.003386 ns in all

Every other check of that run passed, 28 in all: drc (862 KLayout rules,
no marker, 2,784 s), lvs, routing, antenna, rtl (14,936 of 14,936 registers'
next states), equiv, gatesim, crossings, exceptions, constrained, sdc, power
(47.489 mW), ir (VSS 0.589%, VDD 0.463%) and clocks (port registers within
0.361 ns of the mean at slow, clock-pin slew 87.6 ps at typical). Its own
checks all passed: em (least margin 23.5%), power ratio (10.7%), clock route,
utilization (0.5390), taps, shift-exceptions, scan shift (8 chains of 14,975
bits) and xprop (runs/excerpts/signoff_build_i3.txt).

Clocks passed. So the electrical round's own routing, not where the port
balance runs, lengthens those two nets: the round extracts, fixes and then
routes its changes (115 nets) and the trunk nets whole, and nothing judges
the result before finish. Build I4 was stopped in its electrical round.

Fix (commit 9e1d286): after its routing, the electrical round writes the
routed database, extracts it again (capacitance read 5% high), and fixes and
routes again any driver still over a limit, up to three passes; a driver
still over at the third pass stops the round. Build I5: the electrical round
of that commit (with the 0.1 ns setup margin) run again on build I3's routed
functional database, the eco stage's hash renewed, then finish.

Build I5's electrical round upsized or buffered 19 drivers and ended at
+0.106 ns estimated. Its first check pass found the two mux outputs over
the limit again (g_link[2].u_link_buffer._51_ and _34_, upsized), the
second one more beside them (_197_), and the third none. Finish then read
setup -0.003 ns at slow on g_engine[1]'s fifo_second[3] again (hold +0.095
ns at fast): that endpoint was above the repair's 0.1 ns margin on the
round's extraction, and came out short once the round's changes were routed
(sign-off: -0.003344 ns, tag_pipe[7] to fifo_second[3]; tag_pipe[7], a
sg13g2_sdfrbpq_2, drives 192.7 fF at 0.516 ns slew on that path). Build I5's
``make signoff`` was stopped after 27 checks had passed, electrical among
them (19 of 19), and slack had failed on that endpoint; its DRC had not
finished.

Fix (commit 483e4f0): each check pass also reads the routed result's setup
and hold slack, and while either is negative repairs it with a 0.05 ns
margin before routing the changed nets again; the loop ends on a pass that
finds no electrical miss and no negative slack, and a fourth pass that still
finds one stops the round. Build I6: that round on build I3's routed
functional database.

.. code-block:: text

   eco electrical: check pass 1, setup -0.192 ns, hold 0.094 ns, 2 drivers over a limit: g_link[2].u_link_buffer._51_ g_link[2].u_link_buffer._34_
   eco electrical: check pass 1, 18 nets changed
   eco electrical: check pass 2, setup -0.013 ns, hold 0.094 ns, 1 drivers over a limit: g_link[2].u_link_buffer._197_
   eco electrical: check pass 2, 9 nets changed
   eco electrical: check pass 3, setup -0.021 ns, hold 0.094 ns, 0 drivers over a limit:
   eco electrical: check pass 3, 7 nets changed
   eco electrical: check pass 4, setup -0.001 ns, hold 0.094 ns, 0 drivers over a limit:
   Error: eco.tcl, 554 eco electrical: after 4 check passes, setup -0.001 ns, hold 0.094 ns, drivers over a limit:

The passes read slack on capacitance 5% high, the electrical margin, where
sign-off reads it unscaled; the electrical misses were gone from the third
pass on, and each pass's setup repair to +0.05 ns came back to -0.001 to
-0.021 ns once its few changes were routed. The round stopped as written,
and build I6 has no layout.

As a diagnostic, not a stage of the flow: the round's third-pass routed
database (eco_electrical_check.odb, what the fourth pass read) was copied to
eco.odb by hand and finish.tcl run on it. Finish read setup +0.168 ns and
hold +0.094 ns; ``signoff run --only slack,electrical,clocks`` on it passed
all three: setup +0.1663 ns at slow (link1_valid to link 1's gate enable),
hold +0.094 ns at fast, 0 pins over a limit (worst 286.2 fF), port registers
within 0.358 ns of the mean, clock-pin slew 87.6 ps; utilization 0.5390. The
other checks did not run on it.

Commit 2dbb826: at the last pass only a driver still over a limit stops the
round; a slack still negative on the 5%-high reading is printed and left to
sign-off. This form has not run. The next step is to read slack in the check
passes on sign-off's own scaling and capacitance 5% high only for the
electrical check, and to carry a clean ``make signoff`` through at the final
commit.

Chain order by fine gate (build J, to global route)
---------------------------------------------------

In build H, 1,384 hold buffer chains ended on scan inputs. Within a unit,
build J puts the flops of one fine gate next to each other on the chain, so
that a hop shares its clock path down to the gate's tree. It started from
build I's placed database (branch trial-j, commit 5938314).

.. list-table::
   :header-rows: 1

   * - stage
     - build I
     - build J
   * - stitch: scan hops
     - 332 mm
     - 556 mm
   * - clock tree: hold endpoints, buffers inserted
     - 1,271, 1,064
     - 946, 592
   * - global route: setup, hold at slow
     - -0.434 ns, +0.119 ns
     - -0.513 ns, +0.190 ns
   * - global route: wire usage, overflow
     - 24.69%, none
     - 26.41%, none
   * - global route: delay cells, utilization
     - 1,157, 0.5342
     - 855, 0.5333

Build J saves 0.0009 of utilization for 224 mm more scan wire. It is kept on
its branch and not carried on.

Legalization of the shift round's new cells (trial on branch trial-k)
---------------------------------------------------------------------

The shift round of build I legalized every cell, moving some by up to 66 um
(above). Branch trial-k (eco.tcl only) holds every cell that the round did
not add or resize LOCKED while the round legalizes, as the electrical round
already did. Its shift round alone (``ECO_PART=shift``, four threads) on a
copy of build I's route.odb:

.. list-table::
   :header-rows: 1

   * - shift round
     - build I
     - trial-k
   * - legalization: cells free to move, total and largest displacement
     - 74,681, 17,323 um, 66.2 um
     - 1,291 (the new cells alone), 10,038 um, 82.3 um
   * - nets changed, nets routed again
     - 9,821, 7,245
     - 6,768, 4,194
   * - router markers, antenna nets, clock route
     - 0, 0, pass
     - 0, 0, pass

The functional and electrical rounds after it were not run on the trial,
so its effect on setup is not known. It is not part of build I.
