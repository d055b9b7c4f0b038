# =============================================================================
# flip_macro.tcl
# Deliberately bad floorplan input for the floorplan check
# =============================================================================

# Turns one bucket macro from its planned orientation to R0 in a copy of the
# legal database. The floorplan check must fail on the result.
read_db $::env(HPE_CHECK_SOURCE)
set macro [[ord::get_db_block] findInst {u_bucket_store/g_bank\[0\].g_lane\[0\].u_sram/u_macro}]
if {$macro == "NULL"} {
  error "bank 0 lane 0 macro not found"
}
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $::env(HPE_CHECK_ODB)
