# Scan chains of csw_chip
source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Release the delay lines' nets, which global placement kept
# The scan output muxes go in between the last delay cells and the
# transmit pad drivers.
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net back through buffers and clock gates to the core_clk
# pad or to the clock mux at the rx_clk or tx_clk root
set domain_of_net {}
proc clock_domain {net} {
  global domain_of_net
  set start [$net getName]
  if {[dict exists $domain_of_net $start]} {
    return [dict get $domain_of_net $start]
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $start has no driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$name eq "u_pad_core_clk"} {
      set domain core_clk
      break
    } elseif {[string match *u_rx_clock_mux.u_cell $name]} {
      set domain rx_clk
      break
    } elseif {[string match *u_tx_clock_mux.u_cell $name]} {
      set domain tx_clk
      break
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net $start is driven by $name ($master)"
    }
  }
  dict set domain_of_net $start $domain
  return $domain
}

# Find the pins that a net reaches through buffers
proc reached_iterms {net} {
  set iterms {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Find the reset bypass muxes
# rst_n reaches only the reset synchronizers' own flops and the muxes that
# pass it to the domains in test mode. The muxes' outputs are the domain
# resets, so the synchronizer flops can shift on the chains like any other.
set raw_reset [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
set bypasses {}
set synchronizer_flops 0
foreach iterm [reached_iterms $raw_reset] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match *reset_sync.u_bypass [$inst getName]] && [string match sg13g2_mux2_* $master] && $pin eq "A1"} {
    lappend bypasses $inst
  } elseif {[string match *reset_sync.sync_stage* [$inst getName]] && [string match sg13g2_sdf* $master] && $pin eq "RESET_B"} {
    incr synchronizer_flops
  } else {
    error "rst_n reaches [$inst getName]/$pin, which is neither a reset synchronizer nor its bypass"
  }
}
if {[llength $bypasses] != 3 || $synchronizer_flops != 6} {
  error "rst_n reaches [llength $bypasses] bypass muxes and $synchronizer_flops synchronizer flops, not 3 and 6"
}
set domain_resets [lmap inst $bypasses {[$inst findITerm X] getNet}]
puts "Reset bypass muxes: [llength $bypasses], synchronizer flops chained: $synchronizer_flops"

# Stop at any other register output that reaches a reset pin, since the
# flop behind it would be cleared while the chains shift
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    continue
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
    continue
  }
  if {$net ne $raw_reset && [lsearch -exact $domain_resets $net] < 0} {
    error "[$inst getName]/RESET_B is driven by [$net getName], which is not a synchronized reset"
  }
}

# Sort the chained flops by clock domain, and the port ones by port
set core_flops {}
set port_flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {[string match *sync_stage1* [$inst getName]]} {
    incr first_stages
  }
  if {$domain eq "core_clk"} {
    lappend core_flops $inst
  } elseif {[regexp {g_port\\?\[(\d)\\?\]} [$inst getName] -> port]} {
    dict lappend port_flops "$domain $port" $inst
  } elseif {[string match *reset_sync.sync_stage* [$inst getName]]} {
    # Give the rx_clk and tx_clk reset synchronizers to chain 0, which also
    # takes the northmost core_clk flops beside them
    dict lappend port_flops "$domain 0" $inst
  } else {
    error "[$inst getName] is on $domain but belongs to no port"
  }
}
set total [llength $core_flops]
dict for {key flops} $port_flops {
  incr total [llength $flops]
}
puts "Chained flops: $total, on core_clk: [llength $core_flops], synchronizer first stages: $first_stages"

# Balance the chains to one flop
# Chain p takes port p's rx_clk and tx_clk flops, and core_clk flops up to
# its share. The core_clk flops are dealt out from north to south, so that
# each chain's core part lies near its port row and pads.
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set core_flops [lmap entry [lsort -integer -decreasing -index 1 [lmap inst $core_flops {
  list $inst [lindex [location $inst] 1]
}]] {lindex $entry 0}]
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set rx [expr {[dict exists $port_flops "rx_clk $chain"] ? [dict get $port_flops "rx_clk $chain"] : {}}]
  set tx [expr {[dict exists $port_flops "tx_clk $chain"] ? [dict get $port_flops "tx_clk $chain"] : {}}]
  set share [expr {$length - [llength $rx] - [llength $tx]}]
  if {$share < 0} {
    error "chain $chain: port $chain alone has [expr {[llength $rx] + [llength $tx]}] flops, over $length"
  }
  dict set segments $chain [list \
    rx_clk $rx \
    core_clk [lrange $core_flops $taken [expr {$taken + $share - 1}]] \
    tx_clk $tx]
  incr taken $share
}

