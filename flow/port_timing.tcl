# Receive and transmit pin timing at one corner
# The forwarded clock is timed with one corner loaded, because with two its
# latency mixes them.
set corner $::env(CORNER)
set flow_corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_cts.odb"}]
read_db $database
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Port timing at the $corner corner on $database, $parasitics"

# Sum the delay of the delay cells on a path
proc chain_delay {path} {
  set total 0.0
  set stages 0
  set entry ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set entry [get_property $point arrival]
    } elseif {$entry ne ""} {
      set total [expr {$total + [get_property $point arrival] - $entry}]
      incr stages
      set entry ""
    }
  }
  return [list $stages $total]
}

# Report the worst path of one check, with its delay chain
proc report_port {name selection} {
  global build corner report
  set paths [find_timing_paths {*}$selection -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no path for $name at the $corner corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lassign [chain_delay $path] stages delay
  set line [format "%s %s: worst slack %.3f ns, through %d delay stages of %.3f ns together" \
    $corner $name $slack $stages $delay]
  if {$slack < 0 && $stages} {
    set count [expr {int(ceil(-$slack / ($delay / $stages)))}]
    set change [expr {[string match *hold* $name] ? "more" : "fewer"}]
    append line [format ", met with %d %s stages of %.3f ns" $count $change [expr {$delay / $stages}]]
  }
  puts $line
  puts $report $line
  report_checks {*}$selection -fields {slew cap fanout} -digits 3 >> $build/port_timing_$corner.rpt
}

file delete $build/port_timing_$corner.rpt
set report [open $build/port_timing_${corner}_summary.rpt w]
report_port rx_data_hold [list -from [get_ports {rx_data[*]}] -path_delay min]
report_port rx_data_setup [list -from [get_ports {rx_data[*]}] -path_delay max]
report_port tx_data_hold_falling [list -fall_to [get_ports {tx_data[*]}] -path_delay min]
report_port tx_data_hold_rising [list -rise_to [get_ports {tx_data[*]}] -path_delay min]
report_port tx_data_setup [list -to [get_ports {tx_data[*]}] -path_delay max]
close $report
