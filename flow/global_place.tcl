# Global placement of csw_chip
source $::env(FLOW_DIR)/setup.tcl

read_db $build/3_grid.odb
set block [ord::get_db_block]
read_constraints constraints/csw_chip_func.sdc
check_constraints
set_signal_layers

# Keep the delay lines as the RTL builds them
# Their nets are kept too: at a target density of 0.55 the timing-driven
# rounds tried to buffer a tap between two kept cells and stopped with
# RSZ-3006.
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr delay_cells
  }
}
puts "Delay cells kept: $delay_cells"

# Keep pads, scan flops, clock gates and delay cells out of the repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Give each tied pin its own tie cell
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Place
# The routability rounds inflate cells where the estimated routing demand
# runs high. Beside the timing-driven rounds alone, on the same netlist and
# outline, they left 22 of 1,521 tiles of 50 um over 0.7 of cell area
# against 30, and core_clk setup at +0.008 ns against -0.198 ns.
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# Hold data slews to 40% of the library's 2.5 ns limit. A small gate left
# driving a long wire at 1.9 ns of slew cost the worst placed path 3 ns.
repair_design -slew_margin 60 -cap_margin 20

estimate_parasitics -placement
report_setup 4_global_place
report_register_paths 4_global_place 10

write_db $build/4_global_place.odb
