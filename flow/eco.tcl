# scan shift clocks clk and hclk together. the scan hops, the lockup latches and the reset paths
# take their shift-mode hold repair first (the functional paths between the clocks carry no hold
# check while shifting, see the shift constraints), by this script in a session of its own
# (ECO_PART=shift) that reads the shift constraints alone; the
# functional round (ECO_PART=func) reads that session's routed database. the electrical round,
# the one that make runs, reads the functional round's routed database, extracts it again and
# upsizes or buffers the drivers of the nets that are still over a slew or capacitance limit.
# each round routes only the nets that it changed, so the wires of every other net stay as the
# route stage left them.
# the shift constraints are not among the stage's hashed inputs: after a change to them, remove eco.hash.
set eco_part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : ""}]
if {$eco_part eq "shift"} {
  set previous route
  set part shift
} elseif {$eco_part eq "func"} {
  set previous eco_shift
  set part func
} elseif {$eco_part in {"" electrical}} {
  # ECO_PART=electrical starts from the saved functional round
  if {$eco_part eq ""} {
    foreach round {shift func} {
      exec env ECO_PART=$round openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
    }
  }
  set previous eco_func
  set part electrical
} else {
  error "ECO_PART is $eco_part, not shift, func or electrical"
}
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

set diode_cell sg13g2_antennanp
set antenna_rounds 5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# extraction alters the routed wires, after which the router stops on non-orthogonal segments
# (DRT-1010), so it runs in a session of its own on the saved database. sign-off's slow corner
# takes 1.12 times the extracted capacitance and its fast corner 0.88 times, so each corner
# reads a copy of the spef whose capacitance unit is scaled alike.
proc extract {odb spef {margin 1.0}} {
  global build corners platform
  set script $build/logs/eco_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  read_scaled $spef $margin
}

# reads an extracted spef at each corner, its capacitance scaled as sign-off scales it times margin
proc read_scaled {spef margin} {
  global corners
  foreach corner $corners {
    set scale [format %.4f [expr {[dict get {slow 1.12 fast 0.88} $corner] * $margin}]]
    set scaled [file rootname $spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -m1 {^\*C_UNIT} $scaled] ne "*C_UNIT $scale PF"} { error "$scaled: capacitance unit not scaled" }
    read_spef -corner $corner $scaled
  }
}

proc timing_summary {file} {
  global corners
  set channel [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $channel
}

# each instance's place, master and pin connections, to find the nets that a repair changed
proc connections {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $pins]
  }
  return $state
}

proc changed_nets {before after} {
  set nets {}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      foreach {pin net} [lindex $now 2] { dict set nets $net 1 }
    } elseif {[dict get $before $name] ne $now} {
      foreach {pin net} [concat [lindex [dict get $before $name] 2] [lindex $now 2]] { dict set nets $net 1 }
    }
  }
  dict for {name then} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $then 2] { dict set nets $net 1 }
    }
  }
  return [dict keys $nets]
}

