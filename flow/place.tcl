# =============================================================================
# place.tcl
# Port buffers, design repair, legalization and setup repair
# =============================================================================

read_db $::env(FLOW_BUILD)/global_place/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
set_dont_use $::env(HPE_PLACE_DONT_USE)
set_max_fanout 32 [current_design]

# =============================================================================
# Design repair
# =============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Paths as the RTL sets them, before setup repair
set report_stage repaired
source [file join [file dirname [info script]] report_timing.tcl]

# =============================================================================
# Setup repair
# =============================================================================

# Repair works on the worst 5% of the failing endpoints for two passes. The
# misses left come from logic depth in the RTL, and the reports keep them.
repair_timing -setup -setup_margin 0 -repair_tns 5 -max_passes 2
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage placed
source [file join [file dirname [info script]] report_timing.tcl]

global_connect
write_db $::env(FLOW_BUILD)/place/natrolite_hpe.odb

# SLVT stays within 15% of the cells at 1.08 GHz, leaving room for revision B.
if {$slvt_share > 15.0} {
  error [format "SLVT share %.1f%% is over 15%%" $slvt_share]
}

# Layout picture without the supply nets
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_BUILD)/reports/placed_layout.png
