# =============================================================================
# floorplan.tcl
# Outline, macro placement, pins, keep-out and taps
# =============================================================================

foreach lef $::env(HPE_LEF_FILES) {
  read_lef $lef
}
source [file join [file dirname [info script]] setup.tcl]

read_verilog $flow_build/synth/natrolite_hpe.v
link_design natrolite_hpe
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc

set block [ord::get_db_block]

# =============================================================================
# Outline
# =============================================================================

# Cell area grows by the scan flip-flops (SDFH over DFFHQN) and by taps,
# clock tree and repair, taken as 15% over the scan netlist.
set target_utilization 0.52
set aspect_ratio       1.30
set routed_growth      1.15
set keepout_size       20.0

set macro_area     0.0
set cell_area      0.0
set flip_flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flip_flops
    }
  }
}

# Cells and area by unit, as synthesized
set units {}
set unit_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr unit_cells
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit natrolite_hpe
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict update units $unit totals {
    if {![info exists totals]} {
      set totals {0 0.0}
    }
    set totals [list [expr {[lindex $totals 0] + 1}] [expr {[lindex $totals 1] + $area}]]
  }
}
set unit_report [open $flow_build/reports/synth_units.txt w]
puts $unit_report [format "%-16s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $unit_report [format "%-16s %8d %10.1f" $unit {*}[dict get $units $unit]]
}
puts $unit_report [format "%-16s %8d %10.1f" total $unit_cells $cell_area]
close $unit_report

set scan_area   [expr {$cell_area + $flip_flops * (0.3645 - 0.2916)}]
set routed_area [expr {$scan_area * $routed_growth}]
set core_area   [expr {($macro_area + $routed_area) / $target_utilization + $keepout_size * $keepout_size}]

# Four lane columns and two channels across, the SRAM strip to the west and
# a short east margin set the narrowest core that holds the macros.
set lane_width     33.25
set lane_height    46.8
set channel_width  24.0
set east_margin    10.0
set bank_width     [expr {4 * $lane_width + 2 * $channel_width}]
set min_width      215.0

# The outline is fixed at RTL freeze. It is the one that this estimate gave
# for the netlist of the first routed pass, and the estimate is still
# printed so that a netlist that outgrows it shows.
set row_height 0.27
set site_width 0.054
set estimated_width  [expr {max(sqrt($core_area / $aspect_ratio), $min_width)}]
set estimated_width  [expr {round($estimated_width / $site_width) * $site_width}]
set estimated_height [expr {round($estimated_width * $aspect_ratio / (2 * $row_height)) * 2 * $row_height}]
set core_width       241.920
set core_height      314.280
puts [format "outline: estimate %.3f x %.3f um, fixed %.3f x %.3f um" \
  $estimated_width $estimated_height $core_width $core_height]

puts [format "outline: cells %.0f um2 (%d flip-flops), scan %.0f, routed estimate %.0f, macros %.0f" \
  $cell_area $flip_flops $scan_area $routed_area $macro_area]
puts [format "outline: core %.3f x %.3f um, estimated utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($macro_area + $routed_area) / ($core_width * $core_height - $keepout_size * $keepout_size)}]]

# The core sits four rows in from the die edge, so the outer rails keep their
# vias to the straps.
set core_margin [expr {4 * $row_height}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_x1 + $core_margin}]
set die_height  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $asap7_dir/openRoad/make_tracks.tcl
set_layer_settings

# =============================================================================
# Macros
# =============================================================================

# Bank rows hug the north and south edges with the outer banks at the edge.
# From west to east a row holds lane 0, channel A, lane 2, lane 1, channel B
# and lane 3. Lanes 0 and 1 face their pins east, lanes 2 and 3 west, so
# every channel sees two pin edges. The south row is flipped north to south,
# which turns the read pins of both rows toward the middle band.
# place_macro puts the pins on the M4 tracks and may move a macro by up to
# half a track (24 nm), so the rows are stacked one track apart.
set track_step 0.048
set bank_x [expr {$core_x1 - $east_margin - $bank_width}]
set lane_x [dict create \
  0 $bank_x \
  2 [expr {$bank_x + $lane_width + $channel_width}] \
  1 [expr {$bank_x + 2 * $lane_width + $channel_width}] \
  3 [expr {$bank_x + 3 * $lane_width + 2 * $channel_width}]]
set bank_y [dict create \
  0 [expr {$core_y1 - $lane_height - $track_step}] \
  1 [expr {$core_y1 - 2 * $lane_height - 2 * $track_step}] \
  2 [expr {$core_y0 + $lane_height + $track_step}] \
  3 $core_y0]
set lane_orientation [dict create \
  north,0 MY   north,1 MY   north,2 R0   north,3 R0 \
  south,0 R180 south,1 R180 south,2 MX   south,3 MX]

# The key and record memories stand in the west strip, pins east. The record
# memory is flipped like the south banks.
set sram_x      [expr {$core_x0 + 2.0}]
set sram_margin 5.0
set sram_height 84.0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set plain  [string map {\\ ""} $name]
  if {$master eq "fakeram7_64x256"} {
    if {![regexp {g_bank\[(\d)\]\.g_lane\[(\d)\]} $plain -> bank lane]} {
      error "bucket macro $name does not name its bank and lane"
    }
    set row [expr {$bank < 2 ? "north" : "south"}]
    place_macro -macro_name $name \
      -location [list [dict get $lane_x $lane] [dict get $bank_y $bank]] \
      -orientation [dict get $lane_orientation $row,$lane]
  } elseif {$master eq "fakeram_256x128" && [string match *u_key_ram* $plain]} {
    place_macro -macro_name $name \
      -location [list $sram_x [expr {$core_y1 - $sram_margin - $sram_height}]] \
      -orientation MY
  } elseif {$master eq "fakeram_256x128" && [string match *u_record_ram* $plain]} {
    place_macro -macro_name $name -location [list $sram_x [expr {$core_y0 + $sram_margin}]] \
      -orientation R180
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# =============================================================================
# Keep-out
# =============================================================================

# The monitor site is a third of the way in from the west and half way up.
# It takes a hard placement blockage and routing blockages on M1 to M3.
set keepout_x0 [expr {$die_width / 3.0 - $keepout_size / 2.0}]
set keepout_y0 [expr {$die_height / 2.0 - $keepout_size / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set keepout_box [list \
  [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
  [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Rows stop at the keep-out edges, so no tap lands in it and the M1 and M2
# rails that follow the rows are cut there.
set row_cut_x0 [ord::microns_to_dbu $keepout_x0]
set row_cut_x1 [ord::microns_to_dbu $keepout_x1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box yMin] >= [lindex $keepout_box 3]} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set x0      [$box xMin]
  set x1      [$box xMax]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($row_cut_x0 - $x0) / $spacing}]
  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $spacing
  set east_x     [expr {$x0 + (($row_cut_x1 - $x0 + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($x1 - $east_x) / $spacing}]
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
}

# =============================================================================
# Rows and taps
# =============================================================================


tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0

# =============================================================================
# Pins
# =============================================================================

place_interface_pins

write_db $flow_build/floorplan/natrolite_hpe.odb