# the route stage fills the free sites of the busiest rows with decap cells, so the decap cells
# near a cell that a round added or resized give way to it ahead of legalization. without that, in
# a trial on build P's power grid, ten hold buffers of the shift round found no free site (DPL-0036).
proc clear_decaps {moving} {
  global block
  set reach_x [ord::microns_to_dbu 10.0]
  set reach_y [ord::microns_to_dbu 4.0]
  set slack [ord::microns_to_dbu 5.0]
  set bucket [ord::microns_to_dbu 50.0]
  set windows {}
  foreach inst $moving {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set bx [expr {($x0 - $slack) / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {($y0 - $slack) / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend windows "$bx $by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]"
    if {![dict exists $windows $key]} continue
    foreach window [dict get $windows $key] {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# the latest arrival at a pin, at the slow corner
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# the clock pins of the registers on the paths of the link, output and scan ports, found as the
# clock tree stage finds them (flow/cts.tcl, port_registers)
proc port_register_pins {} {
  set inputs [get_ports {link*_data[*] link*_valid merged_ready scan_in[*]}]
  set outputs [get_ports {link*_ready merged_data[*] merged_valid scan_out[*]}]
  set pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
  }
  foreach port $outputs {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      lappend pins [get_property $path_end startpoint]
    }
  }
  set found {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL"} { error "[get_full_name $cell] is not in the database" }
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return [lsort -unique $found]
}

# the clock tree stage balances the port registers on placement estimates, within 0.3 ns of the
# latest, by chains of delay buffers (clock_port_N) in front of the early ones. in build I the
# extracted layout put link 2's port registers 0.4 ns behind the others: its unit tree's top nets
# (g_link[2].clk_link, clknet_0 and clknet_leaf_3 of g_link[2].clk_link) read 0.29 to 0.32 pF
# extracted against 0.06 to 0.09 pF estimated, and sign-off found 112 of 736 port registers more
# than 0.5 ns from the mean at slow. each group of port registers later than port_late above the
# mean loses delay buffers from the top of its chain, as many as bring its latest register there,
# and keeps the last buffer of its chain, which drives the group. it runs in the functional round.
proc balance_port_registers {report} {
  global block
  set port_late 0.2e-9
  set pins [port_register_pins]
  if {![llength $pins]} { error "balance_port_registers: no port register found" }
  set times {}
  foreach pin $pins { dict set times $pin [arrival $pin] }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  # the late registers by the chain that clocks them
  set groups {}
  dict for {pin time} $times {
    if {$time - $mean <= $port_late} continue
    set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_port_* [[$driver getInst] getName]]} {
      dict lappend groups "" $pin
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  set channel [open $report w]
  puts $channel [format "port registers    %d, mean arrival %.3f ns at slow, %d later than %.3f ns" [dict size $times] \
    [expr {$mean * 1e9}] [llength [concat {*}[dict values $groups]]] [expr {($mean + $port_late) * 1e9}]]
  set removed {}
  dict for {last members} $groups {
    if {$last eq ""} {
      puts $channel "no delay buffer in front of $members"
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $members { dict get $times $pin }]]
    set excess [expr {$latest - $mean - $port_late}]
    # the chain from the last buffer up to the leaf net that it hangs on
    set chain {}
    set inst [$block findInst $last]
    while {1} {
      set input [[$inst findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_port_* [[$driver getInst] getName]] || [llength [sinks_of $input]] != 1} break
      set inst [$driver getInst]
      lappend chain $inst
    }
    # from the top down, while the delay taken out stays short of the excess
    set taken 0.0
    set cut {}
    foreach buffer [lreverse $chain] {
      set delay [expr {[arrival "[$buffer getName]/X"] - [arrival "[$buffer getName]/A"]}]
      if {$taken >= $excess} break
      set taken [expr {$taken + $delay}]
      lappend cut $buffer
    }
    if {![llength $cut]} {
      puts $channel [format "%-20s %3d registers, %.3f ns late, no buffer above it to take out" $last [llength $members] [expr {($latest - $mean) * 1e9}]]
      continue
    }
    # the buffer below the cut takes the net above it
    set top [[[lindex $cut 0] findITerm A] getNet]
    set below [lindex [sinks_of [[[lindex $cut end] findITerm X] getNet]] 0]
    $below disconnect
    $below connect $top
    set outputs [lmap buffer $cut { [$buffer findITerm X] getNet }]
    foreach buffer $cut {
      lappend removed [$buffer getName]
      odb::dbInst_destroy $buffer
    }
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    puts $channel [format "%-20s %3d registers, %.3f ns late, %d delay buffers taken out (%.3f ns)" $last [llength $members] \
      [expr {($latest - $mean) * 1e9}] [llength $cut] [expr {$taken * 1e9}]]
  }
  close $channel
  return $removed
}

# input pins on a net
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}

# drivers of the nets over a slew or capacitance limit at any loaded corner, read from the
# checker's report; each one gets the next drive strength of its cell family, or a buffer at its
# output. a line of the report that is not understood stops the round.
proc fix_electrical {} {
  global block
  tee -quiet -variable log "report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 6"
  set drivers {}
  set lines 0
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.e]+\s+[-\d.e]+\s+-[\d.e]+\s+\(VIOLATED\)$} $line -> pin_name]} {
      error "fix_electrical: line not understood: $line"
    }
    incr lines
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts "eco electrical: $pin_name is a port; left as it is"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco electrical: $pin_name is on [$net getName], driven from a port; left as it is"
      continue
    }
    dict set drivers [[$driver getInst] getName] [get_nets -of_objects $pin]
  }
  puts "eco electrical: $lines pins over a limit, [dict size $drivers] drivers"
  set fixed {}
  # buffer names count on across the calls of a round
  global electrical_buffers
  if {![info exists electrical_buffers]} { set electrical_buffers 0 }
  dict for {name sta_net} $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {FIRM LOCKED} || [$master isBlock]} {
      puts "eco electrical: $name ([$master getName]) is fixed or a macro; left as it is"
      continue
    }
    set stronger ""
    if {[regexp {^(.*_)(\d+)$} [$master getName] -> family drive]} {
      foreach size {2 4 8 16} {
        if {$size > $drive && [get_lib_cells -quiet $family$size] ne "" && [[ord::get_db] findMaster $family$size] ne "NULL"} {
          set stronger $family$size
          break
        }
      }
    }
    if {$stronger ne ""} {
      puts "eco electrical: $name [$master getName] -> $stronger"
      if {![$inst swapMaster [[ord::get_db] findMaster $stronger]]} { error "fix_electrical: $name could not take $stronger" }
      lappend fixed $name
    } else {
      lassign [[[$block findInst $name] getFirstOutput] getAvgXY] ok x y
      set buffer_name eco_electrical_$electrical_buffers
      puts "eco electrical: $name [$master getName] drives [get_full_name $sta_net] through $buffer_name"
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name eco_electrical_net_$electrical_buffers
      lappend fixed $buffer_name
      incr electrical_buffers
    }
  }
  return $fixed
}

