include = "signoff/bse_top.limits.toml"
design = "design.json"
# Four partitions of over 50,000 cells each and the top's own logic: every tool gets three times its stock time-out
patience = 3

# Folders of the A0 database that the ECO starts from and of the B0 files it writes, and the partition's B0
# sign-off run
[vars]
a0 = "build/flow"
b0 = "build/flow"
panel_run = "build/signoff/bse_panel_b0"

[files]
synth = "build/flow/bse_top/1_synth.v"
odb = "$b0/bse_top/b0_final.odb"
gds = "$b0/bse_top/b0.gds"

# B0 is an ECO on the routed A0 database: ports, logic, clock tree, pins and outline stay as A0 has them
[frozen]
start = "$a0/bse_top/eco.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The specification's ECO bounds: 3% of A0's 31,529 instances added and 5% moved
[[goal]]
figure = "cells_added"
max = 945

[[goal]]
figure = "cells_moved"
max = 1576

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# The hardened partition, placed four times; its views come from its own B0 database
[[macro]]
name = "bse_panel"
lef = "$b0/bse_panel/b0_views/bse_panel.lef"
lib = { slow = "$b0/bse_panel/b0_views/bse_panel_ss.lib", typical = "$b0/bse_panel/b0_views/bse_panel_tt.lib", fast = "$b0/bse_panel/b0_views/bse_panel_ff.lib" }
gds = "$b0/bse_panel/b0.gds"
report = "$panel_run/report.json"

# Scan outputs in functional mode: each shows the last register of its chain, with the south edge's budget;
# bit 36 shifts on pclk and keeps the APB budget
[[timing.port]]
name = "scan_out[36]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# Each mode reads A0's constraints and then the B0 rules
[[mode]]
name = "func"
sdc = ["flow/constraints/bse_top.func.sdc", "flow/constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bse_top.shift.sdc", "flow/constraints/b0.sdc"]

# B0's hold uncertainty. The locked limits' clock entries come first and bind, so these are not reached; the
# constraints carry the rule and make check_b0_rules holds them to it (signoff/pending).
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
uncertainty_ns = [0.010, 0.030]

# Unread inputs: the registers are 32-bit words at word addresses, so the byte address's two low bits are
# not decoded (interface note, APB port table)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are whole 32-bit words; the byte address's bits 1:0 are ignored, as the interface note says"

# Clock-domain crossings between clk and pclk (specification, "Clocks, resets and test"): the commit, event
# and table-read handshakes and the current-table flag pass through two-flop synchronizers; each handshake's
# data are held while its request is up and taken by the destination only on the synchronized request or
# acknowledge. Each reset is synchronized in its own domain and into the other one.
[[crossing]]
scheme = "synchroniser"
from = ["table_current", "u_apb_regs.config_ack", "u_apb_regs.config_request", "u_apb_regs.event_ack", "u_apb_regs.event_request", "u_apb_regs.table_ack", "u_apb_regs.table_request"]
reason = "request and acknowledge of the commit, event and table-read handshakes, and the current-table flag, each through a two-flop bse_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "the core reset pin, asynchronous, into its bse_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.stage1"]
reason = "the APB reset pin, asynchronous, into its bse_reset_sync on pclk"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.synced_n", "u_core_reset_sync.synced_n"]
reason = "each domain's synchronized reset is brought into the other domain by a bse_reset_sync, and every handshake end clears on either reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_config", "u_apb_regs.committed_clear"]
reason = "committed configuration and clear, held on pclk while the commit request is up and taken on clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.table_index"]
reason = "table-read index, held on pclk while the table request is up and used on clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.table_word"]
reason = "fetched table word, held on clk while the acknowledge is up and taken on pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.sent_count", "u_apb_regs.sent_flags"]
reason = "event count and flags, held on clk while the event request is up and taken on pclk only on the synchronized request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after placement"

[[coverage.exclude]]
module = "bse_apb_regs"
text = ["event_count <= event_count_sum[EVENT_COUNT_WIDTH] ? '1"]
reason = "the core-side count holds the events of one handshake round trip, under 70 clk cycles at 100 MHz pclk and at most five events a cycle, so its ten bits never reach the clamp; ERR_COUNT's own clamp is tested"
