# =============================================================================
# setup.tcl
# Libraries, parasitics and paths shared by every stage
# =============================================================================

set flow_build $::env(FLOW_BUILD)
set hpe_root   $::env(HPE_ROOT)
set asap7_dir  $::env(FLOW_HOME)/platforms/asap7

# Slow corner views, and the fast ones for stages that set hpe_corners
# The kit's combinational libraries carry timing groups on output pins.
suppress_message STA 1212
if {[info exists hpe_corners]} {
  define_corners slow fast
  foreach lib $::env(HPE_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(HPE_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(HPE_SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Routing layers and parasitics, once a design is loaded
# Signals stay on M1 to M7, and M1 is left to the cells' own pins. The kit
# gives M8 and M9 no resistance, which stops grid analysis.
proc set_layer_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::asap7_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Interface pins by edge
# Queue interfaces, clock and reset go on the west edge of the middle band,
# transport interfaces on its east edge, APB over the west strip on the north
# edge and scan at the south-west corner. The band lies between the bank rows.
proc place_interface_pins {} {
  set band_y0 0.0
  set band_y1 1e9
  set bank_x  1e9
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y0 + $y1 < $die_height} {
      set band_y0 [expr {max($band_y0, $y1)}]
    } else {
      set band_y1 [expr {min($band_y1, $y0)}]
    }
    set bank_x [expr {min($bank_x, [ord::dbu_to_microns [$box xMin]])}]
  }
  set west_end [expr {$bank_x - 2.0}]

  set_io_pin_constraint -region left:$band_y0-$band_y1 \
    -pin_names [get_ports {clk rst_n lookup_* result_*}]
  set_io_pin_constraint -region right:$band_y0-$band_y1 \
    -pin_names [get_ports {req_* rsp_*}]
  set_io_pin_constraint -region top:0-$west_end \
    -pin_names [get_ports {pclk presetn apb_*}]
  set_io_pin_constraint -region bottom:0-$west_end \
    -pin_names [get_ports {scan_*}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
