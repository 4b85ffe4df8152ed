set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top segre_rmu
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]

# libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
set libraries {}
foreach {corner suffix} $corner_suffix {
  dict lappend libraries $corner $platform/lib/sg13g2_stdcell_$suffix.lib
}
foreach {corner suffix} $macro_corner_suffix {
  foreach master $macro_masters {
    dict lappend libraries $corner $platform/lib/${master}_$suffix.lib
  }
}

# synthesis
set clock_period_ps 8510
set port_driver sg13g2_buf_4
set port_load_pf 0.020
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
# a gate costs the area of two enable muxes, so fewer than four registers are left on muxes
set fine_gate_min_registers 4
# every register maps to sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 (63.5 um2) has no QN and
# is 5.4 um2 smaller than sg13g2_sdfrbp_1; a register whose inverted output is read takes an inverter
set dont_use_cells {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*}

# floorplan
# die width and height in um; make's OUTLINE replaces it once the placed area is known
set outline {2745 1966}
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} { set outline $::env(OUTLINE) }
lassign $outline die_width die_height
set core_margin 10.08
set site CoreSite
set macro_halo 20.0
set back_gap [expr {2 * $macro_halo}]
set west_strip 130.0
set east_strip 110.0
set spine_min_width 300.0
set channel_min_height 100.0
set merged_pin_span 400.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set min_signal_layer Metal2
set max_signal_layer Metal5
set tie_fanout 8

# power grid
set rail_width 0.44
set macro_strap_width 4.0
set macro_strap_pitch 25.0
set tm1_strap_width 6.0
set tm1_strap_pitch 75.6
set tm2_strap_width 10.0
# the kit's rule TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
# more than 50 um. each VDD strap runs beside its VSS strap over the core's width.
set tm2_strap_spacing 5.0
set tm2_strap_count 12
set tap_width 20.0
set tap_depth 12.0

# placement
set place_density 0.62
set utilization_max 0.54
if {[info exists ::env(UTIL_MAX)] && $::env(UTIL_MAX) ne ""} { set utilization_max $::env(UTIL_MAX) }
