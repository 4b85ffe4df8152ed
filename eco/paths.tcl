set input_db $::env(PATHS_BUILD)/final.odb
source [file join [file dirname [info script]] .. flow setup.tcl]

# the four flops whose d pins revision 2 changes, timed in one mode at both corners
set mode $::env(PATHS_MODE)
foreach corner $corners { read_spef -corner $corner $::env(PATHS_BUILD)/final_$corner.spef }
set ::clock_tree_built 1
read_constraints $constraints/$mode.sdc
set_propagated_clock [all_clocks]

set flops {u_ahb_regs.hreadyout$_DFF_PN1_ u_ahb_regs.hresp$_DFF_PN0_ u_ahb_regs.hrdata\[0\]$_DFF_PN0_ u_ahb_regs.hrdata\[1\]$_DFF_PN0_}
set file [open $::env(PATHS_REPORT) w]
puts $file [format "%-36s %-6s %10s %10s" "$mode mode, d pin" corner "setup ns" "hold ns"]
foreach flop $flops {
  set pin [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == D"]
  foreach corner $corners {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
      lappend slacks [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
    }
    puts $file [format "%-36s %-6s %10s %10s" [get_full_name $pin] $corner {*}$slacks]
  }
}
close $file
foreach flop $flops {
  set pin [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == D"]
  tee -quiet -append -file $::env(PATHS_REPORT) "report_checks -to $pin -path_delay min_max -format full -fields {cap slew} -digits 3"
}
puts [read [open $::env(PATHS_REPORT)]]
