Trial placement
===============

The first complete pass took the full RTL (four sweep engines) through
synthesis, the floorplan, scan replacement, the power grid and placement
(``make place``, 8 threads).

First placement
---------------

At the plan's outline of 2,310 x 1,650 um the placed design reached 0.709
utilization, and placement ran only electrical repair. Placed timing at the
slow corner::

    utilization  0.709
    wns          -5.288 ns
    tns          -2075.403 ns
    hold wns     -0.721 ns
    instances    58563

The worst paths ran from a clipper's out_valid through the bucket writer's
round robin into the bucket store's request registers, and inside each
engine from the run registers into the tree's request logic. Both were
dominated by unsized drivers rather than logic depth (a nor3_1 driving
0.128 pF with a 2.47 ns slew)::

    2    0.128    2.466    1.925    9.024 ^ u_bucket_writer._238_/Y (sg13g2_nor3_1)
    8    0.048    0.932    1.366   10.391 v u_bucket_writer._266_/Y (sg13g2_nand2_1)

Setup repair and outline
------------------------

The placement stage now runs ``repair_timing -setup`` after
``repair_design``. The outline was set from the placed area: 2,640 x 1,890 um
(1.40:1) gives 0.538 utilization, near the 54% target::

    utilization  0.538
    wns          -0.114 ns
    tns          -6.087 ns
    hold wns     -0.725 ns
    instances    57750

The remaining worst paths are inside the engines (run registers to the
piece placement and to the row-end ranking), about 0.11 ns short. Every
512x64 A_DOUT path to its capture register has 1.11 ns or more of slack, and
every A_ADDR path about 7.9 ns. Hold is not repaired until after the clock
tree, so the hold figure is the unrepaired one.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - outline (um)
     - 2,310 x 1,650
     - 2,640 x 1,890
   * - utilization
     - 0.709
     - 0.538
   * - WNS (ns)
     - -5.288
     - -0.114
   * - TNS (ns)
     - -2,075.4
     - -6.09

Not checked here: clock tree, hold repair, routing, IR drop and EM. The
timing is on ideal clocks and placement parasitics.
