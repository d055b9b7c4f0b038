# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# =============================================================================

read_db $::env(FLOW_BUILD)/place/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
set_dont_use $::env(HPE_PLACE_DONT_USE)

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Flip-flops by clock
# =============================================================================

# A clock or scan enable net leads back through clock gates and buffers to
# its port.
proc port_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [port_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match */sync_first* [$inst getName]]} {
    lappend first_stages $inst
  }
}
puts "scan: [llength [dict get $flops clk]] flip-flops in clk,\
  [llength [dict get $flops pclk]] in pclk"

# =============================================================================
# Chain order
# =============================================================================

# Flip-flops are ordered along horizontal bands of the die, west to east in
# one band and east to west in the next, and the order is cut into chains of
# equal length. Each chain then covers a few neighbouring bands.
set band_height [ord::microns_to_dbu 8.0]

proc serpentine {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {$y / $band_height}]
    set position [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $position $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set core_order [serpentine [dict get $flops clk] $band_height]
set core_chains 16
set chains {}
set total  [llength $core_order]
set start  0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * $total) / $core_chains}]
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains [serpentine [dict get $flops pclk] $band_height]

# A chain must not end on a synchronizer's first stage, whose output may
# feed only the second stage in functional mode. Such an end trades places
# with its predecessor.
set stitched {}
foreach chain $chains {
  set last [lindex $chain end]
  if {$last in $first_stages} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  lappend stitched $chain
}

# =============================================================================
# Stitching
# =============================================================================

set tie_removed 0
set port_buffers 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Port buffers stand on their pins and are legalized with the rest.
proc port_buffer {bterm name} {
  upvar #0 block block buffer_master buffer_master port_buffers port_buffers
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  return $buffer
}

set chain_report [open $flow_build/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-6s %7s  %-48s %s" chain clock length first last]

for {set chain 0} {$chain < [llength $stitched]} {incr chain} {
  set members [lindex $stitched $chain]
  set clock   [expr {$chain < $core_chains ? "clk" : "pclk"}]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Scan input through its port buffer to the first SI
  set in_buffer [port_buffer $scan_in scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $members {
    if {[port_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      error "[$inst getName] has its scan enable off scan_en"
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low. The tie cell goes, and the port takes
  # the chain end through its own buffer.
  set tie_net [$scan_out getNet]
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName]"
    }
    odb::dbInst_destroy $inst
    incr tie_removed
  }
  set out_buffer [port_buffer $scan_out scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $tie_net

  puts $chain_report [format "%-6d %-6s %7d  %-48s %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

puts $chain_report "\nOrder from scan_in to scan_out"
for {set chain 0} {$chain < [llength $stitched]} {incr chain} {
  puts $chain_report "\nchain $chain"
  foreach inst [lindex $stitched $chain] {
    puts $chain_report "  [$inst getName]"
  }
}
close $chain_report

set lengths [lmap chain [lrange $stitched 0 [expr {$core_chains - 1}]] {llength $chain}]
puts "scan: [llength $stitched] chains, clk lengths [lsort -integer -unique $lengths],\
  pclk length [llength [lindex $stitched end]], $tie_removed tie cells removed,\
  $port_buffers port buffers"

# =============================================================================
# Repair and legalization
# =============================================================================

global_connect
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage stitched
source [file join [file dirname [info script]] report_timing.tcl]

global_connect
write_db $flow_build/scan_stitch/natrolite_hpe.odb
