# Clock trees of csw_chip
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_constraints constraints/csw_chip_func.sdc
check_constraints
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Buffer the scan enable
# Case analysis holds scan_en at 0 in this mode, so repair_design passes over
# its net, which reaches every scan flop and clock gate. The constant is
# lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints constraints/csw_chip_func.sdc

# Buffer the scan link out of each transmit delay register
# The register's output runs through the delay cells to its pad. Its scan
# link to the next register of the chain can run a millimetre: at global
# routing one such link loaded a sg13g2_sdfrbpq_1 with 0.204 pF and cost the
# pin 1.25 ns at the slow corner. A buffer beside the register takes the
# link off the pin path.
set scan_link_buffers 0
foreach inst [$block getInsts] {
  if {![string match {*u_tx_port.g_delay*u_delay.a_reg} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set links {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      lappend links [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $links]} {
    continue
  }
  lassign [[$inst findITerm Q] getAvgXY] found x y
  insert_buffer -net [sta::find_net [$net getName]] -load_pins $links -buffer_cell sg13g2_buf_1 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_link_buffer -net_name scan_link
  incr scan_link_buffers
}
puts "Scan links of transmit delay registers buffered: $scan_link_buffers"

set clock_gate_master sg13g2_slgcp_1
set root_buffer_master sg13g2_buf_16
set core_box [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Collect the macros and their halos, where no cell may go
set keep_out {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_out [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}

# Move a cell to x, y (database units) on the site and row grid, stepping
# west off any macro or halo there, for the detailed placer to legalize
proc place_near {inst x y} {
  global core_box row_height site_width keep_out
  set width [[$inst getMaster] getWidth]
  set y [expr {max([$core_box yMin], min($y, [$core_box yMax] - $row_height))}]
  set y [expr {[$core_box yMin] + $row_height * (($y - [$core_box yMin]) / $row_height)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $keep_out {
      if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $row_height > [$box yMin] && $y < [$box yMax]} {
        set x [expr {[$box xMin] - $width}]
        set moved 1
      }
    }
  }
  set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - $width))}]
  set x [expr {[$core_box xMin] + $site_width * (($x - [$core_box xMin]) / $site_width)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The timer's pin of a database pin
proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The net and the point where a clock pad's output enters the core
proc clock_entry {pad_name} {
  global block
  set iterm [[$block findInst $pad_name] findITerm p2c]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "$pad_name/p2c has no pin shape"
  }
  return [list [$iterm getNet] $x $y]
}

# Place the clock muxes at the line clock entries
# Each mux passes its line clock in normal operation and core_clk in test
# mode, so it sits where the line clock enters and the test leg runs long.
foreach {pad mux_name} {u_pad_rx_clk u_core.u_rx_clock_mux.u_cell u_pad_tx_clk u_core.u_tx_clock_mux.u_cell} {
  lassign [clock_entry $pad] net x y
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "clock mux $mux_name not found"
  }
  place_near $mux $x $y
  puts "Clock mux [$mux getName] placed at the entry of [$net getName]"
}

# Find the root clock gates
# A root gate is named in the settings, is clocked straight from the
# core_clk pad and gates further clock gates. It sits at the entry with its
# enable register beside it, so that its branch starts where the ungated
# tree starts. The ports' own gates also gate further gates, but their
# registers are in the port rows, so they stay on the tree there.
lassign [clock_entry u_pad_core_clk] core_root entry_x entry_y
set root_gates {}
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  if {[$inst getName] ni $root_clock_gates} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $inst && [[[$load getInst] getMaster] getName] eq $clock_gate_master} {
      lappend root_gates $inst
      break
    }
  }
}
if {[llength $root_gates] != [llength $root_clock_gates]} {
  error "root clock gates found: [lmap gate $root_gates {$gate getName}], expected $root_clock_gates"
}
if {![llength $root_gates]} {
  error "no root clock gate found on [$core_root getName]"
}

