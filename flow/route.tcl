# =============================================================================
# route.tcl
# Detailed routing and antenna check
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

write_db $flow_build/route/natrolite_hpe.odb
