source [file join [file dirname [info script]] backend.tcl]

load_corners slow
read_db [file join $build_dir $::env(PLACED_DB)]
read_constraints func
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CLOCK GATES
# Each clock gate moves to the middle of the registers that it clocks, where
# the tree builder puts the root of its subtree, and is held there through
# the tree, which would pull it to the registers' centroid instead. Left
# beside its enable logic, a gate whose registers were spread wide drove a
# long wire up to that root, which cost up to 0.5 ns.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set region ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$region ne ""} {
    lassign $region x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus FIRM
    lappend clock_gates $inst
  }
}
detailed_placement

# SRAM CLOCK PINS
# The macros' clock pins are kept off the tree. The tree builder would
# balance them with the registers, and the skew schedule hangs them on an
# earlier branch anyway.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/A_CLK is not connected"
  }
  dict set ::detached_clock_pins "[$inst getName]/A_CLK" [$net getName]
  $clock_pin disconnect
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_buffer $tree_leaf_buffer \
  -distance_between_buffers $tree_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts.txt]

# TRUNK DRIVERS
# The tree builder puts its root buffer at the centre of the sinks and
# leaves the mux to drive the trunk up to it, which cost up to 0.45 ns at the
# weak mux. A strong buffer beside the mux takes the trunk over.
proc root_net {clock} {
  global clock_muxes
  set mux [[ord::get_db_block] findInst "[dict get $clock_muxes $clock].u_mux"]
  if {$mux eq "NULL"} {
    error "no clock mux for $clock"
  }
  return [[$mux findITerm X] getNet]
}

proc mux_location {clock} {
  set box [[[[root_net $clock] getFirstOutput] getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach clock [dict keys $clock_muxes] {
  insert_buffer -net [[root_net $clock] getName] -buffer_cell $tree_drive_cell -location [mux_location $clock] \
    -buffer_name ${clock}_trunk_drive -net_name ${clock}_trunk
}

# ROOT LATENCY
# Buffers between a clock mux and its trunk driver bring the mean register
# latency up to the target. clk_cfg follows clk_core, whichever of the two
# is later.
proc mean_latency {clock} {
  return [mean_clock_arrival $clock slow]
}

set natural {}
foreach clock [dict keys $latency_targets] {
  dict set natural $clock [mean_latency $clock]
}
set target [tcl::mathfunc::max {*}[dict values $latency_targets] {*}[dict values $natural]]

set latency_report [open [file join $report_dir root_latency.txt] w]
foreach clock [dict keys $latency_targets] {
  set mean [dict get $natural $clock]
  set step 0.1
  set added 0
  while {$mean + $step / 2 < $target - $latency_tolerance} {
    insert_buffer -net [[root_net $clock] getName] -buffer_cell $latency_step_cell -location [mux_location $clock] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net
    incr added
    set before $mean
    set mean [mean_latency $clock]
    set step [expr {max(0.02, $mean - $before)}]
  }
  puts $latency_report [format "%-9s tree %.3f ns  buffers %2d  mean %.3f ns  target %.3f ns" \
    $clock [dict get $natural $clock] $added $mean $target]
}
close $latency_report
detailed_placement

# SKEW SCHEDULE
set schedule_steps {late trim groups candidates}
set trim_report_file skew_trim.txt
source [file join $flow_dir skew_schedule.tcl]

# CHECKS
estimate_parasitics -placement
check_placement
report_clock_skew -digits 3
report_stage_timing 7_cts

write_stage 7_cts.odb
