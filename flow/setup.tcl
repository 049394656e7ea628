# Libraries and common settings for every OpenROAD stage
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $thread_count

# Read views at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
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

# Report setup timing at the slow corner
proc report_setup {stage} {
  global build
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: worst setup slack %.3f ns, total negative slack %.1f ns" $stage $worst $total]
  set file $build/${stage}_timing.rpt
  set report [open $file w]
  puts $report [format "worst_slack_ns %.3f" $worst]
  puts $report [format "total_negative_slack_ns %.1f" $total]
  close $report
  set groups {}
  foreach clock [all_clocks] {
    set registers [all_registers -clock $clock -data_pins]
    if {[llength $registers]} {
      lappend groups "[get_name $clock]_registers" $registers
    }
  }
  lappend groups outputs [all_outputs]
  foreach {name pins} $groups {
    set slack [get_property [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0] slack]
    puts [format "%s: worst setup slack into %s %.3f ns" $stage $name $slack]
    set report [open $file a]
    puts $report [format "worst_slack_%s_ns %.3f" $name $slack]
    close $report
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $file
}
