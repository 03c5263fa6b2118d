# Muslin-DRU, eight-row derivative muslin_dru_rows8, mode func
#
# Revision A's clocks, budgets and drive, with a slew limit on the clock
# paths. The tree is built to it at the slow corner, where slews are largest,
# and the clock slew check measures it at every tree pin.
source constraints/muslin_dru_func.sdc

set_max_transition 0.150 -clock_path [all_clocks]
