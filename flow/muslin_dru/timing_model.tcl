# Liberty view and parasitics of the routed block, one corner a session

source flow/muslin_dru/setup.tcl

set ::clock_tree_built 1
read_db $build/final/$design.odb
read_sdc $::env(MODEL_SDC)

# The SPEF hand-off is the one that the view is timed with.
time_routed_wires $extraction_rules $build/final/$design

write_timing_model -corner $corners -library_name ${design}_$corners $build/final/${design}_$corners.lib
