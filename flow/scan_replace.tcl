# Scan flops of csw_chip
source $::env(FLOW_DIR)/setup.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_constraints constraints/csw_chip_func.sdc

proc cell_area {block} {
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Swap every flop for its scan twin
# This must come before the power grid, because scan_replace crashes on a
# database that has one.
set area_before [cell_area $block]
scan_replace
set area_after [cell_area $block]

# Tie every scan enable to scan_en
set scan_enable [$block findNet scan_en_core]
if {$scan_enable eq "NULL"} {
  error "net scan_en_core not found"
}

# Close each scan input on its own Q until the chains are stitched, so that
# global placement sees no scan wiring
set scan_flops 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
      [$inst findITerm SCD] connect $output
    }
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend flops [$inst getName]
  }
}
puts "Scan flops: $scan_flops, flops left without scan: [llength $flops]"
puts [format "Cell area %.0f um2 before, %.0f um2 after the swap (+%.1f%%)" \
  $area_before $area_after [expr {100.0 * ($area_after - $area_before) / $area_before}]]
if {[llength $flops]} {
  error "no scan twin for [lrange $flops 0 9]"
}

# Record the swap
set report [open $build/scan_replace.rpt w]
puts $report "scan_flops $scan_flops"
puts $report [format "cell_area_before_um2 %.1f" $area_before]
puts $report [format "cell_area_after_um2 %.1f" $area_after]
close $report

write_db $build/2_scan_replace.odb
