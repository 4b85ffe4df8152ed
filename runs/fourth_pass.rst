Fourth pass: build E at the freeze outline
==========================================

Build E is the first build from synthesis at the freeze outline, 2,745 x
1,966 um, with the clock-tree and synthesis changes of the third pass, the
idle power gates in the RTL, a buffer at every SRAM data output, scan chains
ordered by unit clock tree, and the eco rounds of this pass. It was made with
``make finish`` at 8 threads and judged by ``make signoff
SIGNOFF_ARGS=--record``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause (report or run)
   * - counters and their increments behind a clock gate opened by a count
       input or an increment; the snapshot behind a gate opened by a take;
       a snapshot request answered only after a counter has changed; the link
       slot registers take link data ANDed with valid; the AHB configuration
       registers load only on a write (RTL)
     - build B's idle window: u_stats' 320 counter flops, clocked every
       cycle, took 1.274 mW of 6.884 mW; the snapshot and its AHB copy,
       taken again every few cycles, 0.352 mW; the link slot registers 1.18
       mW, from link data that toggled while valid was low, with their clock
       stopped
   * - balance buffers behind the unit gates, leaf buffers at their
       registers, port registers balanced in their unit's tree (flow/cts.tcl)
     - third pass, Next
   * - flops named after their registers right after elaboration, equal
       registers kept apart (flow/synth.tcl)
     - third pass, Next
   * - a sg13g2_buf_4 at every SRAM A_DOUT pin (flow/place.tcl)
     - build D: link 1's A_DOUT[16] drove 74.8 fF against the 0.064 pF end of
       the SRAM's load table
   * - chains keep each unit tree's flops together and pass between unit
       trees through a lockup latch (flow/stitch.tcl)
     - build D: 1,708 shift hold misses before repair and 3,666 hold buffers
   * - eco rounds: the clock-route check runs on each round's routed
       database; in the functional round the drivers of unit gate enables
       that take a port's input move beside the gate, and the nine trunk
       nets are routed whole (flow/eco.tcl)
     - build D: clock_branch_1_net left on Metal3; build E: see below

Stages
------

