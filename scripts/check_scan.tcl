# =============================================================================
# check_scan.tcl
# Traces every scan chain of a database
# =============================================================================

read_db $::env(HPE_CHECK_ODB)
set block [ord::get_db_block]

set failures 0
proc result {name ok detail} {
  upvar #0 failures failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan output ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The port or register that a clock or enable net comes from
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# =============================================================================
# Chains
# =============================================================================

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set visited [dict create]
set lengths {}
set faults {}
for {set chain 0} {$chain < 17} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set expected_clock [expr {$chain < 16 ? "clk" : "pclk"}]
  set length 0
  set ending ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain: [llength $loads] scan loads after $length flip-flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ending $target
      break
    }
    if {[dict exists $visited $target]} {
      lappend faults "chain $chain: [$target getName] reached twice"
      break
    }
    dict set visited $target $chain
    incr length
    set last $target
    set clock [source_of [[$target findITerm CLK] getNet]]
    if {$clock ne $expected_clock} {
      lappend faults "chain $chain: [$target getName] is clocked by '$clock'"
    }
    if {[source_of [[$target findITerm SE] getNet]] ne "scan_en"} {
      lappend faults "chain $chain: [$target getName] has its scan enable off scan_en"
    }
    set net [[$target findITerm QN] getNet]
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends on '$ending'"
  }
  if {$last ne "" && [string match */sync_first* [$last getName]]} {
    lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

set core_lengths [lrange $lengths 0 15]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result chain_trace [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "17 chains from scan_in to scan_out"}]
result core_balance [expr {$spread <= 1}] "clk chains of [lsort -integer -unique $core_lengths] flip-flops"
result apb_chain [expr {[lindex $lengths 16] > 0}] "pclk chain of [lindex $lengths 16] flip-flops"
result coverage [expr {[dict size $visited] == $scan_flops}] \
  "[dict size $visited] of $scan_flops scan flip-flops on a chain"

if {$failures} {
  puts "scan checks: $failures failed"
  exit 1
}
puts "scan checks: all passed"