# a net that shares its name with a cell is misread in the spef
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
write_db $build/eco_${part}_input.odb
# the electrical round reads every capacitance 5% high, so that a driver within 5% of its slew or
# capacitance limit is upsized too: in build F's trial of the round, one flop output that the round
# had left at just under 300 fF read 300.6 fF at sign-off.
extract $build/eco_${part}_input.odb $build/eco_${part}.spef [expr {$part eq "electrical" ? 1.05 : 1.0}]

set ::clock_tree_built 1
if {$part eq "shift"} {
  read_constraints $constraints/shift.sdc
} else {
  read_constraints $constraints/func.sdc
}
set_propagated_clock [all_clocks]
set summary $reports/eco_${part}_timing.txt
set channel [open $summary w]
puts $channel "before repair\n[format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]"
close $channel
timing_summary $summary
tee -quiet -append -file $summary "report_checks -path_delay min_max -format end -group_path_count 5"

# the tree stage leaves the trunk's buffers and the unit gates FIRM, so that no legalization moves
# a pin of a double-width net; any of them still PLACED is held here too.
set held {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "eco $part: [llength $held] cells on trunk nets held in place"

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
set before [connections]

# a unit gate's clock comes straight off the trunk, over two nanoseconds ahead of its registers'
# clocks, so its enable has that much less time. link 3's enable is an OR of the port's valid,
# placed beside the port, that drove 0.262 pF of wire to the gate 500 um away: -0.526 ns at slow
# before build E's functional repair, which could not buffer the net (RSZ-0075). in the functional
# round the cell that drives a unit gate's enable moves beside the gate when it lies over 100 um
# away and takes a port's input, so that the long wire is driven by the strong port buffer ahead
# of it. (moved as well, the output gate's enable, which takes only register outputs, ended
# -0.044 ns short at slow in build E.)
set moved_enables 0
set moved_cells {}
if {$part eq "func"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![regexp {^(g_\w+\[\d+\]\.)?u_\w*gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} continue
    set enable [$inst findITerm GATE]
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$enable getAvgXY] ok gx gy
    lassign [$driver getAvgXY] ok dx dy
    if {abs($gx - $dx) + abs($gy - $dy) <= [ord::microns_to_dbu 100.0]} continue
    set cell [$driver getInst]
    # only an enable with an input from a port, whose arrival is late by its budget; the others
    # come from registers, whose wires are better left as placement made them
    set from_port 0
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { set from_port 1 }
      set source [$net getFirstOutput]
      if {$source ne "NULL" && [string match input* [[$source getInst] getName]]} { set from_port 1 }
    }
    if {!$from_port} continue
    puts "eco $part: [$cell getName] moves from [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] to the enable of [$inst getName]"
    $cell setLocation $gx $gy
    $cell setPlacementStatus PLACED
    lappend moved_cells $cell
    incr moved_enables
  }
  # decap cells make room and hold their places, since a decap moved under routed wires breaks metal1 spacing
  if {$moved_enables} { puts "eco $part: [clear_decaps $moved_cells] decap cells give way" }
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
puts "eco $part: $moved_enables unit gate enable drivers moved beside their gates"

