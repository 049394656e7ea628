# Trial, not part of the flow: delay the leaf clock gates whose registers
# launch hold misses, within the setup slack (slow) of what they launch and
# the hold slack of what they capture, on the global routes with both
# corners loaded. Reads INDB, writes OUTDB; needs FLOW_DIR, FLOW_BUILD and
# PLATFORM_DIR. runs/clock_rebalance.rst has its one run.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(INDB)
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
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 10.0 [get_ports {tx_data[*]}]
estimate_parasitics -global_routing
proc summary {tag} {
  set h [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set s [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "%s: hold worst %.3f ns, %d failing; setup worst %.3f ns, %d failing" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $h] [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $s]]
}
summary before
proc is_clock_cell {name} {
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}]
}
# sinks below a gate's output, through buffers; returns {sinks has_gate}
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  set has_gate 0
  while {[llength $nets]} {
    set n [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach it [$n getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $m]} { set has_gate 1; continue }
      if {[is_clock_cell $m]} {
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend nets [$o getNet] } }
        continue
      }
      lappend sinks [list $inst [[$it getMTerm] getName]]
    }
  }
  return [list $sinks $has_gate]
}
set stage_fast {sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd2_1 0.17 sg13g2_dlygate4sd1_1 0.12}
set stage_slow {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.26}
set plan {}
set considered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  lassign [sinks_below $gclk] sinks has_gate
  if {$has_gate || ![llength $sinks]} continue
  set launch_hold 1e9; set launch_setup 1e9; set capture_hold 1e9
  foreach sink $sinks {
    lassign $sink sinst clkpin
    foreach it [$sinst getITerms] {
      set mt [[$it getMTerm] getName]
      if {$mt eq $clkpin || [$it getNet] eq "NULL"} continue
      if {[[$it getNet] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin "[$sinst getName]/$mt"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[$it isOutputSignal]} {
        set launch_hold [expr {min($launch_hold, [get_property $pin slack_min])}]
        set launch_setup [expr {min($launch_setup, [get_property $pin slack_max])}]
      } elseif {[$it isInputSignal]} {
        set capture_hold [expr {min($capture_hold, [get_property $pin slack_min])}]
      }
    }
  }
  incr considered
  if {$launch_hold >= 0} continue
  set need [expr {-$launch_hold + 0.02}]
  set room_fast [expr {$capture_hold - 0.05}]
  set room_slow [expr {$launch_setup - 0.10}]
  # choose stages: fill 'need' at fast, then drop stages while slow or capture room is exceeded
  set counts {}
  set left [expr {min($need, $room_fast)}]
  foreach {m d} $stage_fast { set c [expr {max(0, int(ceil(($left - 0.02) / $d)) > 0 && $left >= $d ? int($left / $d) : 0)}]; set left [expr {$left - $c * $d}]; lappend counts $m $c }
  set slow 0.0
  foreach {m c} $counts { set slow [expr {$slow + $c * [dict get $stage_slow $m]}] }
  while {$slow > $room_slow && [tcl::mathop::+ {*}[dict values $counts]] > 0} {
    # remove the largest stage present
    foreach {m d} $stage_fast { if {[dict get $counts $m] > 0} { dict incr counts $m -1; set slow [expr {$slow - [dict get $stage_slow $m]}]; break } }
  }
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    puts [format "  gate %s: launch hold %.3f, setup %.3f, capture hold %.3f: no room" [$inst getName] $launch_hold $launch_setup $capture_hold]
    continue
  }
  lappend plan [list $inst $counts]
  puts [format "  gate %s: %d sinks, launch hold %.3f, setup %.3f, capture hold %.3f -> %s" [$inst getName] [llength $sinks] $launch_hold $launch_setup $capture_hold $counts]
}
puts "leaf gates considered $considered, delayed [llength $plan]"
detailed_placement
set added [dict create]
foreach item $plan {
  lassign $item inst counts
  set gclk [[$inst findITerm GCLK] getNet]
  lassign [[$inst findITerm GCLK] getAvgXY] f x y
  set loc [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach {m c} $counts {
    for {set i 0} {$i < $c} {incr i} {
      # insert directly after the gate, in front of all its loads
      set net [[$inst findITerm GCLK] getNet]
      set loads {}
      foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend loads [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"] } }
      insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell $m -location $loc -buffer_name gate_rebalance -net_name gate_rebalanced
      dict incr added $m
    }
  }
}
puts "cells added: $added"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
summary after
write_db $::env(OUTDB)
