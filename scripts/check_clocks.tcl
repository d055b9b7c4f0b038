# =============================================================================
# check_clocks.tcl
# Clock insertion delay, skew and macro lead of a layout
# =============================================================================

set mode   $::env(HPE_CHECK_MODE)
set corner $::env(HPE_CHECK_CORNER)
set hpe_root $::env(HPE_ROOT)

read_db $::env(HPE_CHECK_ODB)
set block [ord::get_db_block]

# One corner per session, since a session with several corners mixes their
# latencies on some clock paths.
suppress_message STA 1212
switch $corner {
  slow    { set lib_files $::env(HPE_SLOW_LIB_FILES) }
  fast    { set lib_files $::env(HPE_FAST_LIB_FILES) }
  default { error "corner '$corner' is neither slow nor fast" }
}
foreach lib $lib_files {
  read_liberty $lib
}

# =============================================================================
# Parasitics
# =============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set spef [expr {[info exists ::env(HPE_CHECK_SPEF)] ? $::env(HPE_CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "parasitics file $spef does not exist"
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
puts "clock check: $mode at $corner, parasitics $parasitics"

# =============================================================================
# Constraints
# =============================================================================

# Every set_max_transition on clock paths is recorded on its way into the
# timer, so that the clock tree's slew is measured against it below. That is
# one with -clock_path, or one on clocks without -data_path.
set clock_path_limits {}
if {[info commands ::hpe_set_max_transition] eq ""} {
  rename ::set_max_transition ::hpe_set_max_transition
  proc ::set_max_transition {args} {
    set on_clocks [string match *_p_Clock* [lindex $args end]]
    if {"-clock_path" in $args || ($on_clocks && "-data_path" ni $args)} {
      lappend ::clock_path_limits [lindex $args end-1]
    }
    uplevel 1 [list ::hpe_set_max_transition {*}$args]
  }
}

if {[info exists ::env(HPE_CHECK_SDC)] && $::env(HPE_CHECK_SDC) ne ""} {
  set sdc_file $::env(HPE_CHECK_SDC)
} else {
  set sdc_file $hpe_root/constraints/natrolite_hpe.$mode.sdc
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so
# in shift the registers behind the gates would show no arrival. The clock
# arrivals depend on scan_en through those gates alone, so its constant is
# lifted for this measurement.
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [sta::find_pin [$inst getName]/SE]
  }
}
set lifted ""
foreach pin $gate_enables {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    unset_case_analysis [get_ports scan_en]
    set lifted "scan_en case analysis lifted, since OpenSTA passes no rising edge through a clock gate with its test enable at 1"
    break
  }
}
foreach pin $gate_enables {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    error "[sta::get_full_name $pin] is still held at 1"
  }
}

# =============================================================================
# Register arrivals
# =============================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Arrival of a register clock pin, taken at this session's only corner
proc single {corners} {
  return [lindex [dict values $corners] 0]
}

set measured [dict create]
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set measured $pin $clock
    lappend arrivals [list [single $corners] $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set count [llength $arrivals]
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  set trim [expr {$count / 100}]
  set earliest [lindex $arrivals 0 0]
  set latest   [lindex $arrivals end 0]
  set mean     [single $means]
  dict set clock_stats $clock [dict create count $count earliest $earliest latest $latest mean $mean \
    skew [expr {$latest - $earliest}] \
    skew_98 [expr {[lindex $arrivals end-$trim 0] - [lindex $arrivals $trim 0]}] \
    first_pin [lindex $arrivals 0 1] last_pin [lindex $arrivals end 1]]
}

# =============================================================================
# Macro clock pins
# =============================================================================

set clk_mean [dict get $clock_stats clk mean]
set macro_leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrivals clk]} {
    set arrival [single [dict get $arrivals clk]]
    lappend macro_leads [list [$inst getName] $arrival [expr {$clk_mean - $arrival}]]
  } else {
    lappend macro_leads [list [$inst getName] "" ""]
  }
}

# =============================================================================
# Fault copy
# =============================================================================

