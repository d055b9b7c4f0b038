# =============================================================================
# shift_timing.tcl
# Scan shift timing of a stage's database
# =============================================================================

set stage $::env(HPE_SHIFT_STAGE)
read_db $::env(FLOW_BUILD)/$stage/natrolite_hpe.odb
set hpe_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings
set_wire_rc -clock -layer M5

set spef $flow_build/$stage/natrolite_hpe.spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $hpe_root/constraints/natrolite_hpe.shift.sdc
set_propagated_clock [all_clocks]

set report [open $flow_build/reports/${stage}_shift.txt w]
puts $report "Stage $stage in mode shift (ps)"
puts $report [format "%-6s %-6s %10s %12s" corner check wns tns]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
    puts $report [format "%-6s %-6s %10.1f %12.1f" $corner $check $wns $tns]
    puts [format "shift (%s): %s %s WNS %.1f ps, TNS %.1f ps" $stage $corner $check $wns $tns]
  }
}
close $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $flow_build/reports/${stage}_shift_hold.rpt