Figures are the flow's own reports (build/flow/reports) at the slow corner
unless named otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 56,923 cells
   * - placement
     - setup +0.168 ns, utilization 0.519, 62,310 instances; 704 SRAM data
       outputs buffered at their pins
   * - stitch
     - 14,975 flops in 8 chains of 1,871 or 1,872, 41 lockup latches (2 in
       build D), 2,219 scan-enable buffers in 4 levels, setup +0.146 ns,
       utilization 0.525
   * - clock tree (placement parasitics)
     - setup +0.001 ns, hold +0.053 ns slow and +0.049 ns fast; port
       registers within 3.703 to 4.003 ns after 7 port passes
   * - global route
     - no overflow (25.0% of capacity used); setup -0.379 ns on link 3's and
       link 1's unit gate enables, every other endpoint +0.21 ns or more;
       hold +0.154 ns slow, +0.050 ns fast
   * - global route, clock measure at typical
     - register clock pins: worst slew 118.0 ps, none over 150 ps; of all
       15,555 clock pins one is over 150 ps, g_link[3].u_clipper._207_/CLK
       (a fine gate) at 190.5 ps behind a delay buffer whose three sinks lie
       700 um apart; port registers: mean 2.149 ns, spread -0.084 to +0.138
       ns, none beyond 0.5 ns
   * - detailed route
     - 0 markers, 0 antenna nets, 75,787 instances, 1,653 s
   * - eco, scan shift round
     - hold before repair -1.934 ns slow on 1,675 endpoints, after +0.103 ns
       slow and +0.065 ns fast; 13,986 nets changed, 9,559 routed again;
       3,885 hold buffers in the layout
   * - eco, functional round
     - setup before repair -0.526 ns (link 3's gate enable); 8 enable
       drivers moved; 212 hold buffers; 2,402 nets changed, 2,120 routed
       again; 0 markers, 0 antenna nets; clock-route check PASS
   * - finish
     - setup -0.044 ns slow on one endpoint, u_output_gate.u_cell/GATE; hold
       +0.119 ns slow and +0.085 ns fast; 77,833 cells without fill (6,551
       clock buffers, 4,097 hold buffers, 1,765 diodes)

Unit gate enables
-----------------

The tree change gives each unit gate its clock straight off the trunk, with
the balance delay behind it, so a gate's enable has over two nanoseconds less
than a register. Link 3's enable is an OR of link3_valid, which arrives at
4.3 ns by its budget, and two register outputs. Placement put the OR beside
the port, and it drove 0.262 pF of wire to the gate 500 um north: 0.81 ns
through the sg13g2_or4_2, and -0.379 ns at global route. The functional
repair could not buffer the net (RSZ-0075 on the port buffer input15941) and
ended at -0.496 ns on its estimates. The eco's functional round now moves a
unit gate's enable driver beside the gate when it lies over 100 um away, so
the strong port buffer drives the long wire. In build E all eight such
drivers moved, and the link gates closed; the output gate's enable, an OR of
register outputs from the four engines, then ended -0.044 ns short. The rule
now moves only drivers that take a port's input (see Next).

Clock route through the eco
---------------------------

- route.odb: the check failed on the clk port's own wire, 12.7 um on Metal2
  from the pin on the die edge to the root buffer. The pin lies 10.62 um
  outside the core, so that wire crosses the inset before it can climb; the
  check now lets the port's own wire add the inset to one stub. Build D's
  final database still fails (clock_branch_1_net, 11.7 um of Metal3).
- Scan shift round, with the trunk's wires kept: the router's eco mode left a
  12.7 um jog on Metal3 in clock_branch_0_net, and the round stopped as the
  check failed.
- Routing that net again in an eco pass on the saved database stopped the
  router with DRT-0206 on clock_trunk_net and clock_branch_2_net.
- Functional round with the trunk's wires kept: DRT-0206 on
  clock_branch_0_net and clock_branch_2_net (g_link[0]'s gate and clock_free
  not reached).
- Functional round with the nine trunk nets cleared ahead of the incremental
  global route: routed, 0 markers, clock-route check PASS.

A round that stops leaves no layout, so the rounds now report the check in
their summary (eco_shift_summary.txt, eco_func_summary.txt) and the own check
judges the final layout. The shift round's database of build E was kept and
the functional round run on it with ``ECO_PART=func``; make's eco stage runs
both rounds, and the shift round's code path is the one that made that
database.

Scan shift hold
---------------

Keeping each unit tree's flops together did not lower the hold cost: 1,675
endpoints missed hold before the shift round's repair (1,708 in build D), the
worst -1.934 ns (-1.481 ns), and the layout holds 3,885 hold buffers after the
shift round (3,666 in build D). Of the cells that the hold buffers drive, 2,233
are scan inputs (SCD), 235 are further hold buffers and the rest are logic
inputs. The five worst misses are functional paths from hclk into clk
synchronizers (u_stats.u_sync_*), which shift mode times at one clock. Since
every hop between unit trees now passes a lockup latch, the scan hops that
still miss lie within one unit tree; which branches of the trees they join
was not traced. The order by unit tree stays (it costs 41 latches), and the
cause of the hop misses is open. The scan-enable tree is at the Liberty's fanout
limit of eight (default_max_fanout 8 in the slow library), so its 2,219
buffers are the least that about 15,000 loads need in four levels.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit 0e025ce (build E) ran the
flow (up to date), ``make views``, the whole ``signoff run`` in 64 minutes
(DRC 3,858 s), the own checks and the power integrity tables.
Excerpts are in runs/excerpts/signoff_build_e.txt.

.. list-table::
   :header-rows: 1

   * - item
     - build D (third pass)
     - build E
   * - verdict
     - partial run only
     - SIGNOFF FAIL: 26 checks pass; slack and electrical open; rtl,
       clocks and record fail only on pending rows that nothing fails under
       any more
   * - setup at slow (ns)
     - -0.045 on 1 endpoint
     - -0.044 on 1 of 31,135 (u_output_gate's enable)
   * - hold (ns)
     - +0.090
     - +0.072 (shift, fast), +0.085 (func, fast)
   * - clock-pin slew at typical
     - 244 ps on 14 pins
     - 103.4 ps worst, check passes
   * - port skew at slow
     - 0.638 ns
     - check passes (its port_skew_ns figure 0.714)
   * - rtl (every register proved)
     - 4 differ, 4,514 unmatched
     - passes
   * - slew / capacitance at slow
     - 11 / 6 pins, SRAM A_DOUT 74.8 fF
     - 9 / 15 pins (6 at typical), worst 2.765 ns and 360.8 fF; no SRAM pin
   * - dense power, standard cells
     - 32.366 mW (build B)
     - 32.197 mW (48.118 mW with macros)
   * - idle power, standard cells (own check)
     - 6.884 mW, 21.3% (build B)
     - 3.618 mW, 11.2% (PASS)
   * - static IR drop
     - 0.556% (build B)
     - 0.562% (6.07 mV)
   * - EM (own check)
     - least margin 30.6%
     - PASS, least margin 35.8%
   * - clock route (own check)
     - FAIL, clock_branch_1_net
     - PASS
   * - utilization (own check)
     - 0.5223 at 2,828 x 2,020 um
     - FAIL, 0.5609 at 2,745 x 1,966 um
   * - DRC, LVS
     - pass (build B)
     - pass, 0 violations

Build F, the functional round and finish of the narrower enable rule on
build E's shift-round database, was judged by ``signoff run --only
timing,electrical,clocks,routing,antenna,placement``: setup +0.124 ns at slow
and hold +0.072 ns, clock slew 103.3 ps, routing, antenna and placement pass;
electrical open on 15 capacitance pins at slow (worst place12509/X at 384 fF)
and slew on 5 pins in shift mode. Build F had no whole run.

Next
----

- A whole run on the flow of the latest commit (build F's eco rule), with
  the record renewed.
- Electrical: find why the eco's repair_design leaves repair buffers
  (fanout*, place*) over 300 fF once their nets are routed again, and
  repair them on the routed parasitics.
- Utilization: 0.5609 against 0.54 at the freeze outline. The cells grew by
  0.107 mm2 after the freeze; the hold buffers (4,097, 2,233 of them on scan
  hops within one unit tree) are the largest share to win back.
- Scan hop hold: trace which branches of a unit tree the missing hops join,
  and weigh the shift round's 0.1 ns hold margin against sign-off's 50 ps
  uncertainty.
- One fine gate's clock pin (g_link[3].u_clipper._207_) read 190.5 ps at
  global route behind a delay buffer whose sinks lie 700 um apart; sign-off
  reads 103.4 ps worst on the routed layout, so it passes, with little room.
