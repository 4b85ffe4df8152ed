set previous scan
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies

# core grid: the rails climb to topmetal1 at every crossing. metal5 runs parallel to the rails and
# would take no current from them, so it is kept to the sram grids and stays free for signals here.
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set tm2_offset 10.0
if {$tm2_strap_width > 5.0 && $tm2_strap_spacing < 5.0} {
  error "topmetal2 straps $tm2_strap_width um wide are $tm2_strap_spacing um apart, below the 5.0 um of rule TM2.bR"
}
set tm2_pitch [expr {round(($core_height - 2 * $tm2_offset - 2 * $tm2_strap_width - $tm2_strap_spacing) / ($tm2_strap_count - 1) * 100) / 100.0}]
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid: metal5 straps close enough that each net crosses the short VDD! pins in either orientation
define_pdn_grid -macro -name sram -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# taps: one pin a net with five topmetal2 shapes, three on the north edge and two on the south edge.
# each shape sits on the end of a topmetal1 strap of its own net, which is carried out to the die edge.
# each shape is a bpin of its own, so that the def and the abstract give it as a port of the pin.
proc add_tap {net_name target edge} {
  global block tap_width tap_depth
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strap ""
  set via ""
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      if {[$box getTechVia] eq "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} { set via [$box getBlockVia] }
      continue
    }
    if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < 0.9 * [$core dy]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$strap eq "" || abs($x - $target) < abs([$strap xMin] + [$strap getDX] / 2 - $target)} { set strap $box }
  }
  if {$strap eq "" || $via eq ""} { error "no topmetal1 strap of $net_name for a tap" }
  set x [expr {[$strap xMin] + [$strap getDX] / 2}]
  set half [ord::microns_to_dbu [expr {$tap_width / 2}]]
  set depth [ord::microns_to_dbu $tap_depth]
  if {$edge eq "north"} {
    lassign [list [$strap yMax] [$die yMax]] strap_y0 strap_y1
    lassign [list [expr {[$die yMax] - $depth}] [$die yMax]] y0 y1
  } else {
    lassign [list [$die yMin] [$strap yMin]] strap_y0 strap_y1
    lassign [list [$die yMin] [expr {[$die yMin] + $depth}]] y0 y1
  }
  set tm1 [[ord::get_db_tech] findLayer TopMetal1]
  set tm2 [[ord::get_db_tech] findLayer TopMetal2]
  odb::dbSBox_create $swire $tm1 [$strap xMin] $strap_y0 [$strap xMax] $strap_y1 STRIPE
  odb::dbSBox_create $swire $tm2 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
  odb::dbSBox_create $swire $via $x [expr {($y0 + $y1) / 2}] STRIPE
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $tm2 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
  $pin setPlacementStatus FIRM
}
set width [[$block getDieArea] dx]
foreach net {VDD VSS} {
  foreach fraction {1/6 1/2 5/6} { add_tap $net [expr "$width * $fraction"] north }
  foreach fraction {1/3 2/3} { add_tap $net [expr "$width * $fraction"] south }
}

# checks
check_supplies
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
set shapes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  dict set shapes [$term getName] [llength [$term getBPins]]
  foreach pin [$term getBPins] {
    if {[llength [$pin getBoxes]] != 1} { error "[$term getName] has a tap of [llength [$pin getBoxes]] shapes" }
  }
}
if {[lsort -stride 2 $shapes] ne {VDD 5 VSS 5}} { error "supply pins with their shapes are {$shapes}, not {VDD 5 VSS 5}" }

write_db $build/pdn.odb
