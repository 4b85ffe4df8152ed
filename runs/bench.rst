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
