# Static IR drop of one rail
set out $::env(IR_OUT)
set supply 1.2
set_thread_count $::env(IR_THREADS)
source scripts/power_setup.tcl

# Annotate the activity. For a scaled load the clocks run faster by the same
# factor, because the timer takes clock pins' activity from the clocks.
read_saif -scope dut $::env(IR_SAIF)
report_activity_annotation
set scale $::env(IR_SCALE)
if {$scale != 1.0} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      set period [expr {[get_property $clock period] / $scale}]
      create_clock -name [get_name $clock] -period $period [get_property $clock sources]
      puts [format "clock %s at %.4f ns" [get_name $clock] $period]
    }
  }
}

# Report the die outline for the maps
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "die %.1f %.1f %.1f %.1f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Keep only the sources on the listed supply pads when a list is given, to
# feed the grid from fewer pads than the chip has
if {$::env(IR_SOURCES) ne ""} {
  set boxes {}
  set file [open $::env(IR_SOURCES)]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set found 0
    foreach inst_name [list $name IO_BOND_$name] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        lappend boxes [$inst getBBox]
        incr found
      }
    }
    if {!$found} {
      error "no pad named $name"
    }
  }
  close $file
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set keep 0
        foreach pad $boxes {
          if {$x >= [$pad xMin] && $x <= [$pad xMax] && $y >= [$pad yMin] && $y <= [$pad yMax]} {
            set keep 1
          }
        }
        if {!$keep} {
          odb::dbBPin_destroy $bpin
        }
      }
    }
  }
}

# List the sources: the pins of each supply net, which sit on the supply
# pads' bond pads, each with its pad's name
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match IO_BOND_* [$inst getName]]} {
    lappend bond_pads [string range [$inst getName] 8 end] [$inst getBBox]
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pad none
        foreach {pad_name pad_box} $bond_pads {
          if {$x >= [$pad_box xMin] && $x <= [$pad_box xMax] && $y >= [$pad_box yMin] && $y <= [$pad_box yMax]} {
            set pad $pad_name
          }
        }
        puts [format "source %s %s %.1f %.1f %s" $name [[$box getTechLayer] getName] [expr {$x / $dbu}] \
          [expr {$y / $dbu}] $pad]
      }
    }
  }
}

# Report the power that the grid carries
set scene [sta::cmd_scene]
set values [sta::design_power $scene]
puts [format "design power: total %.3f mW, macros %.3f mW, pads %.3f mW" [expr {[lindex $values 3] * 1e3}] \
  [expr {[lindex $values 19] * 1e3}] [expr {[lindex $values 23] * 1e3}]]

# Solve the rail
set net $::env(IR_NET)
set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
puts "IR solve $net"
analyze_power_grid -net $net -voltage_file $out.csv -error_file $out.errors
puts "IR solved $net"
