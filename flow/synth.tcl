package require json
yosys -import
source [file join [file dirname [info script]] settings.tcl]

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set root [file dirname [file normalize $::env(DESIGN_JSON)]]
set sources {}
foreach path [dict get $design files] { lappend sources [file join $root $path] }
set slang_args {}
foreach path [dict get $design inc] { lappend slang_args -I [file join $root $path] }
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] { lappend slang_args -D $define }
}

# libraries
set slow_libs [dict get $libraries slow]
foreach lib $slow_libs { read_liberty -lib $lib }
set cell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

# elaboration
read_slang --threads $threads --keep-hierarchy --top $top {*}$slang_args {*}$sources
hierarchy -check -top $top
# assertions and prints are for simulation
chformal -remove
delete {t:$print}

# units keep their hierarchy through mapping so that cells can be counted by unit
foreach module [split [string trim [tee -q -s result.string select -list $top/c:* %M]] "\n"] {
  set module [string trim $module]
  if {$module ne "" && $module ne $top} { setattr -mod -set keep_hierarchy 1 $module }
}
# register arrays become flops word by word before synthesis, so that no word is widened
# and each flop keeps its RTL name, array[element][bit], for the comparison with the RTL
yosys proc
opt_clean
memory -nowiden

# flops take their register's name here, before optimization and flattening connect them to
# an alias or an output port of the same bits, whose name rename -wire would take instead
opt_expr
opt_clean
opt_dff
simplemap {t:$*dff*} {t:$*dlatch*}
yosys rename -wire {t:$_*DFF*} {t:$_*DLATCH*}

# keep stops opt_merge from folding flops of equal next state into one, because the comparison
# with the rtl needs every register to keep its own flop. the last opt runs with -keepdc for the
# same reason, and still removes unused flops.
setattr -set keep 1 {t:$_*DFF*} {t:$_*DLATCH*}
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
setattr -unset keep {t:$_*DFF*} {t:$_*DLATCH*}
opt -purge -keepdc

# fine clock gates
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $fine_gate_min_registers

# flops that the last opt rebuilt take the name of the net they drive
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
set file [open $build/abc.constr w]
puts $file "set_driving_cell $port_driver"
puts $file "set_load $port_load_pf"
close $file
abc -D $clock_period_ps -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr
opt_clean -purge

# flatten
# mapped cells get public names first, so that flattening prefixes them with their unit
yosys rename -enumerate -pattern _%_ */t:sg13g2_*
setattr -mod -unset keep_hierarchy *
flatten
select -clear

# clockgate ties the test enables low, so every gate is rewired to scan_en
yosys cd $top
foreach cell [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  connect -port [lindex [split [string trim $cell] /] end] SCE scan_en
}
yosys cd ..

# constants and pass-through nets
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean

# reports
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"] {
  set name [string range [string trim $cell] [string length $top/] end]
  if {![regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)\.} $name -> unit]} { set unit (top) }
  dict incr units $unit
}
set report [open $build/reports/synth_units.txt w]
foreach unit [lsort [dict keys $units]] { puts $report [format "%-34s %7d" $unit [dict get $units $unit]] }
puts $report [format "%-34s %7d" total [tcl::mathop::+ {*}[dict values $units]]]
close $report
puts [read [open $build/reports/synth_units.txt]]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
