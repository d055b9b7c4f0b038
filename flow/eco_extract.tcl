# =============================================================================
# eco_extract.tcl
# Parasitics of the routed database for the ECO
# =============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads its SPEF.
read_db $::env(FLOW_BUILD)/route/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
file mkdir $flow_build/eco
write_spef $flow_build/eco/routed.spef
