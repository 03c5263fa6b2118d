# Liberty view and parasitics of the routed block, one corner a session

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
read_db $build/final/$design.odb
read_sdc $::env(MODEL_SDC)
extract_for_timing $extraction_rules
write_timing_model -corner $corners -library_name ${design}_$corners $build/final/${design}_$corners.lib

# Parasitics of the same extraction for the hand-off
write_spef $build/final/${design}_$corners.spef
