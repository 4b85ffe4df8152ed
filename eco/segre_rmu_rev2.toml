# revision 2 of segre_rmu: a metal-only change on release 1.3, signed off as its own configuration
include = "signoff/segre_rmu.limits.toml"
design = "design_rev2.json"
# every tool time-out is stretched for a flat block of 60,000 cells
patience = 4

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# revision 2 is wired onto release 1.3's spare cells in metal and vias only
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision 2 changes metal and vias only: every cell of release 1.3 keeps its master, place and orientation, and the block keeps its pins and outline"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch routes 26 nets again: the ten that its spares drive, the five tapped decode nets and the
# four old d nets whose loads change, and the seven tie nets that give up a spare input
[[goal]]
figure = "nets_rerouted"
max = 26

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hresetn is released on hclk, so its recovery and removal are timed against hclk
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

# every other port in scan shift takes the scan ports' budget against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# the scan ports idle in functional mode, where they keep the link budget against clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.3]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the dense window of the sustained run; the idle measurement passes the idle window with -D
[vars]
power_from = "dense_start_ns"
power_to = "dense_end_ns"

# the views state A_DOUT's max_capacitance as 6.4e-14 in pF, which no load meets; the load tables end at 0.064 pF
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a capacitance limit a million times below their own load tables"

[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched by location once the cells are placed, and the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "an AHB-Lite slave treats SEQ as NONSEQ, and no register field lies above bit 15"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and hclk"

# configuration copy, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request*"]
reason = "request toggle of the configuration copy"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_copy*"]
reason = "crossing register held until acknowledged; taken on the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_stats.config_acknowledge*"]
reason = "acknowledge toggle of the configuration copy"

# counter snapshot, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.snapshot_request*"]
reason = "request toggle of the counter snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_stats.snapshot_acknowledge*"]
reason = "acknowledge toggle of the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_stats.snapshot*"]
reason = "snapshot register held between acknowledges; taken on the synchronized acknowledge toggle"

# overflow log
[[crossing]]
scheme = "synchroniser"
from = ["u_stats.log_write_pointer*", "u_ahb_regs.log_read_pointer*"]
reason = "Gray-coded pointers of the overflow log"

[[crossing]]
scheme = "qualified"
from = ["u_stats.log_entry*"]
reason = "log entries, read only below the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_released"]
modes = ["func"]
reason = "core reset, and the fabric reset as seen by the clk side, released through reset synchronizers"

# scan_mode bypasses the reset synchronizers, so rst_n reaches both domains directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode rst_n resets both domains without synchronizers; the tester holds it high while shifting"

# revision 2 changes the ahb slave alone, so its mutants are drawn there and in the top, the new
# decode among them. every other module is release 1.3's, whose own configuration draws its mutants.
[[mutants.keep]]
module = "rmu_clock_gate"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_sync"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_reset_sync"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_link_buffer"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_clipper"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_bucket_writer"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_bucket_store"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_sorter"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_sweep_engine"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_output_merge"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_output_fifo"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

[[mutants.keep]]
module = "rmu_stats"
reason = "unchanged from release 1.3, whose configuration draws mutants in it"

# revision 2's hand-off views, committed apart from release 1.3's and written again by make eco-views
[[rebuilt]]
committed = "views/rev2/segre_rmu.lef"
built = "build/eco/flow/views/segre_rmu.lef"

[[rebuilt]]
committed = "views/rev2/segre_rmu_*.lib"
built = "build/eco/flow/views/segre_rmu_*.lib"
