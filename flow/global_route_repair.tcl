# Timing and antenna repair on the global routes of csw_chip
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

read_db $build/6_1_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair timing on the global routes
# The transmit outputs get budgets they always meet while both corners are
# loaded.
estimate_parasitics -global_routing
report_setup 6_global_route_before_repair
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 10.0 [get_ports {tx_data[*]}]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_passes 10 -repair_tns 50 -sequence "unbuffer,sizeup,swap"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_congestion_repair_timing.rpt

# Leave hold to the routed database
# On the global routes the resizer took over half an hour without finishing
# its first pass over 2,597 endpoints, and with placement parasitics inside
# this session the next detailed placement crashed the router's net tracking
# (signal 11 in addDirtyNet). The tree stage repaired hold on placement
# parasitics, and what the routes add is read on the extracted database.
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after repair: $message"
}
global_connect

# Repair antennas on the global routes
# This comes after the timing repair, whose incremental routing does not
# follow the diodes and jumpers.
# The repair reroutes its nets and stops on remaining overflow (GRT-0232),
# which leaves the antennas to the detailed-routing stage.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]} {
  puts "6_global_route: antenna repair stopped: $message"
}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after antenna repair: $message"
}
global_connect
check_antennas -report_file $build/6_antennas.rpt

estimate_parasitics -global_routing
report_setup 6_2_global_route_sized
report_register_paths 6_2_global_route_sized 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "6_2_global_route_sized: worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build/6_2_global_route_sized.odb
