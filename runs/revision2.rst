Revision 2: a metal-only ECO on release 1.3
===========================================

Revision 2 (Segre-RMU interface, Revision 2) errs a selected word write to
any address but LINK_ENABLE, ENGINE_ENABLE and TIMEOUT, and reads ID as
0x524D5502. It goes onto release 1.3's final database as a metal-only change.
The runs below apply ``make eco`` to build W's final database, which is
release 1.3's layout (runs/twelfth_pass.rst), at 8 threads.

Changed registers
-----------------

``make eco-compare`` synthesizes the patched RTL with the base's synthesis
script and compares both netlists register by register (eco/changed_registers.tcl):
each flop and clock-gate latch becomes a pair of ports, its state in and its
next state out, and Yosys proves each next-state function and output equal
or not. Clock gates are named after the first register they clock, since
synthesis numbers them. Of 30,589 compared functions, 11 are unproven:

.. code-block:: text

   Found 30589 $equiv cells in compare:
     Of those cells 30578 are proven and 11 are unproven.
     Unproven ... \hrdata_gold [1] \hrdata_gate [1]
     Unproven ... \hrdata_gold [0] \hrdata_gate [0]
     Unproven ... \hresp_gold \hresp_gate
     Unproven ... \u_ahb_regs.hresp$_DFF_PN0_.IQ_gold ...
     Unproven ... \u_ahb_regs.hreadyout$_DFF_PN1_.IQ_gold ...
     Unproven ... \u_ahb_regs.hrdata[1]$_DFF_PN0_.IQ_gold ...
     Unproven ... \u_ahb_regs.hrdata[0]$_DFF_PN0_.IQ_gold ...

The other four are the same four flops' inverted states. These are the four
D pins that the plan expected, and the outputs that they drive. Note that the
hreadyout flop holds the inverse of hreadyout, so its D is the error
condition itself.

Correction
----------

The correction sits in front of the four D pins and keeps every base cone
(eco/correction.json). It reads five decode nets of the base netlist,
identified from their cells: haddr[11:6] not zero (_30986_), haddr[5:4] not
zero (_30985_), haddr[3:2] not zero (_30972_), no word write selected
(_30960_) and word address 0 (_30987_). A bad write is a selected word write
outside word addresses 1 to 3.

