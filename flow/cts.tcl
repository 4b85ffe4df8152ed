set previous stitch
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

set trunk_buffer sg13g2_buf_16
set delay_buffer sg13g2_buf_2
set level_span 200.0
# global routing repairs hold again with a margin, on better parasitics
set hold_margin 0.0

read_constraints $constraints/func.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend found $iterm }
  }
  return $found
}

# the nets of each pass below are taken in order of name. a database handle's text holds its
# address, so a list sorted on handles changes order from run to run: build M's tree named one
# span copy clock_span_450 where build K's, made from the same placement, named it clock_span_453,
# and global routing differed from there on.
proc unique_nets {nets} {
  set named {}
  foreach net $nets { dict set named [$net getName] $net }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# centre the cell on a point and leave it to the legalizer
proc move_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# the grid joins every Metal1 rail to the TopMetal1 straps above it, so under each strap a stack
# of vias at every row blocks Metal2 to Metal5. a trunk buffer centred on the clk pin's x put its
# input pin under the VSS strap at 1386.78 to 1392.78 um: the trunk had to reach it through a jog
# below Metal4 out of the strap's column, 9.8 um on Metal3 after build M's functional round and
# 10.3 um after its electrical round, against the clock-route check's 10 um. each trunk buffer
# therefore moves sideways, the shorter way, until the cell lies strap_clearance clear of every
# TopMetal1 strap.
set strap_clearance [ord::microns_to_dbu 1.0]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < 0.9 * [[$block getCoreArea] dy]} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
if {![llength $straps]} { error "no TopMetal1 strap found" }
proc clear_of_straps {x width} {
  global straps strap_clearance
  set left [expr {$x - $width / 2}]
  foreach strap $straps {
    lassign $strap low high
    if {$left + $width + $strap_clearance <= $low || $left >= $high + $strap_clearance} continue
    set west [expr {$low - $strap_clearance - $width}]
    set east [expr {$high + $strap_clearance}]
    set left [expr {$left - $west <= $east - $left ? $west : $east}]
  }
  foreach strap $straps {
    lassign $strap low high
    if {!($left + $width + $strap_clearance <= $low || $left >= $high + $strap_clearance)} {
      error "a trunk buffer at x [ord::dbu_to_microns $x] um fits no gap between TopMetal1 straps"
    }
  }
  return [expr {$left + $width / 2}]
}

# the middle of the gap between two TopMetal1 straps that lies nearest x. the trunk and branch
# buffers stand there, so that the router reaches their pins on the spine without a jog: with the
# buffers beside a strap, build M's route stage reached clock_branch_2 through 12.7 um of Metal3.
proc gap_centre {x} {
  global straps
  set sorted [lsort -integer -index 0 $straps]
  set best ""
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set low [lindex $sorted $i 1]
    set high [lindex $sorted [expr {$i + 1}] 0]
    if {$high <= $low} continue
    set centre [expr {($low + $high) / 2}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
  }
  if {$best eq ""} { error "no gap between TopMetal1 straps" }
  return $best
}

proc add_buffer {name input x y} {
  global block trunk_buffer
  set master [[ord::get_db] findMaster $trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set clear [clear_of_straps $x [$master getWidth]]
  if {$clear != $x} { puts [format "clock: %s moves %.2f um off a TopMetal1 strap" $name [ord::dbu_to_microns [expr {$clear - $x}]]] }
  move_cell $inst $clear $y
  $inst setSourceType TIMING
  return $output
}

# unit gates and the registers clocked straight from clk
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set free {}
foreach iterm [sinks $clock_net] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[regexp {^(g_\w+\[\d+\]\.)?u_(\w+_)?gate\.} $name]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free $iterm
  }
}
puts "clock: [llength $gates] unit gates, [llength $free] sinks without a unit gate"
if {[llength $gates] < 10} { error "found [llength $gates] unit clock gates, expected ten" }

# the ungated sinks hang on a buffer of their own, which ends a branch like a gate
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [centroid $free] free_x free_y
set free_net [add_buffer clock_free $clock_net $free_x $free_y]
[$block findInst clock_free] setSourceType NETLIST
foreach iterm $free {
  $iterm disconnect
  $iterm connect $free_net
}
set ends [list [list [$block findInst clock_free] $free_x $free_y]]

