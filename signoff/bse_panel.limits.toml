kind = "block"
kit = "asap7"
cells = 52000                      # planned about 26,000; a ceiling at twice that

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[timing]
max_slew_ns = 0.16                 # data nets at SS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017                  # 983.04 MHz
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.005, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 3.0
