# Muslin-DRU layout settings by stage

# Spare cells
# Each group holds these gates, flops on its clock and two tie cells. Groups
# beside a unit get two flops, the register block's four on axi_clk, and the
# groups spread over the rest of the rows one each.
set spare_gates {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_buf_8 1
}
set spare_units {
    axil_regs axi_clk 4 window_ctrl core_clk 2 line_drain core_clk 2 forward_shift core_clk 2
    sampler core_clk 2 stream_in core_clk 2 stream_out core_clk 2
}
set spare_spread_flops 1
set spare_channel_master RM_IHPSG13_1P_256x64_c2_bm_bist

# A spread group goes into every tile of this size (um) that has enough free
# rows, unless a group already lies within the distance.
set spare_tile 390
set spare_tile_rows 0.15
set spare_distance 220

# Logic still farther than this from every group gets a group of its own
# (um). It leaves room below the floorplan check's 700 um for the cells to
# move after the first placement.
set spare_reach 650

# Clock trees
# Macros are clocked this far ahead of their registers at the slow corner (ns).
set macro_advance 0.8

# A leaf drives at most 8 clock pins, which a buf_8 serves at any cluster size
# and a buf_2 at a small one. A buf_16 or a buf_1 is never the cheaper choice.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Cells that may delay a tree's root, at most this many a tree
set clock_delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                       sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_delay_limit 8

# A level whose constraints limit the slew on clock paths has its tree
# drivers sized up where a load is past this share of the limit on
# placement estimates at the slow corner. Zero leaves the tree as built.
set clock_slew_share 0

# Repair
# Hold into the SRAMs needs a margin (ns). Sign-off extracts the slow corner
# with 12% more capacitance than the kit's rules, which the capacitance
# margin (%) covers.
set hold_margin 0.1
set capacitance_margin 15
set slew_margin 10

# Hold is repaired on the global routes' estimates as well as after the
# clock tree and on routed wires.
set global_route_hold_repair 1

# On routed wires, setup is repaired to this margin at the slow corner (ns),
# which leaves room for the metal-only changes that the spares serve.
set routed_setup_margin 0.4

# Power recovery keeps this much setup slack at the slow corner on placement
# estimates (ns), so that routing and extraction still leave sign-off a margin.
set recovery_floor 0.9

# Routing
# Metal2 is crowded by the cells' pins, so it gets the largest adjustment.
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