# each gate sits at the centroid of its own registers, where its enable logic also lies. the sram is
# left out, since it takes its clock from a tap of its own. a gate drives only a strong buffer beside
# it, because its own output stage can't drive a tree root across a channel.
set gate_buffers {}
foreach gate $gates {
  set clock_out [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [sinks $clock_out] {
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
  }
  lassign [centroid $registers] x y
  move_cell $gate $x $y
  lappend ends [list $gate $x $y]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clock_gate_[llength $gate_buffers]]
  set drive [odb::dbNet_create $block clock_gate_[llength $gate_buffers]]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $drive
  [$buffer findITerm A] connect $drive
  [$buffer findITerm X] connect $clock_out
  move_cell $buffer $x $y
  lappend gate_buffers $buffer
}

# branch levels: ends within level_span of the lowest end of a level share one branch
set level_span [ord::microns_to_dbu $level_span]
set levels {}
set level {}
foreach end [lsort -integer -index 2 $ends] {
  if {[llength $level] && ([lindex $end 2] - [lindex $level 0 2] > $level_span || [llength $level] == 3)} {
    lappend levels $level
    set level {}
  }
  lappend level $end
}
lappend levels $level

# root at the clock pin, trunk buffer halfway up the spine, one branch buffer a level
set core [$block getCoreArea]
set level_ys {}
foreach level $levels {
  set y 0
  foreach end $level { incr y [lindex $end 2] }
  lappend level_ys [expr {$y / [llength $level]}]
}
set root_net [add_buffer clock_root $clock_net $trunk_x [$core yMin]]
set trunk_y [expr {([tcl::mathfunc::min {*}$level_ys] + [tcl::mathfunc::max {*}$level_ys]) / 2}]
set spine_x [gap_centre $trunk_x]
puts [format "clock: trunk and branch buffers at x %.2f um" [ord::dbu_to_microns $spine_x]]
set trunk_net [add_buffer clock_trunk $root_net $spine_x $trunk_y]
set trunk_nets [list $clock_net $root_net $trunk_net]
set index 0
foreach level $levels y $level_ys {
  set branch [add_buffer clock_branch_$index $trunk_net $spine_x $y]
  lappend trunk_nets $branch
  set names {}
  foreach end $level {
    set inst [lindex $end 0]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    $input disconnect
    $input connect $branch
    lappend names [string map {\\ {}} [$inst getName]]
  }
  puts [format "clock: branch %d at y %.1f um to %s" $index [ord::dbu_to_microns $y] [join $names ", "]]
  incr index
}

# trunk wires at twice the minimum width and spacing on metal4 and metal5. the lower layers keep
# the default rule, because the clk pin sits one track from its neighbours on metal2.
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

global_connect
detailed_placement
foreach net [concat [lrange $trunk_nets 1 end] $free_net] { [[$net getFirstOutput] getInst] setPlacementStatus FIRM }
foreach inst [concat $gates $gate_buffers] { $inst setPlacementStatus FIRM }

