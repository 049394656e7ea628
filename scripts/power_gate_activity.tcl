# Activity of clock gate pins in one power window
set_thread_count $::env(POWER_THREADS)
source scripts/power_setup.tcl
read_saif -scope dut $::env(POWER_SAIF)

# Count the activity sources of each gate's pins and of the leaves of closed gates
set origins {}
set gates 0
set closed 0
set leaves 0
set examples 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  incr gates
  set gclk [get_pins -of_objects $gate -filter "direction == output"]
  lassign [get_property $gclk activity] density duty origin
  dict incr origins "gate GCLK, $origin"
  lassign [get_property [get_pins [get_full_name $gate]/CLK] activity] clk_density clk_duty clk_origin
  dict incr origins "gate CLK, $clk_origin"
  if {$density != 0.0} {
    continue
  }
  incr closed
  foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
    incr leaves
    lassign [get_property $pin activity] leaf_density leaf_duty leaf_origin
    set rate [expr {$leaf_density == 0.0 ? "no transitions" : "transitions"}]
    dict incr origins "leaf of a closed gate, $rate, $leaf_origin"
    if {$examples < 3} {
      puts "[get_full_name $pin]: [get_property $pin activity] behind [get_full_name $gate] (CLK $clk_density $clk_origin)"
      incr examples
    }
  }
}

# Report
puts "$gates clock gates, $closed closed through the window, $leaves pins behind them"
dict for {key count} $origins {
  puts [format "%7d  %s" $count $key]
}
