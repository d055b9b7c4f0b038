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

# The abstract covers each occupied layer over the whole outline, which
# would hide the keep-out. The block's routing blockages are cut out of
# those layers' cover, so the chip can use them there.
proc open_keepout {lef} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width  [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set opened 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set cover "    LAYER [$layer getName] ;\n     RECT  0 0 $width $height ;\n"
    set rects [join [list "    LAYER [$layer getName] ;" \
                          "     RECT  0 0 $x0 $height ;" \
                          "     RECT  $x1 0 $width $height ;" \
                          "     RECT  $x0 0 $x1 $y0 ;" \
                          "     RECT  $x0 $y1 $x1 $height ;"] \n]
    if {[string first $cover $text] < 0} {
      error "views: no whole cover of [$layer getName] in the abstract"
    }
    set text [string map [list $cover "$rects\n"] $text]
    incr opened
  }
  if {$opened == 0} {
    error "views: the database has no routing blockage to open"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "views: keep-out opened on $opened layers of the abstract"
}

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
      open_keepout $views_dir/natrolite_hpe.lef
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
