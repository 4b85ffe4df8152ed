# scan shift clocks clk and hclk together, so paths between the two clocks, which functional mode
# bounds by set_max_delay alone, take hold checks there. their hold is repaired first, by this
# script in a session of its own (ECO_PART=shift) that reads the shift constraints alone on the
# routed layout's parasitics; the functional round below reads that session's database.
# the shift constraints are not among the stage's hashed inputs: after a change to them, remove eco.hash.
if {[info exists ::env(ECO_PART)] && $::env(ECO_PART) eq "shift"} {
set previous route
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

set hold_margin 0.1

# a net that shares its name with a cell is misread in the spef
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
write_db $build/eco_shift_input.odb

# extraction alters the routed wires, so it runs in a session of its own
set script $build/logs/eco_shift_extract.tcl
set channel [open $script w]
puts $channel "read_db $build/eco_shift_input.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $channel "write_spef $build/eco_shift.spef"
close $channel
exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/eco_shift.spef }

set ::clock_tree_built 1
read_constraints $constraints/shift.sdc
set_propagated_clock [all_clocks]

proc hold_summary {file} {
  global corners
  set channel [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-6s %10.3f %10.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $channel
}
set file [open $reports/eco_shift.txt w]
puts $file "scan shift hold, before and after repair\n[format "%-6s %10s %10s" corner "hold wns" "hold tns"]"
close $file
hold_summary $reports/eco_shift.txt
tee -quiet -append -file $reports/eco_shift.txt "report_checks -path_delay min -format end -group_path_count 10"

# cells that this session adds or moves are listed: the functional round clears the wires that
# no longer reach their pins before it extracts
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
# one round left a path between the clocks 29 ps short at the fast corner (RSZ-0064), which a second round mended
# repair_timing legalizes the cells that it adds; a full legalization moved 3,200 cells of the
# routed layout, whose wires then missed their pins, so it runs only if the check finds a fault
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
if {[catch {check_placement}]} { detailed_placement }
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend touched "new $name"
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    lappend touched "moved $name"
  }
}
set channel [open $build/eco_shift_cells.txt w]
puts $channel [join $touched "\n"]
close $channel
puts "eco: [llength $touched] cells added or moved by the scan shift hold repair"
check_placement -verbose -report_file_name $reports/eco_shift_check_placement.rpt
global_connect

hold_summary $reports/eco_shift.txt
puts [read [open $reports/eco_shift.txt]]
write_db $build/eco_shift.odb
exit
}
exec env ECO_PART=shift openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
set previous eco_shift
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# the shift session's routed wires no longer match the nets that its new cells split or whose
# cells it moved, and the spef writer emits such a net without connections, so these wires go
# before extraction, as does any net left without pins
set channel [open $build/eco_shift_cells.txt]
set shift_cells [split [string trim [read $channel]] "\n"]
close $channel
set stale 0
foreach line $shift_cells {
  # names keep their escapes, so the line is split by hand and not read as a list
  set kind [string range $line 0 [expr {[string first " " $line] - 1}]]
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  if {$name eq ""} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
  }
}
set dangling 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
puts "eco: wires of $stale nets at the shift session's new and moved cells cleared, $dangling nets without pins removed"

set diode_cell sg13g2_antennanp
set antenna_rounds 5
set hold_margin 0.1
# the layout is routed again after this repair, which moves some long nets, and sign-off's slow
# corner takes 1.12 times the extracted capacitance, so the repair keeps margins
set slew_margin 30
set cap_margin 30
set setup_margin 0.3

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5

# extraction alters the routed wires, after which the router stops on non-orthogonal segments
# (DRT-1010), so it runs in a session of its own on the saved database
proc extract {odb spef} {
  global build corners platform
  set script $build/logs/eco_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $corners { read_spef -corner $corner $spef }
}

proc timing_summary {file} {
  global corners
  set channel [open $file w]
  puts $channel [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $channel
  puts [read [open $file]]
}

# routed wires are longer than global routing had them, mostly where a net detours round an sram,
# so the repairs run once more on extracted parasitics
# a net that shares its name with a cell is misread in the spef, so such nets are renamed first
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
write_db $build/eco_input.odb
extract $build/eco_input.odb $build/eco_routed.spef
set ::clock_tree_built 1
read_constraints $constraints/func.sdc
set_propagated_clock [all_clocks]
timing_summary $reports/eco_before.txt

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
global_connect

# the router's own eco mode rips up neighbouring wires, the trunk's among them, and left two trunk
# nets open, so every signal wire is taken out and the layout is routed again from global routes
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"
# every net is routed globally again, with the global-route stage's layer adjustments. an
# incremental route started in this session knows nothing of the shift session's changes, and
# left 3,037 of their nets without guides, which the detailed router then skipped.
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_congestion.rpt

set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log -verbose 1]
detailed_route {*}$route_args
set round 0
set violations [check_antennas]
while {$violations && $round < $antenna_rounds} {
  repair_antennas $diode_cell -iterations 1
  detailed_route {*}$route_args
  set violations [check_antennas]
  incr round
}
set markers [detailed_route_num_drvs]

set file [open $reports/eco_summary.txt w]
puts $file "rerouted nets     $cleared"
puts $file "router markers    $markers"
puts $file "antenna nets      $violations"
puts $file "antenna rounds    $round"
puts $file "instances         [llength [$block getInsts]]"
close $file
puts [read [open $reports/eco_summary.txt]]
if {$markers || $violations || ![design_is_routed]} {
  write_db $build/eco_failed.odb
  error "the eco left $markers markers and $violations antenna nets, see $build/eco_failed.odb"
}
write_db $build/eco.odb
