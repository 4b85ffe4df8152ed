Sizing
======

The cell count by unit comes from the landing placement run (``make place``
with four engines, outline 2,640 x 1,890 um). Synthesis counts are Yosys's,
placed counts are after scan replacement, tie cells and repair.

::

    g_engine[0].u_sweep_engine            9737
    g_engine[1].u_sweep_engine            9677
    g_engine[2].u_sweep_engine            9716
    g_engine[3].u_sweep_engine            9655
    g_link[0].u_link_buffer               1502
    g_link[0].u_clipper                    204
    u_sorter                              3753
    u_stats                               2660
    u_bucket_writer                       1525
    u_ahb_regs                            1051
    u_output_fifo                          928
    u_output_merge                         479
    u_bucket_store                         332
    (added)                               4137
    total                                60599

Synthesis gave 54,774 cells. The plan estimated 3,500 cells an engine; each
engine holds its 16 ROIs (576 flops) and 16 run registers (448 flops) in
flops, and the register file and the walk's pipeline bring it to about 9,700
placed cells. Four engines therefore already place far more than 31,000
cells, so N_ENGINES stays at 4, as the sizing rule says, and the planned size
is corrected to about 60,000 placed cells. Three engines are ruled out by the
drain goal, and five or six would only add area.

The sustained bench run (test=workload) gives event_cycles 1,511 against the
goal of 2,640 with four engines.

Size of the release build
-------------------------

The planned size is corrected to about 55,500 standard cells after synthesis
and about 75,000 placed without fill, with the eleven SRAMs in both. The
correction above counted the landing placement only, ahead of the scan stitch,
the clock trees, hold repair and antenna repair. The release build is build P
(ninth_pass), and every figure in this section is build P's, taken from its
flow reports (build/flow/reports) and its whole sign-off run.

The count grows at each stage as follows. Instances include the eleven SRAMs.

.. list-table::
   :header-rows: 1

   * - stage (build P)
     - instances
     - added
     - report
   * - synthesis
     - 55,527
     -
     - synth_stat.txt
   * - floorplan and placement
     - 60,926
     - 5,399
     - place_summary.txt
   * - scan stitch
     - 63,798
     - 2,872
     - stitch_summary.txt
   * - clock trees
     - 71,383
     - 7,585
     - cts_units.txt
   * - global route
     - 73,368
     - 1,985
     - grt_units.txt
   * - detailed route
     - 73,403
     - 35
     - route_summary.txt
   * - eco: shift, functional and electrical rounds
     - 74,775, 74,898, 74,900
     - 1,497
     - eco_shift_summary.txt, eco_func_summary.txt,
       eco_electrical_summary.txt

The routed layout without fill splits by kind as follows (final_cells.txt).

.. list-table::
   :header-rows: 1

   * - kind (build P)
     - cells
     - placed by
   * - logic
     - 63,982
     - synthesis, with the tie cells, SRAM output buffers, scan enable
       buffers, lockup latches, port buffers and repair buffers added later
   * - clock buffers
     - 6,545
     - the clock tree stage
   * - hold buffers
     - 2,564
     - hold repair in the clock tree and global route stages and the eco
       rounds
   * - diodes
     - 1,798
     - antenna repair
   * - SRAMs
     - 11
     - the floorplan
   * - without fill
     - 74,900
     -

Synthesis alone gives 55,516 standard cells in build P, 1.8 times the
estimate, and sign-off counts 52,996 of them as logic with buffers and ties
aside (build P's whole run). The four sweep engines take 38,736 of these
cells, 9,664 to 9,720 each (synth_units.txt), against the 3,500 each that the
plan estimated, because each engine holds its ROIs and runs in flops, as
described above. The 14,975 flops are 27% of the synthesized cells and 64% of
their area (733,607 of 1,147,337 um2, SRAMs aside, in synth_stat.txt).

Full scan replaces every flop by a scan flop (sg13g2_sdfrbpq_1), which adds
area but no cells. The scan stitch adds 2,219 scan enable buffers in four
levels and 40 lockup latches for the eight chains (stitch_summary.txt).

The clock tree stage adds the largest share after synthesis. Its 6,545 clock
buffers drive 15,015 clock pins, which are the flops and the lockup latches.
Hold repair at both corners and in both modes adds 2,564 hold buffers. The
eco's shift round, which repairs hold with a 0.1 ns margin, adds 1,372
instances in build P (73,403 after routing, 74,775 after the round). In build
I the same round was traced to 1,291 delay cells, most of them ahead of scan
inputs (sixth_pass). Antenna repair adds 1,798 diodes.

The logic count grows from 55,516 after synthesis to 63,982 in the routed
layout. Of the 8,466 cells added, 2,259 are the scan enable buffers and
lockup latches. The rest are tie cells, which the floorplan stage places next
to the pins that they tie, the buffer at each SRAM data output, port buffers
and the buffers of electrical and setup repair, net of the buffers that
repair removed.

The outline is not changed by the larger count, because it was derived from
the cell area. Build P places 1.598 mm2 of standard cells, 0.5386 of the core
at the freeze outline (own check).

Build U, at the flow after release 1.2 (eleventh_pass), synthesizes the same
55,516 standard cells and places 74,128 without fill or decap: 63,966 logic
cells, 1,280 spare cells, 6,537 clock buffers, 598 hold buffers and 1,747
diodes (final_cells.txt), with the eleven SRAMs. The spares add 1,280 cells
and the hold buffers fall by 1,966 against build P, so the corrected plan of
about 75,000 placed cells still stands. Build U is not a release build.
