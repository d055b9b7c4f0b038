# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

read_db $::env(FLOW_BUILD)/route/natrolite_hpe.odb
set hpe_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Grid via stacks
# =============================================================================

# The stacks from the M5 straps up to M8 were generated with 20 cuts a layer,
# which left M6 pads 1.57 um tall, over M6's maximum width of 0.64 um
# (M6.W.2, seen at sign-off in run 09). Six rows of cuts keep the pads near
# 0.45 um. The vias are shared definitions, so every stack changes at once.
set stack_rows 6
foreach via [$block getVias] {
  set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
  if {$layers ni {M5-M6 M6-M7 M7-M8} || ![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[$params getNumCutRows] <= $stack_rows} {
    continue
  }
  puts "eco: [$via getName] from [$params getNumCutRows] to $stack_rows rows of cuts"
  $params setNumCutRows $stack_rows
  $via setViaParams $params
}

# Each stack is placed twice, 0.5 um above and below its centre on the 1.6 um
# M8 strap, because six rows alone left too few cuts for the static drop
# budget (3.19% on VDD, run 10). The two M6 pads stand 0.55 um apart.
set stack_offset 500
set stack_vias {}
foreach via [$block getVias] {
  if {"[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" in {M5-M6 M6-M7 M7-M8}} {
    lappend stack_vias [$via getName]
  }
}
set doubled 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[$box getBlockVia] getName] ni $stack_vias} {
        continue
      }
      lassign [$box getViaXY] x y
      set via  [$box getBlockVia]
      set type [$box getWireShapeType]
      odb::dbSBox_create $swire $via $x [expr {$y + $stack_offset}] $type
      odb::dbSBox_create $swire $via $x [expr {$y - $stack_offset}] $type
      odb::dbSBox_destroy $box
      incr doubled
    }
  }
}
puts "eco: $doubled stacked grid vias placed twice"

# The grid fills M6 across each stack (DRCFILL) so that the pads of V5 and
# V6, which differ in width, merge into one rectangle, since M6 may not bend
# (M6.AUX.3). The fill is cut to the new pads' height at both new places.
set pad_half 227
set refilled 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y  [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach centre [list [expr {$y + $stack_offset}] [expr {$y - $stack_offset}]] {
        odb::dbSBox_create $swire $layer $x0 [expr {$centre - $pad_half}] $x1 [expr {$centre + $pad_half}] DRCFILL
      }
      odb::dbSBox_destroy $box
      incr refilled
    }
  }
}
puts "eco: $refilled M6 fill shapes of the grid cut to the new pads"

# =============================================================================
# Extracted timing
# =============================================================================

# The SPEF comes from eco_extract.tcl. Swapped cells keep their pins, so it
# stays valid through the repair below.
read_spef -corner slow $flow_build/eco/routed.spef
read_spef -corner fast $flow_build/eco/routed.spef

set ::clock_tree_built 1
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc
set_propagated_clock [all_clocks]

set report_stage routed
source [file join [file dirname [info script]] report_corners.tcl]

# =============================================================================
# Hold repair by Vt swap
# =============================================================================

# A routed ECO with new hold buffers ran out of memory twice beside other
# jobs, and alone its incremental detailed route reported over a million
# markers at 80% and was stopped (run 10). Hold is repaired here without new
# cells: the cell that drives a failing endpoint is swapped to its RVT twin,
# which has the same footprint and pins, so no wire changes. Each round goes
# one cell further up the paths that still fail.
# Endpoints within the margin count as failing: sign-off's figures came
# within 0.1 ps of this session's at FF and SS in run-14.
set hold_eco_margin 2.0
proc hold_endpoints {} {
  set endpoints {}
  foreach scene {fast slow} {
    set file $::flow_build/reports/eco_hold_endpoints_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::hold_eco_margin -format end -digits 1 > $file
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
        if {$slack < $::hold_eco_margin && $pin ni $endpoints} {
          lappend endpoints $pin
        }
      }
    }
    close $channel
  }
  return $endpoints
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Worst setup slack (ps) of the paths that start or end at a register, at
# SS. A register is swapped only where both keep a margin.
proc register_setup_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    set mterm [[$term getMTerm] getName]
    if {$mterm ni {CLK D SI}} {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} [$term getName]]]
    if {$mterm eq "CLK"} {
      set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set register_setup_margin 25.0

set swapped 0
set registers_swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [hold_endpoints]
  puts "eco: round $round, [llength $endpoints] hold endpoints under the margin at FF or SS"
  if {![llength $endpoints]} {
    break
  }
  foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    for {set step 0} {$step < $round} {incr step} {
      set driver [driver_of $iterm]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        break
      }
      # A scan hop joins two registers with no cell between, so only the
      # launching register can be slowed. It is swapped where its own setup
      # paths keep the margin.
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
          set twin [$db findMaster ${base}_ASAP7_75t_R]
          set slack [register_setup_slack $cell]
          if {$twin ne "NULL" && $slack >= $register_setup_margin} {
            $cell swapMaster $twin
            incr swapped
            incr registers_swapped
          } else {
            puts "eco: [$cell getName] kept, setup slack [format %.1f $slack] ps"
          }
        }
        break
      }
      if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
        set twin [$db findMaster ${base}_ASAP7_75t_R]
        if {$twin ne "NULL"} {
          $cell swapMaster $twin
          incr swapped
        }
      }
      set input ""
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          set input $term
          break
        }
      }
      if {$input eq ""} {
        break
      }
      set iterm $input
    }
  }
}
puts "eco: $registers_swapped launching registers among them"
puts "eco: $swapped cells swapped to RVT"

set report_stage eco
source [file join [file dirname [info script]] report_corners.tcl]

global_connect
write_db $flow_build/eco/natrolite_hpe.odb
