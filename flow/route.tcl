# =============================================================================
# route.tcl
# Detailed routing, antenna check and filler cells
# =============================================================================

read_db $::env(FLOW_BUILD)/global_route/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -droute_end_iter      64 \
  -output_drc           $flow_build/reports/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check is kept only to
# show that nothing was skipped.
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations"

# =============================================================================
# Filler cells
# =============================================================================

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $flow_build/route/natrolite_hpe.odb
