Segre-RMU integration notes
===========================

Segre-RMU is delivered as one hard block, ``segre_rmu``, for the
concentrator's top level. These notes give what the top must provide and
avoid, and where the hand-off views come from. The tables named after a build
are written by ``make views`` from that build's final database and copied here
by ``make views-update``. The committed tables and views come from build
AJ, the layout of the owed-run bucket writer and of the power grid with the
TopMetal2 strap pairs 5 um apart, at commit 343b6b2. The sign-off command
passes on build AJ, but no clean ``make signoff`` has signed it off, and the
tree's owed-flag bucket writer (interface manual, Events) has not been laid
out. Build AJ's abstract
keeps the outline, every pin with its layer and place, and both supply pins
with their five TopMetal2 taps of releases 1.3 to 1.6; its TopMetal2
obstructions follow the new strap pairs.
Release 1.6's views are those at tag v1.6, release 1.5's at tag v1.5,
release 1.4's at tag v1.4, release 1.3's at tag v1.3, release 1.2's at tag
v1.2 and release 1.1's at tag v1.1.

The design is interface revision 2, the register map and errored writes of
release 1.4, with the tag rule of the interface manual's Events section. It
has one supply pin a net, VDD and VSS, each with five TopMetal2 taps
(Supplies), spare cells (Spare cells) and decap. Build AJ's flow gives a
hold slack of +0.029 ns at fast and +0.092 ns at slow (final_timing.txt of
the finish stage, not yet a sign-off figure).

Views
-----

``make views`` writes the views from ``final.odb`` and its extracted
parasitics into ``build/flow/views``. The abstract and the three timing models
are also committed in ``views/``, and ``make views-update`` copies them there.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - segre_rmu.gds
     - the final layout, with filler cells
   * - segre_rmu.lef
     - abstract: every pin, Metal1 to Metal5 blocked over the whole block,
       the supply grid on TopMetal1 and TopMetal2 as exact obstructions
   * - segre_rmu_slow.lib, segre_rmu_typ.lib, segre_rmu_fast.lib
     - timing models of functional mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' -55 C views),
       each written in a session of its own from the final layout with that
       corner's parasitics
   * - segre_rmu.v, segre_rmu_power.v
     - final netlist without and with supply pins
   * - segre_rmu_slow.spef, segre_rmu_fast.spef
     - extracted parasitics, with the capacitance scaled by 1.12 and 0.88
   * - segre_rmu_func.sdc, segre_rmu_shift.sdc
     - constraints of the functional and the scan shift mode
   * - scan_chains.txt
     - every chain in shift order, with the clock of each flop and the lockup
       latches

The timing models are written from the functional constraints without their
driving cell, because write_timing_model would add that cell's delay to every
arc. They carry no on-chip variation derate. The typical model uses the kit's
typical libraries for the cells and the SRAMs, and the parasitics without
scaling. The SDC files read the sign-off command's clock arrival helper
(``/opt/signoff/sdc.tcl``) for the port budgets.

Outline
-------

The outline is a rectangle at about 1.4:1 with the long side east-west. The
core is inset from the die edge on every side, and the standard-cell rows and
macros lie within it.

.. include:: integration/outline.rst

Pins
----

Signal pins lie on the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The four input links are on the west edge, the
merged output on the east edge, and the AHB-Lite slave, the clocks, the
resets and the scan ports on the south edge. No signal pin is on the north
edge.

.. include:: integration/pins.rst

Supplies
--------

The block has two supply pins, VDD and VSS, and no other. Each is made of
five TopMetal2 taps, three on the north edge near W/6, W/2 and 5W/6 and two on
the south edge near W/3 and 2W/3. Each tap ends a TopMetal1 strap of its own
net, which is carried out to the die edge. The abstract gives every tap as a
port of its pin, and the GDS labels every tap with the pin's name.

.. include:: integration/taps.rst

