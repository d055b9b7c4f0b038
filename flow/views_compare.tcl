# =============================================================================
# views_compare.tcl
# SS timing model against flat timing, by interface
# =============================================================================

set views_dir   $::env(HPE_VIEWS_OUT)
set part        $::env(HPE_COMPARE_PART)
set compare_dir $views_dir/compare
file mkdir $compare_dir
catch {suppress_message STA 1212}

set interfaces {
  lookup   {inputs {lookup_valid lookup_key[*] lookup_table[*] lookup_tag[*]} outputs {lookup_ready}}
  result   {inputs {result_ready} outputs {result_valid result_hit result_pointer[*] result_slot[*]
                                           result_hops[*] result_status[*] result_bucket[*] result_tag[*]}}
  request  {inputs {req_ready} outputs {req_valid req_addr[*] req_context[*] req_candidate}}
  response {inputs {rsp_valid rsp_last rsp_context[*] rsp_candidate rsp_data[*]} outputs {}}
  apb      {inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
            outputs {apb_prdata[*] apb_pready apb_pslverr}}
}

# Worst slack in ps of the paths from or to one side of an interface
proc worst_slack {side ports delay} {
  set objects [get_ports -quiet $ports]
  if {![llength $objects]} {
    return none
  }
  if {$side eq "inputs"} {
    set paths [find_timing_paths -from $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_interfaces {label} {
  set channel [open $::compare_dir/$label.txt w]
  foreach {name ports} $::interfaces {
    foreach side {inputs outputs} {
      if {![llength [dict get $ports $side]]} {
        continue
      }
      foreach delay {max min} {
        set slack [worst_slack $side [dict get $ports $side] $delay]
        puts $channel "$name $side $delay $slack"
        puts "views-compare: $label $name $side $delay $slack"
      }
    }
  }
  close $channel
}

# Early and late clock arrival in ps at a pin
proc clock_arrival {pin side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    error "views-compare: no clock arrival at $pin"
  }
  return [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]
}

if {$part eq "flat"} {

  # ===========================================================================
  # Flat timing of the final database under the sign-off constraints
  # ===========================================================================

  read_db $::env(HPE_VIEWS_ODB)
  foreach lib $::env(HPE_SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_spef $views_dir/natrolite_hpe_SS.spef
  set ::clock_tree_built 1
  read_sdc $views_dir/natrolite_hpe.func.sdc
  report_interfaces flat

  # Clock arrivals at the reference registers of the port budgets
  set channel [open $views_dir/natrolite_hpe.func.sdc]
  set text [read $channel]
  close $channel
  set references [open $compare_dir/references.txt w]
  foreach clock {clk pclk} {
    if {![regexp "\\-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $text -> pin]} {
      error "views-compare: no reference pin of $clock in the constraints"
    }
    # The clock pin's own arrival is the driving cell's delay, read at the
    # loads of the port's net
    set loads [get_pins -of_objects [get_nets $clock]]
    set early [expr {[clock_arrival $pin min] - [tcl::mathfunc::min {*}[lmap load $loads {clock_arrival [get_full_name $load] min}]]}]
    set late  [expr {[clock_arrival $pin max] - [tcl::mathfunc::min {*}[lmap load $loads {clock_arrival [get_full_name $load] max}]]}]
    puts $references "$clock [format %.2f $early] [format %.2f $late] $pin"
    puts "views-compare: $clock reference $pin, early [format %.1f $early] ps, late [format %.1f $late] ps after the clock pin"
  }
  close $references

} elseif {$part eq "model"} {

  # ===========================================================================
  # The SS model in a one-instance wrapper
  # ===========================================================================

  # Wrapper with the block's ports
  set channel [open $views_dir/natrolite_hpe.v]
  set declarations {}
  set connections {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $channel
  if {[llength $connections] < 20} {
    error "views-compare: only [llength $connections] port declarations read from the netlist"
  }
  set names [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}]
  set wrapper [open $compare_dir/natrolite_hpe_wrap.v w]
  puts $wrapper "module natrolite_hpe_wrap ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  natrolite_hpe u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  # Port budgets move from the reference register to the clock pin by that
  # register's arrival after the pin. The model was written without the
  # clock ports' driving cell, so it is left out here too.
  set channel [open $compare_dir/references.txt]
  set arrivals {}
  while {[gets $channel line] >= 0} {
    lassign $line clock early late
    dict set arrivals $clock [list $early $late]
  }
  close $channel
  set channel [open $views_dir/natrolite_hpe.func.sdc]
  set sdc [open $compare_dir/natrolite_hpe_wrap.sdc w]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports \{p?clk\}\]$} $line]} {
      continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max )?(.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
           $line -> command kind value clock side rest target]} {
      lassign [dict get $arrivals $clock] early late
      set sides [expr {$side eq "" ? {-max -min} : [string trim $side]}]
      foreach side $sides {
        switch $kind/$side {
          input/-max  { set moved [expr {$value + $late}] }
          input/-min  { set moved [expr {$value + $early}] }
          output/-max { set moved [expr {$value - $late}] }
          output/-min { set moved [expr {$value - $early}] }
        }
        puts $sdc "$command [format %.4f $moved] -clock \[get_clocks \{$clock\}\] $side $rest$target"
      }
      continue
    } elseif {[regexp {reference_pin} $line]} {
      error "views-compare: constraint not understood: $line"
    }
    puts $sdc $line
  }
  close $channel
  close $sdc

  foreach lib $::env(HPE_SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $views_dir/natrolite_hpe_SS.lib
  read_verilog $compare_dir/natrolite_hpe_wrap.v
  link_design natrolite_hpe_wrap
  read_sdc $compare_dir/natrolite_hpe_wrap.sdc
  report_interfaces model

} else {
  error "views-compare: part '$part' is neither flat nor model"
}