# a fine gate's enable can come from a port too. in build AA a nor3 of link 1's valid, placed beside
# the port, drove 0.21 pF of wire to a gate of link 1's buffer 330 um away and a cell beside itself:
# about -0.28 ns at slow, read 5% high, and repair_timing could not buffer the net (RSZ-0075, then
# RSZ-0074 in the electrical round). the driver stays for its other loads, and a sg13g2_buf_8
# beside it takes the gate alone, so that the long wire has a strong driver. the nor3 takes the
# valid through an inverter, so the port is looked for up to three cells back.
proc reaches_port {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} continue
    if {[string match input* [[$source getInst] getName]]} { return 1 }
    if {$depth > 1 && ![[[$source getInst] getMaster] isSequential] && [reaches_port [$source getInst] [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}
set buffered_enables {}
if {$part eq "func"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[regexp {^(g_\w+\[\d+\]\.)?u_\w*gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} continue
    set enable [$inst findITerm GATE]
    if {[$enable getNet] eq "NULL"} continue
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$enable getAvgXY] ok gx gy
    lassign [$driver getAvgXY] ok dx dy
    if {abs($gx - $dx) + abs($gy - $dy) <= [ord::microns_to_dbu 100.0]} continue
    if {![reaches_port [$driver getInst] 3]} continue
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$inst getName]/GATE"] \
      -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] -buffer_name eco_enable]
    set buffer [sta::sta_to_db_inst $buffer]
    puts "eco $part: [$buffer getName] beside [[$driver getInst] getName] drives the enable of [$inst getName], [ord::dbu_to_microns [expr {abs($gx - $dx) + abs($gy - $dy)}]] um away"
    lappend buffered_enables [$buffer getName]
  }
}
puts "eco $part: [llength $buffered_enables] fine gate enables buffered beside their drivers"

# repair_timing can stop on a net whose global route it cannot read (RSZ-0074, seen once its
# makeBufferedNet had failed on the net, RSZ-0075). the repairs made up to then stand, the pass
# goes on, and sign-off judges the slack that is left.
proc repair_setup {margin} {
  global part
  if {[catch {repair_timing -setup -setup_margin $margin -repair_tns 100} message]} {
    puts "eco $part: repair_timing -setup stopped: $message"
  }
}

