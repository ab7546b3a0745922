include = "signoff/bse_panel.limits.toml"
design = "designs/bse_panel.json"
# The routed panel has over 50,000 cells, so every tool gets three times its stock time-out
patience = 3

[files]
synth = "build/flow/bse_panel/1_synth.v"
odb = "build/flow/bse_panel/eco.odb"
gds = "build/flow/bse_panel/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/bse_panel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bse_panel.shift.sdc"]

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
