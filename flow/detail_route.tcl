# Detailed routing of csw_chip
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $route_thread_count

# Go on from the saved first call when told to (FLOW_ROUTE_RESUME)
set resume [expr {[info exists ::env(FLOW_ROUTE_RESUME)] && [file exists $build/7_1_detail_route.odb]}]
read_db [expr {$resume ? "$build/7_1_detail_route.odb" : "$build/6_global_route.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers

# Route one call of eight rounds and save it
# From its ninth round on, the router ran one worker alone for over half an
# hour on the ninth pass with 50 violations left in one column of the core.
if {$resume} {
  puts "7_detail_route: resumed from 7_1_detail_route.odb"
} else {
  detailed_route -output_drc $build/7_route_drc.rpt -output_maze $build/7_maze.log \
    -droute_end_iter 8 -verbose 1
  write_db $build/7_1_detail_route.odb
  puts "7_detail_route: call 1 left [detailed_route_num_drvs] violations"
}

# Repair antennas, and route again from the first call's routes
# Plain calls after the first made things worse: on the tenth pass a second
# call went from 337 violations to 418, and on the eleventh a call after the
# antenna round went from 75 to 143. What the antenna round leaves goes to
# the repair stage, which spreads the cells beside it.
# FLOW_ANTENNA_ROUNDS=0 leaves the antennas to the repair stage as well.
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
  write_db $build/7_1_detail_route.odb
  puts "7_detail_route: antenna round [incr rounds] left [detailed_route_num_drvs] violations"
}

set stage 7_detail_route
set drc_report $build/7_route_drc.rpt
source $::env(FLOW_DIR)/finish.tcl
