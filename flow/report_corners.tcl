# =============================================================================
# report_corners.tcl
# Setup and hold by corner, macro clock lead and hold cells
# =============================================================================

set report_dir $::env(FLOW_BUILD)/reports
set block      [ord::get_db_block]

# =============================================================================
# Slack by corner
# =============================================================================

set slack_lines {}
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
    dict set corner_slack $corner,$check [list $wns $tns]
    lappend slack_lines [format "%-6s %-6s %10.1f %12.1f" $corner $check $wns $tns]
  }
}

# =============================================================================
# Macro clock lead
# =============================================================================

# The lead is the mean register arrival less the macro's clock pin arrival,
# at each corner.
proc pin_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [dict get $arrivals clk $corner]
}

# Spread of the register arrivals at each corner
set spread_lines {}
lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
foreach corner {slow fast} {
  set arrivals {}
  dict for {pin corners} $register_pins {
    if {[dict exists $corners $corner]} {
      lappend arrivals [dict get $corners $corner]
    }
  }
  set arrivals [lsort -real $arrivals]
  set low  [lindex $arrivals [expr {[llength $arrivals] / 100}]]
  set high [lindex $arrivals [expr {[llength $arrivals] - 1 - [llength $arrivals] / 100}]]
  lappend spread_lines [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $corner \
    [expr {[dict get $register_mean $corner] * 1e12}] [expr {[lindex $arrivals 0] * 1e12}] \
    [expr {[lindex $arrivals end] * 1e12}] [expr {($high - $low) * 1e12}] \
    [expr {([lindex $arrivals end] - [lindex $arrivals 0]) * 1e12}]]
}

set lead_lines {}
set least_lead [dict create slow 1.0 fast 1.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set line [format "%-58s" [$inst getName]]
  foreach corner {slow fast} {
    set arrival [pin_arrival [$inst getName]/clk $corner]
    if {$arrival eq ""} {
      set lead -1.0
    } else {
      set lead [expr {[dict get $register_mean $corner] - $arrival}]
    }
    dict set least_lead $corner [expr {min([dict get $least_lead $corner], $lead)}]
    append line [format " %8.1f" [expr {$lead * 1e12}]]
  }
  lappend lead_lines $line
}

# =============================================================================
# Hold cells
# =============================================================================

# Hold buffers in all, and those on the way into a macro input, found by
# walking back from each input through buffers and inverters
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set macro_hold 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    while {[$iterm isInputSignal] && $net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match hold* [$driver getName]]} {
        incr macro_hold
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}

# =============================================================================
# Cells and utilization
# =============================================================================

set cells      0
set slvt_cells 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - 400.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $report_dir/${report_stage}_corners.txt w]
puts $summary "Stage $report_stage"
puts $summary "\nSlack by corner (ps)"
puts $summary [format "%-6s %-6s %10s %12s" corner check wns tns]
puts $summary [join $slack_lines \n]
puts $summary [format "\n%-24s %d" cells $cells]
puts $summary [format "%-24s %.1f um2" cell_area $cell_area]
puts $summary [format "%-24s %.1f%%" utilization $utilization]
puts $summary [format "%-24s %.1f%%" slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]]
puts $summary [format "%-24s %d" hold_cells $hold_cells]
puts $summary [format "%-24s %d" hold_cells_at_macros $macro_hold]
puts $summary "\nRegister clock arrival in clk (ps, spread_98 leaves out 1% at each end)"
puts $summary [format "%-6s %10s %10s %10s %10s %10s" corner mean earliest latest spread_98 spread]
puts $summary [join $spread_lines \n]
puts $summary "\nMacro clock lead over the mean register arrival (ps)"
puts $summary [format "%-58s %8s %8s" macro slow fast]
puts $summary [join $lead_lines \n]
close $summary

puts [format "corners (%s): setup SS %.1f / %.1f ps, hold FF %.1f / %.1f ps, hold SS %.1f ps,\
  lead FF %.1f ps, %d cells, %.1f%% utilization, %d hold cells (%d at macros)" \
  $report_stage {*}[dict get $corner_slack slow,setup] {*}[dict get $corner_slack fast,hold] \
  [lindex [dict get $corner_slack slow,hold] 0] [expr {[dict get $least_lead fast] * 1e12}] \
  $cells $utilization $hold_cells $macro_hold]
