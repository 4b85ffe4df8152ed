set previous place
set corners slow
source [file join [file dirname [info script]] setup.tcl]

read_constraints $constraints/func.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set block [ord::get_db_block]
set chain_count 8
set band_height 20.0
set lockup_cell sg13g2_dllrq_1
set port_buffer_cell sg13g2_buf_2
set scan_out_gate_cell sg13g2_and2_1
set enable_fanout 8
# the scan enable switches only between shift and capture, against the 50 ns shift clock, so each
# level of its tree starts from the smallest buffer that might serve it and the electrical repair
# below upsizes those whose slew or load is over a limit: in build H the leaves were all buf_2,
# 1,940 of them. its fanout stays at the Liberty limit of eight, which no sizing can raise.
set enable_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no cell $name" }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

proc new_inst {cell name x y} {
  global block
  set inst [odb::dbInst_create $block [master $cell] $name]
  if {$inst eq "NULL"} { error "instance $name exists already" }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# a tie cell that has lost its last load is removed with its net
proc drop_if_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set iterm [driver $net]
  if {$iterm ne "NULL"} { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

proc is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

# clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq ""} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $cell] || [string match sg13g2_lgcp* $cell]} {
      set input CLK
    } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
      set input A
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($cell)"
    }
    set source [clock_source [[$inst findITerm $input] getNet]]
  }
  set clock_of($net) $source
  return $source
}

# the unit tree of a clock net: the unit clock gate that it comes through, or the port for the
# free-running part of a tree. unit gates are the rmu_clock_gate wrappers, u_*gate.u_cell.
proc unit_tree {net} {
  global unit_of
  if {[info exists unit_of($net)]} { return $unit_of($net) }
  set tree ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set tree [$bterm getName] }
  }
  if {$tree eq ""} {
    set inst [[driver $net] getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $cell] && [regexp {^(g_\w+\[\d+\]\.)?u_\w*gate\.u_cell$} [plain_name $inst]]} {
      set tree [plain_name $inst]
    } else {
      set input [expr {[string match sg13g2_*lgcp* $cell] ? "CLK" : "A"}]
      set tree [unit_tree [[$inst findITerm $input] getNet]]
    }
  }
  set unit_of($net) $tree
  return $tree
}

# whether a clock net comes through a fine clock gate below its unit gate. such a flop is clocked
# a gate and a subtree later than the free flops of its unit, by up to half a nanosecond at slow in
# build E, whose clock-tree stage put 1,966 hold buffers mostly on scan inputs.
proc fine_gated {net} {
  global fine_of
  if {[info exists fine_of($net)]} { return $fine_of($net) }
  set gated 0
  if {![llength [$net getBTerms]]} {
    set inst [[driver $net] getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $cell]} {
      set gated [expr {![regexp {^(g_\w+\[\d+\]\.)?u_\w*gate\.u_cell$} [plain_name $inst]]}]
    } else {
      set gated [fine_gated [[$inst findITerm A] getNet]]
    }
  }
  set fine_of($net) $gated
  return $gated
}

# the first clock gate behind a clock net, or the port for a free-running net
proc first_gate {net} {
  global gate_of
  if {[info exists gate_of($net)]} { return $gate_of($net) }
  set gate ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set gate [$bterm getName] }
  }
  if {$gate eq ""} {
    set inst [[driver $net] getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set gate [plain_name $inst]
    } else {
      set gate [first_gate [[$inst findITerm A] getNet]]
    }
  }
  set gate_of($net) $gate
  return $gate
}

