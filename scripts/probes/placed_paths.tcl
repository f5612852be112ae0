# Probe (125 MHz grade): the worst setup path of each binding class, at
# slow with OCV and uncertainty. On a placed database the planned clock
# arrivals of the skew schedule are put on the ideal clocks: registers at
# the 2.0 ns mean, the macros and the loop groups at their planned latency.
# Clock gates take the mean too, so a gate's own early clock shows only
# once the tree is built. With PROBE_SPEF the database is a routed one,
# timed with its tree and that extraction, and the paths named in the plan
# are printed in full.
#   PROBE_DB    placed (6_place.odb) or final database (12_final.odb)
#   PROBE_SPEF  slow-corner extraction of a final database
source [file join [file dirname [file normalize [info script]]] .. .. flow backend.tcl]
set routed [info exists ::env(PROBE_SPEF)]
load_libraries
read_db $::env(PROBE_DB)
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints func
set_parasitics
if {$routed} {
  read_spef $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
  set_clock_latency 2.0 [get_clocks {clk_core clk_cfg}]
  package require csv
  set input [open $schedule_file]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [::csv::split $line] name members planned
    foreach member $members {
      set pins [get_pins -quiet [string map {/ .} [file dirname $member]]/[file tail $member]]
      if {![llength $pins]} {
        error "schedule member $member matches no pin"
      }
      set_clock_latency $planned $pins
    }
  }
  close $input
}

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "%-28s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-28s %7.3f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set gate_enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"]
worst "all, clk_core" -path_group clk_core
worst "SRAM read" -from [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "name == A_CLK"]
worst "SRAM address and write" -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"]
worst "copy_log_request loop" -to [get_pins u_copy.lg_req*/D]
worst "host_request loop" -to [get_pins u_host_bridge.request*/D]
worst "deadline to tx sched A" -from [get_cells u_deadline.*] -to [get_cells u_tx_sched_a.*]
worst "deadline to tx sched B" -from [get_cells u_deadline.*] -to [get_cells u_tx_sched_b.*]
worst "clock-gate enables" -to $gate_enables
worst "fabric inputs" -from [get_ports fab_* -filter "direction == input"]
worst "fabric outputs" -to [get_ports fab_* -filter "direction == output"]
worst "fab_out_ready" -from [get_ports fab_out_ready]
worst "all, clk_cfg" -path_group clk_cfg
if {$routed} {
  worst "u_fab_in counter gate 1" -from [get_pins u_tx_sched_a.state\[1\]*/CLK] -to [get_pins u_fab_in.g_counter\[1\].u_counter_gate.u_gate/GATE]
  worst "deadline entry 14 to B" -from [get_pins u_deadline.g_entry\[14\].state\[1\]*/CLK] -to [get_cells u_tx_sched_b.receive_left*]
  report_checks -path_delay max -path_group clk_core -format full_clock_expanded -fields {cap slew} -digits 3
  report_checks -path_delay max -from [get_pins u_tx_sched_a.state\[1\]*/CLK] -to [get_pins u_fab_in.g_counter\[1\].u_counter_gate.u_gate/GATE] -format full_clock_expanded -fields {cap slew} -digits 3
  report_checks -path_delay max -from [get_pins u_deadline.g_entry\[14\].state\[1\]*/CLK] -to [get_cells u_tx_sched_b.receive_left*] -format full_clock_expanded -fields {cap slew} -digits 3
} else {
  report_checks -path_delay max -to $gate_enables -format full -digits 3
}