# With HPE_FAULT_COPY set, the script checks nothing and writes a copy in
# which the macro with the largest lead hangs on the leaf net of the latest
# register, and the earliest register's clock pin is left open. The check
# must fail on that copy. The names go to a file beside it.
if {[info exists ::env(HPE_FAULT_COPY)]} {
  set moved [lindex [lsort -real -index 2 [lsearch -all -inline -not -index 1 $macro_leads {}]] end 0]
  set latest_pin [sta::sta_to_db_pin [dict get $clock_stats clk last_pin]]
  set macro_iterm [[$block findInst $moved] findITerm clk]
  $macro_iterm disconnect
  $macro_iterm connect [$latest_pin getNet]
  puts "fault copy: $moved moved to [[$latest_pin getNet] getName]"

  set opened [dict get $clock_stats clk first_pin]
  [sta::sta_to_db_pin $opened] disconnect
  puts "fault copy: [sta::get_full_name $opened] left open"

  write_db $::env(HPE_FAULT_COPY)
  set names [open $::env(HPE_FAULT_COPY).names w]
  puts $names $moved
  puts $names [sta::get_full_name $opened]
  close $names
  exit 0
}

# =============================================================================
# Unclocked pins
# =============================================================================

# Pins that neither clock's registers include are macros or pins that no
# clock reaches on their active edge.
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[dict exists $measured $pin]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [::clock_arrival::active_edge $vertex]
  if {$edges eq ""} {
    set edges {rise fall}
  }
  set arrivals 0
  foreach edge $edges {
    incr arrivals [dict size [::clock_arrival::at_vertex $vertex $edge]]
  }
  if {$arrivals == 0} {
    lappend unclocked [sta::get_full_name $pin]
  }
}
foreach lead $macro_leads {
  if {[lindex $lead 1] eq ""} {
    lappend unclocked "[lindex $lead 0]/clk"
  }
}
set unclocked [lsort -unique $unclocked]

# =============================================================================
# Clock tree slew
# =============================================================================

