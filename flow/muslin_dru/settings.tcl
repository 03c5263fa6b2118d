# Muslin-DRU layout settings by stage

# Clock trees
# Macros are clocked this far ahead of their registers at the slow corner (ns).
set macro_advance 0.8

# Repair
# Hold into the SRAMs needs a margin (ns). Sign-off extracts the slow corner
# with 12% more capacitance than the kit's rules, which the capacitance
# margin (%) covers.
set hold_margin 0.1
set capacitance_margin 15
set slew_margin 10

# Routing
# Metal2 is crowded by the cells' pins, so it gets the largest adjustment.
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
