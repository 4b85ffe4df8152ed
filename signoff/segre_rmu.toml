include = "signoff/segre_rmu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "dense_start_ns"
to_ns = "dense_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the scan ports stand in the RTL with scan_out tied low"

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
from = ["u_stats.log_storage*"]
reason = "log entries, read only below the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_released"]
modes = ["func"]
reason = "core reset, and the fabric reset as seen by the clk side, released through reset synchronizers"
