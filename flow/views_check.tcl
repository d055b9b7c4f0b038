# =============================================================================
# views_check.tcl
# Read-back of one revision's hand-off views
# =============================================================================

set views_dir $::env(HPE_VIEWS_OUT)
set part      $::env(HPE_CHECK_PART)
set failures  0

proc fail {message} {
  puts "views-check: FAIL $message"
  incr ::failures
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# Both netlists must link against the kit's cells and the macros alone.
proc linked_instances {netlist} {
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  puts "views-check: $netlist links with $instances instances, $macros macros"
  if {$macros != $::env(HPE_CHECK_MACROS)} {
    fail "$netlist holds $macros macros, not $::env(HPE_CHECK_MACROS)"
  }
  return $instances
}

set ports_file $views_dir/check/ports.txt
file mkdir $views_dir/check

# =============================================================================
# Netlists, parasitics and constraints
# =============================================================================

if {$part eq "netlist"} {
  foreach lef $::env(HPE_LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(HPE_SLOW_LIB_FILES) {
    read_liberty $lib
  }
  suppress_message STA 1212

  read_verilog $views_dir/natrolite_hpe.v
  link_design natrolite_hpe
  set instances [linked_instances natrolite_hpe.v]
  set channel [open $views_dir/check/instances.txt w]
  puts $channel $instances
  close $channel
  set channel [open $ports_file w]
  puts $channel [lsort [lmap port [get_ports *] {get_full_name $port}]]
  close $channel

  # Every driver must be annotated, except drivers of nets without a load,
  # which the extraction leaves out
  foreach corner {SS TT FF} {
    read_spef $views_dir/natrolite_hpe_$corner.spef
    set report [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      fail "natrolite_hpe_$corner.spef: annotation report not understood: $report"
      continue
    }
    set loaded 0
    set listed 0
    foreach line [split $report \n] {
      if {![regexp {^ +(\S+)$} $line -> name]} {
        continue
      }
      incr listed
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $pin] || ![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
      }
    }
    puts "views-check: natrolite_hpe_$corner.spef leaves $unannotated drivers unannotated ($loaded with a load), $partial partly"
    if {$listed != $unannotated + $partial || $loaded > 0 || $partial > 0 || $unannotated > $::env(HPE_CHECK_UNANNOTATED)} {
      fail "natrolite_hpe_$corner.spef: $unannotated unannotated ($loaded with a load, $listed listed) and $partial partly annotated drivers"
    }
  }

  # An unmatched object only warns in read_sdc, so each query is counted.
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::hpe_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::hpe_QUERY {*}$args]
      foreach pattern [lindex $args end] {
        if {![llength [::hpe_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
      return $found
    }]
  }
  foreach mode {func shift} {
    set ::unmatched {}
    set ::clock_tree_built 1
    if {[catch {read_sdc $views_dir/natrolite_hpe.$mode.sdc} message]} {
      fail "natrolite_hpe.$mode.sdc: $message"
      continue
    }
    if {[llength $::unmatched]} {
      fail "natrolite_hpe.$mode.sdc: [llength $::unmatched] unmatched objects ([lrange $::unmatched 0 4])"
    }
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
    puts "views-check: natrolite_hpe.$mode.sdc reads with clocks [lsort $clocks], no unmatched object"
    if {[llength $clocks] == 0} {
      fail "natrolite_hpe.$mode.sdc defines no clock"
    }
  }

# =============================================================================
# Netlist with power pins
# =============================================================================

} elseif {$part eq "power_netlist"} {
  foreach lef $::env(HPE_LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(HPE_SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views_dir/natrolite_hpe.pwr.v
  link_design natrolite_hpe
  set instances [linked_instances natrolite_hpe.pwr.v]
  set channel [open $views_dir/check/instances.txt]
  set expected [string trim [read $channel]]
  close $channel
  if {$instances != $expected} {
    fail "natrolite_hpe.pwr.v holds $instances instances, natrolite_hpe.v $expected"
  }

# =============================================================================
# Abstract and timing models
# =============================================================================

} elseif {$part eq "abstract"} {
  set channel [open $ports_file]
  set ports [lsort [read -nonewline $channel]]
  close $channel

  read_lef [lindex $::env(HPE_LEF_FILES) 0]
  if {[catch {read_lef $views_dir/natrolite_hpe.lef} message]} {
    fail "natrolite_hpe.lef: $message"
  }
  set master ""
  set supplies {}
  foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster natrolite_hpe]] ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "natrolite_hpe.lef holds no macro natrolite_hpe"
  } else {
    set lef_pins [signal_pins $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      }
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts "views-check: natrolite_hpe.lef is $width by $height um, class [$master getType], [llength $lef_pins] signal pins, supplies $supplies"
    if {$lef_pins ne $ports} {
      fail "natrolite_hpe.lef pins differ from the netlist's [llength $ports] ports"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "natrolite_hpe.lef class is [$master getType]"
    }
  }

  foreach corner {SS TT FF} {
    set file $views_dir/natrolite_hpe_$corner.lib
    if {[catch {read_liberty $file} message]} {
      fail "natrolite_hpe_$corner.lib: $message"
      continue
    }
    set cell [get_lib_cells -quiet natrolite_hpe_$corner/natrolite_hpe]
    if {![llength $cell]} {
      fail "natrolite_hpe_$corner.lib holds no cell natrolite_hpe"
      continue
    }
    # Bus pins are listed beside their bits. The model writes the supplies
    # as plain inputs.
    set lib_pins {}
    foreach pin [get_lib_pins -quiet natrolite_hpe_$corner/natrolite_hpe/*] {
      if {![$pin is_bus]} {
        lappend lib_pins [get_name $pin]
      }
    }
    set lib_pins [lsort $lib_pins]
    set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
    puts "views-check: natrolite_hpe_$corner.lib has [llength $lib_pins] pins and $arcs arc sets"
    set expected [lsort [concat $ports $supplies]]
    if {$lib_pins ne $expected} {
      set missing [lmap port $expected {if {$port in $lib_pins} continue; set port}]
      set extra [lmap pin $lib_pins {if {$pin in $expected} continue; set pin}]
      fail "natrolite_hpe_$corner.lib pins differ from the netlist's [llength $ports] ports (missing [lrange $missing 0 4], extra [lrange $extra 0 4])"
    }
    if {$arcs == 0} {
      fail "natrolite_hpe_$corner.lib has no timing arcs"
    }
  }
} else {
  error "views-check: part '$part' is not netlist, power_netlist or abstract"
}

if {$failures} {
  puts "views-check: $failures failures in part $part"
  exit 1
}
puts "views-check: part $part passes"
