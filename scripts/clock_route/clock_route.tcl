set database $::env(CHECK_ODB)
set report $::env(CHECK_REPORT)
set clock_port clk
set gate_master sg13g2_slgcp_1
set trunk_layers {Metal4 Metal5}

# pins sit on metal1, so every buffer and gate pin is reached through short jogs below metal4.
# each such stub may be 10 um long, and the stubs of a net 10 um for each of its pins.
set stub_max 10.0

proc fail {reason} {
  puts "FAIL clock route: $reason"
  exit 1
}

if {![file exists $database]} { fail "$database is missing" }
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} { fail "$database holds no block" }
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on the $clock_port port" }
set root [$port getNet]
set misses {}

# the port's pin lies on the die edge, outside the core, so the wire that leaves it crosses the
# core inset on the pin's own layer before it can reach the root buffer. that wire may be as long
# as the inset plus one stub.
set core [$block getCoreArea]
set port_boxes {}
set port_inset 0
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    lappend port_boxes $box
    set gap [expr {max([$core xMin] - [$box xMax], [$box xMin] - [$core xMax], [$core yMin] - [$box yMax], [$box yMin] - [$core yMax], 0)}]
    set port_inset [expr {max($port_inset, $gap)}]
  }
}
set port_inset [ord::dbu_to_microns $port_inset]
proc touches_port {shape} {
  global port_boxes
  foreach box $port_boxes {
    if {[$box getTechLayer] ne [$shape getTechLayer]} continue
    if {[$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax] && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# unit clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  if {[regexp {^(g_\w+\[\d+\]\.)?u_\w*gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} { lappend gates $inst }
}
if {[llength $gates] == 0} { fail "no unit clock gate ($gate_master) found" }

# trunk nets, from each gate's clock pin back to the port through buffers and inverters
set trunk [dict create]
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  set depth 0
  while {1} {
    if {$net eq "NULL"} {
      lappend misses "[$gate getName] has an open clock path"
      break
    }
    dict set trunk [$net getName] $net
    if {[$net getId] == [$root getId]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      lappend misses "[$net getName] has no driver and is not the $clock_port port's net"
      break
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend inputs [$mterm getName] }
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]] || [llength $inputs] != 1} {
      lappend misses "[$net getName] is driven by [[$driver getInst] getName] ([$master getName]), not by a buffer or inverter"
      break
    }
    set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
    if {[incr depth] > 64} {
      lappend misses "the clock path of [$gate getName] does not reach $clock_port"
      break
    }
  }
}

# rule and wires of each trunk net
set lines [list [format "%-40s %5s %-16s %10s %9s %9s %s" net pins rule trunk_um stubs_um longest state]]
set trunk_total 0.0
set stub_total 0.0
foreach name [lsort [dict keys $trunk]] {
  set net [dict get $trunk $name]
  set faults {}
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set minimum {}
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    dict set minimum $layer_name [expr {2 * [$layer getWidth]}]
    if {$rule eq "NULL"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      lappend faults "rule $rule_name has no $layer_name entry"
    } elseif {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      lappend faults [format "rule %s gives %s %.3f um wide at %.3f um spacing" $rule_name $layer_name \
        [ord::dbu_to_microns [$layer_rule getWidth]] [ord::dbu_to_microns [$layer_rule getSpacing]]]
    }
  }
  if {$rule eq "NULL"} { lappend faults "no non-default rule" }

  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set trunk_length 0.0
  set stub_length 0.0
  set longest 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "not routed"
  } else {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        if {[dict exists $minimum $layer_name] && $width >= [dict get $minimum $layer_name]} {
          set trunk_length [expr {$trunk_length + $length}]
        } else {
          set stub_length [expr {$stub_length + $length}]
          set longest [expr {max($longest, $length)}]
          set allowed [expr {[$net getId] == [$root getId] && [touches_port $shape] ? $stub_max + $port_inset : $stub_max}]
          if {$length > $allowed} {
            lappend faults [format "%.1f um on %s at %.3f um wide" $length $layer_name [ord::dbu_to_microns $width]]
          }
        }
      }
    }
    set allowed [expr {$stub_max * $pins + ([$net getId] == [$root getId] ? $port_inset : 0)}]
    if {$stub_length > $allowed} {
      lappend faults [format "stubs of %.1f um for %d pins" $stub_length $pins]
    }
  }
  set trunk_total [expr {$trunk_total + $trunk_length}]
  set stub_total [expr {$stub_total + $stub_length}]
  lappend lines [format "%-40s %5d %-16s %10.1f %9.1f %9.1f %s" $name $pins $rule_name $trunk_length $stub_length $longest \
    [expr {[llength $faults] ? "MISS" : "ok"}]]
  foreach fault $faults { lappend misses "$name: $fault" }
}
lappend lines "" [format "%d unit gates, %d trunk nets, %.1f um at twice minimum width on %s, %.1f um of stubs" \
  [llength $gates] [dict size $trunk] $trunk_total [join $trunk_layers " and "] $stub_total] \
  [format "the %s pin lies %.2f um outside the core, which its own wire may add to one stub" $clock_port $port_inset]

set channel [open $report w]
puts $channel [join $lines "\n"]
foreach miss $misses { puts $channel "MISS $miss" }
close $channel
puts [join $lines "\n"]

if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] { puts "MISS $miss" }
  fail "[llength $misses] misses, the first: [lindex $misses 0]"
}
puts "PASS clock route: [dict size $trunk] trunk nets to [llength $gates] unit gates on [join $trunk_layers " and "] at twice minimum width and spacing"
