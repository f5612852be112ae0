source [file join [file dirname [info script]] backend.tcl]

set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  load_routed_stage 8_shift.odb {slow fast}
  unset_case_analysis [get_ports scan_en]

  # GLOBAL ROUTE
  # Metal2 and Metal3 are reserved heavily, because crowding them slows the
  # detailed router far more than it costs here.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file [file join $report_dir 9_congestion.rpt] -verbose
  estimate_parasitics -global_routing
  report_stage_timing 9_groute_before

  # REPAIR
  repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $report_dir 9_congestion_repair.rpt]

  # ANTENNAS
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement
  estimate_parasitics -global_routing
  report_stage_timing 9_groute
  write_stage 9_groute.odb
} elseif {$step eq "detail"} {
  load_routed_stage 9_groute.odb {slow}
  if {![grt::have_routes]} {
    error "9_groute.odb holds no global routes"
  }

  # DETAILED ROUTE
  set route_options [list -output_drc [file join $report_dir 10_route_drc.rpt] -verbose 1]
  detailed_route {*}$route_options

  # ANTENNAS
  # Each round of diodes reroutes the nets that they join.
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $diode_cell
    detailed_route {*}$route_options
  }
  check_antennas -report_file [file join $report_dir 10_antennas.rpt]

  rename_instance_named_nets
  write_stage 10_route.odb
} else {
  error "ROUTE_STEP must be global or detail, not $step"
}
