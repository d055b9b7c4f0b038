# =============================================================================
# legalize.tcl
# Legal cell positions from global placement, without repair
# =============================================================================

read_db $::env(FLOW_BUILD)/global_place/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/legal/natrolite_hpe.odb