# flops, their clocks and the first stages of synchronizers
set flops {}
# spare flops stay off the chains
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell findMTerm SCD] eq "NULL"} continue
  if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} { error "[$inst getName] has no clock" }
  set name [plain_name $inst]
  set first_stage [regexp {(^|\.)u_(sync_\w+|\w+_reset(_\w+)?)\.stage1(\[\d+\])?\$} $name]
  # a flop without a reset has its RESET_B on a tie cell
  set reset 0
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$reset_net ne "NULL"} {
    set reset_driver [driver $reset_net]
    if {$reset_driver ne "NULL"} {
      set reset [expr {[[[$reset_driver getInst] getMaster] getName] ne "sg13g2_tiehi"}]
    } else {
      set reset [expr {[llength [$reset_net getBTerms]] > 0}]
    }
  }
  lassign [center $inst] x y
  lappend flops [dict create inst $inst name $name clock [clock_source $clock_net] unit [unit_tree $clock_net] \
    fine [fine_gated $clock_net] gate [first_gate $clock_net] first $first_stage reset $reset x $x y $y]
}
set clocks [lsort -unique [lmap flop $flops { dict get $flop clock }]]
if {$clocks ne {clk hclk}} { error "flops are clocked by $clocks" }
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} { incr registers }
}
if {$registers != [llength $flops]} { error "[expr {$registers - [llength $flops]}] flops have no scan input" }
set first_stages [llength [lsearch -all -exact [lmap flop $flops { dict get $flop first }] 1]]
puts "stitch: [llength $flops] flops, $first_stages synchronizer first stages"

# chain lengths within one flop of each other
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# cut the die west to east into one stripe a chain. the hclk flops stay one block, moved
# just enough that no stripe boundary splits them, so a chain changes clock at most once.
proc by_x {a b} { expr {[dict get $a x] < [dict get $b x] ? -1 : [dict get $a x] > [dict get $b x]} }
proc on_clock {flops clock} {
  set found {}
  foreach flop $flops { if {[dict get $flop clock] eq $clock} { lappend found $flop } }
  return $found
}
set clk_flops [lsort -command by_x [on_clock $flops clk]]
set hclk_flops [lsort -command by_x [on_clock $flops hclk]]
set hclk_x [expr {[tcl::mathop::+ {*}[lmap flop $hclk_flops { dict get $flop x }]] / [llength $hclk_flops]}]
set split 0
foreach flop $clk_flops { if {[dict get $flop x] < $hclk_x} { incr split } }
set start 0
foreach length $lengths {
  if {$split < $start + $length} {
    if {$split + [llength $hclk_flops] > $start + $length && [llength $hclk_flops] <= $length} {
      set split [expr {max($start, $start + $length - [llength $hclk_flops])}]
    }
    break
  }
  incr start $length
}
set sequence [concat [lrange $clk_flops 0 [expr {$split - 1}]] $hclk_flops [lrange $clk_flops $split end]]

# boustrophedon through horizontal bands, northwards or southwards
proc snake {flops north} {
  global band_height
  set bands {}
  foreach flop $flops { dict lappend bands [expr {int(floor([dict get $flop y] / $band_height))}] $flop }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} { set keys [lreverse $keys] }
  set order {}
  set east 1
  foreach band $keys {
    set row [lsort -command by_x [dict get $bands $band]]
    if {!$east} { set row [lreverse $row] }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# north through the west half of a stripe and back south through the east half,
# so both ends of a chain lie near the scan pins on the south edge
proc out_and_back {flops} {
  if {![llength $flops]} { return {} }
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  concat [snake [lrange $flops 0 [expr {$half - 1}]] 1] [snake [lrange $flops $half end] 0]
}

# a run ends on its last flop that has a reset and is no synchronizer first stage, so that
# scan_out is known once reset has acted, and no chain ends on a first stage
proc end_clear {run} {
  if {![llength $run]} { return $run }
  set last [lindex $run end]
  if {![dict get $last first] && [dict get $last reset]} { return $run }
  for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
    if {![dict get [lindex $run $index] first] && [dict get [lindex $run $index] reset]} {
      set moved [lindex $run $index]
      return [concat [lreplace $run $index $index] [list $moved]]
    }
  }
  return $run
}

