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

Landing placement
-----------------

After the engine's walk and merge were pipelined and the writer and link
buffers changed, the same flow gave::

    utilization  0.554
    wns          -0.978 ns
    tns          -14.568 ns
    hold wns     -0.726 ns
    instances    60599

The worst path now runs from the bucket writer's closed_tag through the tag
compare and the pop of link 1 into an inferred clock gate of that link
buffer (GATE pin), 0.98 ns short; the next paths into the same buffer's head
registers are about 0.4 ns short. The engine paths no longer lead. The fix
belongs in the RTL: the pop must not depend on a tag compare in the same
cycle. Open.

Floorplan and scan rule check
-----------------------------

``make check-floorplan`` holds the placed database to the floorplan and scan
rules. On the landing placement every item passed::

    ok   utilization        0.554 of the core, at most 0.560
    ok   keep-outs          0 cells within 20.0 um of a macro
    ok   pin-sides          438 signal pins, 0 misplaced
    ok   macro-facing       11 macros, 0 facing no channel
    ok   scan-flops         14576 flops, 0 without scan
    ok   routing-layers     flow limit Metal5, 0 signal pins or wires above it

On a copy of an earlier placed database in which u_bucket_store.u_bank1 was
turned from R0 to MX in place, it printed ``MISS macro-facing ...
u_bucket_store.u_bank1.u_macro faces north onto 40.0 um`` and make stopped
with an error. The same check had then reported utilization 0.707 against
0.56 at the plan's first outline.
