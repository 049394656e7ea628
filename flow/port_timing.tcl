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
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Planting the faults of $::env(CASE)"
  source $::env(CASE)
}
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

# Find the forwarding point, the input of the cell that drives tx_clk_out
set forward_net [get_nets -of_objects [get_pins u_pad_tx_clk_out/c2p]]
set forward_driver [get_pins -of_objects $forward_net -filter "direction == output"]
set forward_point [get_pins -quiet [get_full_name [get_cells -of_objects $forward_driver]]/A]
if {$forward_point eq ""} {
  set forward_point $forward_driver
}
set forward_arrival [get_property $forward_point arrival_max_rise]
set line [format "%s forwarding point %s: clock arrival %.3f ns" $corner [get_full_name $forward_point] $forward_arrival]
puts $line
puts $report $line

# Time the high and low phases of tx_clk_out at the pin
# Its rising edge must come from the rising edge of tx_clk, so the falling
# edge arrives about half a period after the rising one.
set rise [get_property [get_pins u_pad_tx_clk_out/pad] arrival_max_rise]
set fall [get_property [get_pins u_pad_tx_clk_out/pad] arrival_max_fall]
set high [expr {$fall - $rise}]
if {$high < 2.5 || $high > 7.5} {
  error [format "tx_clk_out at the $corner corner: rising edge at %.3f ns, falling at %.3f ns, not from the rising edge of tx_clk" $rise $fall]
}
set line [format "%s tx_clk_out: rising edge at %.3f ns, falling at %.3f ns, high %.3f ns and low %.3f ns for a tx_clk of 50%% duty" \
  $corner $rise $fall $high [expr {10.0 - $high}]]
puts $line
puts $report $line
close $report

# Report every transmit pin
# Skew is the launch register's clock arrival less the forwarding point's.
set pins [open $build/port_timing_${corner}_pins.rpt w]
puts $pins [format "%-12s %8s %10s %10s %8s %10s %10s  %s" pin setup hold_fall hold_rise skew slew_rise slew_fall register]
set skews {}
for {set bit 0} {$bit < 32} {incr bit} {
  set port [get_ports "tx_data\[$bit\]"]
  set setup_path [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$setup_path eq ""} {
    error "tx_data\[$bit\] has no setup path at the $corner corner"
  }
  set setup [get_property $setup_path slack]
  set start [get_property $setup_path startpoint]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  set skew [expr {[get_property $clock_pin arrival_max_rise] - $forward_arrival}]
  lappend skews $skew
  set hold {}
  foreach edge {-fall_to -rise_to} {
    set path [lindex [find_timing_paths $edge $port -path_delay min] 0]
    if {$path eq ""} {
      error "tx_data\[$bit\] has no hold path ($edge) at the $corner corner"
    }
    lappend hold [get_property $path slack]
  }
  set pad_input [get_pins u_pad_tx_data_$bit/c2p]
  puts $pins [format "%-12s %8.3f %10.3f %10.3f %8.3f %10.3f %10.3f  %s" "tx_data\[$bit\]" \
    $setup {*}$hold $skew \
    [get_property $pad_input slew_max_rise] [get_property $pad_input slew_max_fall] [get_full_name $start]]
}
set clock_input [get_pins u_pad_tx_clk_out/c2p]
puts $pins [format "%-12s %8s %10s %10s %8s %10.3f %10.3f  %s" tx_clk_out - - - - \
  [get_property $clock_input slew_max_rise] [get_property $clock_input slew_max_fall] [get_full_name $forward_point]]
close $pins
puts [format "%s launch register skew to the forwarding point: %.3f to %.3f ns ($build/port_timing_%s_pins.rpt)" \
  $corner [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $corner]
