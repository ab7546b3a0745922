include = "signoff/bse_panel.limits.toml"
design = "designs/bse_panel.json"
# The routed panel has over 50,000 cells, so every tool gets three times its stock time-out
patience = 3

# Folders of the A0 database that the ECO starts from and of the B0 files it writes
[vars]
a0 = "build/flow"
b0 = "build/flow"

[files]
synth = "build/flow/bse_panel/1_synth.v"
odb = "$b0/bse_panel/b0_final.odb"
gds = "$b0/bse_panel/b0.gds"

# B0 is an ECO on the routed A0 database: ports, logic, clock tree, pins and outline stay as A0 has them
[frozen]
start = "$a0/bse_panel/eco.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The specification's ECO bounds: 3% of A0's 46,437 instances added and 5% moved
[[goal]]
figure = "cells_added"
max = 1393

[[goal]]
figure = "cells_moved"
max = 2321

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Each mode reads A0's constraints and then the B0 rules
[[mode]]
name = "func"
sdc = ["flow/constraints/bse_panel.func.sdc", "flow/constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bse_panel.shift.sdc", "flow/constraints/b0.sdc"]

# B0's hold uncertainty. The locked limits' clock entries come first and bind, so these are not reached; the
# constraints carry the rule and make check_b0_rules holds them to it (signoff/pending).
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after placement"

# Partition budgets: each port is registered on both sides of the edge, so each side has half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.508]
output_ns = [0.0, 0.508]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
