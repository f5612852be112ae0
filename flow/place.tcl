source [file join [file dirname [info script]] settings.tcl]

load_stage 5_gplace.odb
read_constraints func
set_parasitics
estimate_parasitics -placement

# The scan pins stay free in the flow, so that their nets get buffer trees
# and the shift paths are repaired too. The sign-off modes hold them.
unset_case_analysis [get_ports {scan_en scan_mode}]

# ELECTRICAL REPAIR
# Port buffers keep the pins' loads and drive at one cell. The repair then
# buffers the high fanout nets (scan_en, resets, chain links) and long wires.
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING
# Reported in the functional mode as signed off, with both scan pins held.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 > [file join $report_dir place_setup.txt]
report_worst_slack -max -digits 3
report_tns -digits 3
foreach group [list clk_core clk_cfg clk_pe asynchronous {path delay}] {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group [list $group]] 0]
  puts [format "worst setup slack in %s: %.3f ns" $group [get_property $path slack]]
}
report_design_area

write_stage 6_place.odb
write_def [file join $build_dir 6_place.def]
