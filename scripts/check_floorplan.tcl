# =============================================================================
# check_floorplan.tcl
# Floorplan targets held against a placed database
# =============================================================================

if {[info exists ::env(HPE_CHECK_ODB)]} {
  set odb_file $::env(HPE_CHECK_ODB)
} else {
  set odb_file $::env(FLOW_BUILD)/place/natrolite_hpe.odb
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set failures 0
proc result {name ok detail} {
  upvar #0 failures failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# =============================================================================
# Outline and utilization
# =============================================================================

# The target holds for the routed design. Before the clock tree, hold repair
# and routing repair, the placed design may sit up to four points below it.
set target_utilization 52.0
set placed_allowance   4.0
set target_aspect      1.30

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
result aspect_ratio [expr {abs($aspect - $target_aspect) <= 0.05}] \
  [format "core %.2f x %.2f um, height/width %.3f (target %.2f)" $core_width $core_height $aspect $target_aspect]

set keepout_size 20.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / ($core_width * $core_height - $keepout_size * $keepout_size)}]
result utilization \
  [expr {$utilization <= $target_utilization + 1.0 && $utilization >= $target_utilization - $placed_allowance}] \
  [format "%.1f%% of the core less the keep-out (target %.0f%%)" $utilization $target_utilization]

# =============================================================================
# Keep-out
# =============================================================================

# A 20 um square a third of the die width in from the west, half way up
set keepout_x0 [expr {[um [$die dx]] / 3.0 - $keepout_size / 2.0}]
set keepout_y0 [expr {[um [$die dy]] / 2.0 - $keepout_size / 2.0}]
set keepout [odb::Rect]
$keepout init [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
  [ord::microns_to_dbu [expr {$keepout_x0 + $keepout_size}]] \
  [ord::microns_to_dbu [expr {$keepout_y0 + $keepout_size}]]
set tolerance [ord::microns_to_dbu 0.1]

proc covers {box area tolerance} {
  return [expr {[$box xMin] <= [$area xMin] + $tolerance && [$box yMin] <= [$area yMin] + $tolerance &&
                [$box xMax] >= [$area xMax] - $tolerance && [$box yMax] >= [$area yMax] - $tolerance}]
}
proc overlaps {box area} {
  return [expr {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
                [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]}]
}

set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout $tolerance]} {
    set hard_blockage 1
  }
}
result keepout_placement $hard_blockage "hard placement blockage over the keep-out"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box $keepout $tolerance]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set missing_layers {}
foreach layer {M1 M2 M3} {
  if {$layer ni $blocked_layers} {
    lappend missing_layers $layer
  }
}
result keepout_routing [expr {[llength $missing_layers] == 0}] \
  [expr {[llength $missing_layers] ? "no routing blockage on $missing_layers" : "routing blockages on M1, M2 and M3"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] instances inside, first [lindex $intruders 0]" : "no instance inside"}]

set rail_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] in {M1 M2 M3} && [overlaps $shape $keepout]} {
        incr rail_shapes
      }
    }
  }
}
result keepout_rails [expr {$rail_shapes == 0}] "$rail_shapes supply shapes on M1 to M3 inside"

# =============================================================================
# Pins
# =============================================================================

set sides [dict create \
  clk west rst_n west lookup_ west result_ west \
  req_ east rsp_ east \
  pclk north presetn north apb_ north \
  scan_ southwest]

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side ""
  dict for {prefix edge} $sides {
    if {$name eq $prefix || [string match ${prefix}* $name]} {
      set side $edge
    }
  }
  set box [$bterm getBBox]
  set on_side 0
  switch $side {
    west      { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east      { set on_side [expr {[$box xMax] == [$die xMax]}] }
    north     { set on_side [expr {[$box yMax] == [$die yMax]}] }
    southwest {
      set on_side [expr {([$box yMin] == [$die yMin] && [$box xMax] < [$die xMin] + [$die dx] / 3) ||
                         ([$box xMin] == [$die xMin] && [$box yMax] < [$die yMin] + [$die dy] / 3)}]
    }
  }
  if {!$on_side} {
    lappend misplaced "$name ([expr {$side eq "" ? "no interface" : $side}])"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge, first [lindex $misplaced 0]" : "$signal_pins pins on their interface's edge"}]

# =============================================================================
# Macros
# =============================================================================

# North row lanes 0 and 1 face east (MY), lanes 2 and 3 west (R0). The south
# row is the same flipped north to south.
set lane_orientation [dict create \
  north,0 MY   north,1 MY   north,2 R0   north,3 R0 \
  south,0 R180 south,1 R180 south,2 MX   south,3 MX]

set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set plain [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set upper [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
  if {[regexp {g_bank\[(\d)\]\.g_lane\[(\d)\]} $plain -> bank lane]} {
    set row [expr {$bank < 2 ? "north" : "south"}]
    set expected [dict get $lane_orientation $row,$lane]
    if {$upper != ($row eq "north")} {
      lappend macro_faults "$plain in the wrong row"
    }
  } elseif {[string match *u_key_ram* $plain]} {
    set expected MY
  } elseif {[string match *u_record_ram* $plain]} {
    set expected R180
  } else {
    lappend macro_faults "$plain is not part of the floorplan"
    continue
  }
  if {[$inst getOrient] ne $expected} {
    lappend macro_faults "$plain is [$inst getOrient], not $expected"
  }
}
result macro_orientation [expr {[llength $macro_faults] == 0 && $macro_count == 18}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "$macro_count macros in their rows and orientations"}]

# =============================================================================
# Layers
# =============================================================================

# Signals and pins stay on M1 to M7, and the grid's mesh is on M8 and M9 with
# no straps on M6 or M7. Via stacks leave short landing shapes on the layers
# they pass, so only shapes longer than 5 um count as straps.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        incr high_pins
      }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
set max_name  [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
result signal_layers [expr {$high_pins == 0 && $max_name in $signal_layers}] \
  "$high_pins pin shapes above M7, top routing layer $max_name"

set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > [ord::microns_to_dbu 5.0]} {
        dict incr strap_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set grid_ok [expr {[dict exists $strap_layers M8] && [dict exists $strap_layers M9] &&
                   ![dict exists $strap_layers M6] && ![dict exists $strap_layers M7]}]
result grid_layers $grid_ok "supply shapes on [lsort [dict keys $strap_layers]]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
