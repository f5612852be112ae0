set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]

# SPEED GRADE
# FLOW_GRADE=frgw125 selects the 125 MHz grade. It builds in a folder of its
# own, reads its own constraints and skew schedule, and its settings in
# flow/frgw125 are read over the ones below.
set grade frgw
if {[info exists ::env(FLOW_GRADE)]} {
  set grade $::env(FLOW_GRADE)
}
set build_dir [file join $project_root build flow]
if {$grade ne "frgw"} {
  set build_dir [file join $project_root build $grade flow]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.5
set macro_halo 20.0
set core_margin_sites 21              ;# 10.08 um
set core_margin_rows 3                ;# 11.34 um
# Release 1.4 keeps the core of the RTL freeze (die 1,989.60 x 1,334.34 um)
# and with it the pins of releases 1.1 and 1.2. Its patched RTL places 1.4%
# more area than the frozen RTL, and sized from that at 53% its die came out
# 2,004.48 x 1,345.68 um, over the die limit (run 174). In the freeze's core
# it starts at 53.9%.
set fixed_core {1969.44 1311.66}      ;# um; empty sizes the core by target_utilization

# Planned places, as in the floorplan drawing of the plan (core 1,850 x 1,233 um)
set plan_width 1850.0
set plan_height 1233.0
set plan_west_strip 400.0
set plan_east_column 530.0
set plan_channel 285.0
set plan_south_band 400.0
set plan_lookup_gap 140.0
set bank_gap 150.0                    ;# between receive and transmit banks
set way_channel 80.0                  ;# east of the routing ways
set way_clearance 100.0               ;# from routing way 0 up to bank B

set macro_orientations {
  u_rxbuf_a R0
  u_txbuf_a R0
  u_rxbuf_b MX
  u_txbuf_b MX
  u_route_way0 R0
  u_route_way1 MX
  u_tstamp MX
}

# PINS
set pin_groups {
  north {fab_in_data* fab_in_last fab_in_valid fab_in_ready fab_out_data* fab_out_last fab_out_valid fab_out_ready}
  north {s_axi_* irq}
  west {fr_a_* fr_b_* clk_pe}
  south {clk_core clk_cfg scan_clk rst_core_n rst_cfg_n rst_pe_n scan_mode scan_en scan_in* scan_out*}
}
set pin_spans {
  fab {420.0 1300.0}
  axi {1320.0 1830.0}
}
set pin_size {0.2 1.0}

# SCAN
# Chains are numbered in this order, so chains 0 to 4 are on clk_core.
set scan_chains {
  clk_core 5
  clk_cfg 1
  clk_pe 2
}
set clock_muxes {
  clk_core u_clkmux_core
  clk_cfg u_clkmux_cfg
  clk_pe u_clkmux_pe
}
set scan_enable_port scan_en
set sync_first_stage_pattern {*sync_stage1*}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_spacing 4.0
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 24.0

# PLACEMENT
set place_density 0.60
set unit_regions {}

# ELECTRICAL REPAIR
# Long nets are buffered from placement on, so that no weak driver reaches
# routing on a long wire (sg13g2_buf_1 on 685 um was seen). The margins
# leave room for the routed wires, which came out heavier than estimated.
# A limit of 300 um put 4,628 buffers on 1,962 nets, and global routing then
# needed over 40 extra iterations to clear its overflow, against 10 before.
set max_wire_length 800
set repair_slew_margin 20
set repair_cap_margin 20

# PARASITIC ESTIMATES
# Factors on the platform's wire values, fitted to OpenRCX on the routed
# second full pass. Metal5 carried 2.4 times the platform's capacitance,
# Metal2 and Metal3 a quarter of its resistance, and each via 16 ohm
# against 2. The Metal2 and Metal3 capacitance factors also absorb the
# global router's longer lengths there.
set estimate_scale {
  Metal2 {r 0.124 c 0.652}
  Metal3 {r 0.224 c 0.826}
  Metal4 {r 0.649 c 0.933}
  Metal5 {r 0.654 c 2.439}
  via {r 7.776}
  signal {r 0.921 c 1.065}
  clock {r 0.701 c 1.138}
}

# ROUTING
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# LIBRARIES AND DESIGN
proc load_libraries {} {
  global platform_dir sram_dir sram_masters
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

proc load_lefs {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc load_stage {database} {
  global build_dir
  load_libraries
  read_db [file join $build_dir $database]
}

# A name in the SDC that matches nothing is only a warning in OpenSTA, so
# the warnings are collected and turned into an error.
proc read_constraints {mode} {
  global project_root grade
  utl::teeStringBegin
  set failed [catch {read_sdc [file join $project_root constraints ${grade}_$mode.sdc]} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading the $mode constraints failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $log]
  if {$unmatched} {
    error "the $mode constraints name $unmatched objects that match nothing"
  }
}

# The platform's wire values, scaled by the fit of estimate_scale. With a
# corner, capacitance also takes that corner's spread.
proc apply_wire_values {{corner ""} {spread 1.0}} {
  global platform_dir estimate_scale
  set input [open $platform_dir/setRC.tcl]
  set rules [read $input]
  close $input
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rules] {
    set scale {r 1.0 c 1.0}
    if {[dict exists $estimate_scale $layer]} {
      set scale [dict get $estimate_scale $layer]
    }
    set_layer_rc -layer $layer -resistance [expr {$resistance * [dict get $scale r]}] \
      -capacitance [expr {$capacitance * [dict get $scale c] * $spread}] {*}$corner_option
  }
  foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (Via[0-9]) -resistance (\S+)} $rules] {
    set_layer_rc -via $via -resistance [expr {$resistance * [dict get $estimate_scale via r]}] {*}$corner_option
  }
  foreach {line kind resistance capacitance} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rules] {
    set_wire_rc -$kind -resistance [expr {$resistance * [dict get $estimate_scale $kind r]}] \
      -capacitance [expr {$capacitance * [dict get $estimate_scale $kind c] * $spread}] {*}$corner_option
  }
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  apply_wire_values
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc write_stage {database} {
  global build_dir
  write_db [file join $build_dir $database]
}

if {$grade ne "frgw"} {
  source [file join $flow_dir $grade settings.tcl]
}
