# Muslin-DRU, eight-row derivative muslin_dru_rows8, mode shift
#
# Revision A's shift mode, with the clock-path slew limit of mode func.
source constraints/muslin_dru_shift.sdc

set_max_transition 0.150 -clock_path [all_clocks]
