Fifteenth pass: the owed-tag writer's layout with the tree buffers off the srams (builds AD and AE)
===================================================================================================

This pass lays out the owed-tag bucket writer of the fourteenth pass
(runs/fourteenth_pass.rst) with the clock tree stage of commit b37e24d, which
moves the tree buffers that the builder put on an sram or its halo to the
middle of their pins ahead of legalization. Build AD is the views run, and
build AE the clean ``make signoff`` from an empty build folder.

Build AD: the views run
-----------------------

Build AD's stages up to the scan stitch are build AB's, whose inputs the
clock tree stage's change leaves as they were: the stage hashes of synthesis
to scan stitch were equal, and ``make`` ran none of them again. From the
clock tree stage on, build AD ran the flow at 8 threads on the tree of commit
b37e24d (clock tree 262 s, global route 429 s, detailed route 2,698 s). The
eco stage's shift round ran in the flow, and the run was ended in its
functional round. The functional and electrical rounds then ran again,
by the same commands that the eco stage runs (``ECO_PART=func`` and
``ECO_PART=electrical``, 1,184 s and 1,136 s), on the kept shift round, and
``make finish`` and ``make views`` followed (183 s and about 3 min).

.. list-table::
   :header-rows: 1

   * - step
     - build AB
     - build AD
   * - tree buffers moved off the srams (clock tree stage)
     - none
     - 219
   * - hold buffers from the clock tree stage
     - 586
     - 599
   * - global route, setup at slow
     - -0.172 ns
     - -0.072 ns, no overflow
   * - detailed route
     - no marker, no antenna net
     - no marker, no antenna net; the route stage's own wiring has 16.0
       um of clock_branch_1 on Metal3 at minimum width
   * - eco, nets changed (shift, functional, electrical)
     - 713, 776, not read
     - 416, 897, 208
   * - eco, port delay buffers taken out
     - not read
     - 49
   * - eco, electrical round's check pass
     - setup +0.038 ns, hold +0.031 ns
     - setup +0.229 ns, hold +0.002 ns, no net with loads unjoined, no
       driver over a limit
   * - clock arrival at the port registers, clk at slow (views table)
     - 2.956 to 4.008 ns, spread 1.052
     - 2.969 to 3.377 ns, spread 0.408
   * - placed standard cells without fill or decap (final_cells.txt)
     - 75,395
     - 75,369, of which 937 hold buffers, 6,627 clock buffers, 1,232
       spares and 1,775 diodes

The route stage's own clock-route check reads ``MISS clock_branch_1: 16.0 um
on Metal3 at 0.200 um wide``. Every eco round clears the trunk nets' wires and
routes them whole, and each round's clock-route check passed on its own
wiring, so the final layout's trunk wiring is the electrical round's.

Build AD's LEF equals build AB's, and its Liberty models and integration
tables were committed at e7df74a.

Sign-off on build AD
--------------------

``signoff run signoff/segre_rmu.toml`` ran on build AD's folder in a copy of
the tree at b37e24d whose views/ were still build AB's. It ended SIGNOFF FAIL
with 30 passed and rebuilt failed, since those views were build AB's
(runs/excerpts/signoff_build_ad.txt). Every other check passed:

- clocks: port skew of clk 0.393 ns at slow (limit 0.5), at
  u_output_fifo.head_valid[1]; 0 of 736 port registers over; worst clock-pin
  slew 87.8 ps at typical (limit 150). Build AB read 0.99 ns and 184 ps.
- parasitics: 3 of 3. The eco's check pass found no net with loads unjoined.
- drc: 3 of 3 items, 2,710 s. Build AB's M2.b corner is not in this layout:
  the route stage routed g_engine[2].u_sweep_engine.roi_row_end[10][3] on
  another path, with no Metal2 jog where the marker lay.
- slack: setup +0.221 ns at slow (link1_valid into link 1's unit gate), hold
  +0.002 ns at slow in both modes (g_link[1].u_link_buffer.head_data[0][58]
  into g_link[1].u_clipper.out_tag[2]), +0.022 ns at fast.
- record: 22 of 22 against build AA's record, power 48.272 mW against
  47.344.

No scripted fix for the M2.b corner was written, since no layout of the
released flow holds it. Build AB's database, which holds it, is not kept in
the tree.

Build AE: the clean make signoff
--------------------------------

Build AE ran ``make signoff SIGNOFF_ARGS=--record BUILD_NAME="build AE"``
in a fresh clone of commit e7df74a, which holds build AD's views, with an
empty build folder, at 8 threads, in 10,057 s. The flow from synthesis to
GDS took 6,857 s (synthesis 86 s, placement 377 s, clock tree 236 s, global
route 377 s, detailed route 2,298 s, eco 3,275 s, finish 159 s), and the
views 164 s. Its route and eco databases and its final netlist are equal,
byte for byte, to build AD's, and so are the eco rounds' summaries and the
cell counts.

It gave SIGNOFF PASS, 30 passed, with record not applicable since the run
wrote the record, and every own check and the power integrity tables passed
(runs/excerpts/signoff_build_ae.txt)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 410 s
    PASS  lvs          11 of 11 items passed, 747 s
    PASS  signoff      SIGNOFF PASS segre_rmu: 30 passed; not applicable: frozen, levels, faults, record (exit 0)
    PASS em           PASS em: 1980268 wire segments and via arrays within 0.28 times the LEF limit, least margin 33.7%
    PASS power-ratio  PASS power ratio: idle standard-cell power is 13.4% of the dense figure
    PASS utilization  PASS utilization: 0.5387 of the core, at most 0.54
    PASS integrity    make power-integrity wrote the IR, EM and power tables

Its figures are build AD's: setup +0.221 ns and hold +0.002 ns at slow,
port skew of clk 0.393 ns, power 48.27 mW, IR drop 0.453% (VDD) and 0.519%
(VSS), 862 KLayout rules with no marker, LVS with 263,216 instances
compared. runs/signoff.csv, doc/power_integrity_tables.rst and its two
pictures are build AE's, and doc/routed.png was drawn from build AE's eco
database by ``make routed-picture``'s script.

Against build AA, the idle window's standard-cell power rose from 3.367 to
4.351 mW (10.7% to 13.4% of the workload's), and the workload's from 31.423
to 32.350 mW. The rise was not sorted by cell or net.

Release 1.6
-----------

runs/signoff.csv, the power integrity tables and this record up to build
AD were committed as 06fecac. In build AE's clone, checked out at 06fecac
after its ``make signoff``, ``signoff run signoff/segre_rmu.toml --release``
gave SIGNOFF PASS under the release bars, 31 passed, record 22 of 22, in 813
s (runs/excerpts/release_build_ae.txt). At release the kit's extra DRC rules
are not run for a block of over 10,000 cells; the whole run of build AE's
``make signoff`` ran 862 KLayout rules with no marker. The commit tagged
v1.6 differs from e7df74a only in the documents and records written after
build AE's run.
