# Abstract, netlist with supplies, and the constraints of one mode as the
# routed layout resolves them

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
read_db $build/final/$design.odb
set views $build/final/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -include_pwr_gnd $views/$design.pg.v
write_verilog $views/$design.v

# The port budgets count from the mean clock arrival, which needs the
# extracted wires, so the SDC is read after extraction.
time_routed_wires $extraction_rules $build/parasitics/abstract_$::env(MODE)
read_sdc $::env(MODE_SDC)
write_sdc -map_hpins $views/${design}_$::env(MODE).sdc
