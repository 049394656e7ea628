# List the hold-failing endpoints of a routed database at the fast corner
# Reads DATABASE, the func constraints with propagated clocks, and the
# parasitics of a sign-off run (SPEF_DIR, its folder parasitics/), and writes
# OUT, one line per failing endpoint (startpoint, endpoint, slack), with the
# six worst paths in full with their clock paths in OUT.paths.
# CORNERS is "fast" (one corner loaded, as sign-off times it) or
# "slow fast" (both loaded, as the flow's repair stages time it), so that the
# two views of the same database can be compared endpoint by endpoint.
# Needs FLOW_DIR, FLOW_BUILD and PLATFORM_DIR as the flow sets them.
foreach var {DATABASE SPEF_DIR OUT CORNERS} {
  if {![info exists ::env($var)]} {
    error "hold_endpoints.tcl needs $var"
  }
}
set flow_corners $::env(CORNERS)
if {$flow_corners ni {fast {slow fast}}} {
  error "CORNERS must be fast or \"slow fast\", not $flow_corners"
}
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
foreach corner $flow_corners {
  set file $::env(SPEF_DIR)/[dict get $spef_files $corner]
  if {![file exists $file]} {
    error "no parasitics for the $corner corner: $file"
  }
  if {[llength $flow_corners] > 1} {
    read_spef -corner $corner $file
  } else {
    read_spef $file
  }
}
set corner_option [expr {[llength $flow_corners] > 1 ? {-corner fast} : {}}]
set paths [find_timing_paths {*}$corner_option -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
puts [format "HOLD corners {%s}: worst %.3f ns, %d failing endpoints" $flow_corners \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $paths]]
report_checks {*}$corner_option -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format summary > $::env(OUT)
report_checks {*}$corner_option -path_delay min -format full_clock_expanded -group_path_count 6 \
  -fields {slew cap fanout} > $::env(OUT).paths