# a diode abutting every input's cell on the trunk, so that antenna repair adds none there. a repair
# diode lands wherever a site is free: one on clock_branch_2 stood 15 um from its gate and joined the
# branch by a 38.8 um stub of minimum-width metal2, and diodes left to the legalizer stood up to
# 15 um from their inputs. each takes the right side of its cell, or the left where a trunk cell
# stands there, and the legalizer moves the cells that it lands on.
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set held [concat $gates $gate_buffers [lmap net [lrange $trunk_nets 1 end] {[$net getFirstOutput] getInst}]]
set trunk_diodes {}
foreach net $trunk_nets {
  foreach iterm [sinks $net] {
    set cell [$iterm getInst]
    set box [$cell getBBox]
    set width [$diode_master getWidth]
    set x [$box xMax]
    foreach other $held {
      if {$other ne $cell && [overlaps [$other getBBox] $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        set x [expr {[$box xMin] - $width}]
      }
    }
    foreach diode [lmap {diode input} $trunk_diodes { set diode }] {
      if {[overlaps [$diode getBBox] $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        set x [expr {[$box xMin] - $width}]
      }
    }
    set diode [odb::dbInst_create $block $diode_master clock_diode_[expr {[llength $trunk_diodes] / 2}]]
    $diode setOrient [$cell getOrient]
    $diode setLocation $x [$box yMin]
    $diode setPlacementStatus FIRM
    lappend trunk_diodes $diode $iterm
  }
}
detailed_placement

# trees below the gates and the free buffer, and hclk from its pin. below the gates every buffer
# drives at most eight sinks over short wires, where the larger buffers that the builder would
# pick add area and clock power and buy no skew. the builder passes over a net only when its
# driver is a timing buffer of one of its own masters, so the trunk buffers take the small master
# while the trees are built and their own after, and the trunk is not buffered again.
set trunk_cells [lmap net [lrange $trunk_nets 1 end] {[$net getFirstOutput] getInst}]
foreach inst $trunk_cells { $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4] }
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
foreach inst $trunk_cells { $inst swapMaster [[ord::get_db] findMaster $trunk_buffer] }

# nets from the clk port to an end, the end's own input net first
proc trunk_path {inst} {
  set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
  set net [$input getNet]
  set path [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
  return $path
}

# the builder's latency balancing also puts delay buffers into the trunk. they are taken out again,
# and the ends are balanced below instead.
set inserted {}
foreach end $ends {
  foreach net [lrange [trunk_path [lindex $end 0]] 0 end-1] {
    set cell [[$net getFirstOutput] getInst]
    if {![string match clock_* [$cell getName]]} { lappend inserted [$cell getName] }
  }
}
set inserted [lsort -unique $inserted]
puts "clock: [llength $inserted] buffers of the tree builder taken out of the trunk"
if {[llength $inserted]} { remove_buffers {*}$inserted }

# clock nets below the ends, through buffers and gates
proc clock_nets {net} {
  set found [list $net]
  foreach iterm [sinks $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [$master getName] eq $::clock_gate_cell} {
      lappend found {*}[clock_nets [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  return $found
}

# a tree net whose sinks lie far apart has a slow edge at its far end: in the eco build a buf_8
# net of five sinks reached 242 ps at the typical corner, against a limit of 150. the sinks of a
# buffer-driven leaf net wider than leaf_span are split in two along its longer side, and the
# half farther from the buffer takes a copy of it, placed at that half's centroid.
set leaf_span [ord::microns_to_dbu 150.0]
set span_clones 0
proc sink_box {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set nets {}
  foreach end $ends { lappend nets {*}[lrange [clock_nets [[[lindex $end 0] getFirstOutput] getNet]] 1 end] }
  lappend nets {*}[clock_nets [[$block findBTerm hclk] getNet]]
  set added 0
  foreach net [unique_nets $nets] {
    set loads [sinks $net]
    set driver [$net getFirstOutput]
    if {[llength $loads] < 2 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    # only leaf nets: the upper nets of a tree join buffers that lie far apart by design
    set leaf 1
    foreach iterm $loads {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} { set leaf 0 }
    }
    if {!$leaf} continue
    lassign [sink_box $loads] x0 y0 x1 y1
    if {($x1 - $x0) + ($y1 - $y0) <= $leaf_span} continue
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set loads [lsort -command [list apply {{axis a b} {
      set pa [lindex [$a getAvgXY] $axis]
      set pb [lindex [$b getAvgXY] $axis]
      expr {$pa < $pb ? -1 : $pa > $pb ? 1 : 0}
    }} $axis] $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    lassign [$driver getAvgXY] ok dx dy
    set here [lindex [list {} $dx $dy] $axis]
    set low_mid [lindex [centroid $low] [expr {$axis - 1}]]
    set high_mid [lindex [centroid $high] [expr {$axis - 1}]]
    set far [expr {abs($high_mid - $here) >= abs($low_mid - $here) ? $high : $low}]
    set clone [odb::dbInst_create $block [$inst getMaster] clock_span_$span_clones]
    set output [odb::dbNet_create $block clock_span_$span_clones]
    $clone setSourceType TIMING
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    move_cell $clone {*}[centroid $far]
    incr span_clones
    incr added
  }
  if {!$added} break
}
puts "clock: $span_clones buffers cloned so that no leaf net spans over [ord::dbu_to_microns $leaf_span] um"

# a unit spread over both sides of its sram has clock nets that detour round the sram once routed,
# at three times the length that placement estimates. every gate or small buffer that drives a net
# wider than clock_span takes a stronger driver: a buffer beside the gate, or a larger master.
set clock_span [ord::microns_to_dbu 120.0]
set strong_buffer sg13g2_buf_8
set nets {}
foreach end $ends { lappend nets {*}[lrange [clock_nets [[[lindex $end 0] getFirstOutput] getNet]] 1 end] }
lappend nets {*}[clock_nets [[$block findBTerm hclk] getNet]]
set drivers 0
set resized 0
foreach net [unique_nets $nets] {
  set box [$net getTermBBox]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$box dx] + [$box dy] <= $clock_span} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $clock_gate_cell} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $strong_buffer] clock_drive_$drivers]
    set drive [odb::dbNet_create $block clock_drive_$drivers]
    $driver disconnect
    $driver connect $drive
    [$buffer findITerm A] connect $drive
    [$buffer findITerm X] connect $net
    lassign [$driver getAvgXY] ok x y
    move_cell $buffer $x $y
    incr drivers
  } elseif {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster [[ord::get_db] findMaster $strong_buffer]
    incr resized
  }
}
puts "clock: $drivers gates given a driver and $resized tree buffers resized for nets over [ord::dbu_to_microns $clock_span] um"

