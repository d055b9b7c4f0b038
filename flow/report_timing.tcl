# =============================================================================
# report_timing.tcl
# Setup summary and worst paths of the current stage
# =============================================================================

set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir

# =============================================================================
# Summary
# =============================================================================

set setup_wns  [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns  [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set violators  [sta::endpoint_violation_count max]
set cells      0
set slvt_cells 0
set cell_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]

set summary [open $report_dir/${report_stage}_summary.txt w]
puts $summary [format "%-24s %s"       stage $report_stage]
puts $summary [format "%-24s %.1f ps"  setup_wns $setup_wns]
puts $summary [format "%-24s %.1f ps"  setup_tns $setup_tns]
puts $summary [format "%-24s %d"       violating_endpoints $violators]
puts $summary [format "%-24s %d"       cells $cells]
puts $summary [format "%-24s %.1f um2" cell_area $cell_area]
puts $summary [format "%-24s %.1f%%"   slvt_share $slvt_share]
close $summary

# =============================================================================
# Worst paths
# =============================================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/${report_stage}_paths.rpt

# Many endpoints of one bus share a path, so the worst path of each group of
# start and end registers (bit index dropped) is listed as well.
set scan_file $report_dir/${report_stage}_endpoints.rpt
report_checks -path_delay max -group_path_count 10000 -endpoint_path_count 1 -digits 1 > $scan_file

set paths {}
set channel [open $scan_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
    set pins {}
  } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
  } elseif {[regexp {\s([\d.-]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> arrival pin cell]} {
    lappend pins [list $arrival $cell $pin]
  } elseif {[regexp {^\s*([\d.-]+)\s+slack} $line -> slack]} {
    lappend paths [list $slack $startpoint $endpoint $pins]
  }
}
close $channel
file delete $scan_file
set paths [lsort -real -index 0 $paths]

proc register_group {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {\$_\S+$} $name {} name
  return $name
}

# Worst path of each group, with the group's count of failing endpoints
proc worst_by_group {paths index} {
  set counts {}
  set worst {}
  foreach path $paths {
    set key [register_group [lindex $path $index]]
    if {![dict exists $counts $key]} {
      lappend worst [list {*}$path $key]
    }
    if {[lindex $path 0] < 0} {
      dict incr counts $key
    } else {
      dict incr counts $key 0
    }
  }
  return [list $worst $counts]
}

proc path_cells {pins} {
  set cells {}
  foreach point $pins {
    lassign $point arrival cell pin
    set pin_object [get_pins -quiet $pin]
    if {$pin_object ne "" && [get_property $pin_object direction] eq "output"} {
      lappend cells $point
    }
  }
  return $cells
}

set table [open $report_dir/${report_stage}_worst_paths.txt w]
puts $table "Stage $report_stage: WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps,\
  $violators violating endpoints"

puts $table "\nWorst 20 endpoints"
puts $table [format "%-4s %9s %6s  %-64s %s" rank slack_ps cells startpoint endpoint]
set rank 0
foreach path [lrange $paths 0 19] {
  lassign $path slack startpoint endpoint pins
  puts $table [format "%-4d %9.1f %6d  %-64s %s" [incr rank] $slack [llength [path_cells $pins]] $startpoint $endpoint]
}

foreach {title index} {"start groups" 1 "end groups" 2} {
  lassign [worst_by_group $paths $index] worst counts
  puts $table "\nWorst 20 $title (failing = failing endpoints reached from or at the group)"
  puts $table [format "%-4s %9s %8s  %-60s %s" rank slack_ps failing startpoint endpoint]
  set rank 0
  foreach path [lrange $worst 0 19] {
    lassign $path slack startpoint endpoint pins key
    puts $table [format "%-4d %9.1f %8d  %-60s %s" [incr rank] $slack [dict get $counts $key] $startpoint $endpoint]
  }
  if {$index == 1} {
    set detail_paths [lrange $worst 0 19]
  }
}

puts $table "\nCells along the worst path of each of the 20 worst start groups"
set rank 0
foreach path $detail_paths {
  lassign $path slack startpoint endpoint pins key
  puts $table "\nstart group [incr rank]: $startpoint -> $endpoint, slack $slack ps"
  puts $table [format "  %8s  %-26s %s" arrival cell pin]
  foreach point [path_cells $pins] {
    puts $table [format "  %8.1f  %-26s %s" {*}$point]
  }
}
close $table

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${report_stage}_electrical.rpt

puts [format "timing (%s): WNS %.1f ps, TNS %.1f ps, %d violating endpoints, %d cells, SLVT %.1f%%" \
  $report_stage $setup_wns $setup_tns $violators $cells $slvt_share]
