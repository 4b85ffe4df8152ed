# clocks
# both clock pins carry the tester's shift clock, so the two clocks are timed together
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every scan flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the reset synchronizers, so no flop on a chain resets its domain
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: scan chains
set shift [at_mean_arrival clk]
set_input_delay {*}$shift -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -max 20.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -max 20.0 [get_ports {scan_out[*]}]

# clk: other ports
# the tester drives and strobes every other port with the scan timing, the resets too
set core_inputs [get_ports {rst_n link*_data[*] link*_valid merged_ready}]
set_input_delay {*}$shift -min 0.0 $core_inputs
set_input_delay {*}$shift -max 20.0 $core_inputs
set core_outputs [get_ports {link*_ready merged_data[*] merged_valid}]
set_output_delay {*}$shift -min 0.0 $core_outputs
set_output_delay {*}$shift -max 20.0 $core_outputs

# hclk: other ports
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs

# crossings while shifting
# scan_en holds the SCE pin of every scan flop at 1 while shifting, and a scan flop's next state,
# (SCE*SCD)+(SCE'*D) in the Liberty, then does not read D: every flop loads its scan input. the
# Liberty's hold check on D carries no condition on SCE, so without these two exceptions the
# functional paths between the clocks, which functional mode bounds by set_max_delay alone, take
# hold buffers for values that no flop loads (1,940 in the eco's shift round of build H). scan
# hops keep their hold checks, the lockup latches' and the scan inputs' (SCD) among them.
# scripts/shift_exceptions shows on the final netlist that every flop that these D pins belong to
# is a scan flop with that next state, its SCE driven from scan_en through buffers alone.
set hclk_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock hclk] -filter "lib_pin_name == D"]
set clk_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
# clk into hclk's D pins: not loaded while shifting (above)
set_false_path -hold -from [get_clocks clk] -to $hclk_data_pins
# hclk into clk's D pins: not loaded while shifting (above)
set_false_path -hold -from [get_clocks hclk] -to $clk_data_pins
