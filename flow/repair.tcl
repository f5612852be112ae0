source [file join [file dirname [info script]] backend.tcl]

load_routed_stage 7_cts.odb {slow fast}

# SCAN PATHS
# scan_en is left free while repairing, so that the shift paths from each Q
# to the next SCD are timed and get hold buffers along with the functional
# paths. Shift mode runs on these same trees, so the skew that they see is
# the functional one.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# DESIGN RULES
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_stage_timing 8_repair_setup

# HOLD
# Hold is repaired with both corners loaded, so that no buffer takes slack
# that the slow corner needs.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
check_placement
estimate_parasitics -placement

report_stage_timing 8_repair
write_stage 8_repair.odb
