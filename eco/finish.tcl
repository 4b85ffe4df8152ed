set input_db $::env(FLOW_BUILD)/route/spliced.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]

# the patched database and its layout, written as the base's finish stage writes them
check_placement -verbose -report_file_name $reports/eco_rev2_check_placement.rpt
check_supplies
foreach net {VDD VSS} { check_power_grid -net $net -error_file $reports/eco_rev2_grid_$net.rpt }
tee -quiet -file $reports/eco_rev2_final_antennas.txt "check_antennas -verbose"
set antenna_nets [check_antennas]
if {$antenna_nets} { error "eco finish: $antenna_nets antenna nets in the spliced database" }
if {![design_is_routed]} { error "eco finish: the spliced database has open nets" }

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

set sram_gds {}
foreach master $macro_masters { lappend sram_gds $platform/gds/$master.gds }
set lefs [concat $tech_lef $cell_lef [lmap master $macro_masters { file join $platform lef $master.lef }]]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. flow gds.py] --top $top \
  --def $build/final.def --tech $platform/sg13g2.lyt --map $platform/sg13g2.map \
  --lef {*}$lefs --gds $platform/gds/sg13g2_stdcell.gds {*}$sram_gds \
  --out $build/final.gds.new >@ stdout 2>@ stderr

# timing on extracted parasitics, each corner's capacitance scaled as sign-off scales it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $build/final.spef > $build/final_$corner.spef
  if {[exec grep -m1 {^\*C_UNIT} $build/final_$corner.spef] ne "*C_UNIT $scale PF"} { error "final_$corner.spef: capacitance unit not scaled" }
  read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints $constraints/func.sdc
set_propagated_clock [all_clocks]

set file [open $reports/final_timing.txt w]
puts $file [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $file [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $file
puts [read [open $reports/final_timing.txt]]
file rename -force $build/final.gds.new $build/final.gds
