# Katsura-SISO release 3.0, single-port metric store, flat in IHP SG13G2: the specification's limits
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
max_delay_ns = 7.8

# clk at 128 MHz in functional mode and BIST
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.8125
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

# Each engine takes one symbol per cycle: 128 Msym/s an engine, 512 Msym/s with four
[[goal]]
figure = "throughput_per_engine_msym_s"
value = "bench_throughput_msym_s / bench_engines"
min = 126.7

# A window's first symbol reaches the output within 560 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 560

# The single-port metric store frees 0.46 mm2 of macros; the outline is
# derived at 62% utilization from the routed cell area
[[goal]]
figure = "die_area_um2"
max = 4200000

# Power at the peak workload at most 188 mW, 14.4 mW below release 2.0's 202.37 mW
[[goal]]
figure = "power_mw"
max = 188.0
