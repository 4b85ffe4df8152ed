set database $::env(CHECK_ODB)
set report $::env(CHECK_REPORT)
set layer_name TopMetal2

# a tap lands on the nearest topmetal1 strap of its net, and those repeat every 75.6 um
set tolerance 40.0

proc fail {reason} {
  puts "FAIL taps: $reason"
  exit 1
}

if {![file exists $database]} { fail "$database is missing" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set left [ord::dbu_to_microns [$die xMin]]

# supply pins by net and edge
set misses {}
set found {}
set count 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] ni {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ni {POWER GROUND})} continue
  incr count
  set name [$term getName]
  set net_name [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] != 1} {
    lappend misses "$name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set on [expr {$layer eq "NULL" ? "a via" : [$layer getName]}]
  if {$on ne $layer_name} { lappend misses "$name is on $on" }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend misses "$name reaches outside the die"
  }
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    lappend misses "$name is on neither the north nor the south die edge"
    continue
  }
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend found "$net_name $edge" [list $x $name $on]
}

# positions against the fractions of the die width
set lines [list [format "%-20s %-4s %-6s %9s %9s %8s %-10s %s" pin net edge x_um target_um offset layer state]]
set worst 0.0
set targets {north {1/6 1/2 5/6} south {1/3 2/3}}
foreach net_name {VDD VSS} {
  foreach {edge fractions} $targets {
    set pins [lsort -real -index 0 [expr {[dict exists $found "$net_name $edge"] ? [dict get $found "$net_name $edge"] : {}}]]
    dict unset found "$net_name $edge"
    if {[llength $pins] != [llength $fractions]} {
      lappend misses "$net_name has [llength $pins] taps on the $edge edge, not [llength $fractions]"
      continue
    }
    foreach pin $pins fraction $fractions {
      lassign $pin x name on
      set target [expr "$left + $width * $fraction"]
      set offset [expr {$x - $target}]
      set worst [expr {max($worst, abs($offset))}]
      set ok [expr {abs($offset) <= $tolerance}]
      if {!$ok} { lappend misses [format "%s is %.1f um from %s W" $name $offset $fraction] }
      lappend lines [format "%-20s %-4s %-6s %9.2f %9.2f %8.2f %-10s %s" $name $net_name $edge $x $target $offset $on [expr {$ok ? "ok" : "MISS"}]]
    }
  }
}
dict for {key pins} $found {
  foreach pin $pins { lappend misses "[lindex $pin 1] is a supply pin of $key that no tap accounts for" }
}
if {$count != 10} { lappend misses "$count supply pins, not ten" }

# the lef abstract and the integration notes, where given: each supply pin of the layout must
# stand in the lef, on the same layer and rectangle, and in the notes' taps table, and neither may
# hold a supply pin that the layout lacks
proc rect_text {rect} { return [join [lmap value $rect { format %.2f $value }] " "] }
set layout_taps {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] ni {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ni {POWER GROUND})} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      dict set layout_taps [$term getName] [list [expr {$layer eq "NULL" ? "a via" : [$layer getName]}] \
        [rect_text [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]]
    }
  }
}
proc compare_taps {source taps} {
  global layout_taps misses lines
  dict for {name tap} $layout_taps {
    if {![dict exists $taps $name]} {
      lappend misses "$name is missing from $source"
    } elseif {[dict get $taps $name] ne $tap} {
      lappend misses "$name is [join [dict get $taps $name] " "] in $source, [join $tap " "] in the layout"
    }
  }
  dict for {name tap} $taps {
    if {![dict exists $layout_taps $name]} { lappend misses "$source has supply pin $name, which the layout lacks" }
  }
  lappend lines "$source: [dict size $taps] supply pins compared with the layout"
}
if {[info exists ::env(CHECK_LEF)]} {
  set lef $::env(CHECK_LEF)
  if {![file exists $lef]} { fail "$lef is missing" }
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> lef_width lef_height]} { fail "$lef has no SIZE line" }
  if {abs($lef_width - $width) > 0.005 || abs($lef_height - [ord::dbu_to_microns [$die dy]]) > 0.005} {
    lappend misses "$lef gives $lef_width by $lef_height um, the layout $width by [ord::dbu_to_microns [$die dy]]"
  }
  # pins read line by line: PIN name, USE, LAYER and RECT lines, END name
  set lef_taps {}
  set pin ""
  foreach row [split $text "\n"] {
    set row [string trim $row]
    if {[regexp {^PIN\s+(\S+)$} $row -> name]} {
      set pin $name
      set use ""
      set shapes {}
      set layer ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^USE\s+(\S+)\s*;$} $row -> value]} {
      set use $value
    } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $row -> value]} {
      set layer $value
    } elseif {[regexp {^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$} $row -> x0 y0 x1 y1]} {
      lappend shapes [list $layer [rect_text [list $x0 $y0 $x1 $y1]]]
    } elseif {$row eq "END $pin"} {
      if {$use in {POWER GROUND}} {
        if {[llength $shapes] != 1} {
          lappend misses "$pin has [llength $shapes] shapes in $lef, not one"
        } else {
          dict set lef_taps $pin [lindex $shapes 0]
        }
      }
      set pin ""
    }
  }
  compare_taps $lef $lef_taps
}
if {[info exists ::env(CHECK_NOTES)]} {
  set notes $::env(CHECK_NOTES)
  if {![file exists $notes]} { fail "$notes is missing" }
  set channel [open $notes]
  set rows [split [read $channel] "\n"]
  close $channel
  # the rows between the second and the third ruler of the table
  set rulers 0
  set note_taps {}
  foreach row $rows {
    if {[regexp {^\s+=+(\s+=+)+\s*$} $row]} { incr rulers; continue }
    if {$rulers != 2 || [string trim $row] eq ""} continue
    set number {([\d,]+\.\d\d)}
    if {![regexp "^\\s+(\\S+)\\s+(VDD|VSS)\\s+(north|south)\\s+(\\S+)\\s+$number to $number\\s+$number to $number\\s*\$" $row -> name net edge layer x0 x1 y0 y1]} {
      fail "$notes: row not understood: $row"
    }
    dict set note_taps $name [list $layer [rect_text [lmap value [list $x0 $y0 $x1 $y1] { string map {, {}} $value }]]]
  }
  if {$rulers != 3} { fail "$notes: no taps table with three rulers" }
  compare_taps $notes $note_taps
}

set channel [open $report w]
puts $channel [join $lines "\n"]
foreach miss $misses { puts $channel "MISS $miss" }
close $channel
puts [join $lines "\n"]

if {[llength $misses]} {
  foreach miss $misses { puts "MISS $miss" }
  fail "[llength $misses] misses, the first: [lindex $misses 0]"
}
puts [format "PASS taps: ten %s taps on the die edge, at most %.1f um from their targets (tolerance %.0f um), no other supply pin" $layer_name $worst $tolerance]
