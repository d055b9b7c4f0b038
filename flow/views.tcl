# =============================================================================
# views.tcl
# Timing models, constraints and netlists of a final database
# =============================================================================

set views_dir $::env(HPE_VIEWS_OUT)
set corner    $::env(HPE_VIEWS_CORNER)
set kind      $::env(HPE_VIEWS_KIND)

read_db $::env(HPE_VIEWS_ODB)
suppress_message STA 1212
switch $corner {
  SS      { set lib_files $::env(HPE_SLOW_LIB_FILES) }
  TT      { set lib_files $::env(HPE_TYPICAL_LIB_FILES) }
  FF      { set lib_files $::env(HPE_FAST_LIB_FILES) }
  default { error "views: corner '$corner' is not SS, TT or FF" }
}
foreach lib $lib_files {
  read_liberty $lib
}
read_spef $::env(HPE_VIEWS_SPEF)
set ::clock_tree_built 1
file mkdir $views_dir

switch $kind {
  model {
    # The timing model would count the ports' driving cell into every arc,
    # so the constraints are read with it left out. One corner per session,
    # because with several loaded a fast view gets the slow clock-to-output.
    rename ::set_driving_cell ::hpe_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $::env(HPE_VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name natrolite_hpe_$corner $views_dir/natrolite_hpe_$corner.lib
    if {$corner eq "SS"} {
      write_abstract_lef -bloat_occupied_layers $views_dir/natrolite_hpe.lef
    }
  }
  constraints {
    # The mode's constraints as sign-off reads them, with the port budgets'
    # reference pins resolved on this database
    set mode $::env(HPE_VIEWS_MODE)
    read_sdc $::env(HPE_VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/natrolite_hpe.$mode.sdc
    if {$mode eq "func"} {
      write_verilog $views_dir/natrolite_hpe.v
      write_verilog -include_pwr_gnd $views_dir/natrolite_hpe.pwr.v
    }
  }
  default {
    error "views: kind '$kind' is neither model nor constraints"
  }
}
