Eleventh pass: hold buffers by clock gate, and release 1.3 (builds S and U)
===========================================================================

Where the tree and global-route hold buffers sit
------------------------------------------------

Build R is a clean ``make finish`` at commit f8541c1 (whose flow equals that
of 9aeaa1d), at 8 threads; it was stopped in detailed routing, and its
databases up to global route were kept. scripts/hold_gap/hold_sinks.py reads
a stage database and follows each chain of hold buffers (cells named hold*)
from the driver ahead of it to the pins it drives, and classes each flop by
the first clock gate on its clock path: 'fine' behind one of the 518
synthesized fine gates, 'unit' behind a unit gate alone. It reads
connectivity only. On build R's grt.odb (runs/excerpts/hold_sinks_build_r_grt.txt):

.. list-table::
   :header-rows: 1

   * - hold buffers at global route (936 in all)
     - cells
   * - scan hops (SCD) between flops of two different fine gates
     - 440.7
   * - input ports into their port buffers (link data ahead of the AND with
       valid, and other inputs), set by the inputs' minimum delay
     - 142.0
   * - fine-gated flops into gates (120.5 of them into sg13g2_o21ai_1
       cells)
     - about 210
   * - data pins (D) of fine-gated and free flops
     - about 135

A chain of several sinks counts a share to each. Every hold buffer between
two flops lies between flops of different clock gates (571.0 of 571.0
cells). Of the 12,636 scan hops between fine-gated flops, 6,453 cross from
one fine gate to another, and 452 of those carry hold buffers; none of the
6,183 hops within one gate does. The stitch had put the fine-gated flops of a
unit ahead of its free flops (runs/fifth_pass.rst), but in the order of the
path, so the chain stepped between gates at about every other hop, and a fine
gate's subtree can arrive later than its neighbour's.

Trial Y ran the stitch with each fine gate's flops in one run, the gates in
the order of their first flop on the path, then the clock tree and global
route stages, from build R's place.odb at 6 threads
(runs/excerpts/hold_sinks_trial_y_grt.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - build R (8 threads)
     - trial Y (6 threads)
   * - scan hops between fine gates, of them with hold buffers
     - 6,453, 452
     - 913, 46
   * - scan hop length (stitch estimate, sum of eight chains)
     - 332 mm
     - 556 mm
   * - hold buffers after the clock tree stage
     - 520
     - 338
   * - hold buffers after global route
     - 936 (15,285 um2)
     - 525 (8,573 um2)
   * - utilization after global route
     - 0.5365
     - 0.5352
   * - global route: setup at slow, hold at fast (flow's estimate)
     - -0.258 ns, +0.048 ns
     - -0.295 ns, +0.034 ns
   * - global route usage, Metal3 and Metal4
     - 41.6%, 18.1%
     - 43.5%, 20.2%

A second variant, the gates in the order of their flops' mean place on the
path, gave 579 mm of scan hops at the stitch and was not carried further.
The chain order moved into the flow at commit 7e01954 (flow/stitch.tcl).
The hold buffers on input ports and on functional paths were not changed.

Builds S and U
--------------

Two clean ``make signoff SIGNOFF_ARGS=--record`` runs started side by side,
each in a fresh clone with an empty build folder, at 8 threads: build S at
commit 9aeaa1d (the tenth pass's flow, with the 0.03 ns margin in every eco
round) and build U at commit 7e01954 (the same flow with the chain grouped by
fine gate). Build U's eco went faster, so build S was stopped in its eco's
electrical round, after its functional round. Its route stage ended as
build Q's did (126,248 instances, five antenna rounds), and its global route
read -0.258 ns as build Q's did.

.. list-table::
   :header-rows: 1

   * - figure
     - build P
     - build S
     - build U
   * - delay cells after global route
     - 1,065
     - 936
     - 525
   * - delay cells after the eco's functional round
     - 2,562
     - 1,066
     - 596
   * - utilization after the eco's functional round
     - 0.5386
     - 0.5370
     - 0.5354
   * - route stage, antenna rounds
     - 1,579 s, 2
     - 4,051 s, 5
     - 2,555 s, 2
   * - eco stage
     - 2,094 s
     - stopped
     - 3,711 s

Build U kept all 80 spare groups (finish took none out), with 51,005 decap
cells (2,273 pF, estimate) after the eco rounds gave way to their cells.

Hold cells by stage in build P and build U, from scripts/hold_gap/stage_cells.tcl:

.. include:: excerpts/hold_stages_build_p.rst

.. include:: excerpts/hold_stages_build_u.rst

The 598 hold buffers left in build U's final layout
(runs/excerpts/hold_sinks_build_u_final.txt): 165 on input ports ahead of
their port buffers, about 220 from fine-gated flops into gates, about 140 on
data pins, and 56 on scan hops (53 of the 913 hops between fine gates).

Build U against build P
-----------------------

From scripts/compare/release_compare.py on the two build folders; sign-off's
figures are those of each build's whole run in ``make signoff``:

.. include:: excerpts/compare_build_p_u.rst

Sign-off on build U
-------------------

``make signoff`` on build U: the whole sign-off run gave SIGNOFF FAIL with 29
checks passed and one failed, rebuilt, because the committed views were still
build N2's (the LEF differs, and each Liberty model in its groups, as the ten
supply pins became two). Every other check passed, drc with 862 KLayout rules
and no marker, lvs (262,544 instances compared), ir, power, slack (setup
+0.124 ns at slow, link1_valid into g_link[1]'s unit gate enable; hold
+0.030 ns at fast in both modes, g_link[1]'s head_data[1][56] into
head_data[0][56]), clocks, electrical, gatesim, equiv, rtl, crossings,
bench, coverage and mutants. The run wrote runs/signoff.csv.

Build U's views, integration tables and power integrity tables were then
written with the build's name (``make views BUILD_NAME="build U"``: the LEF and
the three Liberty models equal, byte for byte, those of the run) and
committed at ba07d2c. ``signoff run signoff/segre_rmu.toml --release`` on
build U's folder from that commit, with its own output folder, gave SIGNOFF
PASS: 31 checks passed, rebuilt among them (the LEF and three Liberty models
equal), and record 22 of 22 against build U's own record, in 1,040 s
(runs/excerpts/release_build_u.txt). At release the kit's extra DRC rules
are not run for a block of over 10,000 cells; the whole run in ``make
signoff`` ran the 862 rules with no marker.

