# =============================================================================
# finish.tcl
# Final database, netlist, extraction and timing report
# =============================================================================

read_db $::env(FLOW_BUILD)/route/natrolite_hpe.odb
set hpe_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

# =============================================================================
# Views
# =============================================================================

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
file mkdir $flow_build/final
write_db      $flow_build/final/natrolite_hpe.odb
write_def     $flow_build/final/natrolite_hpe.def
write_verilog $flow_build/final/natrolite_hpe.v
write_verilog -include_pwr_gnd $flow_build/final/natrolite_hpe.pwr.v

# =============================================================================
# Extraction and timing
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $flow_build/final/natrolite_hpe.spef
read_spef -corner slow $flow_build/final/natrolite_hpe.spef
read_spef -corner fast $flow_build/final/natrolite_hpe.spef

# Port budgets are taken from the extracted tree.
set ::clock_tree_built 1
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
set_propagated_clock [all_clocks]
write_sdc $flow_build/final/natrolite_hpe.sdc

set report_stage final
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_corners.tcl]

# =============================================================================
# Picture
# =============================================================================

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_build/reports/routed_layout.png
