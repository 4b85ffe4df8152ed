kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells, as a ceiling
cells = 62000

[timing]
max_delay_ns = 8.5

# clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# input links
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# merged output
[[timing.port]]
name = "merged_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# ahb-lite slave
[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 9.0]

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# power, ir drop and em are judged at the slow corner
[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# 2% at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

# full dense event, 256 rois at ten cycles each
[[goal]]
figure = "bench_event_cycles"
max = 2640

# outline fixed at rtl freeze: 2.863 mm2 of routed cells without fill and macros at 54% of the
# core, 1.4:1 with a 10 um core inset, about 2,745 x 1,966 um
[[goal]]
figure = "die_area_um2"
min = 5300000
max = 5400000
