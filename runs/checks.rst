Own sign-off checks
===================

Five targets of the specification are not judged by ``signoff``, so the
project checks them itself under scripts/, together with the premise of the
shift constraints' hold exceptions and the kit's rule TM2.bR. Each check prints one PASS or FAIL
line with its reason, writes its report under build/signoff/scripts_NAME/, and
exits non-zero on a miss, a missing file, an unreadable line or a missing
report section. ``make checks`` runs them all, together with scan-shift and
xprop, and writes build/signoff/checks.txt. ``make signoff`` builds the flow
to GDS at eight threads, runs the whole ``signoff run`` and then the checks,
and adds the flow and the command's verdict to the same summary.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - rule
   * - em
     - ir/VDD.current.csv, ir/VSS.current.csv, ir/VDD.voltage.csv,
       ir/VSS.voltage.csv, ir/VDD.log and power/instances.tsv of the whole
       run, final.odb, the technology LEF
     - every wire segment and via array within 0.28 times the LEF's
       DCCURRENTDENSITY (0.7 x 0.5 / 1.25), per um of width or per cut;
       on Metal1 the rail model's segments, the IR file's segments along
       the rails and each cell's supply-pin legs at the cell's own current
       (The em check's Metal1 model, below)
   * - power-ratio
     - report.json of the whole run and of a power run on the idle window
     - idle standard-cell power (total minus macros) at most 15% of the
       dense figure
   * - clock-route
     - final.odb
     - every net from the clk port to a unit clock gate carries a
       non-default rule of twice the minimum width and spacing on Metal4 and
       Metal5, and its wires are that wide on those layers except for
       pin-access stubs
   * - utilization
     - final.odb (``utilization-early``: place.odb)
     - cells and macros, without fill, decap and tap cells, at most 54% of
       the core
   * - taps
     - final.odb, the LEF abstract that make views wrote
       (build/flow/views/segre_rmu.lef) and the taps table of the
       integration notes (doc/integration/taps.rst); ``taps-early`` reads
       place.odb alone
     - exactly two supply pins, VDD and VSS, each on the net of its name
       and made of five TopMetal2 rectangles on the die edge, at W/6, W/2
       and 5W/6 on the north edge and at W/3 and 2W/3 on the south edge,
       within 40 um. The LEF's SIZE equals the die, and the LEF and the notes
       each hold the same two pins with the same rectangles (to 0.01 um) as
       the layout, and no other supply pin or shape
   * - shift-exceptions
     - final.odb, the slow standard-cell Liberty, constraints/shift.sdc
     - the shift constraints hold scan_en at 1 by case analysis; every
       cell with an ff group, but a flop whose clock pin is on a tie cell
       and whose outputs are open (a spare), is a scan flop whose Liberty next state equals
       SCD for every value of its other inputs once SCE is 1; and every
       such flop's SCE comes from the scan_en port through non-inverting
       buffers alone. Then no flop loads its D pin while shifting, which is
       what the shift constraints' two hold exceptions on D pins rest on
   * - tm2-spacing
     - final.odb: every TopMetal2 rectangle of supply wires and the
       TopMetal2 parts of their vias, of signal wires, of pins and of every
       instance's master
     - the kit's rule TM2.bR, which the sign-off command's drc does not show
       on this block: two rectangles that face each other over a run of
       more than 50 um, one of them wider than 5 um, are at least 5 um
       apart. A line drawn as several touching rectangles of one net, or a
       signal via into TopMetal2, is a shape that the check can't judge,
       and fails it

How the checks measure
----------------------

The IR run gives a current for each resistor of the solver's network, but
no width or cut count. The EM check takes the width of a wire segment as the
width of the net's merged metal (special wires, via enclosures, pins) across
the segment, the least of three cuts at a quarter, half and three quarters of
its length. The solver splits a via array into rows and moves their nodes,
so the rows of an array are summed and the sum is shared by all its cuts.
This is an average over the array, and an edge cut can carry more. Cut
limits are read as mA per cut. A row that lies on no metal or near no via of
the database fails the check, so a current file from another database
cannot pass.

The em check's Metal1 model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before commit 9c296ae the em check judged every Metal1 resistor of the IR
file. On build U one of them, inside the VSS supply leg of scan_lockup_7_1
(an sg13g2_dllrq_1 in g_engine[1]), read 76.5 uA over 0.26 um, 0.294 mA/um
against 0.28, while the run's power table gives the latch 3.53 uW, 3.3 uA.
The file does not balance at its Metal1 nodes: scripts/em/current_balance.py
finds 501 mA of injection forced there on build U's VSS, where the cells
draw about 29 mA, and 0.05 mA on Metal2, Metal3, Metal5 and TopMetal1
together.

The source of OpenROAD's power grid solver (PSM) accounts for both. It gives
each cell pin a node of its own, joins that node to a node on each rectangle
of the pin through a fixed 1 mOhm link, and writes the current of every
connection to the file except those that touch a cell-pin node. The supply
pin of an sg13g2 cell is a rail-wide rectangle across the cell and legs that
reach into it; scan_lockup_7_1's VSS pin has four legs, 0.26 to 0.77 um
wide. The links join the middle of each leg to the middle of the rail
rectangle, so rail current runs down a leg, through the links and back into
the rail, and the file shows it in the leg but not in the links. A cell's
metal carries no such current: a leg carries only what the cell's own
transistors draw.

The check therefore judges Metal1 three ways.

* The rail model. Each follow-pin rail, the Metal1 special wires of the
  power grid stage joined where they abut, is solved as a line of Metal1
  between its Via1 arrays. Each cell whose supply pin lies on the rail feeds
  it at the cell's centre with its workload current: its power in the run's
  power/instances.tsv over the IR solve's supply voltage, 1.08 V, which the
  check reads in ir/VDD.log and compares with the EM_VOLTS that make gives
  it. Between two drops a cell's current divides in inverse proportion to
  the distances. The current that the two drops' potentials drive through
  the rail is added, with each drop's potential taken as the IR solve's at
  the cell of that rail nearest to it (ir/NET.voltage.csv), over the rail's
  resistance at the LEF's 0.135 ohm a square. Beyond the last drop the rail
  carries all that its cells draw. Each stretch between two cells is judged
  at the rail's width, 0.44 um.
* The IR file's own segments along the rails, judged as before.
* Each cell's supply-pin legs, the Metal1 rectangles of the pin that reach
  out of the rail, at the cell's whole current over the narrowest of them.

The IR file's Metal1 segments off the rails are reported with their worst
figure and are not judged. A cell without power, a rail that feeds cells and
has no Via1 array, a missing or unparsed power table, terminal file or solve
log, and a solve at another supply voltage fail the check.

The model rests on the solver at one point: a drop's potential is that of
the nearest cell, whose node the solver ties to the rail through the links.
The solver's own Metal1 can be far more resistive than the metal: on build
U's VDD rail at y 514.08 um its terminal voltages step by 275 uV between x
1358.4 and 1360.3 um while its file carries at most 7 uA there. Where such a
step lies next to a drop, the through-current is off. On build U the model's
currents into the drops add up to 32.19 mA on VDD and 31.72 mA on VSS,
against 33.25 mA and 32.29 mA through the IR file's Via1 arrays, and single
drops differ by up to 52.6 uA. Run once on build U with the through-current
left out, the worst rail segment was 80.50 uA (34.7% margin); with it
doubled, 110.63 uA (10.2%), at the south edge near x 1730 um, under the
TopMetal2 strap that feeds the south taps, where the drops' potentials
differ most.

On build U the revised check passes, least margin 33.9%:

.. list-table::
   :header-rows: 1

   * - Metal1 figure
     - judged
     - worst
     - margin
   * - rail model
     - 465,542 stretches
     - 81.37 uA over 0.44 um, VDD rail at y 1149.12 um, x 595.0 to 596.0 um
     - 33.9%
   * - IR file along the rails
     - 1,038,243 segments
     - 76.51 uA over 0.44 um, VSS rail at y 744.66 um, x 2441.3 um
     - 37.9%
   * - cell pins
     - 246,772 cells
     - 47.46 uA over 0.26 um, clock_trunk's VDD leg
     - 34.8%
   * - IR file off the rails (not judged)
     - 470,489 segments
     - 76.51 uA over 0.26 um, scan_lockup_7_1's VSS leg
     - -5.1%

The IR file's own worst VDD rail segment, 71.80 uA at x 593.3 um on the same
rail, lies beside the rail model's worst.

The idle figure comes from a second ``signoff`` power run with
``-D power_from=idle_start_ns -D power_to=idle_end_ns`` into
build/signoff/scripts_idle_power, so both figures use the same netlist,
parasitics and power setup. The [power] window of the configuration follows
[vars] that default to the dense window. The ratio fails if either power
check did not pass, or if both runs report the same workload length, which
would mean that the window did not change.

The clock check starts at each unit gate's clock pin (sg13g2_slgcp_1
instances named u_gate, u_sorter_gate, u_output_gate and the like) and walks
back through buffers and inverters to the clk port. Any other driver fails
it. Pins are on Metal1, so wires below Metal4, or narrower than twice the
minimum on Metal4 and Metal5, count as stubs. A stub may be 10 um long, and
the stubs of a net 10 um for each of its pins. The spacing is judged through
the rule alone, because the router honours it.

