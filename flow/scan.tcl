set previous floorplan
source [file join [file dirname [info script]] setup.tcl]

# scan flops, swapped before the power grid exists because scan_replace crashes after it
set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# every flop must now be a scan flop
set flops 0
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} continue
  incr flops
  if {[$master findMTerm SCE] eq "NULL"} { lappend plain [get_full_name $cell] }
}
if {[llength $plain]} {
  puts "non-scan flops: [lrange $plain 0 9]"
  error "[llength $plain] flops have no scan input"
}
puts "scan: $flops flops, none without scan"

write_db $build/scan.odb
