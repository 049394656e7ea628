# Transmit pad drivers and the forwarded clock

# Find the driver of a transmit pad
proc pad_driver {pad_name} {
  global block
  set net [[[$block findInst $pad_name] findITerm c2p] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "$pad_name has no buffer as its driver"
  }
  return [$driver getInst]
}

# Walk back from a pad driver to the register that launches its data
# The walk passes buffers, delay cells and the scan output mux's functional
# input.
proc launch_register {driver} {
  set inst $driver
  for {set depth 0} {$depth < 16} {incr depth} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
  }
  error "no launch register behind [$driver getName]"
}

# Place every transmit pad driver beside its pad
set pad_names [list u_pad_tx_clk_out]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pad_names u_pad_tx_data_$bit
}
set core_east [$core_box xMax]
foreach pad_name $pad_names {
  set driver [pad_driver $pad_name]
  lassign [[[$block findInst $pad_name] findITerm c2p] getAvgXY] found x y
  place_near $driver [expr {$core_east - [[$driver getMaster] getWidth]}] $y
}
puts "Transmit pad drivers placed beside their pads: [llength $pad_names]"

# Collect the leaf nets of the launch registers
set leaf_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [launch_register [pad_driver u_pad_tx_data_$bit]]
  set net [[$register findITerm CLK] getNet]
  if {$net ni $leaf_nets} {
    lappend leaf_nets $net
  }
}
puts "Launch register leaves: [llength $leaf_nets]"

# Choose the leaf nearest the tx_clk_out pad with room for one more load
# The Liberty fanout limit of eight binds the tree too.
set forward_driver [pad_driver u_pad_tx_clk_out]
lassign [[[$block findInst u_pad_tx_clk_out] findITerm c2p] getAvgXY] found pad_x pad_y
set tap ""
set best 1e30
foreach net $leaf_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  set leaf [[$net getFirstOutput] getInst]
  lassign [[$leaf findITerm X] getAvgXY] found x y
  set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
  if {$loads < 8 && $distance < $best} {
    set best $distance
    set tap $net
  }
}
if {$tap eq ""} {
  error "no launch register leaf has room for the forwarded clock"
}

# Hang the tx_clk_out pad driver on that leaf
# The tree builder groups the driver's input with the clock gates, since it
# balances register clock pins only. A buffer of that group that the move
# leaves without loads is removed, and so on up the branch.
set input [$forward_driver findITerm A]
set old_net [$input getNet]
$input disconnect
$input connect $tap
set removed 0
while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
  set source [$old_net getFirstOutput]
  if {$source eq "NULL" || ![string match clk* [[$source getInst] getName]]} {
    break
  }
  set buffer [$source getInst]
  set next [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $old_net
  set old_net $next
  incr removed
}
set leaf [[$tap getFirstOutput] getInst]
puts [format "tx_clk_out forwarded from %s, %.0f um from its pad, with %d other clock pins; %d tree buffers removed" \
  [$tap getName] [expr {double($best) / $dbu}] [expr {[llength [$tap getITerms]] - 2}] $removed]

# Drive the tapped leaf with a sg13g2_buf_16
# The leaf now also drives the wire to the pad's driver at the core edge,
# which the leaf sizing above did not see.
replace_cell [sta::find_instance [$leaf getName]] sg13g2_buf_16
