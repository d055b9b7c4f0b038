# =============================================================================
# break_chain.tcl
# Deliberately bad scan input for the scan check
# =============================================================================

# Ties the scan input of one flip-flop in the middle of chain 0 to the scan
# output of the flip-flop after it, which cuts the chain and closes a loop.
# The scan check must fail on the result.
read_db $::env(HPE_CHECK_SOURCE)
set block [ord::get_db_block]

# The chain is followed from scan_in[0] through scan inputs and buffers.
set net [[$block findBTerm {scan_in[0]}] getNet]
set flops 0
for {set step 0} {$step < 1000 && $flops < 400} {incr step} {
  set next ""
  set buffer ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$next ne ""} {
    incr flops
    set net [[$next findITerm QN] getNet]
  } elseif {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  } else {
    error "break_chain: no scan input on [$net getName] after $flops flip-flops"
  }
}
set si [$next findITerm SI]
$si disconnect
$si connect $net
puts "break_chain: [$next getName] SI now on its own output [$net getName]"
write_db $::env(HPE_CHECK_ODB)