# Place the root gates and their enable registers below the entry
# The enable may pass an inverter or a buffer on its way from the register,
# which moves along. Each gate takes rows of its own: stacked on one spot,
# six of nine enable registers came out of the tree builder unclocked.
set offset 0
foreach gate $root_gates {
  set y [expr {[$core_box yMax] - (2 + $offset) * $row_height}]
  place_near $gate $entry_x $y
  set net [[$gate findITerm GATE] getNet]
  set register ""
  for {set depth 0} {$depth < 3 && $register eq ""} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set y [expr {$y - $row_height}]
    place_near $driver $entry_x $y
    if {[[$driver getMaster] isSequential]} {
      set register $driver
    } elseif {[regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    error "root gate [$gate getName] has no enable register within three cells of its GATE pin"
  }
  $gate setPlacementStatus FIRM
  puts "Root gate [$gate getName] and its enable register [$register getName] placed at the core_clk entry"
  incr offset 4
}

# Buffer the wires to and from the moved enable registers
# A port's enable register also feeds the port's own logic, 2.7 mm from the
# entry for the southern ports. Left unbuffered until global routing, those
# wires missed setup by up to 8.8 ns at the tree. The scan enable and
# test_mode constants are lifted for this repair, as for the first one: the
# moved gates and registers left scan enable pins at 3.7 ns of transition
# against 2.51 ns, and the clock muxes' select at 3.0 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_constraints constraints/csw_chip_func.sdc

# Take the root gates' clock pins off the tree
# They are clocked from the pad's net once the tree is built.
foreach gate $root_gates {
  if {[[$gate findITerm CLK] getNet] ne $core_root} {
    error "root gate [$gate getName] is not on [$core_root getName]"
  }
  [$gate findITerm CLK] disconnect
}

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own with its own
# latency. They are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict set sram_clock_pins $inst $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [expr {2 * [dict size $sram_clock_pins]}]"

# List the nets that get a tree
# They are the core_clk pad's net, the outputs of both clock muxes and of
# every clock gate but those with eight registers or fewer close by, which
# the gate drives itself. A tree there would add two buffer stages. The
# short nets from the line clock pads to the muxes are left as they are.
set tree_nets [list [$core_root getName]]
foreach mux_name {u_core.u_rx_clock_mux.u_cell u_core.u_tx_clock_mux.u_cell} {
  lappend tree_nets [[[[$block findInst $mux_name] findITerm X] getNet] getName]
}
set direct 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $xs] <= 9 && $spread <= 80 * $dbu} {
    incr direct
  } else {
    lappend tree_nets [$net getName]
  }
}
puts "Clock gates that drive their registers directly: $direct"
puts "Nets to build trees on: [llength $tree_nets]"

# Build the trees
# The tree gets no non-default rules: with double spacing on its 795 nets,
# global routing stopped with GRT-0228. Leaves take at most eight sinks, the
# Liberty fanout limit. Repeaters on the
# trunks stand 800 um apart: a sg13g2_buf_16 costs about 0.1 ns at the slow
# corner and a 400 um stage about 0.18 ns, so closer spacing lengthens the
# 4.4 mm run from the north entry to the far corner of the core.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf $root_buffer_master -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 800 -apply_ndr none

# Buffer the runs from the pads to the tree roots
# At 800 um the repair put seven buffers of 0.13 to 0.19 ns each on the
# seventh pass's slowest core_clk branch (3.698 ns of insertion at
# placement, to port 7's ingress registers), and the resizer warns that a
# limit under 1471 um lengthens wire delays (RSZ-0065): a sg13g2_buf_16
# drives 1.5 mm of Metal3 for about 0.1 ns of wire delay.
repair_clock_nets -max_wire_length 1500

# Clock the root gates straight from the pad
# They were taken off the pad's net before the tree was built: left on it
# as sinks, six of nine root gates came out of the tree builder with no
# net on their clock pins. Each one starts its own tree at the entry, level
# with the root buffer of the ungated tree.
foreach gate $root_gates {
  [$gate findITerm CLK] connect $core_root
  puts "Root gate [$gate getName] clocked from [$core_root getName], at [$gate getLocation]"
  $gate setPlacementStatus PLACED
}

