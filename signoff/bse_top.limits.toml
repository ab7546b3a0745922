kind = "block"
kit = "asap7"
cells = 32000                      # the top's own cells, planned about 16,000; a ceiling at twice that

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[timing]
max_slew_ns = 0.16                 # data nets at SS
max_delay_ns = 1.0                 # crossings between pclk and clk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017                  # 983.04 MHz
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB at 100 MHz
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.005, 0.030]

# Antenna ingress, south edge: valid, first and data in, ready out
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Symbol timing from the radio timer
[[timing.port]]
name = "tmr_*"
modes = ["func"]
input_ns = [0.0, 0.5]

# Selected lists, estimates and statistics, north edge: valid and data out, ready in
[[timing.port]]
name = "sel_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB and its interrupt, west edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.0]

# Every timed port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0            # the selection tables; a partition's macros count in its own run's power

# Throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_ingress_cycles"            # one full DMRS symbol on every panel, source at full rate
max = 26208

[[goal]]
figure = "bench_select_latency_cycles"     # last subcarrier of a subband in to its last selected-list beat out
max = 150

[[goal]]
figure = "bench_estimate_gap_cycles"       # idle cycles inside a subband's estimate burst with est_ready and stat_ready high
max = 0