# Order flops in strips from west to east, up one strip and down the next
# For n flops over a box of width W and height H, strips of width w cost
# about W H / w of travel along the strips and n w / 3 across them, which is
# least at w = sqrt(3 W H / n).
proc snake {flops entry_y} {
  if {![llength $flops]} {
    return {}
  }
  set points {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend points [list $inst $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set left [lindex $xs 0]
  set bottom [lindex $ys 0]
  set width [expr {max(1, [lindex $xs end] - $left)}]
  set height [expr {max(1, [lindex $ys end] - $bottom)}]
  set strip [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set upward [expr {$entry_y < $bottom + $height / 2}]
  set strips {}
  foreach point $points {
    dict lappend strips [expr {([lindex $point 1] - $left) / $strip}] $point
  }
  set order {}
  foreach index [lsort -integer [dict keys $strips]] {
    set sorted [lsort -integer -index 2 [dict get $strips $index]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap point $sorted {lindex $point 0}]
    set upward [expr {!$upward}]
  }
  return $order
}

# Move a synchronizer's first stage off the end of a segment
# Its output must feed its second stage alone, and the next element after a
# segment is a lockup latch or the scan output, which no scan enable holds
# off in normal operation.
proc end_off_first_stage {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $order $index] getName]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "a segment holds only synchronizer first stages"
}

# Start a receive segment on a pin register
# The scan input then lands on a register that the rx_data pins feed anyway.
# Started on the nearest flop instead, a chain began on a gated header
# register, which joined the pin registers' group at the clock checks with
# the gate's latency.
proc start_on_pin_register {order point} {
  set best ""
  foreach inst $order {
    if {![string match {*u_rx_port.nibble*_reg} [$inst getName]]} {
      continue
    }
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a receive segment holds no pin register"
  }
  set index [lsearch -exact $order $best]
  return [concat [list $best] [lreplace $order $index $index]]
}

# Connect an input pin to a net, wherever it was before
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Add a cell at a location, to be legalized by detailed placement
proc add_cell {master name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Stitch each chain from its scan input to its scan output
# A lockup latch, open while the launching flop's clock is low, holds the
# last bit of each domain for half a period, so that skew between the
# domains' trees in shift mode cannot cost a bit.
set scan_enable [$block findNet scan_en_core]
set map [open $build/scan_chains.txt w]
puts $map "# chain order instance clock"
set report [open $build/scan_stitch.rpt w]
set lockups 0
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_pad [$block findInst u_pad_rx_data_[expr {4 * $chain}]]
  set output_pad [$block findInst u_pad_tx_data_[expr {4 * $chain}]]
  set previous [[$input_pad findITerm p2c] getNet]
  set previous_point [location $input_pad]
  set previous_inst ""
  set previous_domain ""
  set order 0
  set chain_wire 0
  foreach domain {rx_clk core_clk tx_clk} {
    set flops [snake [dict get $segments $chain $domain] [lindex $previous_point 1]]
    if {![llength $flops]} {
      continue
    }
    if {$domain eq "rx_clk"} {
      set flops [start_on_pin_register $flops $previous_point]
    }
    set flops [end_off_first_stage $flops]
    foreach inst $flops {
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        incr lockups
        lassign [location $previous_inst] x y
        set latch_name scan_chain${chain}_lockup_$domain
        set latch [add_cell sg13g2_dllrq_1 $latch_name $x $y]
        set tie [add_cell sg13g2_tiehi ${latch_name}_tie $x $y]
        set tie_net [add_net ${latch_name}_reset_b]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [add_net ${latch_name}_q]
        [$latch findITerm Q] connect $previous
        puts $map "$chain - $latch_name lockup"
      }
      join_pin $inst SCD $previous
      lassign [location $inst] x y
      set chain_wire [expr {$chain_wire + abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
      set previous_point [list $x $y]
      set output [[$inst findITerm Q] getNet]
      if {$output eq "NULL"} {
        set output [add_net [$inst getName]_scan_q]
        [$inst findITerm Q] connect $output
      }
      set previous $output
      set previous_inst $inst
      set previous_domain $domain
      puts $map "$chain $order [string map {\\ {}} [$inst getName]] $domain"
      incr order
    }
  }

  # Select the chain's end ahead of the output pad's driver while scan_en is
  # high
  # The mux goes in front of the driver, so that tx_data[4p] reaches its pad
  # through the same cell as every other transmit pad.
  set driver [[[[$output_pad findITerm c2p] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "[$output_pad getName] is driven by [$driver getName], not a pad driver"
  }
  set driver_input [$driver findITerm A]
  set functional [$driver_input getNet]
  set select_net [add_net scan_chain${chain}_out]
  set core [$block getCoreArea]
  set mux_master [$db findMaster sg13g2_mux2_1]
  lassign [location $output_pad] pad_x pad_y
  set mux [add_cell sg13g2_mux2_1 scan_chain${chain}_out_mux \
    [expr {[$core xMax] - [$mux_master getWidth]}] $pad_y]
  $driver_input disconnect
  $driver_input connect $select_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $scan_enable
  [$mux findITerm X] connect $select_net
  set chain_wire [expr {$chain_wire + abs([$core xMax] - [lindex $previous_point 0]) + abs($pad_y - [lindex $previous_point 1])}]
  set wire [expr {$wire + $chain_wire}]

  set line [format "chain %d: %d flops, rx_data\[%d\] to tx_data\[%d\], %.1f mm of scan wire" \
    $chain $order [expr {4 * $chain}] [expr {4 * $chain}] [expr {$chain_wire / 1000.0 / [$block getDefUnits]}]]
  puts $line
  puts $report $line
}
close $map
puts [format "Lockup latches: %d, scan wire %.1f mm in all" $lockups [expr {$wire / 1000.0 / [$block getDefUnits]}]]
puts $report "lockup_latches $lockups"
puts $report "reset_bypasses [llength $bypasses]"

# Buffer scan_en and the new scan wires
# The functional constraints hold scan_en at 0, and repair_design leaves a
# constant net alone, so scan_en reached its 16,000 scan enables from the pad
# unbuffered. The case is lifted for this repair alone.
read_constraints constraints/csw_chip_func.sdc
unset_case_analysis [get_ports scan_en]
set_signal_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Buffers added by repair: $added"
puts $report "repair_buffers $added"
close $report

write_db $build/4_scan_stitch.odb
