# Muslin-DRU layout settings by stage

# Clock trees
# Macros are clocked this far ahead of their registers at the slow corner (ns).
set macro_advance 0.8

# A leaf drives at most 8 clock pins, which a buf_8 serves at any cluster size
# and a buf_2 at a small one. A buf_16 or a buf_1 is never the cheaper choice.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Repair
# Hold into the SRAMs needs a margin (ns). Sign-off extracts the slow corner
# with 12% more capacitance than the kit's rules, which the capacitance
# margin (%) covers.
set hold_margin 0.1
set capacitance_margin 15
set slew_margin 10

# Power recovery keeps this much setup slack at the slow corner on placement
# estimates (ns), so that routing and extraction still leave sign-off a margin.
set recovery_floor 0.9

# Routing
# Metal2 is crowded by the cells' pins, so it gets the largest adjustment.
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
