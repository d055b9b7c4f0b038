# =============================================================================
# macro_clock.tcl
# Macro clock tree tapped early from the register tree
# =============================================================================

# The macros get a tree of their own under one root buffer. Its input is
# then moved to the register tree net whose arrival at FF, plus the macro
# tree's own insertion, leaves the macros hpe_lead_target ahead of the mean
# register arrival. That lead meets the macros' input hold without delay
# cells. Hanging each macro straight on a register tree net put 100 to 150 um
# of wire on mid-level nets and left the macros later than the registers.

set hpe_lead_target 70e-12
set hpe_lead_least  55e-12

set block [ord::get_db_block]
set db    [ord::get_db]

proc fast_arrival {pin_name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrivals clk fast]} {
    error "macro_clock: no clk arrival at FF on $pin_name"
  }
  return [dict get $arrivals clk fast]
}

# =============================================================================
# Macro tree
# =============================================================================

# A second clock_tree_synthesis call stops in characterization (CTS-0065), so
# the 18 sinks get a three-level tree by hand: one buffer for each column of
# macros in a half of the die, one for each half, and the root between them.
# Each buffer sits at the centre of what it drives.
set port_net [[$block findBTerm clk] getNet]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]

proc tree_buffer {name sinks} {
  upvar #0 block block buffer_master buffer_master
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  return [$inst findITerm A]
}

# Macro clock pins by half and by column
set columns [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set half [expr {[$box yMin] > $die_middle ? "north" : "south"}]
  set column [expr {[$box xMin] / $column_width}]
  dict set columns $half $column [concat [expr {[dict exists $columns $half $column] ?
    [dict get $columns $half $column] : {}}] [list $iterm]]
}

set macro_pins {}
set half_inputs {}
dict for {half half_columns} $columns {
  set column_inputs {}
  dict for {column sinks} $half_columns {
    lappend column_inputs [tree_buffer clkbuf_macro_${half}_$column $sinks]
    lappend macro_pins {*}$sinks
  }
  lappend half_inputs [tree_buffer clkbuf_macro_$half $column_inputs]
}
set root_input [tree_buffer clkbuf_macro_root $half_inputs]
set root [$root_input getInst]
$root_input connect $port_net
puts "macro_clock: [llength $macro_pins] macro clock pins on [dict size [dict get $columns north]] north and\
  [dict size [dict get $columns south]] south column buffers"

global_connect
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Tap on the register tree
# =============================================================================

lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
set mean_fast [dict get $register_mean fast]

# Register tree nets by their driver's FF arrival and place
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_macro* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *macro* [$inst getName]]} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    if {[dict exists $arrivals clk fast]} {
      set box [$inst getBBox]
      lappend tree_nets [list $net [dict get $arrivals clk fast] [$box xMin] [$box yMin]]
    }
  }
}
set tap_arrival_limit 1.0
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set root_arrival [fast_arrival clkbuf_macro_root/A]
  set macro_arrivals {}
  foreach iterm $macro_pins {
    lappend macro_arrivals [fast_arrival [[$iterm getInst] getName]/clk]
  }
  set latest [tcl::mathfunc::max {*}$macro_arrivals]
  set least_lead [expr {$mean_fast - $latest}]
  set tap_net [[$root_input getNet] getName]
  puts [format "macro_clock: round %d, tap %s at %.1f ps, macro tree %.1f ps, least lead %.1f ps at FF" \
    $round $tap_net [expr {$root_arrival * 1e12}] [expr {($latest - $root_arrival) * 1e12}] \
    [expr {$least_lead * 1e12}]]
  if {$least_lead >= $hpe_lead_least} {
    break
  }
  if {$tap_net eq [$port_net getName] && $round > 1} {
    puts "macro_clock: the clock port is the earliest tap"
    break
  }

  # The wanted tap arrival, at most the last one tried less the shortfall.
  # Between taps of like arrival the nearer one wins (10 um for 1 ps).
  set wanted [expr {$root_arrival + $least_lead - $hpe_lead_target}]
  set tap_arrival_limit [expr {min($tap_arrival_limit, $wanted)}]
  lassign [$root getLocation] root_x root_y
  set best [list $port_net 0.0]
  set best_score ""
  foreach entry $tree_nets {
    lassign $entry net arrival x y
    if {$arrival > $tap_arrival_limit} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    set score [expr {($tap_arrival_limit - $arrival) * 1e12 + $distance / 10.0}]
    if {$best_score eq "" || $score < $best_score} {
      set best $entry
      set best_score $score
    }
  }
  $root_input disconnect
  $root_input connect [lindex $best 0]
  set tap_arrival_limit [expr {[lindex $best 1] - 1e-12}]
  estimate_parasitics -placement
}

# =============================================================================
# Register tree delayed behind the port
# =============================================================================

# With the macro tree on the clock port itself there is no earlier tap. The
# lead was then 50.8 ps at FF on placement parasitics and 47.4 ps once routed
# (run-14), under the 50 ps that the macros' input hold needs. The register
# side of the port net, which also carries the clock gates' branches, is then
# put behind up to two more buffers, so that every register is later by the
# same delay and the macros are not, until the lead on placement parasitics
# is hpe_lead_delayed: routing took 3.4 ps of it in run-14.
set hpe_lead_delayed 60e-12
for {set added 0} {$added <= 2} {incr added} {
  lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
  set mean_fast [dict get $register_mean fast]
  sta::worst_slack_cmd max
  set macro_arrivals {}
  foreach iterm $macro_pins {
    lappend macro_arrivals [fast_arrival [[$iterm getInst] getName]/clk]
  }
  set least_lead [expr {$mean_fast - [tcl::mathfunc::max {*}$macro_arrivals]}]
  puts [format "macro_clock: %d register-side delay buffers, least lead %.1f ps at FF" \
    $added [expr {$least_lead * 1e12}]]
  if {$least_lead >= $hpe_lead_delayed || $added == 2 || [$root_input getNet] ne $port_net} {
    break
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      lappend loads [sta::find_pin [string map {\\ {}} [$iterm getName]]]
    }
  }
  set port_box [lindex [[$block findBTerm clk] getBPins] 0]
  set port_box [$port_box getBBox]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$port_net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {[$port_box xMax] + 2000}]] \
                    [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]] \
    -buffer_name clkbuf_regs_delay_$added -net_name clk_regs_delay_$added
  # The new buffer is the port net's only load besides the macro root.
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
      puts "macro_clock: [[$iterm getInst] getName] ahead of the register tree"
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