The tap tolerance is 40 um because a tap is placed on the nearest TopMetal1
strap of its net, and those straps repeat every 75.6 um.

Results so far
--------------

No routed database or whole ``signoff`` run existed while the checks were
written. Taps and utilization ran on a placed database
(build/scripts/place.odb, 2,640 x 1,890 um). EM ran on currents from
OpenROAD's own ``analyze_power_grid`` on the same database, with default
activity (76.9 mW) in place of the workload, so its figures are estimates.
Clock route ran on the database after the clock tree, before routing.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - taps
     - placed, 2,640 x 1,890 um
     - pass, largest offset 33.0 um
   * - taps
     - after the clock tree, 2,716 x 1,940 um
     - pass, largest offset 33.6 um
   * - utilization
     - placed, 2,640 x 1,890 um
     - fail, 0.5572
   * - utilization
     - placed, 2,716 x 1,940 um
     - pass, 0.5256
   * - utilization
     - after the clock tree, 2,716 x 1,940 um
     - fail, 0.5783 (4,891 sg13g2_buf_16 added, 0.22 mm2)
   * - clock route
     - after the clock tree
     - fail as expected: 19 trunk nets to 10 gates, all with the rule,
       none routed
   * - em (estimate)
     - placed, default activity
     - fail: 2 Metal5 segments and 4 TopVia1 arrays over
   * - power ratio
     - none
     - not run: no final netlist

