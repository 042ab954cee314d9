# Winterset-BSD limits, from the block's specification
#
# A flat IHP SG13G2 hard macro at 125 MHz. Corners are the kit's three:
# slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the planned 115,000 cells, because
# synthesis settings alone move the count by about half.
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a crossing between core_clk and host_clk, or on an
# asynchronous input: one core_clk period.
max_delay_ns = 8.0

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# The host clock has one uncertainty, for setup and hold alike.
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

# Clocks in scan shift, 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# Sample stream, from the adjacent channelizer
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Result stream, to the message processor across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Register port, on host_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Every other port in functional mode: clocks, resets and test pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: 20% of the period on the tester's side, with each
# interface's own driver and load
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained throughput, from the bench's workload run
[[goal]]
figure = "bench_segment_cycles"
max = 4096

[[goal]]
figure = "bench_bursts_per_segment"
min = 32

# Outline fixed at RTL freeze: 3,060 um by 2,354 um, a 1.3:1 rectangle that
# holds the frozen netlist at 62% routed utilization
[[goal]]
figure = "die_area_um2"
max = 7203240

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31
