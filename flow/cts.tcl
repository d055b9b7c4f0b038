# =============================================================================
# cts.tcl
# Clock trees and timing repair at both corners
# =============================================================================

read_db $::env(FLOW_BUILD)/scan_stitch/natrolite_hpe.odb
set hpe_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
set_dont_use $::env(HPE_PLACE_DONT_USE)
set_max_fanout 32 [current_design]

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Register tree
# =============================================================================

# The macros' clock pins are taken off the clock net while the builder makes
# the register tree, and hung on that tree afterwards at the depth that gives
# them their lead. On one tree with the registers the builder clocked some
# macros after the registers at FF (runs 05 and 06).
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Clock wires are estimated on M5, where the tree is routed, in place of the
# kit's mean of all layers.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Macro clocks
# =============================================================================

# Each macro is hung on the nearest net of the register tree whose driver's
# output arrives at FF between hpe_lead_min and hpe_lead_max ahead of the
# mean register arrival. The lead meets the macros' input hold without delay
# cells (the plan's section on the clock tree asks for at least 50 ps at FF);
# the minimum leaves room for the wire from that driver to the macro pin.
set hpe_lead_min 60e-12
set hpe_lead_max 110e-12

lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
set mean_fast [dict get $register_mean fast]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets with their driver's location and FF arrival in clk
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk fast]} {
    continue
  }
  lappend tree_nets [list $net [pin_center $driver] [dict get $arrivals clk fast]]
}
puts "cts: [llength $tree_nets] buffered nets in the clk tree, mean register arrival at FF\
  [format %.1f [expr {$mean_fast * 1e12}]] ps"

foreach entry $macro_clock_pins {
  lassign $entry iterm old_net
  lassign [pin_center $iterm] mx my
  set best ""
  set best_distance 0
  foreach pass {window below} {
    foreach tree_net $tree_nets {
      lassign $tree_net net location arrival
      set lead [expr {$mean_fast - $arrival}]
      if {$lead < $hpe_lead_min || ($pass eq "window" && $lead > $hpe_lead_max)} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $mx) + abs([lindex $location 1] - $my)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tree_net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no tree net leads the registers by [expr {$hpe_lead_min * 1e12}] ps at FF for [[$iterm getInst] getName]"
  }
  lassign $best net location arrival
  $iterm connect $net
  puts [format "cts: %-56s on %-28s driver lead %.1f ps at FF, %.1f um away" [[$iterm getInst] getName] \
    [$net getName] [expr {($mean_fast - $arrival) * 1e12}] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

set report_stage tree
source [file join [file dirname [info script]] report_corners.tcl]

# =============================================================================
# Repair at both corners
# =============================================================================

# Port budgets follow the tree from here, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The kit's hold buffers (HB*xp67) are kept from synthesis and placement by
# the xp pattern. They are freed here, where hold repair needs them.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L
                                */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

repair_timing -setup -setup_margin 0 -max_passes 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Registers and buffers that drive macro inputs stay out of SLVT, so the
# lead covers their fast clock-to-output.
set swapped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set master [[$driver getInst] getMaster]
      if {![$driver isOutputSignal] || ![string match *_ASAP7_75t_SL [$master getName]]} {
        continue
      }
      set lvt [$db findMaster [regsub {_SL$} [$master getName] _L]]
      if {$lvt ne "NULL"} {
        [$driver getInst] swapMaster $lvt
        incr swapped
      }
    }
  }
}
puts "cts: $swapped macro input drivers swapped from SLVT to LVT"
estimate_parasitics -placement

set report_stage cts
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_corners.tcl]

global_connect
write_db $flow_build/cts/natrolite_hpe.odb
write_sdc $flow_build/cts/natrolite_hpe.sdc
