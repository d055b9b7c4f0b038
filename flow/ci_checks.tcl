# =============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on the globally placed design
# =============================================================================

read_db $::env(FLOW_BUILD)/global_place/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

set failures 0
proc result {name ok detail} {
  upvar #0 failures failures
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# =============================================================================
# Constraints
# =============================================================================

# Every SDC name must match an object, so any message while the file is read
# counts against it.
set sdc_log $::env(FLOW_BUILD)/logs/ci_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
sta::redirect_file_end
set sdc_messages 0
set channel [open $sdc_log r]
while {[gets $channel line] >= 0} {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    incr sdc_messages
    puts "  $line"
  }
}
close $channel
result sdc_names [expr {$sdc_messages == 0}] "$sdc_messages messages while reading the SDC"

estimate_parasitics -placement
set setup_log $::env(FLOW_BUILD)/logs/ci_check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose
sta::redirect_file_end
set setup_messages {}
set channel [open $setup_log r]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    lappend setup_messages $message
  }
}
close $channel
result check_setup [expr {[llength $setup_messages] == 0}] \
  [expr {[llength $setup_messages] ? [join $setup_messages "; "] : "no unconstrained endpoint, clock or loop"}]

# =============================================================================
# Macros
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $macro_faults] == 0 && [llength $macros] == 18}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "[llength $macros] macros fixed in the core, on grid, apart"}]

# =============================================================================
# Supplies
# =============================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
    }
  }
}
result supply_pins [expr {$open_pins == 0}] "$open_pins supply pins off their net"

# The grid check needs every cell on a row, so the cells are legalized here
# in memory first.
detailed_placement
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  result grid_$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

if {$failures} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
