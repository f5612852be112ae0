# CLOCKS
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg is divided by two from clk_core outside the block with its rising
# edges aligned, so paths between the two are timed at one core period.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.48 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

create_clock -name clk_pe -period 12.5 [get_ports clk_pe]
set_clock_uncertainty -setup 0.375 [get_clocks clk_pe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pe]

# MODE
# Functional mode: the clock muxes pass the functional clocks and every
# scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# FABRIC, clk_core
set outside [at_mean_arrival clk_core]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.3 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 3.3 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# AXI4-LITE AND INTERRUPT, clk_cfg
set outside [at_mean_arrival clk_cfg]
set host_inputs [get_ports s_axi_* -filter "direction == input"]
set host_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$outside -max 7.5 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 7.5 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# BUS DRIVER, clk_pe
set outside [at_mean_arrival clk_pe]
set bus_inputs [get_ports fr_* -filter "direction == input"]
set bus_outputs [get_ports fr_* -filter "direction == output"]
set_input_delay {*}$outside -max 6.9 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 6.9 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# SCAN PORTS
# In functional mode the tester parks scan_in and nobody reads scan_out, so
# the chain ends carry no timed data. They are bounded like the reset pins,
# with their hold checks cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# CROSSINGS, clk_pe
# clk_pe is asynchronous to the other two clocks. Every crossing goes
# through a synchronizer or is qualified by one, so its data path is bounded
# to one core period and its hold check is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pe] -to [get_clocks {clk_core clk_cfg}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_pe]
set_false_path -hold -from [get_clocks clk_pe] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_pe]

# RESETS
# The reset pins are asynchronous and enter only reset synchronizers, which
# assert and release at a clock edge of their own domain. The wire to the
# first stage is bounded like a crossing and its hold check is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_pe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_pe_n}]
