set build $::env(FLOW_BUILD)
set build_name $::env(BUILD_NAME)
set out $build/views/doc
if {![file exists $build/final.odb]} { error "$build/final.odb is missing" }
if {$build_name eq ""} { error "BUILD_NAME is empty" }
file mkdir $out

read_db $build/final.odb
set block [ord::get_db_block]
proc um {value} { format %.2f [ord::dbu_to_microns $value] }

# spares by group, then by place in the group
set spares {}
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(tie_)?(\d+)$} [$inst getName] -> group tie index]} continue

  # a spare that a metal fix has taken drives a net and has no input on its group's ties
  set output free
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $tie eq ""} { set output [[$iterm getNet] getName] }
  }
  if {$output eq "free" && ![$inst isDoNotTouch]} { error "[$inst getName] is not dont_touch" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set tied [expr {$net ne "NULL" && [string match spare_${group}_low_* [$net getName]]}]
    if {[$iterm isInputSignal] && (($output eq "free") != $tied || $net eq "NULL")} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is [expr {$tied ? "tied" : "not tied"}] in its group"
    }
  }
  if {$output ne "free"} { lappend used [$inst getName] }
  lassign [$inst getLocation] x y
  lappend spares [list $group [expr {$tie eq "" ? $index : 100 + $index}] [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $output]
}
if {![llength $spares]} { error "no spare cell in $build/final.odb" }
set spares [lsort -integer -index 1 $spares]
set spares [lsort -integer -index 0 $spares]

set kinds {}
set area 0.0
set groups {}
foreach spare $spares {
  lassign $spare group order name kind
  dict incr kinds $kind
  dict set groups $group 1
  set master [[ord::get_db] findMaster $kind]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc table {title header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  lappend lines "   [string trimright [join [lmap cell $header width $widths { format "%-*s" $width $cell }] {  }]]"
  lappend lines "   $rule"
  foreach row $rows {
    lappend lines "   [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] {  }]]"
  }
  lappend lines "   $rule"
  return [join $lines "\n"]
}

set rows {}
dict for {kind count} $kinds { lappend rows [list $kind $count] }
set summary [table "Spare cells of $build_name by kind" {cell count} [lsort -index 0 $rows]]
if {[llength $used]} {
  set rows [lmap spare $spares { lassign $spare group order name kind x y output; list $name $kind $x $y $output }]
  set header {instance cell "x (um)" "y (um)" drives}
} else {
  set rows [lmap spare $spares { lassign $spare group order name kind x y; list $name $kind $x $y }]
  set header {instance cell "x (um)" "y (um)"}
}
set channel [open $out/spares.rst w]
puts $channel ".. written by make views from final.odb of $build_name, and copied here by make views-update"
puts $channel ""
set area_text [format %.0f $area]
while {[regsub {(\d)(\d{3})(,|$)} $area_text {\1,\2\3} area_text]} {}
puts $channel [format "%d spare cells in %d groups, %s um2, at the lower left corner of each cell." [llength $spares] [dict size $groups] $area_text]
puts $channel ""
puts $channel $summary
puts $channel ""
if {[llength $used]} {
  puts $channel [format "%d of them drive a metal fix's nets (drives), the rest are free." [llength $used]]
  puts $channel ""
}
puts $channel [table "Spare cells of $build_name" $header $rows]
close $channel
puts "tables: $out/spares.rst"
