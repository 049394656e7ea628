# Count failing endpoints by clock on a globally routed database
# Reads DATABASE, the constraints of MODE (func, shift or bist) and the
# global routes' parasitics at one CORNER (slow: setup; fast: hold), and
# prints one line per clock: the number of failing endpoints and the worst
# slack. Needs FLOW_DIR, FLOW_BUILD and PLATFORM_DIR as the flow sets them.
foreach var {DATABASE MODE CORNER} {
  if {![info exists ::env($var)]} {
    error "gr_mode_timing.tcl needs $var"
  }
}
if {$::env(CORNER) ni {slow fast}} {
  error "CORNER must be slow or fast"
}
set flow_corners $::env(CORNER)
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/csw_chip_$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
estimate_parasitics -global_routing
set kind [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -to [get_clocks $name]]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  puts [format "TIMING %s %s %s to %s: %d failing endpoints, worst %.3f ns" \
    $::env(MODE) $::env(CORNER) [expr {$kind eq "max" ? "setup" : "hold"}] $name [llength $paths] $worst]
}