Inside, the Metal1 rails climb to north-south TopMetal1 straps, 6 um wide and
37.8 um apart, which alternate between VDD and VSS, so each net has a strap
every 75.6 um. Twelve pairs of
horizontal TopMetal2 straps, 10 um wide with 5 um between VDD and VSS (the
kit's rule TM2.bR for lines wider than 5 um over a run of more than 50 um), are
spread over the core height. The SRAMs are reached by Metal5 straps over the
macros.

Port timing budgets
-------------------

Each budget is the external delay that the constraints allow at the pin,
counted from the clock's mean arrival at the block's registers. An input
budget is the time that the top may take from that clock edge to the pin, and
an output budget the time that the top needs after the pin. The minimum delay
is 0 ns on every port. The constraints drive every input with an sg13g2_buf_4
and load every port with 20 fF.

.. list-table:: Functional mode, clk at 8.51 ns and hclk at 20 ns
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - link0_* to link3_* (data and valid in, ready out)
     - clk
     - 4.3
     - 4.3
   * - merged_ready in, merged_data and merged_valid out
     - clk
     - 3.8
     - 3.8
   * - scan_in, scan_out (idle, scan_out held at 0)
     - clk
     - 4.3
     - 4.3
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready in; hreadyout,
       hrdata, hresp out
     - hclk
     - 9.0
     - 9.0
   * - hresetn (recovery and removal at the hclk flops)
     - hclk
     - 9.0
     -
   * - rst_n (asynchronous, to the block's three reset synchronizers)
     - none
     - at most 8.5 from the pin
     -

scan_en and scan_mode are held at 0 in functional mode. Crossings between clk
and hclk are bounded to 8.5 ns of wire and logic delay and have no hold
relation.

.. list-table:: Scan shift mode, clk and hclk both at 50 ns
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - scan_in in, scan_out out
     - clk
     - 20.0
     - 20.0
   * - rst_n, link ports, merged ports
     - clk
     - 20.0
     - 20.0
   * - hresetn and the AHB-Lite ports
     - hclk
     - 20.0
     - 20.0

Clocks
------

clk (117.5 MHz) and hclk (50 MHz) are asynchronous, and each enters at one
pin on the south edge. The block has its own clock trees. The timing models
carry the insertion delay as clock tree arcs, and the table gives the clock
arrival at the registers on port paths, midway between early and late
arrival. The port budgets count from the mean, so the top balances its clock
to that figure.

.. include:: integration/clock_latency.rst

Resets
------

rst_n resets the clk domain and hresetn the hclk domain, and either may be
asserted alone. rst_n is asynchronous and is released through a two-stage
synchronizer inside the block. hresetn must be released synchronously to hclk,
within its 9 ns input budget. Each reset must stay low for at least 80 ns with
both clocks running. While rst_n is low and until its release has passed the
synchronizer, linkN_ready and merged_valid are low, so no word is taken or
sent. What each reset clears is given in the Segre-RMU interface manual,
section Resets.

Power
-----

Figures of build P's whole sign-off run (``make signoff``), at the slow
corner (1.08 V, 125 C) with extracted parasitics and the activity of the
sustained testbench run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - dense workload, whole block
     - 47.462 mW (15.921 mW in the SRAMs, 31.540 mW in standard cells)
   * - idle, clocks running and no ROIs (own check, its own power run)
     - 3.478 mW (3.342 mW in standard cells, 10.6% of the dense figure)
   * - static IR drop at the workload's power
     - 0.589% (6.36 mV) on VSS and 0.459% (4.95 mV) on VDD, both rails fed at their five taps

doc/power_integrity.rst gives the grid, the drop per rail and the EM margins
with their derating. The top's drop adds to the block's, so the top must
keep its own share of the IR-drop limit.

Test
----

scan_en and scan_mode must be 0 in functional use. For scan shift both are 1,
and the tester drives the same 20 MHz shift clock on clk and hclk, in phase.
With scan_mode high every reset synchronizer passes its reset input straight
through, so rst_n reaches both domains directly. The tester holds rst_n and
hresetn high while shifting. The chains
run from scan_in[i] to scan_out[i], with each chain's length within one flop
of the others. Within a chain the flops of one unit clock tree follow each
other, and the chain passes from one unit tree or clock to the next through a
lockup latch on the launching clock. The chain that holds the hclk flops
opens on a clk flop, so every scan_in is timed against clk. Every chain ends on a flop with a reset. scan_out leaves through
a gate that scan_en opens, so it is 0 in functional use.

The shift constraints take the hold check off the functional paths between
clk and hclk, into D pins, since no flop loads D while scan_en is 1
(scripts/shift_exceptions checks that premise on the final netlist). The
block has no capture mode: a capture cycle with both clocks pulsed is not
timed across the clocks, so a test program captures into one clock's
registers at a time, or masks the registers that take data from the other
clock.

.. include:: integration/scan_chains.rst

Spare cells
-----------

Spare groups for a metal-only fix stand over the standard-cell area, one in
each 200 um tile that holds logic, and none within 40 um of an SRAM (doc/plan.rst,
Spare cells). Each group has a scan flop with reset, a mux2, an a22oi, an
a21oi, an o21ai, two nand2, two nor2, two inv_2 and a buf_4, with every input
tied low through the group's own sg13g2_tielo cells. The cells and their tie
nets are dont_touch, their outputs are open, and the spare flops are on no
scan chain. A fix connects a spare by changing metal and vias only, and frees
the input from its tie net in the same layers. The finish stage takes out
groups, the one in the least filled tile first, while cells and macros take
more than 0.54 of the core. The table lists the spare cells of build AJ.
Its placement stage made 78 groups at a 205 um pitch, and the finish stage
took out 18 of them and kept 60 at 0.5400 of the core.

.. include:: integration/spares.rst

What the top must provide and avoid
-----------------------------------

- Land the chip's TopMetal2 straps on all five taps of each supply pin, each
  strap at least as wide as the tap, from outside the die edge. A router may
  treat the ports of one pin as alternatives, but the IR-drop figures hold only
  when every tap is fed.
- Route nothing over the block on Metal1 to Metal5. The abstract blocks those
  layers over the whole block.
- Route over the block on TopMetal1 only between the block's north-south
  straps, and on TopMetal2 only between its horizontal strap pairs, as the
  abstract's obstructions give them. The TopMetal2 straps are 10 um wide, so
  a TopMetal2 wire that runs beside one for more than 50 um keeps 5 um from
  it (the kit's rule TM2.bR).
- Protect each net that reaches an input pin with a diode (sg13g2_antennanp)
  near the pin. The abstract carries no antenna values, because
  write_abstract_lef gives none, so the top's antenna check cannot see the
  gates inside the block.
- Drive hwdata[31:16] and htrans[0] as usual. The block does not read them.
- Hold scan_en and scan_mode at 0 outside test.