# the flops of one unit tree follow each other, in the order of the path, and the trees in the
# order of their first flop on it. unit trees differ in insertion delay by up to a nanosecond,
# so a chain then crosses between them only where one unit's run ends.
# a group that ends on a synchronizer first stage ends instead on the last flop before it that
# is none, so that no lockup latch ever takes a first stage's output.
# within a unit, the flops behind fine gates come first, grouped by gate, and the free flops
# after them, each in the order of the path: a hop from a fine-gated flop to a free one launches
# later than it captures, which holds by itself, and the reverse hop never occurs.
proc by_unit {run} {
  set groups [dict create]
  foreach flop $run { dict lappend groups [dict get $flop unit] $flop }
  set order {}
  dict for {unit group} $groups {
    set gated {}
    set free {}
    set by_gate [dict create]
    foreach flop $group {
      if {[dict get $flop fine]} { dict lappend by_gate [dict get $flop gate] $flop } else { lappend free $flop }
    }
    # the flops of one fine gate follow each other, in the order of the path, and the gates in
    # the order of their first flop on it. fine gates' subtrees differ in insertion delay, so a
    # hop between two of them takes hold buffers where the capturing subtree is the later one:
    # build R's global route had 452 buffered hops of 6,453 between fine gates, and none of 6,183
    # within one (scripts/hold_gap/hold_sinks.py). grouping leaves one hop a gate.
    dict for {gate members} $by_gate { lappend gated {*}$members }
    set group [concat $gated $free]
    if {[dict get [lindex $group end] first]} {
      for {set index [expr {[llength $group] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict get [lindex $group $index] first]} {
          set moved [lindex $group $index]
          set group [concat [lreplace $group $index $index] [list $moved]]
          break
        }
      }
    }
    lappend order {*}$group
  }
  return $order
}

set chains {}
set start 0
foreach length $lengths {
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
  set hclk_run [end_clear [snake [on_clock $members hclk] 1]]
  set clk_run [end_clear [by_unit [out_and_back [on_clock $members clk]]]]
  # a chain with hclk flops opens on a clk flop, so that every scan_in is timed against clk
  if {[llength $hclk_run] && [llength $clk_run]} {
    set opener [lsearch -exact [lmap flop $clk_run { dict get $flop first }] 0]
    if {$opener < 0} { error "no clk flop can open the chain that holds the hclk flops" }
    set clk_run [concat [list [lindex $clk_run $opener]] [lreplace $clk_run $opener $opener]]
    lappend chains [concat [lrange $clk_run 0 0] $hclk_run [lrange $clk_run 1 end]]
  } else {
    lappend chains [concat $hclk_run $clk_run]
  }
}

# scan enable on every flop
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} { error "scan_en drives nothing" }

