# Hold endpoints of one clock's paths at one corner, for flow/clock_hold.tcl
# Reads a routed database (HOLD_DB), the functional SDC and sign-off's
# extraction of that corner (HOLD_SPEF), with the views of that corner
# alone (HOLD_CORNER: slow, typical or fast), and writes each endpoint of
# HOLD_CLOCK's path group with hold slack under 0.1 ns and its slack
# (HOLD_OUT). One corner a session, as sign-off times them.
set flow_corners $::env(HOLD_CORNER)
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
if {![file exists $::env(HOLD_SPEF)]} {
  error "no parasitics: $::env(HOLD_SPEF)"
}
read_spef $::env(HOLD_SPEF)
set paths [find_timing_paths -path_delay min -path_group $::env(HOLD_CLOCK) -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.1]
set out [open $::env(HOLD_OUT) w]
foreach path $paths {
  puts $out [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "$::env(HOLD_CLOCK) at $::env(HOLD_CORNER): [llength $paths] hold endpoints under 0.1 ns"
