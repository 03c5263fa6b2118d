# Muslin-DRU layout settings of the speed grade muslin_dru_fast, over those
# of revision A

# The global routes' estimates time some clock nets long: one net of the
# core_clk tree that crosses the row buffer's macros read 0.45 pF there
# against 0.16 pF on placement estimates, which put clocks up to 0.8 ns late
# at the fast corner, and repair then added about 1,500 hold buffers for
# hold misses that routed wires do not show. Their delay cells sat on the
# worst setup path of every failing class of the first routed layout. Hold
# is therefore repaired after the clock tree and on routed wires only.
set global_route_hold_repair 0