# chains from scan_in to scan_out, with a lockup latch where the clock changes
set lockups {}
set listing {}
set wire_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan_in\[$chain\] or scan_out\[$chain\] is missing" }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $in_term connect $net
  }
  set members [lindex $chains $chain]
  set rows {}
  set previous {}
  set wire 0.0
  set latches 0
  set position 0
  foreach flop $members {
    set inst [dict get $flop inst]
    if {$previous ne "" && ([dict get $previous clock] ne [dict get $flop clock] || [dict get $previous unit] ne [dict get $flop unit])} {
      # the latch is open while the launching clock is low, so it holds the bit for half a
      # cycle after the launching edge and the other clock, or the other unit's tree, captures
      # it on its next edge
      set launch [dict get $previous inst]
      if {[dict get $previous first]} { error "chain $chain would cross clocks after the synchronizer first stage [dict get $previous name]" }
      set x [expr {([dict get $previous x] + [dict get $flop x]) / 2}]
      set y [expr {([dict get $previous y] + [dict get $flop y]) / 2}]
      set latch [new_inst $lockup_cell "scan_lockup_$chain\_$latches" $x $y]
      set tie [new_inst sg13g2_tiehi "scan_lockup_tie_$chain\_$latches" $x $y]
      attach $latch D $net
      attach $latch GATE_N [[$launch findITerm CLK] getNet]
      attach $latch RESET_B [output_net $tie L_HI "scan_lockup_high_$chain\_$latches"]
      set net [output_net $latch Q "scan_lockup_out_$chain\_$latches"]
      lappend lockups $latch
      lappend rows [list lockup [dict get $previous clock] [plain_name $latch]]
      incr latches
    }
    attach $inst SCD $net
    attach $inst SCE $enable_net
    set net [output_net $inst Q "scan_chain_$chain\_[incr position]"]
    lappend rows [list $position [dict get $flop clock] [dict get $flop name]]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([dict get $flop x] - [dict get $previous x]) + abs([dict get $flop y] - [dict get $previous y])}]
    }
    set previous $flop
  }

  # scan_out stays low in functional use: the chain leaves through a gate that scan_en opens
  set gate [new_inst $scan_out_gate_cell "scan_out_gate_$chain" [dict get $previous x] [dict get $previous y]]
  attach $gate A $net
  attach $gate B $enable_net
  set net [output_net $gate X "scan_out_gated_$chain"]

  # scan_out was tied low through a buffer, which now carries the chain out
  set out_net [$out_term getNet]
  set iterm [driver $out_net]
  if {$iterm eq "NULL"} { error "scan_out\[$chain\] has no driver" }
  set inst [$iterm getInst]
  if {[is_tie $inst]} {
    if {[llength [$out_net getITerms]] > 1} { error "the tie on scan_out\[$chain\] drives other pins too" }
    $iterm disconnect
    odb::dbInst_destroy $inst
    set buffer [new_inst $port_buffer_cell "scan_out_buffer_$chain" [dict get $previous x] [dict get $previous y]]
    attach $buffer A $net
    attach $buffer X $out_net
  } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || [driver $tie_net] eq "NULL" || ![is_tie [[driver $tie_net] getInst]]} {
      error "scan_out\[$chain\] is driven by [$inst getName], which is not tied"
    }
    $input disconnect
    drop_if_unloaded $tie_net
    $input connect $net
  } else {
    error "scan_out\[$chain\] is driven by [$inst getName] ([[$inst getMaster] getName])"
  }
  dict set listing $chain [dict create length [llength $members] latches $latches rows $rows]
  lappend wire_lengths $wire
}

# scan enable tree in chain order, so that each buffer serves neighbours
set loads {}
foreach members $chains {
  foreach flop $members { lappend loads [list [[dict get $flop inst] findITerm SCE] [dict get $flop x] [dict get $flop y]] }
}