The own checks on build U: power ratio (10.3%), clock route, utilization
(0.5354, the spares counted), taps, shift exceptions, scan shift (8 chains,
14,975 bits) and xprop passed. em failed:

::

   Metal1   1 mA/um   0.28 mA/um  1508732     1  0.294 mA/um   0.260 um    -5.1%  VSS  (2441.115, 744.217) to (2441.295, 744.66)
   FAIL em: 1 wire segments and via arrays above 0.28 times the LEF limit (Metal1 1)

What was traced of the EM miss
------------------------------

The judged segment is one resistor of sign-off's IR solve for VSS
(ir/VSS.current.csv), 76.5 uA, from a node at y 744.217 inside
scan_lockup_7_1 (sg13g2_dllrq_1, a lockup latch of chain 7) to the rail node
at y 744.66. The em check measures the metal across the segment's direction,
here across x, and finds the latch's 0.26 um Metal1 supply leg. The current
is not the latch's: sign-off's power run gives it 3.5 uW, and all the cells
within 10 um of the point 6.0 uW together (power/instances.tsv). The
neighbouring resistors on the rail carry 1.6 uA and less, and another pair,
from x 2434.8 to 2435.5 on the same rail, carries 73.2 uA. The current file
does not balance at these nodes as read. scripts/em/current_balance.py sums,
over every node of the file, the least current that a cell or a source would
have to inject there for the listed currents to balance:

.. list-table::
   :header-rows: 1

   * - current file (sign-off's IR solve)
     - resistors
     - least injection that the file forces
   * - build U, VSS
     - 1,007,141
     - 522.9 mA
   * - build U, VDD
     - 933,106
     - 606.9 mA
   * - build P, VSS
     - 663,891
     - 385.8 mA

The block draws 44 mA (47.5 mW at 1.08 V), and the cells and the sources
together could force no more than twice that. By layer, build U's VSS file
forces 501.1 mA at its 791,036 Metal1 nodes, where the standard cells draw
about 29 mA (31.6 mW), 13.1 mA at Metal4 nodes (the SRAMs' pins are there,
and they draw about 15 mA), 8.7 mA at TopMetal2 nodes (the sources), and
0.05 mA at all the nodes of Metal2, Metal3, Metal5 and TopMetal1 together;
build U's VDD file and build P's VSS file split the same way. So the file
balances from Metal2 upwards, and at Metal1, read as a list of resistors with
their currents, it leaves out or misstates some paths: a single Metal1
resistor in it cannot be taken at its figure, and the em check's Metal1
rows, build P's pass among them, rest on such figures. Build P's least margin (23.8%) and build Q's
(11.7%) lay in the same row of g_engine[1] (y 744.66, x 2427 and 2415).
Whether the 76.5 uA is an artefact of the file or a current along the rail,
and so whether the miss is the design's or the check's, is open. The check
was not changed.

Release 1.3 not made
--------------------

Release 1.3 wants every own check to pass, and em failed on build U, so no
release was made and v1.3 is not tagged, although the sign-off command's
release run passed on build U. Release 1.2 stays the signed-off
release. The views, the integration tables, the power integrity tables and
runs/signoff.csv at ba07d2c are build U's, the flow's output at the current
commit; tag v1.2 keeps release 1.2's.
