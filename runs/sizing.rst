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
