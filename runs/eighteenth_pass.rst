Eighteenth pass: TopMetal2 strap pairs 5 um apart (build AJ)
============================================================

The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where at least
one line is wider than 5.0 um and the two run side by side for more than
50.0 um. A run of commit 7b001cb from a clean checkout found twelve markers
of it, ``segre_rmu:drc:rule/TM2.bR``, at (1370.88, 27.34) um and every
172.81 um above: each of the twelve 10 um VDD straps on TopMetal2 ran 2.0 um
beside its VSS strap over 2,614.2 um. The sign-off command's drc does not
show this rule on this block, so every earlier build passed it.

Every release from 1.2 to 1.6 draws the same grid: the power grid stage at
each of their tags sets 2.0 um between 10 um straps. Their databases were not
checked here.

The mend
--------

The power grid stage now takes the pair spacing from a setting of 5.0 um
(commit 343b6b2), and stops when a strap wider than 5.0 um is set less than
5.0 um from its partner. The straps keep their width and count, and the
pitch between pairs falls by 0.27 um to keep the top pair 10 um inside the
core::

    Error: pdn.tcl, 21 topmetal2 straps 10.0 um wide are 2.0 um apart, below the 5.0 um of rule TM2.bR

(the stage on build AJ's scan database with the setting at 2.0 um, in a
copy of the flow).

The own check tm2-spacing (commit 32f3f4d) stands in for the rule on the
final database: it reads every TopMetal2 rectangle, of the supply wires and
their vias, of signal wires, of pins and of every instance's master, and
fails on a pair closer than 5.0 um where one is wider than 5.0 um over a run
of more than 50 um. On a power grid built with the old spacing (the stage's
guard taken out) it failed::

    violation      2.00 um over 2614.20 um: VSS (25.98, 16.34)-(2677.98, 26.34) and VDD (63.78, 28.34)-(2715.78, 38.34)
    ...
    FAIL tm2-spacing: 12 pairs of TopMetal2 lines closer than 5.0 um over a run of more than 50.0 um

The twelve pairs lie where the reported markers are: the first gap's middle
is at y 27.34 um and the middle of the two straps' overlap at x 1370.88 um.
On build AJ's own power grid it passed::

    rectangles     918 on TopMetal2: 34 from supply wires, 874 from supply vias, 0 from signal wires, 10 from pins, 0 from instances
    least gap      5.00 um over 2614.20 um, VSS (25.98, 16.34)-(2677.98, 26.34) and VDD (63.78, 31.34)-(2715.78, 41.34)
    PASS tm2-spacing: 276 pairs, least gap 5.00 um, at least 5.0 um

On build AJ's final database (below) it passed the same way, with 587,012
signal wire shapes read and none on TopMetal2.

Build AJ
--------

Build AJ ran ``make finish`` and then ``make views`` from an empty build
folder in a fresh clone of commit 343b6b2, at 8 threads: the owed-run
bucket writer of the seventeenth pass, the trunk diodes of commit 44bc784
and the new grid. Every stage up to global route gave the figures of builds
AH and AI, so the grid moved nothing there.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 221 s
     - 57,380 cells
   * - floorplan, scan, power grid
     - 33 s
     - the grid stage's guard passes at 5.0 um
   * - placement
     - 809 s
     - setup +0.058 ns with ideal clocks, 0.511 of the core, 64,073
       instances
   * - scan stitch
     - 107 s
     -
   * - clock tree
     - 818 s
     - setup -0.049 ns at slow (link 3's unit gate enable); 19 diodes
       beside the trunk's inputs
   * - global route
     - 1,141 s
     - setup -0.173 ns at slow, hold +0.143 ns (slow) and +0.043 ns
       (fast); no overflow; 0 antenna nets; no repair diode on a trunk net
   * - detailed route
     - 7,580 s
     - 0 router markers, 0 antenna nets after 3 antenna rounds, clock-route
       check passed (9 trunk nets, 79.6 um of stubs)
   * - eco, shift, functional and electrical rounds
     - 7,089 s
     - ahead of the functional round's repair setup read -0.796 ns at slow
       (g_link[2]'s head_data[2][14]), and ahead of the electrical round's
       -0.971 ns; the electrical round's check pass 1: setup +0.194 ns,
       hold +0.029 ns, 0 drivers over a limit; each round 0 markers, 0
       antenna nets and the clock-route check passed
   * - finish
     - 373 s
     - setup +0.186 ns (slow), hold +0.092 ns (slow) and +0.029 ns (fast);
       18 of 78 spare groups taken out for 0.5400 of the core
   * - views
     - 329 s
     - LEF and Liberty at three corners, each corner in its own run

The finish stage's cells without fill or decap: 75,950 (65,925 logic, 960
spares, 6,639 clock buffers, 1,808 diodes, 607 hold buffers, 11 macros).
The own check utilization on final.odb reads 0.5400, at most 0.54, and
passes.

The detailed route took 7,580 s against build AH's 4,414 s, and the eco
7,089 s. The log was not sorted by round for the cause.

What is open
------------

- Neither ``signoff run`` nor a clean ``make signoff`` has run on build AJ,
  so no check of the sign-off command has judged this layout. The views in
  views/ and the integration tables are build AJ's; the rebuilt check needs
  them at the commit that is signed off.
- Releases 1.2 to 1.6 keep their twelve TM2.bR markers, listed by name in
  the README. The released databases were not checked again here.
- The cause of the functional round's -0.796 ns ahead of repair, on link 2's
  head_data, was not traced; the round mended it.
- Spare groups: the mend and the grid leave 60 groups of 16 cells, against
  79 at build AF2.
