# Katsura-SISO release 4.0, 150 MHz speed grade of release 3.0, flat in IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 110,000 cells; synthesis settings alone move the count by half
cells = 220000

# 2% static drop at 1.25 times the peak workload's power is 1.6% at that power,
# because static drop is linear in current
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to TopMetal1, the grid up to TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# The kit's fill meets every layer's density window
[decks]
density = true

# Crossings between clk and tck, and the asynchronous resets, within one clk period
[timing]
max_delay_ns = 6.6

# clk at 150 MHz in functional mode and BIST
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

# Scan shift and capture at 25 MHz on the same tree
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Test access port at 20 MHz, asynchronous to clk
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# Test ports: 40% of their own clock's period
[[timing.port]]
name = ["jtag_*", "scan_*", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# West stream: the demodulator abuts
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.9]

# East lanes: the decoder is across a channel
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.9]
load_ff = 50.0

# Every port, clocks and resets included
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Each engine takes one symbol per cycle: 150 Msym/s an engine, held to the
# specification's 126.7 of 128 scaled to 150 MHz
[[goal]]
figure = "throughput_per_engine_msym_s"
value = "bench_throughput_msym_s / bench_engines"
min = 148.4

# A window's first symbol reaches the output within 560 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 560

# The outline is derived at 62% utilization from the routed cell area; the
# cells that speed adds come at 62% too
[[goal]]
figure = "die_area_um2"
max = 4400000

# Power at the peak workload at most 218 mW: release 3.0's 178.82 mW scaled
# by 150/128 is 209.6 mW, and 4% more for faster cells and added stages
[[goal]]
figure = "power_mw"
max = 218.0
