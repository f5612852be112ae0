# Suricate-FRGW at 125 MHz: the whole gateway block, top module frgw, as a
# speed grade of release 1.2 with clk_core at 125 MHz.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells, as for the 120 MHz grade: twice the planned
# 32,000 placed instances, because synthesis settings alone move the count
# by half.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on an asynchronous crossing: one period of the fastest clock.
max_delay_ns = 8.0

# CLOCKS, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["clk_pe"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# CLOCKS, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS, functional mode
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
load_ff = 20.0

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
load_ff = 10.0

[[timing.port]]
name = ["fr_*"]
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]
load_ff = 30.0

# PORTS, scan shift mode: tester timing at 40% of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Receive-to-transmit latency of a 64-word PDU without contention, in core cycles
[[goal]]
figure = "bench_rx_to_tx_cycles"
max = 70

# Copy of a 64-word PDU with both banks free, in core cycles
[[goal]]
figure = "bench_copy_cycles"
max = 66

# Outline of the 120 MHz grade, kept so that the two grades are
# pin-compatible (die 1,989.60 x 1,334.34 um)
[[goal]]
figure = "die_area_um2"
max = 2655000
