Bench
=====

First run on the full RTL
-------------------------

``signoff run signoff/segre_rmu.toml --only design,bench`` on the first
integrated RTL::

    FAIL  bench        6 of 10 items passed, 160 s
        fail run/test=random,seed=1: ... LOG_LOST expected 0, seen 7
        fail run/test=resets,seed=2: ... rst_n in traffic: 1 events seen after 40000 cycles, expected 2
        fail run/test=ahb: ... behind words: register 0x034: expected 0x00000014, seen 0x00000013
        fail run/test=review: ... link 1 disabled mid-event: 7 events seen after 3000 cycles, expected 8
    figures: ... bench_event_cycles=1462 bench_module_cycles_max=353

A waveform of test=review showed the cause shared by most failures: a
joining link was cleared in the cycle its end-of-event word was discarded,
and if an event was open it became a member of that event with its part not
ended, so the event could close only by the timeout. The bucket writer now
marks such a link as ended for the open event. The remaining failures were
bench errors against the interface manual (a LINK_ENABLE write that sets a
bit makes the link join, so it discards its next event; the log's lost
entries; the links' buffers are cleared by rst_n). The bench was revised
from the manual afterwards, and all its runs pass on the RTL.

Landing run
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        10 of 10 items passed, 39 s
    figures: ... bench_event_cycles=1511 bench_module_cycles_max=364

A clipper whose row clamp was set one row short (a deliberate edit in a
scratch copy) failed five of the six runs, test=directed first with
``case clip event 0 (tag 1): word 0 expected 0102ffbfc2850000, seen
0120000002850000``.

Coverage
--------

``signoff run ... --only lock,design,bench,coverage`` on commit cd0d19a::

    PASS  bench        10 of 10 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 52 s

Coverage now runs in CI with the bench.

Mutants
-------

``signoff run ... --only lock,design,bench,mutants`` stopped before drawing a
mutant::

    OPEN  mutants      0 of 1 items passed, 54 s
        error run: with no mutant on, run test=directed of segre_rmu_tb does
        not pass on the RTL as Yosys reads it: BENCH FAIL (55 failed checks)

Replacing one unit at a time by Yosys's reading of it (read_slang, proc,
flatten) and running test=directed passed for the sorter, link buffer,
output FIFO and the engine's run module, and failed for the engine's tree
module (rmu_sweep_tree), where an assertion in the run module fires. The
construct that the two tools read differently is not found yet; two
function bodies rewritten without assignments to the function name did not
change the result. Until it is found, the synthesized engine is not trusted,
and mutants, gate simulation and equivalence stay open.

Surviving mutants
-----------------

Once the tree module read the same in Yosys and Verilator, every run passed
with no mutant on, and ``signoff run signoff/segre_rmu.toml --only
lock,design,bench,mutants`` drew its mutants::

    OPEN  mutants      1 of 2 items passed, 220 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 9 (all): rtl/rmu_stats.sv:122: u_stats.done_pick[2] stuck at 1 in 'done_pick[e] || !done_larger[e]'
        note: survivor 18 (all): rtl/rmu_sweep_runs.sv:542: g_engine[0].u_sweep_engine.u_sweep_runs.reach_end[9] stuck at 1 in 'if (phase == RUNS_CONTAIN) begin'
        note: survivor 23 (all): g_engine[3].u_sweep_engine.u_sweep_runs.write_start[2] stuck at 0 in 'memwr_v2'

All three need a situation that traffic over every engine seldom builds.
Mutant 18 shows only while engine 0 holds ten open runs, and mutant 23 only
in the write port of engine 3's fourteenth run register. Mutant 9 drops
engine 2's module time from MODULE_CYCLES_MAX when engine 0 or 1 finishes a
shorter module in the same cycle. A new run, test=engines, builds each case
through ENGINE_ENABLE:

.. list-table::
   :header-rows: 1

   * - part of test=engines
     - stimulus
     - check
   * - each engine alone
     - ENGINE_ENABLE with one bit set; one event with a module of sixteen
       narrow strips that never touch (column starts 16k + 4, each start
       and end on its own row), and a module of ten strips with an ROI that
       starts inside the tenth strip and reaches past it
     - the exact canonical rectangles of both modules
   * - MODULE_CYCLES_MAX race
     - ENGINE_ENABLE 0x5; a short module on engine 0, the longest module on
       engine 2, a third module that waits for engine 0; the longest
       module's number runs from 1 to 14, so that the empty modules ahead
       of it move its start by about a cycle each; three short modules
     - after a core reset for each event, MODULE_CYCLES_MAX equals the
       largest of the three modules' times, each measured alone

With test=engines added, and the pending row for mutants removed::

    PASS  bench        11 of 11 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 48 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, draw over all modules (bar 26)
     - 25 of 30
     - 28 of 30
   * - mutants caught, control draw (bar 14)
     - 16 of 20
     - 16 of 20
   * - bench runs
     - 6
     - 7
   * - run time of all runs together
     - 2.1 s
     - 2.3 s
   * - lines and branches covered
     - not run
     - 100 % and 99.4 % (629 of 633)

