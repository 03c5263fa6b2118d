# Muslin-DRU, the specification's limits for the block muslin_dru.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # planned size: twice the corrected estimate of about 13,000 synthesized cells

[limits]
ir_drop_pct = 2                # static drop on each supply net

[routing]
top_layer = "Metal5"           # TopMetal1 carries the grid, TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.036             # core clock divided by two, in phase
uncertainty_ns = [0.05, 0.23]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.23]

# port budgets, functional mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# every other port and mode (scan, resets), and the drive and load of all ports
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# rate over one 1024x768 frame, from its first input pixel to its last output pixel with the
# window's fill, from the bench's line 'FIGURE mpix_per_s N'; the sustained rate, one pixel per
# cycle with frames back to back (133 Mpix/s), is the project's own rate check
[[goal]]
figure = "bench_mpix_per_s"
min = 131.5

# outline at RTL freeze: 3:2 die for 53% utilization of the core less the PLL keep-out
[[goal]]
figure = "die_area_um2"
min = 3700000
max = 3790000
