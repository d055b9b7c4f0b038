# =============================================================================
# scan_swap.tcl
# Replace every DFFHQN flip-flop by its SDFH scan twin
# =============================================================================

read_db $::env(FLOW_BUILD)/power/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# SDFH has the same QN polarity as DFFHQN but two more pins, so each
# flip-flop is rebuilt under its own name. Its scan input is looped back to
# its own output until the chains are stitched, which holds the state in
# shift and needs no tie cell.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> strength flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN]  connect $output
  [$scan_inst findITerm SE]  connect $scan_enable
  [$scan_inst findITerm SI]  connect $output
  incr swapped
}
puts "scan: $swapped flip-flops swapped to SDFH"

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain > 0} {
  error "$plain flip-flops without a scan twin remain"
}

global_connect
write_db $::env(FLOW_BUILD)/scan/natrolite_hpe.odb