# Drive each root gate's trunk through a strong buffer beside it
foreach gate $root_gates {
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  set net [[$gate findITerm GCLK] getNet]
  insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $root_buffer_master \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name root_gate_buffer -net_name root_gate_trunk
}

# Tell whether a net hangs, through buffers alone, on the root net given
proc on_tree {net root} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# List the leaf buffers of the tree that drive registers
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || ![string match clknet* [$output getName]]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaf_buffers $inst
      break
    }
  }
}

# Hang each SRAM's clock pins on a buffer of its own
# The new buffer shares the parent net of the nearest leaf buffer on the
# SRAM's own clock, the ungated one or a gate's, so the macro is clocked
# with the registers around it and keeps the gating that synthesis gave it.
set sram_index 0
dict for {sram pins} $sram_clock_pins {
  set root [dict get $pins A_CLK]
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best && [on_tree [[$buffer findITerm X] getNet] $root]} {
      set best $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer on $root for [$sram getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $parent
  }
  set buffer_name sram_clock_buffer_$sram_index
  insert_buffer -net [sta::find_net [$parent getName]] -load_pins [lmap pin {A_CLK A_BIST_CLK} {pin_of [$sram findITerm $pin]}] \
    -buffer_cell [[$nearest getMaster] getName] -buffer_name $buffer_name -net_name sram_clock_$sram_index \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  puts [format "SRAM %s on %s clocked by %s beside %s, %.0f um away" [$sram getName] $root $buffer_name \
    [$nearest getName] [expr {double($best) / $dbu}]]
  incr sram_index
}

# Split the loads of clock buffers over the fanout limit
# The tree builder gives some small gate nets a root buffer that drives
# every branch of its H-tree (up to 32), and the core_clk pad drives the
# root gates and the ungated tree. Their loads go in groups of eight in row
# order, each behind a copy of the buffer.
set split_buffers 0
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_pad_core_clk"} {
    set output [$inst findITerm p2c]
    set master sg13g2_buf_16
  } elseif {[string match clkbuf* [$inst getName]]} {
    set output [$inst findITerm X]
    set master [[$inst getMaster] getName]
  } else {
    continue
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    insert_buffer -net [sta::find_net [$net getName]] -load_pins $pins -buffer_cell $master \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
      -buffer_name clkbuf_split -net_name clknet_split
    incr split_buffers
  }
}
puts "Clock buffers added to split loads over eight: $split_buffers"

# Repeat the trunks from the root gates to their trees
# These nets come after the repair above: the switch gate's ran 2.6 mm from
# the north entry to its tree's root buffer in one stage, and the ports'
# 1.1 to 3.0 mm. In an analysis session on the seventh pass's tree this
# took the slowest core_clk register from 3.575 ns to 3.434 ns at
# placement (3.460 ns at 1000 um). Called right after the root gates'
# buffers went in, it found no long wire, and after the leaf sizing's
# parasitics the next estimate stopped with EST-0104: it runs here, with
# the clocks propagated again and ahead of any estimate.
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length 1500

# Size the leaf buffers down
# The tree builder puts a sg13g2_buf_16 at every level, also on leaves that
# drive four to eight clock pins close by. Each leaf takes the smallest
# buffer, sg13g2_buf_2 and up, whose slowest clock pin stays within
# 0.16 ns of transition at the slow corner. In an analysis session on the
# routed third pass this took 3.2 mW off the idle clock power for 0.03 ns of
# insertion.
estimate_parasitics -placement
set leaf_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_slew_limit 0.16
set leaf_counts [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || ![string match clk* [$output getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_of $iterm]
    }
  }
  # A buffer that drives another buffer or a clock gate is not a leaf: a
  # smaller one there delays the whole subtree behind it. On the fifth pass
  # the core_clk pad's split buffers, which drive the root gates, were
  # sized down to sg13g2_buf_2 and added 0.18 ns to every gated register.
  set leaf [llength $loads]
  foreach iterm [$output getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $load_master] || $load_master eq $clock_gate_master)} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  foreach master $leaf_masters {
    replace_cell $sta_inst $master
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $leaf_slew_limit} {
      break
    }
  }
  dict incr leaf_counts $master
}
puts "Leaf buffers sized: $leaf_counts"

