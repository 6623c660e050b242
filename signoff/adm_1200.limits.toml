# Igilgili-ADM: the specification's limits for adm_1200, the block's 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on VDD and VSS

[timing]
max_delay_ns = 0.833           # bound on a crossing or an asynchronous input: one core period

# clocks: functional first, then scan shift on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# descriptor lanes, west edge, from the classifier: 45% of the cycle
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# decision lanes, east edge, to the buffer writer: 50% of the cycle
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.417]

# fill level and time tick, north edge, from the buffer manager: 55% of the cycle
[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 0.459]

# APB, south edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan, south edge, shift at 100 MHz on clk
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in every mode: the neighbors' drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# 1.5 mW at 1.0 GHz, scaled to the grade's clock
[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.8

# throughput and latency from the bench
[[goal]]
figure = "bench_distinct_rate"
min = 4.0

[[goal]]
figure = "bench_uniform_rate"
min = 3.5

[[goal]]
figure = "bench_hot_queue_rate"
min = 3.5

[[goal]]
figure = "bench_latency_cycles"
max = 20

# line rate for 64-byte frames: 4.76 G descriptors a second on distinct banks,
# counted by the bench over the run's own clock edges
[[goal]]
figure = "bench_distinct_gdesc_per_s"
min = 4.76

# the outline of 1.0 and 1.1, so that either grade fits the same spot
[[goal]]
figure = "die_area_um2"
max = 25450
