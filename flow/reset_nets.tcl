# The reset distribution of csw_chip: every net from a reset synchronizer's
# output through the test-mode reset bypass mux (its data inputs), buffers
# and inverters to the reset pins
# Sourced by flow/global_route_hold.tcl and flow/eco.tcl, which keep these
# nets out of their hold repair: on the twelfth pass the repair stage put
# twelve sg13g2_buf_1 hold buffers on the core reset, and recovery then
# missed by 2.245 ns at slow (runs/routing_twelfth_pass.rst).
proc reset_nets {block} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match *reset_sync*sync_stage2_reg [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  if {![llength $queue]} {
    error "no reset synchronizer output found"
  }
  set seen [dict create]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          ([string match sg13g2_mux2_* $master] && $pin ne "S")} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Set or clear dont-touch on them for the resizer
proc reset_nets_dont_touch {nets on} {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "reset net [$net getName] not found in the timing graph"
    }
    if {$on} {
      set_dont_touch $sta_net
    } else {
      unset_dont_touch $sta_net
    }
  }
}
