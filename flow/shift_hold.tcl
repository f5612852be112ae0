source [file join [file dirname [info script]] backend.tcl]

# SHIFT HOLD
# Sign-off times shift mode on its own, where scan_clk clocks every chain
# and the scan inputs arrive from the tester. The functional repair cannot
# see those paths, so their hold is repaired here with the shift
# constraints. The buffers go on scan inputs and chain links, which carry
# no functional data.
load_routed_stage 8_repair.odb {slow fast} shift
estimate_parasitics -placement
report_stage_timing 8_shift_before

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_stage_timing 8_shift
write_stage 8_shift.odb
