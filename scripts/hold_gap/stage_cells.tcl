# Hold cells by stage: reads each stage database of a build folder and the stage's own timing report,
# and writes an rst table of delay cells, hold buffers, cell area, utilization and the flow's worst
# hold at fast. Fill, decap and tap cells are left out of the counts and the utilization, as the
# utilization check leaves them out.
#
# usage: STAGE_BUILD=<flow build folder> STAGE_NAME="build X" STAGE_OUT=<file.rst>
#        openroad -no_init -no_splash -exit scripts/hold_gap/stage_cells.tcl
# A missing database or report, or a report line that does not parse, stops the script with an error.

set build $::env(STAGE_BUILD)
set name $::env(STAGE_NAME)
set out $::env(STAGE_OUT)

# stage, database, timing report, the report's section, the mode that the stage times hold in
set stages {
  {"placement"            place.odb     ""                       ""                                     "not timed, ideal clocks"}
  {"clock tree"           cts.odb       cts_timing.txt           ""                                     "both (scan_en free)"}
  {"global route"         grt.odb       grt_timing.txt           ""                                     "both (scan_en free)"}
  {"route"                route.odb     eco_shift_timing.txt     "before repair"                        "shift"}
  {"eco, shift round"     eco_shift.odb eco_shift_timing.txt     "after repair, changed nets estimated" "shift"}
  {"eco, functional round" eco_func.odb eco_func_timing.txt      "after repair, changed nets estimated" "functional"}
  {"eco, electrical round" eco.odb      eco_electrical_timing.txt "after repair, changed nets estimated" "functional"}
  {"finish"               final.odb     final_timing.txt         ""                                     "functional"}
}

# the fast corner's hold wns in a stage report: the first fast line after the section's heading
proc fast_hold {file section} {
  if {![file exists $file]} { error "$file is missing" }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set armed [expr {$section eq ""}]
  foreach line $lines {
    if {!$armed} {
      if {$line eq $section} { set armed 1 }
      continue
    }
    if {[regexp {^fast\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> setup_wns setup_tns hold_wns hold_tns]} {
      if {![string is double -strict $hold_wns]} { error "$file: unparsed line '$line'" }
      return $hold_wns
    }
  }
  error "$file: no fast line after '$section'"
}

set rows {}
foreach stage $stages {
  lassign $stage label database report section mode
  set path $build/$database
  if {![file exists $path]} { error "$path is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set micron2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cells 0; set cell_area 0.0; set macro_area 0.0
  set delay 0; set delay_area 0.0; set hold 0; set hold_area 0.0; set spares 0; set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]]} { incr delay; set delay_area [expr {$delay_area + $area}] }
    if {[string match hold* [$inst getName]]} { incr hold; set hold_area [expr {$hold_area + $area}] }
    if {[string match spare_* [$inst getName]]} { incr spares; set spare_area [expr {$spare_area + $area}] }
  }
  set core [expr {[[$block getCoreArea] area] / $micron2}]
  odb::dbDatabase_destroy $db
  if {$report eq ""} {
    set hold_text $mode
  } else {
    set hold_text [format "%+.3f ns (%s)" [fast_hold $build/reports/$report $section] $mode]
  }
  lappend rows [list $label $delay [format %.0f $delay_area] $hold [format %.0f $hold_area] $cells \
    [format %.0f $cell_area] [format %.4f [expr {($cell_area + $macro_area) / $core}]] $spares \
    $hold_text]
  puts "$label: [lindex $rows end]"
}

set channel [open $out w]
puts $channel ".. written by scripts/hold_gap/stage_cells.tcl from the stage databases and timing reports of $name"
puts $channel ""
puts $channel ".. list-table:: Hold cells by stage, $name (fill, decap and taps left out)"
puts $channel "   :header-rows: 1"
puts $channel ""
set header {stage "delay cells" "delay cell area (um2)" "hold buffers (hold*)" "hold buffer area (um2)" \
  "standard cells" "cell area (um2)" utilization "spare cells" "flow's worst hold at fast (mode)"}
foreach row [concat [list $header] $rows] {
  set lead "   * - "
  foreach item $row {
    puts $channel "$lead$item"
    set lead "     - "
  }
}
close $channel
puts "wrote $out"
