# Libraries and common settings for every OpenROAD stage
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $thread_count

# Read abstracts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# Read views at the slow corner, or at the corners that a stage names in
# flow_corners before it sources this file
if {![info exists flow_corners]} {
  set flow_corners slow
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  lassign [dict get $corner_views $corner] cell_view pad_view sram_view
  read_liberty {*}$corner_option $platform/lib/$cell_view.lib
  read_liberty {*}$corner_option $platform/lib/$pad_view.lib
  foreach sram $srams {
    read_liberty {*}$corner_option $sram_dir/lib/${sram}_$sram_view.lib
  }
}

# Read constraints, and stop at any name or pattern that matches nothing
proc read_constraints {file} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach finder $finders {
    rename ::$finder ::loose_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::loose_FINDER {*}$options $pattern]]} {
            error "FINDER $pattern matches nothing"
          }
        }
      }
      return [::loose_FINDER {*}$args]
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::loose_$finder ::$finder
  }
  if {$status} {
    error "$file: $message"
  }
}

# Stop at an unconstrained endpoint or any other gap in the constraints
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found gaps in the constraints"
  }
}

# Set the signal layers and their parasitics
proc set_signal_layers {} {
  global min_signal_layer max_signal_layer platform
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  source $platform/setRC.tcl
}

# Keep clock nets on the upper signal layers, and estimate them there
proc set_clock_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer max_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  set_wire_rc -clock -layers [list $min_clock_layer Metal4]
}

# Report setup timing at the slow corner
# Register paths of core_clk, the receive inputs and the transmit outputs are
# reported apart, because the port figures count from ideal clocks until the
# tree is built.
proc report_setup {stage} {
  global build
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set file $build/${stage}_timing.rpt
  set report [open $file w]
  puts [format "%s: worst setup slack %.3f ns, total negative slack %.1f ns" $stage $worst $total]
  puts $report [format "worst_slack_ns %.3f" $worst]
  puts $report [format "total_negative_slack_ns %.1f" $total]
  set registers [all_registers -clock core_clk -clock_pins]
  set groups [list \
    core_clk_registers [list -from $registers -to [all_registers -clock core_clk -data_pins]] \
    rx_data [list -from [get_ports rx_data*]] \
    tx_data [list -to [get_ports tx_data*]]]
  foreach clock [all_clocks] {
    set data_pins [all_registers -clock $clock -data_pins]
    if {[llength $data_pins]} {
      lappend groups "into_[get_name $clock]_registers" [list -to $data_pins]
    }
  }
  foreach {name selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set slack [expr {[llength $paths] ? "inf" : "none"}]
    set failing 0
    set negative 0.0
    foreach path $paths {
      set path_slack [get_property $path slack]
      set slack [expr {min($slack, $path_slack)}]
      if {$path_slack < 0} {
        incr failing
        set negative [expr {$negative + $path_slack}]
      }
    }
    puts [format "%s: %s worst setup slack %s ns, %d failing endpoints, total %.1f ns" $stage $name \
      [expr {$slack eq "none" ? $slack : [format %.3f $slack]}] $failing $negative]
    puts $report [format "worst_slack_%s_ns %s" $name [expr {$slack eq "none" ? $slack : [format %.3f $slack]}]]
    puts $report [format "failing_endpoints_%s %d" $name $failing]
  }
  close $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $file
  foreach name {rx_data tx_data} {
    report_checks {*}[dict get $groups $name] -path_delay max -fields {slew cap fanout} -digits 3 >> $file
  }
}

# The unit that a register belongs to, from its instance name
proc unit_of {name} {
  if {[regexp {u_core\.g_port\[(\d+)\]\.u_(\w+)} $name -> port unit]} {
    return "$unit $port"
  }
  if {[regexp {u_core\.u_(\w+)} $name -> unit]} {
    return $unit
  }
  return "core"
}

# List the worst distinct core_clk register paths
# Paths between the same two registers count once, whatever the bit or the
# port, and depth counts every cell between the two registers.
proc report_register_paths {stage count} {
  global build
  set paths [find_timing_paths -from [all_registers -clock core_clk -clock_pins] \
    -to [all_registers -clock core_clk -data_pins] -path_delay max \
    -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  set seen {}
  set report [open $build/${stage}_register_paths.rpt w]
  puts $report [format "%-8s %-5s %-16s %-16s %-60s %s" slack depth from_unit to_unit startpoint endpoint]
  foreach path $paths {
    set instances {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set instance [string map {\\ {}} [regsub {/[^/]*$} $pin {}]]
      if {[lindex $instances end] ne $instance} {
        lappend instances $instance
      }
    }
    set start [lindex $instances 0]
    set end [lindex $instances end]
    set key [lmap name [list $start $end] {regsub -all {\[\d+\]} $name {}}]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set depth [expr {[llength $instances] - 2}]
    puts $report [format "%-8.3f %-5d %-16s %-16s %-60s %s" [get_property $path slack] $depth \
      [unit_of $start] [unit_of $end] $start $end]
    if {[dict size $seen] >= $count} {
      break
    }
  }
  close $report
}
