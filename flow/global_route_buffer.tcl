# Setup repair with buffering on the global routes of csw_chip
# The repair before it sizes and swaps pins only. On the seventh pass it
# left -1.330 ns on 78 core_clk endpoints: single-size cells such as
# sg13g2_o21ai_1 drove long nets with over 1 ns of slew on the paths from
# the ingress ports to the lookup unit, which only a buffer mends. The
# buffers are capped at 2% of the instances, since an unbounded buffering
# repair once strung about 35 buffers on one spot (placement_closure.rst).
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

read_db $build/6_2_global_route_sized.odb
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

# The transmit outputs get budgets they always meet while both corners are
# loaded, as in the repair before.
estimate_parasitics -global_routing
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 10.0 [get_ports {tx_data[*]}]
repair_timing -setup -setup_margin 0.05 -max_passes 10 -repair_tns 50 \
  -sequence "unbuffer,sizeup,swap,buffer" -max_buffer_percent 2
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_congestion_repair_buffer.rpt

read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after buffering: $message"
}
estimate_parasitics -global_routing
report_setup 6_global_route
report_register_paths 6_global_route 10
puts [format "6_global_route: worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build/6_3_global_route_buffered.odb
