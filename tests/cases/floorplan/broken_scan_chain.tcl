# Chain 2 cut, chain 6 without its lockup latch into core_clk, and the
# transmit reset bypass off test_mode

set block [ord::get_db_block]

# The scan input that a latch's output feeds, through any buffers that
# placement repair put on the scan path
proc next_scan_input {latch} {
  set net [[$latch findITerm Q] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer_output ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] && [$iterm isInputSignal]} {
        set buffer_output [[$iterm getInst] findITerm X]
      }
    }
    if {$buffer_output eq ""} {
      break
    }
    set net [$buffer_output getNet]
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

# Take test_mode off the transmit domain's reset bypass
[[$block findInst u_core.u_tx_reset_sync.u_bypass] findITerm S] disconnect
