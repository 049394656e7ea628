# Balance the receive clock's ungated registers on the global routes
# On the twelfth pass's routed database 1,124 of the 2,163 hold misses at
# the fast corner were in the receive ports: registers on the ungated
# branch of rx_clk (the delineation, position and status registers, 128 in
# all) launch into registers behind the receive clock gates, whose clock
# came 0.9 ns later (median). The tree stage balances the gates as sinks of
# the receive tree, not the registers below them, and the upper nets of the
# gated branch detour by two to three times through the centre column in
# the global routes (runs/routing_twelfth_pass.rst). The global routes
# show the same misses (2,301 at fast, 1,248 of them in the receive ports).
# Each leaf net of the ungated branch gets a buffer in front of its
# registers and delay cells before that buffer, until its latest register
# comes within 0.1 ns under the median of the gated registers, timed at
# the fast corner on the global routes, where the misses are. The
# registers that take the receive data pins keep their clock, since the
# pin timing is budgeted on it. On the twelfth pass's global routes this
# took the hold misses at fast from 2,301 to 1,171 endpoints (1,248 to 179
# in the receive ports) with 29 buffers and 72 delay cells, and left setup
# at slow and the shift mode's hold misses no worse (runs/clock_rebalance.rst).
set flow_corners fast
source $::env(FLOW_DIR)/setup.tcl

read_db $build/6_3_global_route_buffered.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

proc report_hold_fast {stage} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "%s: worst hold slack at fast %.3f ns, %d failing endpoints" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $paths]]
}
report_hold_fast 6_clock_rebalance_before

# Whether a clock net hangs below a clock gate
proc behind_gate {net} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $name]} {
      return 1
    }
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name] && ![string match sg13g2_dlygate* $name]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock path above [$net getName] deeper than 80 cells"
}

# Whether a data pin takes a pad's input, directly or through buffers
proc from_pad {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $name]} {
      return 1
    }
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_dlygate* $name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Sort the receive registers
set gated {}
set groups [dict create]
set pin_registers 0
foreach pin [all_registers -clock rx_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[behind_gate [$iterm getNet]]} {
    lappend gated $arrival
    continue
  }
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data ne "NULL" && [from_pad $data]} {
    incr pin_registers
    continue
  }
  dict lappend groups [[$iterm getNet] getName] [list $pin $arrival]
}
if {![llength $gated] || ![dict size $groups]} {
  error "6_clock_rebalance: [llength $gated] gated and [dict size $groups] ungated leaf nets of rx_clk"
}
set gated [lsort -real $gated]
set median [lindex $gated [expr {[llength $gated] / 2}]]
set target [expr {$median - 0.1}]
puts [format "6_clock_rebalance: %d gated receive registers from %.3f to %.3f ns, median %.3f ns; %d pin registers kept; target %.3f ns" \
  [llength $gated] [lindex $gated 0] [lindex $gated end] $median $pin_registers $target]

# Delay each ungated leaf
# Stage delays at the fast corner, about half of the slow-corner figures of
# flow/clock_balance.tcl
set rebalance_stages {sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd2_1 0.17 sg13g2_dlygate4sd1_1 0.12}
set added [dict create]
set delayed 0
detailed_placement
dict for {name members} $groups {
  set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  set delay [expr {$target - $latest}]
  set counts {}
  set left $delay
  foreach {master stage_delay} $rebalance_stages {
    set count [expr {max(0, int($left / $stage_delay))}]
    set left [expr {$left - $count * $stage_delay}]
    lappend counts $master $count
  }
  if {![tcl::mathop::+ {*}[dict values $counts]]} {
    continue
  }
  set loads [lmap member $members {lindex $member 0}]
  set xs 0
  set ys 0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set location [list [expr {double($xs) / [llength $loads] / $dbu}] [expr {double($ys) / [llength $loads] / $dbu}]]
  set buffer [insert_buffer -net [sta::find_net $name] -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location $location -buffer_name rx_rebalance -net_name rx_rebalanced]
  dict incr added sg13g2_buf_4
  set input [sta::find_pin "[get_full_name $buffer]/A"]
  foreach {master count} $counts {
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [[sta::sta_to_db_pin $input] getNet]
      set cell [insert_buffer -net [sta::find_net [$net getName]] -load_pins [list $input] -buffer_cell $master \
        -location $location -buffer_name rx_rebalance -net_name rx_rebalanced]
      set input [sta::find_pin "[get_full_name $cell]/A"]
      dict incr added $master
    }
  }
  incr delayed
  puts [format "6_clock_rebalance: %s, %d registers, latest %.3f ns, %.3f ns added as %s" \
    $name [llength $loads] $latest $delay $counts]
}
puts "6_clock_rebalance: $delayed leaf nets delayed, cells $added"

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_congestion_clock_rebalance.rpt
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the receive clock balance: $message"
}
global_connect
estimate_parasitics -global_routing
report_hold_fast 6_clock_rebalance_after

write_db $build/6_4_clock_rebalanced.odb
