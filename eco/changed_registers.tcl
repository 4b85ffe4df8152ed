# next-state functions and outputs that differ between two synthesized netlists, register by register
yosys -import
source [file join [file dirname [info script]] .. flow settings.tcl]

set base $::env(BASE_NETLIST)
set patched $::env(PATCHED_NETLIST)
set report $::env(CHANGED_REPORT)

# cells with their functions, memories as black boxes
foreach lib [dict get $libraries slow] {
  if {[string match *RM_IHPSG13* $lib]} { read_liberty -lib $lib } else { read_liberty -ignore_miss_func $lib }
}

# the clock gate's latch, which the library gives as a state table, in its own words
read_verilog -overwrite [file join [file dirname [info script]] clock_gate_model.v]

# each register's state keeps its flop's name once the cells are flattened (the cell's IQ). every
# other net is hidden, because the same number names unrelated nets in the two netlists.
foreach {name path} [list base $base patched $patched] {
  read_verilog $path
  yosys rename $top $name
}
yosys proc
flatten base patched
# the srams' read data is taken as an input of both netlists, named after the macro
foreach design {base patched} {
  yosys rename -wire $design/t:RM_IHPSG13*
  select -set read_data_$design $design/t:RM_IHPSG13* %co1 $design/w:* %i
}
delete base/t:RM_IHPSG13* patched/t:RM_IHPSG13*
select -set kept base/x:* base/w:*.IQ* @read_data_base patched/x:* patched/w:*.IQ* @read_data_patched
yosys rename -hide base/w:* patched/w:* %u @kept %d
expose -input @read_data_base
expose -input @read_data_patched

# each register and clock gate latch becomes a pair of ports, its state in and its next state out,
# so that every next-state function is compared on its own
async2sync base patched
expose -evert-dff base patched
opt_clean -purge base patched

equiv_make base patched compare
hierarchy -top compare
equiv_simple
tee -o $report equiv_status
