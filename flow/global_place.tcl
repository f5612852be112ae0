source [file join [file dirname [info script]] settings.tcl]

load_stage 4_pdn.odb
read_constraints func
set_parasitics

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage 5_gplace.odb
