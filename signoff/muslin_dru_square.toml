# Muslin-DRU sign-off, square derivative
include = "signoff/muslin_dru_square.limits.toml"
name = "muslin_dru_square"
design = "design.json"

[files]
synth = "build/muslin_dru_square/synth/muslin_dru.v"
def = "build/muslin_dru_square/final/muslin_dru.def"
gds = "build/muslin_dru_square/final/muslin_dru.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/muslin_dru_func.sdc"]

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

# The bound on the input lead (design review E3) must hold every output row
# to the latency limit under output stalls: without it the stalls run fails.
[[fault]]
patch = "tests/faults/unbounded_input_lead.patch"
fails = "bench:run/test=stalls"
