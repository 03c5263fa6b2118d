# Muslin-DRU, the specification's limits for the 150 MHz speed grade muslin_dru_fast.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # planned size, as for revision A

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
period_ns = 6.667              # 150 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 13.334             # core clock divided by two, in phase
uncertainty_ns = [0.05, 0.23]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.23]

# port budgets, functional mode: the same shares of the period as at 133 MHz
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.667]        # 40%
output_ns = [0.0, 2.667]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.667]        # 40%
output_ns = [0.0, 2.667]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.0]          # 45% of the AXI4-Lite period
output_ns = [0.0, 6.0]

# every other port and mode (scan, resets), and the drive and load of all ports
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# rate over one 1024x768 frame, from its first input pixel to its last output pixel with the
# window's fill, from the bench's line 'FIGURE mpix_per_s N'; the sustained rate, one pixel per
# cycle with frames back to back (150 Mpix/s at 6.667 ns), is the project's own rate check
[[goal]]
figure = "bench_mpix_per_s"
min = 148.3

# revision A's outline: 3:2 die for 53% utilization of the core less the PLL keep-out
[[goal]]
figure = "die_area_um2"
min = 3700000
max = 3790000

# workload power of the bench's sustained run: revision A's 28.8 mW scaled by the clock
[[goal]]
figure = "power_mw"
max = 32.5
