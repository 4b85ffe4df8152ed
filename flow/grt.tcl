set previous cts
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

set diode_cell sg13g2_antennanp
set hold_margin 0.05
# routed nets come out longer than global routing estimates them (a net that detours round an sram,
# 0.16 pF at global route and 0.26 pF extracted), and sign-off's slow corner takes 1.12 times the
# extracted capacitance, so electrical repair keeps a margin on slew and capacitance, and setup one on slack
set slew_margin 30
set cap_margin 30
set setup_margin 0.2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

set ::clock_tree_built 1
read_constraints $constraints/func.sdc
# the scan hops need hold repair too, so the flow leaves scan_en free; sign-off's modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# a diode beside every sram input that logic drives, and beside every gate input that an sram
# drives. tied inputs get none, because the tie cell's own junction sits on the net beside them.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {iterm} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master antenna_$diodes]
  [$diode findITerm A] connect [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach macro [macro_instances] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { add_diode $iterm }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { add_diode $load }
      }
    }
  }
}
puts "antenna: $diodes diodes beside sram pins and the gates that srams drive"
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports/grt_check_placement.rpt

# global route, which stops on any overflow
proc route_report {log file} {
  set channel [open $file w]
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^(Metal\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $line]} {
      puts $channel $line
      if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {}
    }
  }
  close $channel
  if {$overflow eq ""} { error "no congestion table in the global route log" }
  return $overflow
}
pin_access
tee -variable log "global_route -congestion_report_file $reports/grt_congestion.rpt -verbose"
set overflow [route_report $log $reports/grt_overflow.txt]
if {$overflow != 0} { error "global route overflow of $overflow" }

# repair on global route parasitics, electrical first, then setup and hold at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

# antennas by diodes and layer jumps, ahead of timing repair, whose hold margin then covers the diodes' load
repair_antennas $diode_cell -iterations 5 -ratio_margin 10

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt
repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_placement -verbose -report_file_name $reports/grt_check_placement.rpt
tee -file $reports/grt_antennas.txt "check_antennas"
global_connect
check_supplies

# reports
estimate_parasitics -global_routing
set file [open $reports/grt_timing.txt w]
puts $file [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $file [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $file
foreach corner $corners {
  tee -quiet -append -file $reports/grt_timing.txt "report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5"
}
tee -quiet -append -file $reports/grt_timing.txt "report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3"
puts [read [open $reports/grt_timing.txt]]
puts [read [open $reports/grt_overflow.txt]]

count_units $reports/grt_units.txt
write_db $build/grt.odb
