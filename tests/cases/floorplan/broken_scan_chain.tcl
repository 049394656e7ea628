# Chain 2 cut, chain 6 without its lockup latch into core_clk

set block [ord::get_db_block]

# The scan input that a latch's output feeds
proc next_scan_input {latch} {
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "[$latch getName] feeds no scan input"
}

# Close the first tx_clk flop of chain 2 on its own output
set input [next_scan_input [$block findInst scan_chain2_lockup_tx_clk]]
set flop [$input getInst]
$input disconnect
$input connect [[$flop findITerm Q] getNet]

# Take the lockup latch out of chain 6
set latch [$block findInst scan_chain6_lockup_core_clk]
set input [next_scan_input $latch]
set launch [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
$input disconnect
$input connect $launch
