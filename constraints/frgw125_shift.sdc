# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the clock muxes select scan_clk, every scan flop takes its scan
# input, and the clock gates are transparent through their test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the domain resets inactive during shift, so that no
# register is cleared while the chains move.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_pe_n}]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axi_* irq} -filter "direction == output"]
set_load 0.030 [get_ports fr_* -filter "direction == output"]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# TESTER PORTS, scan_clk
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* fab_* s_axi_* fr_*} -filter "direction == input"]
set_input_delay {*}$outside -max 16.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