# the clock gates' test enables and the macro enables join the same tree, west to east
set others {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} continue
  lassign [center [$iterm getInst]] x y
  lappend others [list $iterm $x $y]
}
lappend loads {*}[lsort -real -index 1 $others]
puts "stitch: [llength $others] other scan_en loads join the enable tree"
set level 0
set enable_buffers 0
while {[llength $loads] > $enable_fanout} {
  set cell [lindex $enable_cells [expr {min($level, [llength $enable_cells] - 1)}]]
  set next {}
  for {set index 0} {$index < [llength $loads]} {incr index $enable_fanout} {
    set group [lrange $loads $index [expr {$index + $enable_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    set name "scan_enable_$level\_[llength $next]"
    set buffer [new_inst $cell "$name\_buffer" $x $y]
    set net [new_net $name]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr enable_buffers
  }
  set loads $next
  incr level
}

# chain rules
set faults {}
foreach members $chains {
  foreach flop $members {
    set inst [dict get $flop inst]
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend faults "[dict get $flop name]/$pin is unconnected" }
    }
  }
}
foreach members $chains {
  foreach flop $members {
    set net [[[dict get $flop inst] findITerm SCE] getNet]
    for {set depth 0} {$net ne $enable_net && $depth < 16} {incr depth} {
      set iterm [driver $net]
      if {$iterm eq "NULL"} break
      set net [[[$iterm getInst] findITerm A] getNet]
    }
    if {$net ne $enable_net} { lappend faults "[dict get $flop name]/SCE is not on scan_en" }
  }
}
foreach members $chains {
  set last [lindex $members end]
  if {[dict get $last first]} { lappend faults "a chain ends on the synchronizer first stage [dict get $last name]" }
  if {![dict get $last reset]} { lappend faults "a chain ends on [dict get $last name], which has no reset" }
}
# each scan_out leaves through its gate, opened by scan_en
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set gate [$block findInst "scan_out_gate_$chain"]
  set net [[$gate findITerm B] getNet]
  for {set depth 0} {$net ne $enable_net && $depth < 16} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  if {$net ne $enable_net} { lappend faults "scan_out_gate_$chain is not opened by scan_en" }
}
# func.sdc times every scan_in against clk
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[dict get [lindex $chains $chain 0] clock] ne "clk"} { lappend faults "chain $chain starts on an hclk flop" }
}
set counted [lmap members $chains { llength $members }]
if {[tcl::mathfunc::max {*}$counted] - [tcl::mathfunc::min {*}$counted] > 1} {
  lappend faults "chains are unbalanced: $counted"
}
if {[tcl::mathop::+ {*}$counted] != $total} { lappend faults "chains hold [tcl::mathop::+ {*}$counted] of $total flops" }
set names [lsort [lmap flop [concat {*}$chains] { dict get $flop name }]]
if {[llength [lsort -unique $names]] != [llength $names]} { lappend faults "a flop is on more than one chain" }
foreach fault [lrange $faults 0 19] { puts "stitch: $fault" }
if {[llength $faults]} { error "[llength $faults] scan faults" }

# legalization, then repair of the new nets and of the setup that the scan loads cost
detailed_placement
estimate_parasitics -placement
# every port that switches meets a buffer ahead of any logic, scan_in and scan_out too now that
# the chains are joined. the clock ports feed their trees' root buffers, and scan_en and
# scan_mode, held by case analysis in both modes, are left out. placed here, before repair,
# the buffers' nets are sized on the same estimates as the rest.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_supplies
check_placement -verbose -report_file_name $reports/stitch_check_placement.rpt

# chain listing, read by the scan shift simulation
set file [open $reports/scan_chains.txt w]
dict for {chain entry} $listing {
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [dict get $entry length] lockups [dict get $entry latches]"
  foreach row [dict get $entry rows] { puts $file [join $row " "] }
}
close $file

# summary
estimate_parasitics -placement
set file [open $reports/stitch_summary.txt w]
puts $file [format "%-6s %-10s %-11s %6s %8s %10s" chain "in" out flops lockups "hops (um)"]
dict for {chain entry} $listing {
  puts $file [format "%-6d %-10s %-11s %6d %8d %10.0f" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [dict get $entry length] [dict get $entry latches] [lindex $wire_lengths $chain]]
}
puts $file ""
puts $file "flops             $total"
puts $file "first stages      $first_stages, none at a chain end"
puts $file "lockup latches    [llength $lockups]"
set enable_masters {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} { dict incr enable_masters [[$inst getMaster] getName] }
}
puts $file "enable buffers    $enable_buffers in $level levels, after repair [join [lmap {name count} [lsort -stride 2 $enable_masters] { format "%s %d" $name $count }] ", "]"
puts $file [format "wns               %.3f ns before, %.3f ns after" $wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "tns               %.3f ns before, %.3f ns after" $tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "utilization       %.3f" [core_utilization]]
puts $file [format "instances         %d" [llength [$block getInsts]]]
close $file
set file [open $reports/stitch_summary.txt]
puts [read $file]
close $file

write_db $build/stitch.odb
write_verilog $build/stitch.v
