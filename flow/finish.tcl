# =============================================================================
# finish.tcl
# Final database, netlist, extraction and timing report
# =============================================================================

read_db $::env(FLOW_BUILD)/eco/natrolite_hpe.odb
set hpe_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

# =============================================================================
# Filler cells
# =============================================================================

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Each Vt flavour needs its own, since a filler must
# match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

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

# Hold at the macro inputs at FF, which the macros' clock lead must meet
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 3 -digits 1 \
  > $flow_build/reports/final_macro_hold.rpt
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 20 -format end -digits 1 \
  > $flow_build/reports/final_macro_hold_endpoints.rpt

# =============================================================================
# Picture
# =============================================================================

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_build/reports/routed_layout.png