source $::env(FLOW_DIR)/clock_balance.tcl

# Delay each SRAM's clock toward balance
# An SRAM hangs on the parent net of a leaf, a stage above the registers
# around it, and the registers that drive its address sit behind further
# gates. On the fifth pass's tree its inputs missed setup by up to 1.95 ns
# while its outputs kept 0.86 to 1.57 ns. Buffers of about 0.1 ns go in
# front of its clock pins until it is clocked later by half the difference,
# its inputs keep 0.5 ns, or its outputs would keep less than 0.3 ns. The
# hold repair that follows takes up what the later clock costs at its
# inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_output_margin 0.3
set sram_input_margin 0.5
set sram_stage_delay 0.1
proc sram_slacks {sram} {
  set inputs 1e30
  set outputs 1e30
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set slack [get_property [pin_of $iterm] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set outputs [expr {min($outputs, $slack)}]
    } else {
      set inputs [expr {min($inputs, $slack)}]
    }
  }
  return [list $inputs $outputs]
}
set sram_delay_buffers 0
dict for {sram pins} $sram_clock_pins {
  lassign [sram_slacks $sram] inputs outputs
  if {$inputs >= 0 || $outputs > 1e6} {
    continue
  }
  set shift [expr {min(($outputs - $inputs) / 2.0, $outputs - $sram_output_margin, $sram_input_margin - $inputs)}]
  set clock_pin [pin_of [$sram findITerm A_CLK]]
  set start [get_property $clock_pin arrival_max_rise]
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  set added 0
  set batch [expr {int($shift / $sram_stage_delay)}]
  while {$shift > 0 && $added < 16} {
    for {set stage 0} {$stage < max(1, $batch)} {incr stage} {
      set net [[$sram findITerm A_CLK] getNet]
      insert_buffer -net [sta::find_net [$net getName]] -load_pins [lmap pin {A_CLK A_BIST_CLK} {pin_of [$sram findITerm $pin]}] \
        -buffer_cell sg13g2_buf_2 -buffer_name sram_clock_delay -net_name sram_clock_delayed \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
      incr added
    }
    estimate_parasitics -placement
    if {[get_property $clock_pin arrival_max_rise] - $start >= $shift - 0.05} {
      break
    }
    set batch 1
  }
  incr sram_delay_buffers $added
  lassign [sram_slacks $sram] after_inputs after_outputs
  puts [format "SRAM %s clocked %.3f ns later through %d buffers: inputs %.3f to %.3f ns, outputs %.3f to %.3f ns" \
    [$sram getName] [expr {[get_property $clock_pin arrival_max_rise] - $start}] $added $inputs $after_inputs $outputs $after_outputs]
}
puts "SRAM clock delay buffers: $sram_delay_buffers"

# Legalize the tree
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the tree: $message"
}
foreach gate $root_gates {
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  puts [format "Root gate %s legalized %.0f um from the core_clk entry" [$gate getName] \
    [expr {double(abs($x - $entry_x) + abs($y - $entry_y)) / $dbu}]]
}

# Time with the built trees
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
check_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/5_cts_tree.rpt
foreach clock {core_clk rx_clk tx_clk} {
  report_clock_latency -clocks $clock
}
report_setup 5_1_cts_tree
write_db $build/5_1_cts_tree.odb

# Repair setup, then hold with a margin
# The forwarded clock's latency mixes the two corners in this session, so
# the transmit outputs get budgets they always meet for the repair alone.
# They are judged with one corner loaded.
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 10.0 [get_ports {tx_data[*]}]
repair_timing -setup -setup_margin 0.05 -max_passes 10 -repair_tns 50 -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin 0.03
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]

# Legalize the repairs
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after repair: $message"
}

# Connect supply pins of the new cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

estimate_parasitics -placement
report_setup 5_cts
report_register_paths 5_cts 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "5_cts: worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build/5_cts_func.odb
