# Power grid

source flow/muslin_dru/setup.tcl
load_stage 2_floorplan
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 is the chip's.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH_UM) \
    -pitch $::env(TOP_STRAP_PITCH_UM) -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5
# straps across each macro join them and reach the TopMetal1 straps.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH_UM) \
    -pitch $::env(MACRO_STRAP_PITCH_UM) -offset 2.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