The EM estimate found the tightest places at the taps. At the south VDD tap
near x = 898 um, a TopVia1 array of six cuts between the SRAM grid's Metal5
and TopMetal1 carries 3.0 mA, 0.50 mA a cut against 0.39 allowed, and the
Metal5 strap beside the north tap near x = 445 um carries 0.67 mA/um
against 0.56::

    Metal5     2 mA/um  0.56 mA/um  33229  2  0.671 mA/um  2.000 um  -19.8%  VDD  (445.2, 1877.51) to (448.085, 1877.025)
    TopVia1  1.4 mA/cut 0.392 mA/cut 12678 4    0.5 mA/cut   6 cuts  -27.7%  VDD  (898.38, 55.09)
    TopMetal1 15 mA/um  4.2 mA/um   12970  0   3.08 mA/um  6.000 um   26.6%  VSS  (860.58, 7.96) to (860.58, 17.42)

Failing inputs
--------------

Each check was run once on an input made to fail. These inputs are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - taps
     - a VSS tap moved 60 um east, and an extra VDD pin on Metal5
     - fail, 4 misses (40.6 um off, Metal5 pin, not on the north or south
       edge, 11 supply pins)
   * - taps (LEF and notes)
     - build E's final.odb with: its LEF with VDD_north_445 moved 1 um east;
       the notes with VSS_south_936 20 um wider; the notes with one row
       cut short; a missing LEF
     - fail on each (the pin's rectangle in the LEF and in the layout; the
       same for the notes; row not understood; the file is missing); the
       unchanged LEF and notes pass
   * - taps (two supply pins of five shapes)
     - build P's final.odb with its ten supply pins merged into VDD and
       VSS, as the power grid stage now makes them: on its own with a VSS
       tap moved 60 um east and an extra VDD shape on Metal5; with its LEF
       with one VDD rectangle moved 1 um east, and with a sixth VDD port;
       with the notes with one VSS rectangle 20 um wider, with one VDD row
       left out, and with one row cut short; build P's unmerged final.odb
       with its ten pins
     - fail on each (85.1 um off, Metal5 shape, not on the north or south
       edge, VDD of six shapes; the rectangle in the LEF and in the layout;
       a sixth VDD shape that the layout lacks; the same for the notes; a
       VDD shape missing from the notes; row not understood; ten pins that
       do not carry their net's name); the unchanged merged inputs pass
   * - taps, utilization, clock route
     - a missing database
     - fail, the file is missing
   * - utilization
     - the placed database at 2,640 x 1,890 um
     - fail, 0.5572
   * - clock route
     - a drawn trunk at minimum width, without a rule
     - fail, 22 misses; the same trunk at 0.4 um with the rule passes
   * - em
     - the estimate's currents halved
     - pass, least margin 36.2%
   * - em
     - header changed, a value replaced by text, VSS file removed, one row
       moved 3 mm east
     - fail on each (header, unparsed line 5, missing file, no metal under
       the segment)
   * - em, Metal1 model
     - build U's inputs with: the power table scaled by 1.6;
       scan_lockup_7_1 at 100 uW; the Via1 arrays of the VSS rail at y
       744.66 um removed from final.odb; scan_lockup_7_1's row taken out of
       the power table; the power table's total_w column renamed;
       VSS.voltage.csv removed; one VDD terminal voltage replaced by text;
       VDD.log stating 1.20 V
     - fail on each (5 Metal1 figures over, rail model 128.88 uA at -4.6%
       and cell pins at -4.3%; 2 over, the latch's 0.255 um VDD leg at
       0.363 mA/um; the rail at y 744.66 um feeds cells and has no via to
       Metal2; the latch has no power; unexpected header; the file is
       missing; unparsed line 5; solved at 1.20 V, not at 1.08 V); the
       unchanged inputs pass, least margin 33.9%
   * - power ratio
     - report.json files with idle standard-cell power at 18.2%, the same
       window twice, a failed idle power check, no power check, no file
     - fail on each; 12.7% passes
   * - shift-exceptions
     - build H's final.odb with one flop's SCE moved onto a new net driven
       by a tielo cell; the Liberty with the scan flops' next state
       swapped to ``(SCE*D)+(SCE'*SCD)``; the shift constraints without the
       case analysis on scan_en; a missing database
     - fail on each (the flop's SCE comes from a cell other than a buffer;
       all 14,975 flops read D with SCE at 1; scan_en not held at 1; the
       file is missing); the unchanged inputs pass on build G's and build
       H's final netlists (14,975 flops)
   * - tm2-spacing
     - the power grid stage's database (pdn.odb) of build AJ's netlist,
       built with the strap pairs 2.0 um apart and the stage's guard on the
       spacing taken out; a missing database
     - fail on each (12 pairs 2.00 um apart over 2,614.20 um, one a strap
       pair, at the places of the reported TM2.bR markers; the file is
       missing); build AJ's own pdn.odb passes, least gap 5.00 um over 276
       pairs
   * - shift-exceptions, flops with a tied clock left out
     - build Q's final.odb with one spare flop's Q joined to a new net, so
       that its outputs are no longer open
     - fail (spare_3_0's SCE comes from a cell other than a buffer); the
       unchanged database passes, 14,975 flops checked and 33 unclocked
       spare flops left out

Open points
-----------

EM and clock route have not run on a routed database, and power ratio has
not run on real reports. The layout of report.json's power figures (value
under checks.power.figures) is taken from other checks' figures. The
signoff current files are assumed to have the solver's column layout, which
the check holds to exactly. The clock tree's rule covers Metal2 to Metal5,
so the router may lay trunk wire on Metal2 and Metal3, which the check
counts as stubs and fails beyond 10 um. ``make signoff`` has not been run
whole.
