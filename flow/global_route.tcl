# Global routing of csw_chip
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

read_db $build/5_cts.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
check_constraints
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Check the routing tracks
# The floorplan puts Metal1 to Metal5 on the cells' grid, 0.48 um across and
# 0.42 um up.
foreach layer $signal_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "$layer has no tracks"
  }
  lassign [$grid getGridPatternX 0] origin_x count_x step_x
  lassign [$grid getGridPatternY 0] origin_y count_y step_y
  if {$step_x != round(0.48 * $dbu) || $step_y != round(0.42 * $dbu)} {
    error "$layer tracks are $step_x x $step_y, not on the cells' grid"
  }
}

# Put antenna diodes at the SRAMs
# A diode goes beside each SRAM input and beside each cell input that an
# SRAM output drives, so that the long nets across a macro's edge are
# protected in the layout as well as by the abstract's antenna figures.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni $srams} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sram} {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "Antenna diodes at the SRAMs: $diodes"
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the diodes: $message"
}

# Route
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(FLOW_DIR)/clock_trunk.tcl
pin_access
# Overflow left after the rounds is reported and routed on, so that the
# congestion report and the timing can be read. Detailed routing clears
# little overflow, so a run with any is judged here.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/6_congestion.rpt -verbose
write_db $build/6_1_global_route.odb
