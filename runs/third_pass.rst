Third pass: post-route repair at sign-off's parasitics
=====================================================

Cause
-----

Build C's flow reported a slow-corner setup slack of -0.261 ns on its own
extraction, and sign-off's timing check read -0.859 ns on the same layout.
Both extract with the same rules. Sign-off's slow corner takes 1.12 times
the extracted capacitance (``*C_UNIT 1.12 PF`` in its slow SPEF) and its fast
corner 0.88 times, and the flow read one unscaled SPEF at both corners. A
session that read build C's final odb with the flow's SPEF, with sign-off's
slow SPEF, and with the flow's SPEF with its capacitance unit set to 1.12 gave
these worst setup slacks at slow (func.sdc, propagated clocks):

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - TNS (ns)
   * - flow's extraction, unscaled
     - -0.26
     - -0.57
   * - sign-off's slow SPEF
     - -0.86
     - not read
   * - flow's extraction, capacitance times 1.12
     - -0.86
     - not read

The worst path (g_link[1].u_link_buffer.out_valid to out_data[42]) shows the
second cause: its nets were routed again after the repair. The eco stage
cleared every signal wire and routed the whole layout again after its repair,
so nets that the repair had fixed came out with new lengths. out_valid's flop
(sg13g2_sdfrbp_1) drove 0.226 pF with 1.42 ns of slew, and a buf_1 drove
0.229 pF into out_data[42] with 1.45 ns.

Fix
---

- The eco and finish stages read a copy of the extracted SPEF per corner,
  with the capacitance unit scaled to 1.12 (slow) and 0.88 (fast), so the
  flow's slack is the one that sign-off reads.
- Each eco round (scan shift hold, then functional) repairs on those
  parasitics inside ``global_route -start_incremental`` and
  ``-end_incremental``. It records every instance's place, master and pin
  connections before the repair, and clears the wires only of the nets whose
  pins were added, removed, moved or reconnected. The detailed router then
  works in its eco mode and leaves the other wires as they were.
- With the slack read at sign-off's parasitics, the margins fell from 30% to
  15% on slew and capacitance and from 0.3 ns to 0.1 ns on setup.
- In the functional round, the router's eco mode ripped part of a trunk
  net's double-width wire beside changed nets and stopped with DRT-0206
  (clock_trunk_net and clock_branch_2_net open). That round now clears the
  wires of every net under a non-default rule (41 nets) before it routes, so
  they are routed whole.
- ``ECO_PART=func`` starts the stage from the saved shift round.

Build D
-------

Build D ran the new eco stage and the finish stage on build C's routed
database (route.odb of the flow of commit f29f4b6, outline 2,828 x 2,020 um).
The shift round ran before the trunk change; it needed none, and the change
only acts in the functional round.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - shift round, before repair
     - hold -1.481 ns slow (TNS -34.569), -0.702 ns fast, on 1,708
       endpoints
   * - shift round, after repair
     - hold +0.186 ns slow, +0.089 ns fast (changed nets estimated); 13,040
       nets changed, wires of 8,364 cleared and routed again; 0 markers,
       0 antenna nets after one antenna round
   * - functional round, before repair
     - setup -1.445 ns slow (TNS -6.048), hold +0.005 ns fast
   * - functional round, after repair
     - setup +0.018 ns slow, hold +0.100 ns fast (changed nets estimated);
       21 buffers and 3 resizes for slew, capacitance and fanout, 15 resizes
       and 4 pin swaps for setup, 200 hold buffers; 2,492 nets changed, wires
       of 2,160 cleared
   * - final (finish stage, scaled extraction)
     - setup -0.045 ns slow (TNS -0.045), hold +0.211 ns slow and +0.090 ns
       fast; 73,804 cells without fill (5,852 clock buffers, 3,666 hold
       buffers, 1,588 diodes); 0 router markers, 0 antenna nets

The eco stage took 23 minutes for the shift round and 21 for the
functional round at eight threads, against 35 minutes for build C's single
round with its whole-layout route.

Sign-off on build D
-------------------

``signoff run signoff/segre_rmu.toml --only timing,routing,antenna,placement
-j 8`` judged build D (runs/excerpts/signoff_build_d.txt). The flow's slack
and sign-off's agree to the picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - build B (whole run)
     - build C (whole run)
     - build D
   * - setup slack at slow (ns)
     - -0.582, 26 endpoints
     - -0.859, 39 endpoints
     - -0.045, 1 endpoint
   * - hold slack (ns)
     - +0.039
     - +0.037
     - +0.090
   * - port skew at slow (ns)
     - 0.632
     - 0.633
     - 0.638
   * - clock-pin slew at typical (ps)
     - 236, 11 pins
     - 245, 14 pins
     - 244, 14 pins
   * - slew over the Liberty limit at slow
     - 15 pins, worst 3.058 ns
     - 11 pins
     - 11 pins, worst 2.755 ns
   * - capacitance over the limit
     - 3 pins, worst 313.8 fF
     - 1 pin, 304.5 fF
     - 6 pins at slow, worst 333.8 fF; link 1's SRAM A_DOUT[16] 74.8 fF
       against 64 at typical

placement, antenna, parasitics, corners, routing, sdc, constrained and
exceptions pass. The one setup miss runs from g_engine[3]'s
u_sweep_runs.phase[0] into the engine's clock gate _7049_/GATE. Most slew and
capacitance misses sit on link 1's buffer and its SRAM outputs. Why the
functional round's repair left them was not traced in this pass. The
own clock-route check fails on clock_branch_1_net, 11.7 um on Metal3 at
minimum width, which the router drew when the functional round routed the
trunk nets again; utilization is 0.5223.

Not run on build D: the function, logic, power, ir, drc, lvs, goals and
record checks, and the own checks other than clock route and utilization.
runs/signoff.csv stays the record of build B's whole run.

Idle power traced
-----------------

The per-instance power of build B's idle window (6.884 mW of standard
cells) divides as follows:

.. list-table::
   :header-rows: 1

   * - cells
     - idle power (mW)
   * - registers on no unit gate, of which u_stats 1.58, the four link
       buffers 1.18, the bucket writer 0.38 and the AHB registers 0.32
     - 3.55
   * - the free-running clock_free tree
     - 1.14
   * - the tree builder's delay buffers on that tree (70 delaybuf cells)
     - 0.37
   * - root, trunk and branch buffers
     - 0.28
   * - balance buffers ahead of the unit gates
     - 0.08

The window must lose about 2.4 mW to meet 15%. Without the whole free tree
and trunk it would still stand near 16 to 17%, so the ungated registers have
to be gated, which is an RTL change.

Next
----

Two changes were tried at the clock-tree and global-route stages on build
C's stitched database and are not yet built to GDS:

- Balance buffers behind the unit gates instead of ahead of them (trunk
  nets fall from 39 to 9), leaf buffers moved to their registers, and port
  registers balanced within a unit's tree. At global route, estimated
  clock-pin slew at typical fell from 336.5 ps on 14 pins to 146.8 ps on
  none, and port registers came within -0.165 to +0.196 ns of the mean, for
  737 more clock buffers.
- Synthesis that names each flop after its register right after
  elaboration and keeps equal registers apart. The rtl check, run alone on
  that netlist, passed with every one of 14,935 registers proved, for 3.2%
  more cells.
