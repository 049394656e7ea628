# Detailed routing of csw_chip
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $route_thread_count

read_db $build/6_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers

# Route
detailed_route -output_drc $build/7_route_drc.rpt -output_maze $build/7_maze.log \
  -droute_end_iter 24 -drc_report_iter_step 8 -verbose 1
write_db $build/7_1_detail_route.odb

# Repair antennas left by the detailed routes, and route again
set rounds 0
while {[check_antennas -report_file $build/7_antennas.rpt] && $rounds < 1} {
  # Keep the routed database when the repair's reroute stops on congestion
  if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10} message]} {
    puts "7_detail_route: antenna repair stopped: $message"
    break
  }
  detailed_route -output_drc $build/7_route_drc.rpt \
    -droute_end_iter 16 -verbose 1
  incr rounds
}

# Count what the router left
set violations 0
if {[file exists $build/7_route_drc.rpt]} {
  set report [open $build/7_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set antenna_nets [check_antennas -report_file $build/7_antennas.rpt]
puts "7_detail_route: $violations routing violations, $antenna_nets nets over the antenna ratio"
write_db $build/7_detail_route.odb

# Fill the rows with plain fill cells
# Decap cells are left out, because they break the kit's Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after fill: $message"
}
global_connect

# Stop at any supply pin left off its net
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

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract parasitics for the flow's own checks
# This comes after the database and the DEF are written, because extraction
# drops the router's patches.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
if {$violations || $antenna_nets} {
  error "routing left $violations violations and $antenna_nets antenna nets"
}
