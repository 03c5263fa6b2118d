# Global placement

source flow/muslin_dru/setup.tcl
load_stage 2_pdn

# A first placement shows where the units lie, for the spare groups, and
# orders the chains by location. Spare flops join the chains.
global_placement -density $::env(PLACE_DENSITY)
source flow/muslin_dru/spares.tcl
source flow/muslin_dru/scan_stitch.tcl
connect_supplies

global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

save_stage 3_global_place
write_verilog $build/3_global_place.v