# Every pin from the clock ports through buffers, inverters and gates to the
# clock pins, found by following each output that the timer marks as clock
proc clock_tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set seen [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            [sta::is_clock [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

set slew_lines {}
set slew_failures {}
if {[llength $clock_path_limits]} {
  set slew_limit [tcl::mathfunc::min {*}$clock_path_limits]
  foreach clock {clk pclk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set tree_pins [clock_tree_pins $clock]
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [sta::get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
        lappend slew_failures [list [sta::get_full_name $pin] $slew]
      }
    }
    lappend slew_lines [format "%-6s %8d %10.1f %10.1f %8d  %s" \
      $clock [llength $tree_pins] $worst $slew_limit $over $worst_pin]
  }
}

# =============================================================================
# Report
# =============================================================================

# Registers are held within 30 ps of each other at SS. The macros lead the
# registers by at least 50 ps at FF, where their input hold is decided.
set skew_limit 30e-12
set lead_limit 50e-12

set lines {}
lappend lines "Clock check of mode $mode at corner $corner"
lappend lines "Database     $::env(HPE_CHECK_ODB)"
lappend lines "Constraints  $sdc_file"
lappend lines "Parasitics   $parasitics"
if {$lifted ne ""} {
  lappend lines "Note         $lifted"
}
lappend lines ""
lappend lines "The table gives the clock arrival at every register clock pin (ps). The skew_98 column leaves out 1% of the pins at each end."
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s %9s" clock registers min mean max skew skew_98 limit]
foreach clock {clk pclk} {
  set stats [dict get $clock_stats $clock]
  set limit [expr {$clock eq "clk" && $corner eq "slow" ? [format "%.1f" [ps $skew_limit]] : "-"}]
  lappend lines [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $clock [dict get $stats count] \
    [ps [dict get $stats earliest]] [ps [dict get $stats mean]] [ps [dict get $stats latest]] \
    [ps [dict get $stats skew]] [ps [dict get $stats skew_98]] $limit]
}
lappend lines ""
lappend lines "The table gives each macro's clock arrival and its lead over the mean register arrival in clk (ps)."
lappend lines [format "%-58s %9s %9s %9s" macro arrival lead limit]
set lead_limit_text [expr {$corner eq "fast" ? [format "%.1f" [ps $lead_limit]] : "-"}]
foreach lead [lsort -index 0 $macro_leads] {
  lassign $lead name arrival margin
  if {$arrival eq ""} {
    lappend lines [format "%-58s %9s %9s %9s" $name none none $lead_limit_text]
  } else {
    lappend lines [format "%-58s %9.1f %9.1f %9s" $name [ps $arrival] [ps $margin] $lead_limit_text]
  }
}
lappend lines ""
lappend lines "Clock pins without an arrival: [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
  lappend lines "  $name"
}
lappend lines ""
if {[llength $clock_path_limits]} {
  lappend lines "The table gives the worst slew on each clock tree against the constraints' clock-path limit (ps)."
  lappend lines [format "%-6s %8s %10s %10s %8s  %s" clock pins worst limit over worst_pin]
  set lines [concat $lines $slew_lines]
} else {
  lappend lines "The constraints set no clock-path transition limit, so clock tree slew is not judged here."
}

puts [join $lines \n]
puts ""

# =============================================================================
# Verdict
# =============================================================================

lappend lines ""
set failures 0
proc result {name ok detail} {
  upvar #0 failures failures lines lines
  set line [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend lines $line
  if {!$ok} {
    incr failures
  }
}

if {$corner eq "slow"} {
  set skew [dict get $clock_stats clk skew]
  result register_skew [expr {$skew <= $skew_limit}] \
    [format "clk %.1f ps across %d registers in %s (limit %.1f), %.1f ps without the outer 1%%" \
      [ps $skew] [dict get $clock_stats clk count] $mode [ps $skew_limit] [ps [dict get $clock_stats clk skew_98]]]
}

if {$corner eq "fast"} {
  set measured_leads [lsearch -all -inline -not -index 1 $macro_leads {}]
  set short 0
  foreach lead $macro_leads {
    lassign $lead name arrival margin
    if {$arrival ne "" && $margin < $lead_limit} {
      result macro_lead 0 [format "%s leads by %.1f ps in %s (limit %.1f)" $name [ps $margin] $mode [ps $lead_limit]]
      incr short
    }
  }
  if {$short == 0 && [llength $measured_leads]} {
    set least [lindex [lsort -real -index 2 $measured_leads] 0 2]
    result macro_lead 1 [format "%d macros lead by %.1f ps or more in %s (limit %.1f)" \
      [llength $macro_leads] [ps $least] $mode [ps $lead_limit]]
  }
}

if {[llength $unclocked]} {
  foreach name [lrange $unclocked 0 19] {
    result unclocked 0 "$name has no clock arrival in $mode"
  }
  if {[llength $unclocked] > 20} {
    result unclocked 0 "and [expr {[llength $unclocked] - 20}] more"
  }
} else {
  result unclocked 1 "every register and macro clock pin has an arrival in $mode"
}

if {[llength $clock_path_limits]} {
  foreach failure [lrange [lsort -real -decreasing -index 1 $slew_failures] 0 19] {
    result clock_slew 0 [format "%s %.1f ps over %.1f in %s" {*}$failure $slew_limit $mode]
  }
  if {[llength $slew_failures] > 20} {
    result clock_slew 0 "and [expr {[llength $slew_failures] - 20}] more"
  }
  if {[llength $slew_failures] == 0} {
    result clock_slew 1 "every clock tree pin within [format %.1f $slew_limit] ps in $mode"
  }
}

set summary [expr {$failures ? "clock check ($mode, $corner): $failures failed" : "clock check ($mode, $corner): all passed"}]
puts $summary
lappend lines $summary

if {[info exists ::env(HPE_CHECK_REPORT)] && $::env(HPE_CHECK_REPORT) ne ""} {
  set report_file $::env(HPE_CHECK_REPORT)
} else {
  set report_file $::env(FLOW_BUILD)/reports/clocks_${mode}_${corner}.txt
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report

if {$failures} {
  exit 1
}
