# Detailed routing of csw_chip
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $route_thread_count

read_db $build/6_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers

# Route in calls of eight rounds, saving the database after each
# From its ninth round on, the router ran one worker alone for over half an
# hour on the ninth pass with 50 violations left in one column of the core.
# A further call starts again from round 0 on the routes it is given, and
# the eighth pass's second call took 5,298 violations to 0 in 4 minutes.
set route_calls 3
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $build/7_route_drc.rpt -output_maze $build/7_maze.log \
    -droute_end_iter 8 -verbose 1
  write_db $build/7_1_detail_route.odb
  set left [detailed_route_num_drvs]
  puts "7_detail_route: call $call left $left violations"
  if {!$left} {
    break
  }
}

# Repair antennas left by the detailed routes, and route again
# FLOW_ANTENNA_ROUNDS=0 leaves the antennas to the timing repair stage,
# whose own routing repairs them, and saves a second full routing here.
set antenna_rounds [expr {[info exists ::env(FLOW_ANTENNA_ROUNDS)] ? $::env(FLOW_ANTENNA_ROUNDS) : 1}]
set rounds 0
while {[check_antennas -report_file $build/7_antennas.rpt] && $rounds < $antenna_rounds} {
  # Keep the routed database when the repair's reroute stops on congestion
  if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10} message]} {
    puts "7_detail_route: antenna repair stopped: $message"
    break
  }
  detailed_route -output_drc $build/7_route_drc.rpt \
    -droute_end_iter 8 -verbose 1
  incr rounds
}

set stage 7_detail_route
set drc_report $build/7_route_drc.rpt
source $::env(FLOW_DIR)/finish.tcl