# repair on extracted parasitics. the nets that it changes are routed again, so electrical
# repair keeps a small margin for their new wires.
# on build P's final database the eco's reading of hold at fast equalled sign-off's on all fifteen
# paths of its report in each mode, and the rounds after the shift round raised the worst scan hop
# from 0.055 ns estimated to 0.097 ns signed off, so every round keeps a small hold margin. at
# 0.1 ns the shift round had cost 1,348 delay cells in build P.
set hold_margin 0.03
if {$part eq "shift"} {
  # one round left a path between the clocks 29 ps short at the fast corner (RSZ-0064), which a second round mended
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -hold -hold_margin $hold_margin
} elseif {$part eq "func"} {
  # the port balance comes ahead of the functional repair, so that the electrical round reads its
  # routed result: taken out in the electrical round itself (build I2), it left two mux outputs of
  # link 2 at 302.1 and 302.7 fF against 300 at sign-off, which that round's own extraction,
  # taken before its changes were routed, had not shown.
  set removed [balance_port_registers $reports/eco_${part}_port_registers.txt]
  puts "eco $part: [llength $removed] port delay buffers taken out: $removed"
  repair_design -slew_margin 15 -cap_margin 15
  repair_setup 0.1
  # the functional mode times the scan hops too, so with a margin of 0.1 ns this round took over the
  # shift round's share: 1,537 hold buffers in build Q, and 15 with the smaller margin
  repair_timing -hold -hold_margin $hold_margin
} else {
  # repair_design judges the nets that it changes on wire load models (EST-0027), which here give
  # no wire: in build F it left 15 drivers over 300 fF once their nets were routed, among them
  # buffers that it had added itself (fanout20356, 9 pins over 454 x 718 um) and drivers of wires
  # up to 690 um long (the link buffers' front_data muxes). this round reads the routed
  # functional database, extracted, and gives each driver that is still over a slew or
  # capacitance limit the next drive strength of its cell, or a sg13g2_buf_4 at its output
  # where its cell has none.
  set fixed [fix_electrical]
  puts "eco $part: [llength $fixed] drivers upsized or buffered: $fixed"
  if {[llength $fixed]} {
    # only the changed cells move in legalization; the others stay where the routed layout has them
    set moving {}
    foreach inst [$block getInsts] {
      if {[$inst getName] in $fixed || [string match eco_electrical_* [$inst getName]]} { lappend moving $inst }
    }
    puts "eco $part: [clear_decaps $moving] decap cells give way"
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $fixed && ![string match eco_electrical_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {[catch {check_placement}]} { detailed_placement }
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
  # the functional round repairs setup on its own extraction, but the nets that it changes are
  # routed only after, and build G's round ended 0.081 ns short at sign-off on two endpoints of
  # g_engine[1]'s sweep tree (-0.393 ns estimated after its repair). this round's extraction of
  # the routed result, read 5% high, takes the last setup and hold repair. its own changes are
  # routed after it too: with a setup margin of 0.05 ns, build I3's round ended at +0.049 ns
  # estimated and finish read -0.003 ns (g_engine[1]'s sweep tree, fifo_second[3]), so the
  # margin is 0.1 ns.
  repair_setup 0.1
  repair_timing -hold -hold_margin $hold_margin
}
# repair_timing places the cells that it adds without legalizing them all: in build I's shift round
# the new hold buffers left 1,232 overlaps, and the full legalization that followed moved cells up
# to 66 um, so that 9,821 nets changed. legalization therefore moves only the cells that the round
# added or resized; every other cell is LOCKED while it runs, and it runs only if the check finds
# a fault.
if {[catch {check_placement}]} {
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} { lappend moving $inst }
  }
  puts "eco $part: [clear_decaps $moving] decap cells give way"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "eco $part: [llength $locked] cells held while the new and resized cells were legalized"
}
check_placement -verbose -report_file_name $reports/eco_${part}_check_placement.rpt
global_connect
set channel [open $summary a]
puts $channel "after repair, changed nets estimated"
close $channel
timing_summary $summary

# changed nets lose their wires and are routed again, globally and then in detail
set changed [changed_nets $before [connections]]
set cleared 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco $part: [llength $changed] nets changed, wires of $cleared cleared"

# the router's eco mode rips up parts of the trunk nets' double-width wires beside the changed nets
# and leaves them open (DRT-0206: build D on clock_trunk_net, build E on clock_branch_0_net and
# clock_branch_2_net), or routes them again off the trunk layers (build H's shift round: three
# branch nets with up to 32.4 um on Metal3 at minimum width), so in every round the nets under a
# non-default rule lose their wires, ahead of the incremental global route, and are routed whole
proc clear_trunks {block} {
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunks
    }
  }
  return $trunks
}
puts "eco $part: wires of [clear_trunks $block] nets under a non-default rule cleared"
global_route -end_incremental -congestion_report_file $reports/eco_${part}_congestion.rpt


set route_args [list -output_drc $reports/eco_${part}_drc.rpt -output_maze $build/logs/eco_${part}_maze.log -verbose 1]
detailed_route {*}$route_args
# the router can leave a net open that it ripped up beside a changed one; such nets lose their
# wires and the router runs once more
tee -variable log "design_is_routed -verbose"
if {![design_is_routed]} {
  set words {}
  foreach word [regexp -all -inline {\S+} $log] { dict set words $word 1 }
  set reopened 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $words [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr reopened
    }
  }
  puts "eco $part: wires of $reopened open nets cleared"
  detailed_route {*}$route_args
}
set round 0
set violations [check_antennas]
while {$violations && $round < $antenna_rounds} {
  repair_antennas $diode_cell -iterations 1
  detailed_route {*}$route_args
  set violations [check_antennas]
  incr round
}