The run times are the sums of the runs' walltime lines, which vary by about
half a second from one run to the next. test=engines takes 0.19 s. The seven
runs also pass on build/flow/synth.v from the three random starts and from
all ones (``--only lock,design,gatesim``).

Runs with random initial values showed that the bench's clock began before
the run selection had set clk_start, so clk ran 2.4 ns away from the phase
from which the bench places its resets clear of the clock edges. With many
resets in one run, a reset could fall on a falling edge of clk, and the
check of link ready during reset then failed (test=engines, seed 10 with
random initial values). The clock now reads clk_start after the first half
nanosecond. With every initial value at zero, at one and random (three seeds
each), every run passes. The one exception is an RTL run with random
values in which the core reset synchronizer starts low: its output then
has no falling edge, so the link buffer's registers take their reset only at
the first clock edge, and the buffer's assertions see the random values at
that edge. Netlists carry no assertions, so gate simulation is not affected.

Three mutants of the first draw and four of the control draw survive,
numbered as in the draw on the current RTL. The tool proved none of them
equivalent, and one other control mutant (100, a case match of engine 1's
tree) equivalent. The table gives the reason why no port shows the
survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it stays
   * - 14, link 2's buffer SRAM enable stuck at 1
     - In idle cycles the macro repeats the last access. The request
       registers keep their address and data until the next grant, so a
       repeated write stores the same word at the same address. A repeated
       read changes A_DOUT only after the capture register has taken it.
       Flush and reset clear the write request, so afterwards only reads
       repeat.
   * - 23, rank_earlier[14] stuck at 1 in rank_step of engine 0
     - The extra steps reach end_rank[14] only before slot 14 is loaded and
       in the cycle in which slot 14 is ranked itself. The rank count of
       slot 14 overrides the step in that cycle, and an unloaded slot is
       never picked for removal, so end_rank[14] is right whenever it is
       read.
   * - 93, the bucket writer's pointer also advances in idle cycles
     - Only the link that the round robin serves first after an idle gap
       changes. The interface manual makes the outcome independent of the
       order in which words of one cycle are taken.
   * - 95, the output FIFO's activity without its stored-word term
     - Whenever the SRAM holds words and the head is empty, a read has been
       granted in the cycle before, so the request and return terms keep
       the unit clock running.
   * - 106, the run merge also stalls while its rectangle register is full
       and it has nothing to emit
     - This only delays an engine whose output waits. The waiting cycles are
       not counted in MODULE_CYCLES_MAX, and the order of words between
       modules is free.
   * - 109, engine 0's clock gate enable stuck at 1
     - The engine's clock does not stop. That changes power only.
   * - 5 (after the idle power gates), the discard count's term of the
       counters' gate enable stuck at 1
     - The counters' clock does not stop. With every count input and
       increment at zero each counter loads its own value, so that changes
       power only.

Mutant 9 is caught only because some offsets of test=engines make the two
engines finish in the same cycle (offset 9 with the first short module and
offsets 11 to 14 with the second, on this RTL). An RTL change that moves
the module times can lose that alignment without failing the run. The check
itself stays valid in any case.

Four-state reset simulation
---------------------------

``make xprop`` simulates a netlist (``NETLIST``, the final netlist by
default) in Icarus with the kit's cell models and minimal SRAM models that
return X until written. Both resets are asserted together and released
(hresetn at a falling hclk edge, rst_n 13.7 ns later), with scan_en and
scan_mode low and every input defined. From the release on, link0_ready to
link3_ready, merged_valid and scan_out are checked at every falling clk edge
for 807 cycles, and hreadyout and hresp at every falling hclk edge. Meanwhile
two events pass (17 link words, 11 output words), with merged_ready low one
cycle in seven and five AHB-Lite transfers, one of them erring. Fewer than two
output words fail the run, since the check would then prove nothing.

The kit's flops have no clock-to-Q delay. The run works on a copy of the cell
models in which every Q and Q_N has 0.1 ns, so that a flop behind more clock
buffers cannot take the new value of the flop before it. The netlists that
OpenROAD writes name tie cells and the stitched lockup latches after their
output nets, which Icarus rejects, so the simulated copy renames those
instances (1,722 in the stitched netlist).

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - build/flow/synth.v
     - XPROP PASS, 807 cycles checked, 11 output words, 12 s
   * - synth.v with RESET_B of g_link[0].u_link_buffer.slot_valid[0] tied
       to 1'b1
     - XPROP FAIL, merged_valid X from 408 ns to the end
   * - scan-stitched netlist of the scan trial
     - XPROP FAIL, scan_out[0], [6] and [7] X in every cycle
   * - NETLIST naming a missing file
     - XPROP FAIL before the simulation
   * - XPROP_TIMEOUT=3 (seconds)
     - XPROP FAIL, simulator status 124

The stitched netlist fails because three chains end on data registers that
have no reset (capture_data[17] of link 0's buffer, arrival_word[26] and
arrival_word[55] of engine 0's tree), and scan_out shows their value in
functional use. Either those chains end on reset flops or scan_out is gated
by scan_en. The final netlist has not been simulated yet, since the flow
does not reach it.
