kind = "block"
kit = "asap7"
# twice the planned 50,000 instances, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the drop target is at the slow corner, as every target of the specification
[power]
corner = "SS"

# clocks: the 1.25 GHz grade's core, 250 MHz register port and 50 MHz TCK; scan at 100 MHz
# setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = ["clk", "reg_clk", "tck"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets are times on the chip's wires, so they stay those of the 1.1 GHz grade
# sample stream from the frame store, across the die
[[timing.port]]
name = ["smp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# QP and bit-count ports of the adjacent encoder core
[[timing.port]]
name = ["qp_*", "bits_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# TAP and scan ports, driven and strobed by the tester against the clock pin
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "scan_*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# resets in the scan modes: the chip's reset sources are not balanced to the
# block's registers, so they stay against the clock pin; listed first because
# "reg_*" below also matches reg_rst_n
[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
against = "pin"

# functional ports in the scan modes, driven and sampled by the chip's own
# registers on the test clock, balanced to the mean arrival as in func
[[timing.port]]
name = ["smp_*", "qp_*", "bits_*", "reg_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# figures printed by the testbench's workload run
[[goal]]
figure = "bench_gsample_per_s"
min = 3.98

[[goal]]
figure = "bench_gap_cycles"
max = 99000

[[goal]]
figure = "bench_bist_cycles"
max = 25000

[[goal]]
figure = "bench_qp_latency_cycles"
max = 5

# outline at 53% starting utilization of the netlist frozen for layout
[[goal]]
figure = "die_area_um2"
max = 36160