# the electrical round's own changes are routed after its extraction, and the router moves the
# wires of nets beside them: in builds I2 and I3 two mux outputs of link 2's buffer (front_data[42]
# and [58]), under the limit in the round's extraction, came out at 302 to 308 fF against 300 at
# sign-off, and in build I5 one sweep tree endpoint of g_engine[1] that the round's repair had left
# above its 0.1 ns margin came out 0.003 ns short. so the routed result is extracted again, with
# slack read at sign-off's scaling and the limits with capacitance read 5% high, and while a
# driver is over a limit or a setup or hold slack is negative, the drivers are upsized or
# buffered, setup and hold are repaired with a 0.05 ns margin on the 5% high reading, and the
# changed nets are routed again, up to check_passes times. a pass that finds nothing ends the
# loop; a driver still over a limit at the last try stops the round. build I6's fourth pass read
# -0.001 ns of setup on the 5% high reading, where sign-off's reading of its third pass gave
# +0.166 ns, so the slack that ends the loop is read as sign-off reads it.
set check_passes 4

# a net whose extracted parasitics leave some of its loads unjoined, though the router and LVS find
# it whole: in build AB the tie net of one spare group (spare_54_low_2) read so in this round's
# extraction and at sign-off, whose parasitics check failed on it. such a net loses its wires and is
# routed again in the next check pass.
proc partial_nets {} {
  global block
  tee -quiet -variable report "report_parasitic_annotation -report_unannotated"
  set nets {}
  set listing 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found } $line]} {
      set listing 0
    } elseif {$listing && [regexp {^ (\S+)/(\S+)$} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]] }
      if {$inst eq "NULL"} {
        puts "eco: no instance $inst_name for a net with loads unjoined in the extraction, left to sign-off"
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} { lappend nets [$net getName] }
    }
  }
  return $nets
}

# the router gives a net whose wires were cleared the same wires again, so a tie net that reads
# unjoined in two passes in a row gets its tie cell moved onto its first load by name, and
# legalization puts it beside that load: in build AF spare_40_low_1, whose tie cell sat 13 um from
# its loads, read so in three passes
proc move_ties {nets} {
  global block
  set moved {}
  foreach name $nets {
    set net [$block findNet $name]
    set tie ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]] || ![llength $loads]} {
      puts "eco: $name has no tie cell to move, left as routed"
      continue
    }
    set load [$block findInst [lindex [lsort $loads] 0]]
    $tie setLocation {*}[$load getLocation]
    $tie setOrient [$load getOrient]
    puts "eco: tie cell [$tie getName] of $name moved onto [$load getName]"
    lappend moved $tie
  }
  return $moved
}

