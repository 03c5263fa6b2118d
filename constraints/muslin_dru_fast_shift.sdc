# Muslin-DRU, speed grade muslin_dru_fast, mode shift
#
# Scan shift runs at 25 MHz on both clock ports at every speed grade, with
# the same port shares of the shift period, so this mode is revision A's.
source constraints/muslin_dru_shift.sdc
