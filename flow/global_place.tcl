# =============================================================================
# global_place.tcl
# Timing-driven global placement
# =============================================================================

read_db $::env(FLOW_BUILD)/scan/natrolite_hpe.odb
source [file join [file dirname [info script]] setup.tcl]
set_layer_settings
read_sdc $hpe_root/constraints/natrolite_hpe.flow.sdc

set_dont_use $::env(HPE_PLACE_DONT_USE)

# Synthesis buffers are rebuilt by the placer's timing repair. A fanout limit
# makes that repair build trees for the wide enables (rsp_valid, scan_en)
# where slew repair alone strings buffers in a chain along the net.
remove_buffers
set_max_fanout 32 [current_design]

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1 \
  -skip_io
place_interface_pins
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Buffers from timing-driven placement need their supplies.
global_connect
write_db $::env(FLOW_BUILD)/global_place/natrolite_hpe.odb
