Segre-RMU integration notes
===========================

Segre-RMU is delivered as one hard block, ``segre_rmu``, for the
concentrator's top level. This note lists what the top must provide.

Outline and pins
----------------

The outline is 2,640 x 1,890 um (1.40:1, long side east-west), set from the
placed area of the trial placement at about 54% utilization. It becomes final
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - link0_* to link3_*
   * - east
     - merged_*
   * - south
     - AHB-Lite slave, clk (at the spine), hclk, rst_n, hresetn, scan ports

Signals use Metal2 and Metal3 pins and route on Metal1 to Metal5 inside the
block. The top may route over the block on TopMetal1 and TopMetal2 only
outside the supply straps.

Supplies
--------

The block's only supply pins are ten TopMetal2 taps, five for each of VDD and
VSS: three on the north edge near W/6, W/2 and 5W/6, and two on the south
edge near W/3 and 2W/3. The chip's straps must land on them. The tap
coordinates are given here once the outline is frozen.

Clocks and resets
-----------------

clk (117.5 MHz) and hclk (50 MHz) are asynchronous. The top must release
hresetn synchronously to hclk, with at most 9 ns from the hclk edge at the
block's pin. rst_n is asynchronous and is synchronized inside. Both resets
must stay low for at least 80 ns with both clocks running.

Test
----

scan_en and scan_mode are 0 in functional use. In shift both clocks carry
the 20 MHz shift clock. The eight chains are stitched after placement.
