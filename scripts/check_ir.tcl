# Static IR drop at full load and at 1.25 times it
set out $::env(IR_OUT)
set supply 1.2
set_thread_count $::env(IR_THREADS)
source scripts/power_setup.tcl

# Annotate the full-load activity
read_saif -scope dut $::env(IR_SAIF)
report_activity_annotation

# Report the die outline for the maps
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "die %.1f %.1f %.1f %.1f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# List the sources: the pins of each supply net, which sit on the supply pads
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts [format "source %s %s %.1f %.1f" $name [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]]
      }
    }
  }
}

# Leave out the pads' own current, and keep every other instance's power
set scene [sta::cmd_scene]
set powers {}
set pads 0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr pads
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  set power [lindex [sta::instance_power $cell $scene] 3]
  lappend powers [$inst getName] $power
  set total [expr {$total + $power}]
}
puts [format "instance power without pads: %.3f mW over %d instances, %d pads left out" \
  [expr {$total * 1e3}] [expr {[llength $powers] / 2}] $pads]

# Solve each rail at full load, then at 1.25 times
foreach scale {1.00 1.25} {
  foreach {name power} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
  }
  foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    puts "IR solve $net $scale"
    analyze_power_grid -net $net -voltage_file $out/${net}_$scale.csv -error_file $out/${net}_$scale.errors
    puts "IR solved $net $scale"
  }
}
