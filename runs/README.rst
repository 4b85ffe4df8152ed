Runs
====

Each row is one run of the flow or of the bench that decided something. WNS,
TNS and hold are the flow's own figures at the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainty: on placed parasitics and
ideal clocks up to placement, with propagated clocks from the clock tree on,
and on extracted parasitics once routed. The clock tree and global route rows
give the worst hold of both corners. Overflow and DRC counts stand only once
routing has run; the DRC column counts the router's markers. Sign-off's own
figures are in first_pass, second_pass, third_pass, fourth_pass, fifth_pass,
sixth_pass, seventh_pass, eighth_pass, ninth_pass, tenth_pass,
eleventh_pass, twelfth_pass, thirteenth_pass, fourteenth_pass,
fifteenth_pass, sixteenth_pass, seventeenth_pass, eighteenth_pass and
nineteenth_pass, and revision 2's in revision2.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - outline (um)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
     - cells
   * - first placement (record: trial_placement)
     - placement
     - 2310 x 1650
     - -5.288
     - -2075.4
     - -0.721
     - not routed
     - not routed
     - 0.709
     - 58,563
   * - setup repair at placement (record: trial_placement)
     - placement
     - 2640 x 1890
     - -0.114
     - -6.09
     - -0.725
     - not routed
     - not routed
     - 0.538
     - 57,750
   * - landing placement, pipelined engine (record: trial_placement)
     - placement
     - 2640 x 1890
     - -0.978
     - -14.57
     - -0.726
     - not routed
     - not routed
     - 0.554
     - 60,599
   * - buffer chains removed (record: placement_timing)
     - placement
     - 2640 x 1890
     - -0.552
     - -5.81
     - -0.726
     - not routed
     - not routed
     - 0.557
     - 60,996
   * - timing-driven, freeze outline (record: placement_timing)
     - placement
     - 2716 x 1940
     - +0.527
     - 0
     - -0.726
     - not routed
     - not routed
     - 0.526
     - 59,767
   * - freeze outline, new clock buffers (record: first_pass)
     - placement
     - 2828 x 2020
     - +0.015
     - 0
     - -0.726
     - not routed
     - not routed
     - 0.484
     - 59,681
   * - first full pass, clock tree (record: first_pass)
     - clock tree
     - 2828 x 2020
     - -0.110
     - -0.213
     - +0.047
     - not routed
     - not routed
     - 0.507
     - 69,027
   * - first full pass, global route (record: first_pass)
     - global route
     - 2828 x 2020
     - -0.099
     - -0.099
     - +0.047 (fast)
     - 0
     - not routed
     - not measured
     - 71,499
   * - first full pass, routed and extracted (record: first_pass)
     - GDS
     - 2828 x 2020
     - -1.446
     - -18.72
     - -1.010
     - 0
     - 7
     - 0.511
     - 71,543
   * - eco build: gates at their registers, repair round on extracted
       parasitics (record: route)
     - GDS
     - 2828 x 2020
     - -0.529
     - -1.52
     - +0.018
     - 0
     - 0
     - 0.514 (from sign-off's cell and core areas)
     - 71,769
   * - second pass, build A': repair round with port buffers added after
       extraction (record: second_pass)
     - GDS
     - 2828 x 2020
     - -1.340
     - -3.84
     - +0.060
     - 0
     - 0
     - not measured
     - 74,000
   * - second pass, build B: leaf-net split in the clock tree (record:
       second_pass; the whole sign-off run)
     - GDS
     - 2828 x 2020
     - -0.150
     - -0.18
     - +0.032
     - 0
     - 0
     - 0.522
     - 74,728
   * - second pass, build C: port buffers at the stitch stage (record:
       second_pass)
     - GDS
     - 2828 x 2020
     - -0.261
     - -0.57
     - +0.037
     - 0
     - 0
     - not measured
     - 74,459
   * - third pass, build D: eco at sign-off's parasitics, changed nets
       routed alone (record: third_pass)
     - GDS
     - 2828 x 2020
     - -0.045
     - -0.05
     - +0.090
     - 0
     - 0
     - 0.5223
     - 73,804
   * - fourth pass, build E: freeze outline, idle gates, tree and synthesis
       changes, global route (record: fourth_pass)
     - global route
     - 2745 x 1966
     - -0.379
     - -0.44
     - +0.050
     - 0
     - not routed
     - 0.525 (stitch)
     - 75,671
   * - fourth pass, build E (record: fourth_pass)
     - GDS
     - 2745 x 1966
     - -0.044
     - -0.04
     - +0.085
     - 0
     - 0
     - 0.5609
     - 77,833
   * - fourth pass, build F: build E's shift round, functional round with
       only port-fed enable drivers moved (record: fourth_pass)
     - GDS
     - 2745 x 1966
     - +0.124
     - 0.00
     - +0.082
     - 0
     - 0
     - not run
     - 77,830
   * - fifth pass, build G as first finished: ``make signoff`` from a clean
       checkout, with the eco's electrical round of commit 189864a (record:
       fifth_pass)
     - GDS
     - 2745 x 1966
     - -0.081
     - -0.11
     - +0.081
     - 0
     - 0
     - 0.5610
     - 77,837
   * - fifth pass, build G, release: its shift and functional rounds, the
       electrical round of commit d3f0fe7 with its setup and hold repair
       (record: fifth_pass)
     - GDS
     - 2745 x 1966
     - +0.190
     - 0.00
     - +0.081
     - 0
     - 0
     - 0.5610
     - 77,837
   * - fifth pass, build H: Q-only scan flops, hclk tree delayed,
       fine-gated flops first in each chain run, global route (record:
       fifth_pass)
     - global route
     - 2745 x 1966
     - -0.462
     - -0.52
     - +0.049
     - 0
     - not routed
     - 0.5355
     - 73,549
   * - fifth pass, build H (record: fifth_pass)
     - GDS
     - 2745 x 1966
     - -0.254
     - -0.59
     - +0.036
     - 0
     - 0
     - 0.5427
     - 76,066
   * - sixth pass, build I: build H's Q-only flops and chain order, no
       hold checks into D pins between the clocks while shifting, scan
       enable leaves on buf_1, global route (record: sixth_pass)
     - global route
     - 2745 x 1966
     - -0.434
     - -0.43
     - +0.050
     - 0
     - not routed
     - 0.5342
     - 73,425
   * - sixth pass, build J: build I with each fine gate's flops together
       on the chains, global route (record: sixth_pass)
     - global route
     - 2745 x 1966
     - -0.513
     - -0.51
     - +0.050
     - 0
     - not routed
     - 0.5333
     - 73,134
   * - sixth pass, build I (record: sixth_pass)
     - GDS
     - 2745 x 1966
     - +0.102
     - 0.00
     - +0.092
     - 0
     - 0
     - 0.5391
     - 75,147
   * - sixth pass, build I3: port delay chains trimmed in the functional
       round (record: sixth_pass)
     - GDS
     - 2745 x 1966
     - -0.003
     - -0.00
     - +0.095
     - 0
     - 0
     - 0.5390
     - 75,078
   * - sixth pass, build I5: the electrical round checks its routed result
       (record: sixth_pass)
     - GDS
     - 2745 x 1966
     - -0.003
     - -0.00
     - +0.095
     - 0
     - 0
     - 0.5390
     - 75,078
   * - sixth pass, build I6: the check passes also mend negative slack
       (record: sixth_pass)
     - eco, stopped
     - 2745 x 1966
     - -0.001 (capacitance read 5% high)
     - not kept
     - +0.094
     - not kept
     - not kept
     - not kept
     - not kept
   * - seventh pass, build I6's functional database: check passes read
       slack at sign-off's scaling, 4 threads, a trial (record: seventh_pass)
     - GDS
     - 2745 x 1966
     - +0.168
     - 0.00
     - +0.094
     - 0
     - 0
     - not measured
     - 75,089
   * - seventh pass, build K: clean make signoff at bc92f99 (record:
       seventh_pass)
     - global route
     - 2745 x 1966
     - -0.434
     - -0.43
     - +0.050
     - 0
     - not routed
     - 0.5342
     - 73,425
   * - seventh pass, build K (record: seventh_pass)
     - GDS
     - 2745 x 1966
     - +0.124
     - 0.00
     - +0.073
     - 0
     - 0
     - 0.5391
     - 75,139
   * - eighth pass, build M: clean make signoff at 9adbf84 (record:
       eighth_pass)
     - eco, stopped by the clock-route check
     - 2745 x 1966
     - +0.165 (electrical round's last check pass)
     - not kept
     - +0.091
     - 0
     - 0
     - not measured
     - 75,167
   * - eighth pass, build K's route.odb: legalization of the new cells
       only, 4 threads, a trial (record: eighth_pass)
     - GDS
     - 2745 x 1966
     - +0.133
     - 0.00
     - +0.091
     - 0
     - 0
     - 0.5388
     - 74,946
   * - eighth pass, build N2: nets in order of name, trunk buffers clear
       of the straps, new cells alone legalized (record: eighth_pass)
     - GDS
     - 2745 x 1966
     - +0.181
     - 0.00
     - +0.090
     - 0
     - 0
     - 0.5386
     - 74,900
   * - ninth pass, build P: clean make signoff at f286efa, the same
       layout as build N2 (record: ninth_pass)
     - GDS
     - 2745 x 1966
     - +0.181
     - 0.00
     - +0.090
     - 0
     - 0
     - 0.5386
     - 74,900
   * - tenth pass, trial T: spares and decap from build P's power grid; the
       eco's shift round stopped in legalization (record: tenth_pass)
     - detailed route
     - 2745 x 1966
     - -0.446 (global route)
     - -0.446
     - +0.049
     - 0
     - 0
     - 0.5366
     - 74,563
   * - tenth pass, build Q: clean clone of b2d3d69 to the route stage (setup
       -1.258 there), eco from e76473a; sign-off all but rebuilt and goals
       pass (record: tenth_pass)
     - GDS
     - 2745 x 1966
     - +0.165
     - 0.00
     - +0.059
     - 0
     - 0
     - 0.5400
     - 75,580
   * - eleventh pass, build R: clean make finish at f8541c1, stopped in
       detailed routing (record: eleventh_pass)
     - global route
     - 2745 x 1966
     - -0.258
     - -0.26
     - +0.048
     - 0
     - not routed
     - 0.5365
     - 74,545
   * - eleventh pass, trial Y: build R's placement, the chain grouped by
       fine clock gate, 6 threads (record: eleventh_pass)
     - global route
     - 2745 x 1966
     - -0.295
     - -0.30
     - +0.034
     - 0
     - not routed
     - 0.5352
     - 74,035
   * - eleventh pass, build S: clean make signoff at 9aeaa1d, stopped in
       the eco's electrical round (record: eleventh_pass)
     - eco, functional round
     - 2745 x 1966
     - -0.321 (round's estimate)
     - -0.32
     - +0.030
     - 0
     - 0
     - 0.5370
     - 74,820
   * - eleventh pass, build U: clean make signoff at 7e01954, chain grouped
       by fine clock gate; sign-off all but rebuilt pass, own check em fails
       (record: eleventh_pass)
     - GDS
     - 2745 x 1966
     - +0.123
     - 0.00
     - +0.030
     - 0
     - 0
     - 0.5354
     - 74,139
   * - twelfth pass, build W: clean make signoff at 9c296ae (build U's flow,
       the em check's Metal1 model); layout equal to build U's, SIGNOFF
       PASS and every own check PASS (record: twelfth_pass)
     - GDS
     - 2745 x 1966
     - +0.123
     - 0.00
     - +0.030
     - 0
     - 0
     - 0.5354
     - 74,139
   * - revision 2 on build W's final database: make eco at 50be824, ten
       spares wired, 26 nets rerouted with every other net held (record:
       revision2)
     - GDS
     - 2745 x 1966
     - +0.123
     - 0.00
     - +0.030
     - 0
     - 0
     - 0.5354
     - 74,139
   * - build Y: clean make signoff of both configurations at 2bad19f; both
       layouts equal to the earlier ones, the base SIGNOFF PASS and release
       PASS, revision 2's run ended by the kernel for memory during its DRC
       (record: revision2)
     - GDS
     - 2745 x 1966
     - +0.123
     - 0.00
     - +0.030
     - 0
     - 0
     - 0.5354
     - 74,139
   * - build Z, release 1.4: clean make signoff of both configurations at
       7b5906d; both layouts equal to the earlier ones, both SIGNOFF PASS
       with every own check, both release runs PASS (record: revision2)
     - GDS
     - 2745 x 1966
     - +0.123
     - 0.00
     - +0.030
     - 0
     - 0
     - 0.5354
     - 74,139
   * - thirteenth pass, build AA: the behind-tag mend in a new run at
       c1abd3f; the eco's electrical round stopped on RSZ-0074 at link 1's
       port-driven gate enable (record: thirteenth_pass)
     - eco, electrical round's first check pass
     - 2745 x 1966
     - -0.160 (5% high)
     - n/a
     - +0.032
     - 0
     - 0
     - n/a
     - n/a
   * - thirteenth pass, build AA, release 1.5: the eco's functional and
       electrical rounds again at d69687e (fine gate enable buffered), then
       make signoff SIGNOFF PASS, 30 passed, every own check PASS (record: thirteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.112
     - 0.00
     - +0.033
     - 0
     - 0
     - 0.5355
     - 74,228
   * - fourteenth pass, build AB: the owed-tag bucket writer from an empty
       build folder at 6e6b87f, to GDS and views; sign-off failed clocks
       (port skew 0.99 ns, a clock-pin slew of 184 ps) and parasitics (one
       tie net) (record: fourteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.038
     - 0.00
     - +0.031
     - 0
     - 0
     - 0.5389
     - 75,406
   * - fourteenth pass, build AB2: the eco stage again on build AB's route
       database, far clock buffers moved back in the shift round; stopped
       on the shift round's clock-route check (record: fourteenth_pass)
     - eco, shift round
     - 2745 x 1966
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - fourteenth pass, build AB3: the eco stage again on build AB's route
       database with the tie-net rule; its second check pass found no net
       with loads unjoined (record: fourteenth_pass)
     - eco
     - 2745 x 1966
     - +0.038
     - 0.00
     - +0.031
     - 0
     - 0
     - n/a
     - n/a
   * - fifteenth pass, build AD: the clock tree stage of b37e24d (tree
       buffers off the srams) on build AB's scan stitch database, the rest of
       the flow to GDS and views, the eco's last two rounds run again on a
       kept shift round; sign-off failed only rebuilt, on build AB's views
       (record: fifteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.229
     - 0.00
     - +0.002
     - 0
     - 0
     - 0.5387
     - 75,380
   * - fifteenth pass, build AE, release 1.6: make signoff
       SIGNOFF_ARGS=--record from an empty build folder at e7df74a;
       SIGNOFF PASS, 30 passed, every own check PASS; repeats build AD
       exactly (record: fifteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.229
     - 0.00
     - +0.002
     - 0
     - 0
     - 0.5387
     - 75,380
   * - sixteenth pass, build AF: the owed-range bucket writer from an
       empty build folder at ce2e49b; the eco's electrical round left the
       tie net spare_40_low_1 unjoined in its extraction after four check
       passes, and the run was stopped in the finish stage (record:
       sixteenth_pass)
     - eco
     - 2745 x 1966
     - +0.086
     - 0.00
     - +0.016
     - 0
     - 0
     - n/a
     - n/a
   * - sixteenth pass, build AF2: build AF's functional round, the
       electrical round again with the tie-cell move of 87ef8d5, finish and
       views; sign-off in its clone at 6b9f397: SIGNOFF PASS, 31
       passed, every own check PASS (record: sixteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.087
     - 0.00
     - +0.016
     - 0
     - 0
     - 0.5384
     - 75,482
   * - seventeenth pass, build AH: the owed-run bucket writer from an
       empty build folder at b050c85; the route stage and the eco's shift
       round failed the clock-route check on a repair diode 15 um from
       its gate, and the eco stopped (record: seventeenth_pass)
     - route
     - 2745 x 1966
     - +0.001 (global route)
     - 0.00
     - +0.028
     - 0
     - 0
     - 0.511 (placed)
     - 64,073 (placed)
   * - seventeenth pass, build AI: build AH's databases to the scan
       stitch, then the clock tree stage with the trunk diodes of 44bc784;
       in its route stage's antenna rounds at the time of the record
       (record: seventeenth_pass)
     - route
     - 2745 x 1966
     - -0.173 (global route)
     - -0.17
     - +0.043
     - 0
     - 0 (detailed route)
     - n/a
     - n/a
   * - eighteenth pass, build AJ: the owed-run bucket writer with the
       TopMetal2 strap pairs 5 um apart, from an empty build folder at
       343b6b2, through make finish and make views (record:
       eighteenth_pass; its sign-off run in nineteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.186
     - 0.00
     - +0.092 (slow), +0.029 (fast)
     - 0
     - 0
     - 0.5400
     - 75,950
   * - nineteenth pass, build AK: make signoff from an empty build folder
       at 52f995a, every database up to final.odb equal to build AJ's;
       stopped in the sign-off command's run, no verdict (record:
       nineteenth_pass)
     - GDS
     - 2745 x 1966
     - +0.186
     - 0.00
     - +0.092 (slow), +0.029 (fast)
     - 0
     - 0
     - 0.5400
     - 75,950
   * - nineteenth pass: signoff run on build AJ's folder at 52f995a, then
       make checks there; SIGNOFF PASS, 31 passed, every own check passes
       (record: nineteenth_pass)
     - sign-off
     - 2745 x 1966
     - +0.185
     - 0.00
     - +0.029
     - 0
     - 0
     - 0.5400
     - 57,369 (synthesized)
   * - build AL: the owed-flag bucket writer of 02b53a7 from synthesis
       through placement, at 6 threads (record: owed_flags)
     - place
     - 2745 x 1966
     - +0.267
     - 0.00
     - n/a
     - n/a
     - n/a
     - 0.528
     - 69,177 (placed)

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - first bench on the full RTL (record: bench)
     - test=directed and test=workload pass; test=random, test=resets,
       test=ahb and test=review fail
     - event_cycles 1,462 (goal 2,640); MODULE_CYCLES_MAX 353 (budget 640)
   * - landing bench (record: bench)
     - all six runs pass on the RTL
     - event_cycles 1,511; MODULE_CYCLES_MAX 364
   * - mutants at the landing (record: bench)
     - not started: with no mutant on, test=directed fails on the RTL as
       Yosys reads it
     - 55 failed checks
   * - mutants after the tree's constant slices (record: yosys_reading)
     - started; the draw over all modules is under its bar
     - 25 of 30 caught (bar 26); control draw passes
   * - mutants with test=engines (record: bench)
     - both draws pass; seven runs, 2.2 s of simulation together
     - 28 of 30 over all modules (bar 26), 16 of 20 in control logic
   * - test=restart on release 1.5's bucket writer (record: fourteenth_pass)
     - fails in each of its first three cases; test=resume fails in its
       changed part
     - 14 events for 7 with TIMEOUTS 8; TAG_BEHIND 12; a second event 164
   * - the owed-tag bucket writer, commit 90a1a82 (record: fourteenth_pass)
     - fourteen runs pass; coverage and both mutant draws pass
     - lines 100%, branches 99.39%; 27 of 30 and 16 of 20 caught
       (bar 14); line coverage 100%, branch 99.4%
   * - test=restart on release 1.6's bucket writer (record: sixteenth_pass)
     - fails in its parts with events cut off in a row and with a new run
       behind a stopped event, and in its changed part with events 30 to
       32; test=resume fails in its changed part
     - events 15, 26, 27 and 32 leave a second time; after the restart at
       220, TAG_BEHIND 13 and TIMEOUTS 7
   * - the owed-range bucket writer, commit 6f473b0 (record: sixteenth_pass)
     - bench 14 of 14 items pass; coverage and both mutant draws pass
     - lines 100% (1,493 of 1,493), branches 99.39% (653 of 657); 27 of 30
       and 16 of 20 caught, the same seven survivors
   * - test=restart on the owed-range bucket writer, commit a4d221a
       (record: seventeenth_pass)
     - fails in every case of its parts with a restart behind a closed
       event and with a jump and a restart into the gap
     - 831 failed checks; the cut-off link's words after the restart are
       all dropped
   * - the owed-run bucket writer, commit 7c9c460 (record:
       seventeenth_pass)
     - bench 14 of 14 items pass; coverage and both mutant draws pass
     - lines 100% (1,516 of 1,516), branches 99.40% (661 of 665); 27 of 30
       and 16 of 20 caught, the same seven survivors
   * - test=owed on the owed-run bucket writer, commit 52f995a (record:
       owed_flags)
     - fails in its parts with a link cut off from three events, with two
       jumps or two restarts of the tags between them
     - 355 failed checks; 39, 73 and 120 leave a second time, and 18 events
       for 9 with link 3's words last
   * - the owed-flag bucket writer (record: owed_flags)
     - bench 15 of 15 items pass; coverage and both mutant draws pass
     - lines 100% (1,472 of 1,472), branches 99.38% (642 of 646); 27 of 30
       and 16 of 20 caught

History
-------

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit d8a9bc0. A later RTL change needs a reason from
a report, a review or a failing test. One change followed, in commit
"Idle power: counters and snapshot behind their own clock gates, snapshots
only after a change, idle link data held at zero", called for by the idle
power trace of build B's layout (third_pass, Idle power traced). u_stats'
counters took 1.274 mW of the 6.884 mW idle window, its snapshot and AHB copy
0.352 mW, and the link slot registers 1.18 mW from link data that toggled
while valid was low.

The outline follows from the cell area at freeze, and the cell areas of the
later builds are held against it. Utilization is the project's own check.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells in the routed layout at freeze, without fill
     - 1.610 mm2 (scan enable tree, clock trees, hold buffers and diodes in)
   * - macros
     - 1.253 mm2 (seven 256x64, four 512x64)
   * - outline at 54% utilization, 1.4:1, the locked die_area_um2 goal
     - 2,745 x 1,966 um (die 5.397 mm2), core inset 10.08 to 11.74 um
   * - standard cells of build G (release 1.0), without fill
     - 1.717 mm2, 0.5610 of the core
   * - standard cells of build I3, without fill
     - 1.600 mm2, 0.5390 of the core
   * - standard cells of build K (release 1.1), without fill
     - 1.601 mm2, 0.5391 of the core
   * - standard cells of build P (release 1.2), without fill
     - 1.598 mm2, 0.5386 of the core

Releases
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - tag
     - build
     - outcome
   * - 1.0
     - v1.0
     - G (fifth_pass)
     - missed only the utilization target (0.5610)
   * - 1.1
     - v1.1 (e18b7bb)
     - K (seventh_pass)
     - passed the sign-off command, but did not rebuild from its own commit
       (build M, eighth_pass)
   * - 1.2
     - v1.2 (e8a63ee)
     - P (ninth_pass)
     - signed off from a clean checkout (build P repeats build N2's layout
       exactly)
   * - 1.3
     - v1.3
     - W (twelfth_pass)
     - signed off from a clean checkout, with spare cells, decap and one
       supply pin a net (build W repeats build U's layout exactly)
   * - 1.4
     - v1.4
     - Z (revision2)
     - revision 2, a metal-only ECO on release 1.3's base layers, signed off
       beside the base from a clean checkout (build Z repeats build W's
       layout and the ECO on it exactly)
   * - 1.5
     - v1.5
     - AA (thirteenth_pass)
     - revision 2 with the behind-tag mend, a new run; signed off by make
       signoff on build AA's folder, whose eco stage's last two rounds ran
       again at the committed script
   * - 1.6
     - v1.6
     - AE (fifteenth_pass)
     - the owed-tag bucket writer; signed off by one clean make signoff from
       an empty build folder (build AE repeats build AD's layout exactly)

Release 1.0 is build G. It missed only the utilization target, at 0.5610 of
the core.

Release 1.1 is the commit tagged v1.1 (e18b7bb). It holds build K's layout,
views and reports, with runs/signoff.csv renewed from build K. ``signoff run
signoff/segre_rmu.toml --release`` on build K gave SIGNOFF PASS under the
release bars, 31 checks passed, at commit b99f115 (record against build I3's)
and again at e18b7bb (record against build K's own) in
runs/excerpts/signoff_build_k.txt.

Release 1.2 is the commit tagged v1.2. It holds build P's layout, reports and
record, with build N2's views, which rebuilt found equal to build P's LEF and
Liberty models. ``signoff run signoff/segre_rmu.toml --release`` on build P's
build folder gave SIGNOFF PASS under the release bars, 31 checks passed,
record 22 of 22 against build P's own record
(runs/excerpts/release_build_p.txt). It ran in build P's clone after its
``make signoff``, whose checkout then differed from commit 6672012 only in
README.rst, doc/integration.rst and three files under runs/ (the documents and
records written after the run). The same command on a clone checked out at
tag v1.2, its build folder linked to build P's, gave SIGNOFF PASS again, 31
passed, record 22 of 22.

Release 1.3 is the commit tagged v1.3. It holds build W's layout, reports and
record, with build U's views, which rebuilt found equal to build W's LEF and
Liberty models. ``signoff run signoff/segre_rmu.toml --release`` on build W's build folder,
in build W's clone after its ``make signoff`` and checked out at commit
4d5fdd8, gave SIGNOFF PASS under the release bars, 31 checks passed, record
22 of 22 against build W's own record, in 916 s
(runs/excerpts/release_build_w.txt). The commit tagged v1.3 differs from
4d5fdd8 only in the documents and records written after the run.

Release 1.4 is the commit tagged v1.4: revision 2 (runs/revision2.rst), with
its own configuration and views. It holds build Z's record of both
configurations. In build Z's clone after its ``make signoff``, at commit
7b5906d, ``signoff run signoff/segre_rmu.toml --release`` gave SIGNOFF PASS,
31 passed, record 22 of 22 (runs/excerpts/release_base_build_z.txt), and then ``signoff run
signoff/segre_rmu_rev2.toml --release`` gave SIGNOFF PASS, 32 passed, record 22 of 22
(runs/excerpts/release_rev2_build_z.txt). The commit tagged v1.4 differs from
7b5906d in the documents and records written after those runs and in one
Makefile line, which passes the build's name to the power integrity tables.

Release 1.5 is the commit tagged v1.5: revision 2 in rtl/ and tb/, with the
behind-tag drop limited to the links that the timeout cut off, in a new run
(runs/thirteenth_pass.rst). It holds build AA's record, views and
integration tables. Build AA's ``make signoff SIGNOFF_ARGS=--record`` ran at
commit 4cce205, which holds build AA's views, and ``signoff run
signoff/segre_rmu.toml --release`` on its build folder then gave SIGNOFF
PASS, 31 passed, record 22 of 22 (runs/excerpts/release_build_aa.txt). The
commit tagged v1.5 adds only the documents and records written after those
runs.

Release 1.6 is the commit tagged v1.6: the owed-tag bucket writer
(fourteenth_pass), laid out with the tree buffers off the srams
(fifteenth_pass). It holds build AE's record and power integrity tables,
with build AD's views and integration tables, which rebuilt found equal to
build AE's. Build AE's ``make signoff SIGNOFF_ARGS=--record`` ran from an
empty build folder at commit e7df74a, and ``signoff run
signoff/segre_rmu.toml --release`` on its build folder, in its clone at
commit 06fecac (e7df74a with the fifteenth pass record and build AE's
record), gave SIGNOFF PASS, 31 passed, record 22 of 22
(runs/excerpts/release_build_ae.txt). The commit
tagged v1.6 adds only the documents and records written after those runs.

Builds from release 1.0 to release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These builds changed the following against build G (sixth_pass,
seventh_pass):

* Q-only scan flops (sg13g2_sdfrbpq_1)
* each unit's fine-gated flops first on the chains
* no hold check into D pins between the clocks while shifting, with the own
  check shift-exceptions on its premise
* scan enable leaves on buf_1
* the port registers' delay chains trimmed on the extracted layout in the
  eco's functional round
* an electrical round that extracts its own routed result again and mends
  what is left, ending when slack read at sign-off's capacitance scaling is
  positive and no driver is over a limit with the capacitance read 5% high

Build I is a clean ``make finish`` at commit e02b07f. Builds I3 to I6 ran the
eco's last rounds again on copies of its build folder, each at the commit
named. Builds K and P are clean builds.

.. list-table::
   :header-rows: 1

   * - build, commit of its last rounds
     - what ran
     - result
   * - I, e02b07f
     - ``make signoff SIGNOFF_ARGS=--record``
     - clocks failed: link 2's port registers 0.66 ns from the mean
       (112 of 736 over 0.5 ns). The run was stopped after that.
   * - I3, 024e21c (port balance)
     - ``make signoff SIGNOFF_ARGS=--record``, whole
     - SIGNOFF FAIL, 28 passed, slack -0.003 ns on one endpoint of
       g_engine[1]'s sweep tree, electrical 2 pins at 303.8 and 308 fF
       against 300. Own checks all PASS, utilization 0.5390
       (runs/excerpts/signoff_build_i3.txt). Its record is committed at
       bc92f99.
   * - I5, 9e1d286 (electrical check passes)
     - ``make signoff SIGNOFF_ARGS=--record``, stopped after 28 checks
       had reported
     - electrical 19 of 19 passed, slack -0.003 ns on the same endpoint
   * - I6, 483e4f0 (check passes also mend negative slack)
     - its electrical round
     - stopped by its own rule at the fourth check pass (setup -0.001 ns
       on capacitance read 5% high), no layout
   * - I6's functional database, bc92f99 (slack read at sign-off's
       scaling), 4 threads
     - its electrical round, finish, ``signoff run --only
       slack,electrical,clocks``, a trial and not a flow build
     - three check passes, setup +0.160 ns in the round. Sign-off's three
       checks passed, setup +0.166 ns.
   * - K, bc92f99, clean clone
     - ``make signoff``, whole
     - SIGNOFF FAIL, 30 passed, failed rebuilt only (the committed
       Liberty models were build G's). Record passed against build I3's,
       every own check PASS.
   * - K, b99f115 (build K's views)
     - ``make signoff SIGNOFF_ARGS=--record`` on the same build folder,
       the flow up to date
     - SIGNOFF PASS, every own check PASS
   * - M, 9adbf84, clean clone (eighth_pass)
     - ``make signoff``, whole
     - differs from build K from the clock tree stage on. The eco's
       electrical round stopped on the clock-route check
       (clock_trunk_net, 10.3 um on Metal3), SIGNOFF FAIL with no layout
       (runs/excerpts/signoff_build_m.txt).
   * - build K's route.odb, branch trial-k2 (new cells alone legalized),
       4 threads
     - the eco's three rounds, finish, ``signoff run --only
       slack,electrical,clocks``, a trial and not a flow build
     - the three checks passed: setup +0.133 ns, hold +0.091 ns,
       utilization 0.5388 (own check)
   * - N2, 0ffe2dc (nets in order of name, trunk buffers clear of the
       straps, new cells alone legalized), stages to the scan stitch
       copied from build M
     - ``make signoff``, whole
     - SIGNOFF FAIL, 30 passed, failed rebuilt only (the committed
       Liberty models were build K's). Record passed against build K's,
       every own check PASS, setup +0.181 ns, hold +0.087 ns, utilization
       0.5386, eco 2,115 s (runs/excerpts/signoff_build_n2.txt).
   * - P, f286efa (build N2's views committed), clean clone
     - ``make signoff SIGNOFF_ARGS=--record``, whole (ninth_pass)
     - SIGNOFF PASS, 30 passed, every own check PASS. Every stage's log,
       the reports, final.def and final.v equal build N2's
       (runs/excerpts/signoff_build_p.txt).

The two causes that kept build M from repeating build K were nets taken in
order of their database handles and a trunk buffer's input under a TopMetal1
strap. They are changed in commits c7c04d6 and 0ffe2dc (eighth_pass).
