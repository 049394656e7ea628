# Hold repair on the global routes of csw_chip
# The repair stage after detailed routing used to take all of hold. On the
# twelfth pass it found 2,434 hold endpoints (worst -1.354 ns at fast) on the
# routing stage's extraction, inserted 6,807 sg13g2_buf_1 hold buffers and
# routed 10,550 nets again; the first round of its router then counted
# 46,883 violations, and the trunk nets and the reset tree came out of it
# broken (runs/routing_twelfth_pass.rst). Here hold is repaired before
# detailed routing, on the global routes' parasitics, so that the router
# lays the hold cells with everything else and the repair stage is left
# with what the extraction adds.
# - Delay cells may serve as hold cells here (they stay out of every setup
#   repair). One sg13g2_dlygate4sd3_1 gives about 0.3 ns at fast, where a
#   sg13g2_buf_1 gives well under 0.1 ns. The delay line's own cells are
#   kept untouched since global placement.
# - The nets from the reset synchronizers to the reset pins are kept out:
#   on the twelfth pass twelve hold buffers on the core reset made recovery
#   miss by 2.245 ns at slow. Their removal checks are reported below.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

set input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "6_4_clock_rebalanced"}]
read_db $build/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

# The transmit outputs get budgets they always meet while both corners are
# loaded, as in the repairs before.
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 10.0 [get_ports {tx_data[*]}]

proc report_hold {stage} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set removal 0
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */RESET_B $pin] || [string match */SET_B $pin]} {
      incr removal
    }
  }
  puts [format "%s: worst hold slack %.3f ns, %d failing endpoints, %d of them reset pins" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $paths] $removal]
}

# Keep the reset distribution out of the repair
source $::env(FLOW_DIR)/reset_nets.tcl
set reset_nets [reset_nets $block]
reset_nets_dont_touch $reset_nets 1
puts "6_global_route: [llength $reset_nets] reset nets kept out of the hold repair"

# Keep out the nets that the resizer may not buffer, as the repair stage
# does: those driven by a kept cell (a pad or a delay line's cell) and
# those whose every load is one; repair_timing stops with RSZ-3009 on them.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver_kept 0
  set loads 0
  set loads_kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [expr {[$inst isDoNotTouch] || [string match PAD* [[$inst getMaster] getType]]}]
    if {[$iterm isOutputSignal]} {
      set driver_kept [expr {$driver_kept || $kept}]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      incr loads_kept $kept
    }
  }
  if {$driver_kept || ($loads && $loads == $loads_kept)} {
    lappend kept_nets $net
  }
}
reset_nets_dont_touch $kept_nets 1
puts "6_global_route: [llength $kept_nets] nets of pads and delay lines kept out of the hold repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_hold 6_global_route_hold_before
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
reset_nets_dont_touch $kept_nets 0
reset_nets_dont_touch $reset_nets 0
set cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr cells [[$inst getMaster] getName]
  }
}
puts "6_global_route: cells added by master: $cells"

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_congestion_hold.rpt
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the hold repair: $message"
}
global_connect
# Reported with the transmit budgets above, as before the repair
estimate_parasitics -global_routing
report_setup 6_global_route_hold
report_hold 6_global_route_hold

write_db $build/6_global_route.odb