if {$part eq "electrical"} {
  set partial_before {}
  for {set pass 1} {$pass <= $check_passes} {incr pass} {
    write_db $build/eco_electrical_check.odb
    extract $build/eco_electrical_check.odb $build/eco_electrical_check.spef 1.0
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    # the netlist is unchanged since the extraction, so the same spef is read again, 5% high
    read_scaled $build/eco_electrical_check.spef 1.05
    set partial [partial_nets]
    puts "eco $part: check pass $pass, [llength $partial] nets with loads unjoined in the extraction: $partial"
    global_route -start_incremental
    set check_before [connections]
    set fixed [fix_electrical]
    puts [format "eco %s: check pass %d, setup %.3f ns, hold %.3f ns, %d drivers over a limit: %s" $part $pass $setup_wns $hold_wns [llength $fixed] $fixed]
    if {![llength $fixed] && ![llength $partial] && $setup_wns >= 0.0 && $hold_wns >= 0.0} {
      global_route -end_incremental
      break
    }
    if {$pass == $check_passes} {
      # drivers still over a limit stop the round. a slack still negative at sign-off's scaling
      # is printed and left to sign-off, which judges it, so that the round leaves a layout.
      if {[llength $fixed]} {
        error [format "eco %s: after %d check passes, setup %.3f ns, hold %.3f ns, drivers over a limit: %s" $part $check_passes $setup_wns $hold_wns $fixed]
      }
      puts [format "eco %s: after %d check passes, setup %.3f ns and hold %.3f ns at sign-off's scaling, left to sign-off" $part $check_passes $setup_wns $hold_wns]
      if {[llength $partial]} { puts "eco $part: after $check_passes check passes, nets with loads unjoined in the extraction, left to sign-off: $partial" }
      global_route -end_incremental
      break
    }
    if {$setup_wns < 0.0} { repair_setup 0.05 }
    if {$hold_wns < 0.0} { repair_timing -hold -hold_margin 0.05 }
    set again {}
    foreach name $partial {
      if {[lsearch -exact $partial_before $name] >= 0} { lappend again $name }
    }
    set partial_before $partial
    set ties [move_ties $again]

    # only the cells that this pass added, resized or moved move in legalization
    set moving $ties
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $check_before $name] || [lindex [dict get $check_before $name] 1] ne [[$inst getMaster] getName]} { lappend moving $inst }
    }
    puts "eco $part: check pass $pass, [clear_decaps $moving] decap cells give way"
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $check_before $name]} continue
      if {[lsearch -exact $ties $inst] >= 0} continue
      if {[lindex [dict get $check_before $name] 1] ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {[catch {check_placement}]} { detailed_placement }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    set check_changed [changed_nets $check_before [connections]]
    foreach name $partial {
      if {[lsearch -exact $check_changed $name] < 0} { lappend check_changed $name }
    }
    puts "eco $part: check pass $pass, [llength $check_changed] nets changed"
    foreach name $check_changed {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    lappend changed {*}$check_changed
    # as in the round itself, the trunk nets are routed whole. build M's electrical round ended
    # with 10.3 um of clock_trunk_net on Metal3 at minimum width, and the clock-route check stopped
    # it, after its first check pass had routed 14 changed nets with the trunk's wires left in place
    puts "eco $part: check pass $pass, wires of [clear_trunks $block] nets under a non-default rule cleared"
    global_route -end_incremental
    detailed_route {*}$route_args
    set violations [check_antennas]
    while {$violations && $round < $antenna_rounds} {
      repair_antennas $diode_cell -iterations 1
      detailed_route {*}$route_args
      set violations [check_antennas]
      incr round
    }
  }
}
set markers [detailed_route_num_drvs]
foreach inst $held { $inst setPlacementStatus PLACED }

# the routed database is saved ahead of the summary, so that a fault there loses no routing.
# the clock-route check then reads it, and a round whose trunk nets are off their layers, width or
# spacing stops the stage, its database saved as eco_ROUND_failed.odb.
set routed [design_is_routed]
set result [dict get {shift eco_shift func eco_func electrical eco} $part]
write_db $build/eco_${part}_routed.odb
set clock_route_script [file join [file dirname [info script]] .. scripts clock_route clock_route.tcl]
set clock_route_report $reports/eco_${part}_clock_route.txt
set clock_route_ok [expr {![catch {exec env CHECK_ODB=$build/eco_${part}_routed.odb CHECK_REPORT=$clock_route_report \
  openroad -no_init -no_splash -exit $clock_route_script >& $build/logs/eco_${part}_clock_route.log}]}]
puts "eco $part: clock-route check [expr {$clock_route_ok ? "passed" : "failed"}], see $build/logs/eco_${part}_clock_route.log"
if {$markers || $violations || !$routed || !$clock_route_ok} { set result eco_${part}_failed }
file rename -force $build/eco_${part}_routed.odb $build/$result.odb

set lines [list "changed nets      [llength $changed]" "rerouted nets     $cleared" "clock route       [expr {$clock_route_ok ? "pass" : "FAIL, see $clock_route_report"}]" "router markers    $markers" \
  "antenna nets      $violations" "antenna rounds    $round" "instances         [llength [$block getInsts]]"]
set summary_channel [open $reports/eco_${part}_summary.txt w]
puts $summary_channel [join $lines "\n"]
close $summary_channel
puts [join $lines "\n"]
if {$markers || $violations || !$routed || !$clock_route_ok} {
  error "the eco's $part round left $markers markers, $violations antenna nets, routed $routed, clock route [expr {$clock_route_ok ? "passed" : "failed"}], see $build/$result.odb"
}
