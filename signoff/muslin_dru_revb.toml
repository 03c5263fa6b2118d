# Muslin-DRU sign-off, revision B
include = "signoff/muslin_dru.limits.toml"
name = "muslin_dru_revb"
design = "design.json"

[files]
synth = "build/muslin_dru/synth/muslin_dru.v"
def = "build/muslin_dru_revb/final/muslin_dru.def"
gds = "build/muslin_dru_revb/final/muslin_dru.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/muslin_dru_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/muslin_dru_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from axi_clk to core_clk flops; its GATE_N takes the clock of the last axi_clk flop on the chain, so it is transparent while axi_clk is low"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register file decodes word addresses, so the byte offset bits are not read"

# Revision B port budgets
# They are given in percent of the core period (3.76 ns and 4.14 ns in the
# SDC), because an entry after the locked "*" entry, which gives percent,
# can only tighten it in the same unit.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Revision B is a metal and buffer ECO on revision A's routed layout.
[frozen]
start = "build/muslin_dru/final/muslin_dru.def"
keep = ["clock_tree", "placement", "outline", "pins"]
except = ["m_axis_*", "m_axis_tready_input"]
reason = "the output stream's pins move from the east edge to the north edge, west of the PLL keep-out, and the ready input's buffer (m_axis_tready_input) moves from the old pin to the middle of the straight line from the new pin to its loads"

# The ECO may add, resize or move at most 2,000 cells.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 2000

# Release 1.1: workload power at least 20% below release 1.0's 36.03 mW
[[goal]]
figure = "power_mw"
max = 28.8

# The bound on the input lead (design review E3) must hold every output row
# to the latency limit under output stalls: without it the stalls run fails.
[[fault]]
patch = "tests/faults/unbounded_input_lead.patch"
fails = "bench:run/test=stalls"