# the library allows eight loads on any pin, clocks too, and the builder's first buffer below a
# small gate can drive sixteen. such a buffer is cloned, each copy takes up to eight of the sinks
# in order of x, and a pass repeats where the copies overload the net above.
set clock_fanout 8
set clones 0
for {set pass 0} {$pass < 8} {incr pass} {
  set nets {}
  foreach end $ends { lappend nets {*}[lrange [clock_nets [[[lindex $end 0] getFirstOutput] getNet]] 1 end] }
  lappend nets {*}[clock_nets [[$block findBTerm hclk] getNet]]
  set added 0
  foreach net [unique_nets $nets] {
    set loads [sinks $net]
    set driver [$net getFirstOutput]
    if {[llength $loads] <= $clock_fanout || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads [lsort -command {apply {{a b} {
      lassign [$a getAvgXY] ok ax ay
      lassign [$b getAvgXY] ok bx by
      expr {$ax < $bx ? -1 : $ax > $bx ? 1 : 0}
    }}} $loads]
    set groups [expr {([llength $loads] + $clock_fanout - 1) / $clock_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set feed [[$inst findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set clone [odb::dbInst_create $block [$inst getMaster] clock_split_$clones]
      set output [odb::dbNet_create $block clock_split_$clones]
      $clone setSourceType TIMING
      [$clone findITerm A] connect $feed
      [$clone findITerm X] connect $output
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      move_cell $clone {*}[centroid $members]
      incr clones
      incr added
    }
  }
  if {!$added} break
}
foreach net [unique_nets $nets] {
  if {[llength [sinks $net]] > $clock_fanout} { puts "clock: warning: [$net getName] keeps [llength [sinks $net]] sinks" }
}
puts "clock: $clones buffers cloned so that no clock net has over $clock_fanout sinks"

# a leaf buffer left far from its registers by the passes above drives a long wire at the leaf
# level, where routing detours round the srams (a buf_8 400 um from its six registers reached
# an estimated 336 ps at the typical corner on global route). it moves to the centroid of its registers.
set leaf_reach [ord::microns_to_dbu 40.0]
set moved 0
set nets {}
foreach end $ends { lappend nets {*}[lrange [clock_nets [[[lindex $end 0] getFirstOutput] getNet]] 1 end] }
lappend nets {*}[clock_nets [[$block findBTerm hclk] getNet]]
foreach net [unique_nets $nets] {
  set loads [sinks $net]
  set driver [$net getFirstOutput]
  if {![llength $loads] || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} continue
  set leaf 1
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_*lgcp_* [$master getName]]} { set leaf 0 }
  }
  if {!$leaf} continue
  lassign [centroid $loads] x y
  lassign [$driver getAvgXY] ok dx dy
  if {abs($x - $dx) + abs($y - $dy) <= $leaf_reach} continue
  move_cell $inst $x $y
  incr moved
}
puts "clock: $moved leaf buffers moved to their registers"

# the builder puts its delay buffers along the tree's wires, which cross the srams, and the
# legalizer then takes a buffer that stands on an sram or its halo to the nearest free row, which
# can lie beyond the sram. in build AB delaybuf_448_clk, whose driver and one load stood below
# link 1's sram at y 488 to 490 um, went to y 813 above bank 0, and its two wires put 165 port
# registers up to 0.99 ns behind the mean at sign-off; clock_span_20 went above link 2's sram, 330
# um from its one flop, a clock-pin slew of 184 ps at typical. a tree buffer on an sram or its halo
# moves to the middle of the box of its driver and loads, or, where that middle is on an sram too,
# to the pin of that box nearest to the middle.
set keep_outs {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc on_keep_out {x y} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
set cleared 0
foreach net [unique_nets $nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] ne "PLACED" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  lassign [$driver getAvgXY] ok x y
  if {![on_keep_out $x $y]} continue
  set pins {}
  foreach iterm [concat [[$input getNet] getITerms] [$net getITerms]] {
    if {[$iterm getInst] eq $inst} continue
    if {[$iterm getNet] ne $net && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {$ok} { lappend pins [list $pin_x $pin_y] }
  }
  if {![llength $pins]} continue
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set target_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set target_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[on_keep_out $target_x $target_y]} {
    set best ""
    foreach pin $pins {
      lassign $pin pin_x pin_y
      if {[on_keep_out $pin_x $pin_y]} continue
      set distance [expr {abs($pin_x - $target_x) + abs($pin_y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin_x $pin_y] }
    }
    if {$best eq ""} continue
    lassign $best distance target_x target_y
  }
  puts [format "clock: %s moves off an sram from %.1f %.1f to %.1f %.1f" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
  move_cell $inst $target_x $target_y
  incr cleared
}
puts "clock: $cleared tree buffers moved off the srams"
global_connect
detailed_placement

# propagated clocks, and port budgets from the built tree. clock nets above the leaves are routed
# on metal4 and metal5, so their estimate takes metal4's resistance, not the platform's average.
set_wire_rc -clock -layer Metal4
set ::clock_tree_built 1
read_constraints $constraints/func.sdc
# the scan hops need hold repair too, so the flow leaves scan_en free; sign-off's modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# clock pins of the registers below a net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
      lappend found {*}[registers_below [[$inst getFirstOutput] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

# the trees below the ends differ in depth, and the builder balances each tree alone. an end whose
# registers are early by more than balance_step against the latest end takes one more buffer right
# after it in each pass. the target stays that of the first pass. behind a gate the delay stops with
# the unit's clock, and the trunk keeps no net below its own rule and layers.
set balance_step 0.06e-9
set balance_passes 16
set end_pins {}
foreach end $ends {
  set inst [lindex $end 0]
  dict set end_pins [$inst getName] [registers_below [[$inst getFirstOutput] getNet]]
}
set delays 0
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set means {}
  dict for {name pins} $end_pins { dict set means $name [mean_arrival $pins] }
  if {$pass == 0} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
  set added 0
  dict for {name mean} $means {
    if {$latest - $mean <= $balance_step} continue
    set inst [$block findInst $name]
    set output [[$inst getFirstOutput] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clock_delay_$delays]
    set net [odb::dbNet_create $block clock_delay_$delays]
    $buffer setSourceType TIMING
    foreach iterm [sinks $output] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    lassign [[$inst getFirstOutput] getAvgXY] ok x y
    move_cell $buffer $x $y
    incr delays
    incr added
  }
  puts [format "clock: balance pass %d, ends from %.3f to %.3f ns, %d buffers added" $pass \
    [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e9}] $added]
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
for {set index 0} {$index < $delays} {incr index} { [$block findInst clock_delay_$index] setPlacementStatus FIRM }
foreach end $ends {
  foreach net [trunk_path [lindex $end 0]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match clock_* [[$driver getInst] getName]]} {
      error "[[$driver getInst] getName] still drives a trunk net"
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# registers on the paths of the link, output and scan ports
proc port_registers {} {
  set found {}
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

# port budgets count from the mean arrival at these registers, and each must lie within 500 ps of
# it at slow. a port register earlier than port_window against the latest one is split off its leaf
# net onto a buffer of its own, and in later passes that buffer takes a delay buffer in front.
set port_window 0.3e-9
set port_pins [port_registers]
if {![llength $port_pins]} { error "no register found on a port path" }
set port_delays 0
for {set pass 0} {$pass < 8} {incr pass} {
  set times {}
  foreach pin $port_pins { dict set times $pin [arrival $pin] }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set early {}
  dict for {pin time} $times {
    if {$latest - $time <= $port_window} continue
    set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
    dict lappend early [[$iterm getNet] getName] $iterm
  }
  puts [format "clock: port pass %d, %d registers from %.3f to %.3f ns, %d nets early" $pass [llength $port_pins] \
    [expr {[tcl::mathfunc::min {*}[dict values $times]] * 1e9}] [expr {$latest * 1e9}] [dict size $early]]
  if {![dict size $early]} break
  dict for {name members} $early {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clock_port_$port_delays]
    set output [odb::dbNet_create $block clock_port_$port_delays]
    $buffer setSourceType TIMING
    [$buffer findITerm X] connect $output
    if {[string match clock_port_* [[$driver getInst] getName]] && [llength $members] == [llength [sinks $net]]} {
      set input [[$driver getInst] findITerm A]
      [$buffer findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $output
      lassign [$input getAvgXY] ok x y
    } else {
      [$buffer findITerm A] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      lassign [centroid $members] x y
    }
    move_cell $buffer $x $y
    incr port_delays
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $port_delays buffers put in front of early port registers"

# input pins on a net, and behind up to depth buffers on it
proc loads_through_buffers {net depth} {
  set found {}
  foreach load [sinks $net] {
    set inst [$load getInst]
    if {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet] [expr {$depth - 1}]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# registers that take an sram's read data from its pins, straight or through the buffer that
# placement puts at each data output and the buffers that repair adds behind it
proc capture_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [loads_through_buffers [$iterm getNet] 3] {
      set inst [$load getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return [lsort -unique $found]
}

# sram clocks ahead of their capture registers. each sram whose clock is not sram_lead earlier than
# its earliest capture register takes a buffer of its own from the first net up its tree that is
# early enough. the walk stops at the end of the trunk, so that the sram stays gated with its unit.
set sram_lead 1.0e-9
set tap_delay 0.2e-9
set sram_rows {}
foreach macro [macro_instances] {
  set name [$macro getName]
  set captures [capture_registers $macro]
  if {![llength $captures]} { error "$name: no register takes A_DOUT at the pins" }
  set target [expr {[tcl::mathfunc::min {*}[lmap pin $captures {arrival $pin}]] - $sram_lead}]
  set before [arrival $name/A_CLK]
  set net [[$macro findITerm A_CLK] getNet]
  set tap ""
  while {$before > $target} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[llength [sinks $net]] < 8 && [arrival [$inst getName]/[[$driver getMTerm] getName]] + $tap_delay <= $target} {
      set tap $net
      break
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
      if {[llength [sinks $net]] < 8} { set tap $net }
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$tap ne ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_sram_[llength $sram_rows]]
    set output [odb::dbNet_create $block clock_sram_[llength $sram_rows]]
    set clock_pin [$macro findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $output
    lassign [$clock_pin getAvgXY] ok x y
    move_cell $buffer $x $y
  }
  lappend sram_rows [list $name $captures $before $tap]
}
# the diodes join the trunk once the tree is built, since the builder's latency balancing walks
# every input of the trunk and stops on a cell without an output
foreach {diode iterm} $trunk_diodes { [$diode findITerm A] connect [$iterm getNet] }
puts "clock: [expr {[llength $trunk_diodes] / 2}] diodes beside the trunk's inputs"

global_connect
detailed_placement
estimate_parasitics -placement

# electrical repair, setup, then hold at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt
global_connect
check_supplies

# reports
estimate_parasitics -placement
set file [open $reports/cts_timing.txt w]
puts $file [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $file [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $file
foreach corner $corners {
  tee -quiet -append -file $reports/cts_timing.txt "report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5"
}
tee -quiet -append -file $reports/cts_timing.txt "report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3"
puts [read [open $reports/cts_timing.txt]]

# latest clock arrival at the registers of each unit and at each sram, in ns
set units {}
foreach pin [sta::all_registers -clock_pins] {
  set name [sta::get_full_name $pin]
  if {[string match *A_CLK $name] || [string match spare_* $name]} continue
  if {![regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)\.} [string map {\\ {}} $name] -> unit]} { set unit (top) }
  dict lappend units $unit [arrival $name]
}
set file [open $reports/cts_clock.txt w]
puts $file [format "%-32s %6s %7s %7s %7s" unit registers min mean max]
dict for {unit times} $units {
  puts $file [format "%-32s %6d %7.3f %7.3f %7.3f" $unit [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}
puts $file ""
puts $file [format "%-60s %7s %7s %7s %s" sram before after capture tap]
foreach row $sram_rows {
  lassign $row name captures before tap
  set capture [tcl::mathfunc::min {*}[lmap pin $captures {arrival $pin}]]
  puts $file [format "%-60s %7.3f %7.3f %7.3f %s" [string map {\\ {}} $name] [expr {$before * 1e9}] [expr {[arrival $name/A_CLK] * 1e9}] \
    [expr {$capture * 1e9}] [expr {$tap eq "" ? "-" : [string map {\\ {}} [$tap getName]]}]]
}
close $file
puts [read [open $reports/cts_clock.txt]]
foreach row $sram_rows {
  lassign $row name captures
  if {[arrival $name/A_CLK] > [tcl::mathfunc::min {*}[lmap pin $captures {arrival $pin}]]} {
    error "[string map {\\ {}} $name] takes its clock after its capture registers"
  }
}

count_units $reports/cts_units.txt
write_db $build/cts.odb