.. list-table::
   :header-rows: 1

   * - D pin
     - release 1.3's next state (old)
     - revision 2's
   * - hreadyout flop (holds not hreadyout)
     - error
     - old or bad write
   * - hresp
     - error or not hreadyout
     - old or bad write
   * - hrdata[0]
     - read data bit 0
     - old and not word address 0
   * - hrdata[1]
     - read data bit 1
     - old or (hrdata[0]'s old and word address 0)

At word address 0 the old hrdata[0] is the read's own select, because ID's
bit 0 was 1, so hrdata[1] needs no other term. The correction is ten gates of
the spare kinds. eco/patch.py gives each the free spare of its kind, within
600 um of the AHB pins, that is nearest its sources and the flops that it
feeds, in the correction's order (runs/excerpts/eco_rev2_record.txt).

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - spare
     - x, y (um)
     - wire (um)
   * - rev2_high_zero
     - nor2
     - spare_26_7
     - 1318.56, 128.52
     - 16.9
   * - rev2_bad_write
     - a21oi
     - spare_26_3
     - 1309.44, 132.30
     - 173.2
   * - rev2_error_start_n
     - nor2
     - spare_26_8
     - 1311.36, 136.08
     - 20.7
   * - rev2_error_start
     - inv_2
     - spare_26_10
     - 1297.92, 128.52
     - 177.9
   * - rev2_response_n
     - nor2
     - spare_77_7
     - 1446.72, 166.32
     - 4.0
   * - rev2_response
     - inv_2
     - spare_77_9
     - 1448.64, 170.10
     - 278.5
   * - rev2_read_data0_old_n
     - inv_2
     - spare_26_9
     - 1299.36, 139.86
     - 177.5
   * - rev2_read_data0
     - nor2
     - spare_6_8
     - 1315.68, 302.40
     - 281.3
   * - rev2_read_data1_n
     - a21oi
     - spare_6_3
     - 1308.00, 313.74
     - 13.4
   * - rev2_read_data1
     - inv_2
     - spare_6_10
     - 1315.20, 306.18
     - 308.6

Group 26's two nor2 went to the hreadyout chain, so hresp's nor2 and
inverter came from group 77.

Routing
-------

The patch needs 26 nets routed: the ten that the spares drive, the five
tapped decode nets and the four old D nets, whose loads change, and the seven
tie nets of groups 6, 26 and 77 that give up a spare input. eco/route.py reads
the patched DEF, turns every other net into special wiring with each routed
shape and each router patch as a special box, and routes the 26 with the
flow's layer adjustments and no diode round. eco/splice.py copies their wires
into the patched database point by point.

The first two routes left Metal2 spacing markers that 64 iterations did not
clear, each between a held net and a tie net routed again:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_37054_ net:spare_6_low_2
   	bbox = (1305.8000, 315.5000) - (1305.9800, 315.5200) on Layer Metal2

Held net _37054_ ends at x 1305.70 um in the database, so the marker's
1305.80 is 0.1 um past its end. The router reads a special box of wire shape
type NONE as a path and extends it by half its width at both ends (its reading
of special nets, in OpenROAD's router source), so every held wire stood 0.1 um
longer than it is. The held boxes now carry the type COREWIRE, which the
router takes as cut at the box. The route then ended clean in 1 min 15 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   router markers    0
   antenna nets      0

The first try also lost the router's RECT patches of the held nets, because
the wire decoder gives no rectangle to Python. Both scripts now take them
from the DEF (167,384 patches held).

Against release 1.3
-------------------

eco/report.py compares the DEFs of release 1.3 and revision 2 section by
section and net by net (runs/excerpts/eco_rev2_record.txt). COMPONENTS, PINS,
DIEAREA, TRACKS, VIAS, NONDEFAULTRULES and SPECIALNETS are equal. Exactly the
26 patch nets differ, none of them a clock net, so every trunk and branch of
both trees is wired as in release 1.3. The masks that change:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes removed
     - shapes added
   * - Metal1 (Via1 pads only)
     - 33
     - 43
   * - Via1
     - 33
     - 43
   * - Metal2
     - 176
     - 252
   * - Via2
     - 42
     - 74
   * - Metal3
     - 104
     - 200
   * - Via3
     - 14
     - 41
   * - Metal4
     - 30
     - 79
   * - Via4
     - 2
     - 2
   * - Metal5
     - 3
     - 3

TopVia1, TopMetal1, TopVia2 and TopMetal2, and every base layer, are
unchanged. The LEF that ``make eco-views`` writes is equal to
views/segre_rmu.lef. The Liberty differs on the hclk arcs, most on hwdata[0]'s
setup at slow (1.552 to 2.400 ns), whose worst path now runs through
rev2_read_data0.

The hclk paths into the four flops (``make eco-report``,
runs/excerpts/eco_rev2_paths.txt), worst setup at slow and hold at fast, ns:

.. list-table::
   :header-rows: 1

   * - D pin
     - setup, 1.3
     - setup, rev 2
     - hold, 1.3
     - hold, rev 2
   * - hreadyout flop
     - 9.204
     - 6.005
     - 0.098
     - 0.269
   * - hresp
     - 9.046
     - 6.049
     - 0.154
     - 0.372
   * - hrdata[0]
     - 5.869
     - 4.974
     - 0.404
     - 0.549
   * - hrdata[1]
     - 5.494
     - 5.503
     - 0.447
     - 0.431

Shift mode gives the same hold figures and 19 ns more setup. The flow's own
timing on revision 2 is that of release 1.3 (setup +0.123 ns at slow, hold
+0.030 ns at fast), since the patch lies on no worst path.

Bench
-----

The revision 2 testbench is the release 1.3 testbench with eco/tb.patch. ID
reads 0x524D5502, the ahb run expects the ERROR and no effect on every write
to a read-only or unlisted address, and a new run, test=revision2, covers
the interface's revision 2 table: every read-only register and 30 unlisted
addresses across the map, the RW registers, errored writes back to back with
reads and RW writes in both orders, a waiting configuration copy, LOG_DATA,
and the first hclk cycle after hresetn and after rst_n. All eight runs take
1.3 s of simulation. On release 1.3's RTL, test=revision2 fails with 143
failed checks, the first of them:

.. code-block:: text

   FAIL 880 ns: revision 2 identifier: register 0x000: expected 0x524d5502, seen 0x524d5501
   FAIL 1020 ns: write 0x404 size 2 trans 2: expected two-cycle ERROR, seen 0 waits, first ready 1 resp 0, last resp 0

A scratch copy of the revision 2 RTL in which a LOG_DATA write pops the log
fails it too (three pops seen where none were due).

The revision 2 configuration keeps every unchanged module but the top out of
the mutant draw, so that the draw falls on the AHB slave and the top. Its
first draw caught 23 of 30 (bar 26) and 20 of 20 in control logic, and it
drew the new decode at rmu_ahb_regs.sv line 97, caught by test=revision2.
Four tests were added for the survivors: STATUS's log count at every fill
level from 1 to 16 (survivor 7, bit 3 of the count), a counter moving while
hresetn is low and a long rst_n (survivor 20, the snapshot condition), and
the link ready count after rst_n with scan_mode high against functional use
(survivor 21, the core reset synchronizer's scan bypass). The draw then
caught 26 of 30 and 20 of 20. Survivors 9 and 11 change no behaviour that the
interface fixes (an extra whole snapshot copy, and a clk-side crossing reset
released up to two cycles early), and 26 and 29 keep a clock gate open,
which changes power only.

Sign-off on build W's database
------------------------------

``signoff run signoff/segre_rmu_rev2.toml`` on this build passed 31 checks,
among them equiv (the final netlist against the patched RTL's synthesis),
rtl, gatesim (every run of the patched testbench, test=revision2 among them,
on the synthesized and final netlists), frozen (base layers, pins, pin order
and outline kept), goals (no cell added, removed, moved or resized, 26 nets
rerouted against a bound of 26), routing, antenna, DRC (862 KLayout rules,
no marker), LVS, slack in both modes at every corner, IR and power. It failed
only record, because runs/signoff.csv had no row for revision 2 yet; the
release run writes them (runs/excerpts/signoff_rev2_build_w.txt). Every own
check passed on it: em (least margin 33.9%), power ratio (10.3%), clock
route, utilization (0.5354), taps, shift exceptions, scan shift and xprop.
The figures against release 1.3 are in runs/excerpts/compare_rev2_build_w.rst.

A second ``make eco-report`` in a fresh clone at the same commit, with an
empty revision 2 folder, gave a final DEF and netlist byte for byte equal to
these, and the same changed registers.

eco/report.py fails as it should when a changed net is missing from the
patch list (``_30788_`` left out: "report: wiring changed outside the
patch"). eco/route.py stopped with an error on the first routes' markers, as
it should.

What was not checked
--------------------

* The changed-register comparison proves equal functions only between
  registers and clock gates matched by name. The correction itself rests on
  the sign-off command's equiv, which proves the final netlist against the
  patched RTL's synthesis.
* The release 1.3 testbench was not run on revision 2's netlists, since it
  expects the old ID and OKAY on the writes that now err.
* Mutants are drawn in the AHB slave and the top only; the other modules'
  mutants are those of release 1.3's own configuration and bench.

Build Y: the clean make signoff of both configurations
------------------------------------------------------

Build Y is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
2bad19f with an empty build folder, at 8 threads, from 19:49 to 22:45
(runs/excerpts/signoff_build_y.txt). It rebuilt release 1.3's layout exactly
(final DEF equal to build W's) and revision 2's exactly (final DEF equal to the
ECO on build W, the same changed registers, views equal to views/rev2/). The
base configuration gave SIGNOFF PASS, 30 passed, and every own check and the
power integrity tables passed. ``signoff run signoff/segre_rmu.toml
--release`` on its folder then gave SIGNOFF PASS, 31 passed, record 22 of 22.

Revision 2's sign-off run did not finish. The kernel ended it during its DRC
at 22:44 for want of memory:

.. code-block:: text

   Out of memory: Killed process 11776 (python3) total-vm:14503832kB, anon-rss:9975160kB

It had passed 24 checks by then, frozen, equiv, gatesim and slack among them.
Three sign-off processes ran side by side at that moment: revision 2's run in
its DRC, the base's own checks with their idle power run, and the base's
release run, which was started by hand at 22:40 beside the other two. The
base's release run was the one too many. Revision 2's own checks then ran
and passed but power ratio, which found no report from the killed run. Build
Y therefore gives no verdict for revision 2, and release 1.4 is not made.
``make signoff`` now starts revision 2's sign-off run only once the base's
has ended, while its ECO and views still go beside the base's run. The next
clean run starts nothing beside ``make signoff``, and the two release runs go
one after the other once it has ended.

Build Z: release 1.4
--------------------

Build Z is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
7b5906d with an empty build folder, at 8 threads, from 23:47 to 04:13, with
nothing else started beside it (runs/excerpts/signoff_build_z.txt). It
rebuilt release 1.3's layout exactly (final DEF equal to builds W's and Y's)
and revision 2's exactly (final DEF equal to the ECO on build W). The base
configuration gave SIGNOFF PASS, 30 passed, and revision 2's gave SIGNOFF
PASS, 31 passed; every own check passed on both, and the power integrity
tables were written. The run renewed runs/signoff.csv with both
configurations' rows.

The two release runs then ran one after the other on build Z's folder:
``signoff run signoff/segre_rmu.toml --release`` gave SIGNOFF PASS, 31 passed, record 22 of 22
(runs/excerpts/release_base_build_z.txt), and ``signoff run
signoff/segre_rmu_rev2.toml --release`` gave SIGNOFF PASS, 32 passed, record 22 of 22
(runs/excerpts/release_rev2_build_z.txt). Revision 2 against release 1.3 on
build Z is in runs/excerpts/compare_rev2_build_z.rst.
