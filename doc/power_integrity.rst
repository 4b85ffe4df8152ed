Segre-RMU power integrity
=========================

Segre-RMU takes its supply through two pins, VDD and VSS, each made of five
TopMetal2 taps, three on the north edge and two on the south edge, where the
chip's straps land. Static IR drop, supply current density and idle power are judged
at the slow corner (1.08 V, 125 C) on the routed layout, with the activity of
the sustained testbench run. The tables in this note are written by ``make
power-integrity`` from the routed database, a whole sign-off run, the em
check's report and the idle power run, and each table names the run that it
comes from.

.. include:: power_integrity_tables.rst
   :start-after: .. part: sources
   :end-before: .. part: grid

Power grid
----------

Every standard-cell row has Metal1 follow-pin rails. TopMetal1 straps run
north-south over the whole core and reach the rails of their net through a
stack of vias, Via1 up to TopVia1, at every crossing. TopMetal2 straps run
east-west and join every TopMetal1 strap of their net. Each tap sits on the
end of a TopMetal1 strap that is carried out to the die edge. Each SRAM has
a grid of its own: Metal5 straps that cross its Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) and join the TopMetal1 straps above.

.. include:: power_integrity_tables.rst
   :start-after: .. part: grid
   :end-before: .. part: metal5

Metal5 between the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

The core grid is built without Metal5 straps. Metal5 runs east-west, parallel
to the rails, so a strap there would take no current from them. The rails'
current climbs the via stacks at the TopMetal1 crossings instead, which leaves
Metal5 to the signals of the west pin field and of the fanout from the spine
to the engines. When the database has no Metal5 strap between the SRAM grids,
the table gives the margins of the layers on that path, from the rails to
TopMetal1.

.. include:: power_integrity_tables.rst
   :start-after: .. part: metal5
   :end-before: .. part: ir

Static IR drop
--------------

The limit is 2% of 1.08 V (21.6 mV) on each rail at 1.25 times the power of
the dense workload. Sign-off's ir check solves the grid at the workload's own
power, with ideal supplies at the ten taps. A static analysis solves a linear
resistive network driven by fixed cell currents, so every node's drop is
proportional to those currents, and 1.25 times the power at the same voltage
gives 1.25 times the drop. The drop at the workload's power must therefore stay
under 1.6% (17.3 mV), which is the limit that the ir check applies. The drop
from the chip's straps to the pins belongs to the top level and is not
included.

.. include:: power_integrity_tables.rst
   :start-after: .. part: ir
   :end-before: .. part: em

Electromigration
----------------

The technology LEF gives each layer a DC current limit, per um of width for a
metal and per cut for a via. Half of it holds for a 125 C junction over
fifteen years. Every supply segment and via array must stay under 70% of that
half at 1.25 times the peak current, which is 0.35 times the LEF limit, or
0.28 times the LEF limit at the workload's own current.

The currents come from sign-off's IR analysis, which writes the current of
every resistor of the grid. The em check (``make em``) finds each segment in
the routed database. A wire's width is the narrowest of three cuts across the
merged metal under the segment. The segments that join two layers are summed
per via array, and the array's cuts share that current evenly. The via figures
are therefore estimates, because the cuts nearest the point where the current
enters an array carry more than an even share.

On Metal1 the IR analysis joins the rectangles of each cell's supply pin
through links of its own, whose currents its file leaves out, so its Metal1
segments inside a cell's pin carry rail current that the cell's metal does
not. The em check therefore judges Metal1 on a model of each follow-pin rail
between its Via1 arrays, fed by each cell's workload current, with the
current that the arrays' potentials in the IR analysis drive through the
rail; on the IR analysis's own segments along the rails; and on each cell's
whole current through the narrowest leg of its supply pin. The Metal1 row
below is the worst of the three. The own checks' record gives the model and
its limits (runs/checks.rst, The em check's Metal1 model).

.. include:: power_integrity_tables.rst
   :start-after: .. part: em
   :end-before: .. part: power

Decoupling capacitance
----------------------

Decap cells hold the rails up while the cells switch at each clk edge. The
dense workload draws 31.54 mW of standard-cell power at the slow corner
(build P), which at 1.08 V and 117.5 MHz is a charge of 248.5 pC in each clk
cycle. With a droop budget of 10% of the supply (108 mV), and with the cells'
own capacitance left as a reserve, the decap must hold

   C = Q / dV = 248.5 pC / 0.108 V = 2.30 nF.

The SRAMs decouple their arrays themselves and are left out. The route stage
places sg13g2_decap_8 and sg13g2_decap_4 in the free sites before detailed
routing, densest in the rows where the static drop of the placed design is
highest, until 2.30 nF are placed. A cell's capacitance is taken as its gate
oxide's, from its transistors' gate area and the oxide thickness of the kit's
device models (47.9 fF for sg13g2_decap_8 and 24.0 fF for sg13g2_decap_4), so
the placed total is an estimate and an upper bound. Decap cells are left out
of utilization, and their leakage is in the power figures.

Idle and full-load power
------------------------

Idle standard-cell power, with both clocks running and no ROIs, must stay
under 15% of the standard-cell power of the dense workload. Both windows come
from the sustained testbench run, which prints their bounds (idle_start_ns,
idle_end_ns, dense_start_ns and dense_end_ns). The dense window is measured by
the whole sign-off run and the idle window by a power run of its own (``make
idle-power``), both at the slow corner. Standard-cell power is the total less
the SRAM macros.

The breakdown follows the clock network of the measured database from clk and
hclk. Unit gates are the clock gates at the branch ends (``rmu_clock_gate``),
and fine gates are those that synthesis adds on register enables. A register
is behind a unit gate when one lies between it and its clock port, behind fine
gates only when just fine gates do, and ungated otherwise. The clock buffers
are grouped the same way. A register counts as clocked in a window when its
clock pin toggles in that run's activity.

.. include:: power_integrity_tables.rst
   :start-after: .. part: power
   :end-before: .. part: end
