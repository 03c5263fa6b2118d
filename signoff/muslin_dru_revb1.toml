# Muslin-DRU sign-off, revision B1: revision B with CTRL.KEEP_HOLES
include = "signoff/muslin_dru.limits.toml"
name = "muslin_dru_revb1"
design = "build/eco/design.json"

[files]
synth = "build/eco_synth/synth/muslin_dru.v"
def = "build/muslin_dru_revb1/final/muslin_dru.def"
gds = "build/muslin_dru_revb1/final/muslin_dru.gds"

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

# Revision B1 connects spare cells of revision B's routed layout by metal
# alone: Metal1 to Metal4 and Via1 to Via3 may change, nothing else.
[frozen]
start = "build/muslin_dru_revb/final/muslin_dru.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

# No cell is added, removed, resized or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# Release 1.1: workload power at least 20% below release 1.0's 36.03 mW
[[goal]]
figure = "power_mw"
max = 28.8

# The bound on the input lead (design review E3) must hold every output row
# to the latency limit under output stalls: without it the stalls run fails.
[[fault]]
patch = "tests/faults/unbounded_input_lead.patch"
build = "make --no-print-directory eco-sources"
fails = "bench:run/test=stalls"
