# Detailed placement of csw_chip
source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_scan_stitch.odb
set block [ord::get_db_block]
read_constraints constraints/csw_chip_func.sdc
check_constraints
set_signal_layers

# Legalize
# Repair setup on the register paths before legalizing. The forwarded clock
# tx_clk_out has no latency until the clock tree is built, so the transmit
# outputs get a budget they always meet for this repair alone, and the SDC is
# read again after it; they are timed with the tree.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
estimate_parasitics -placement
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
repair_timing -setup -setup_margin 0.05 -max_passes 10 -repair_tns 50 -sequence "unbuffer,sizeup,swap"
read_constraints constraints/csw_chip_func.sdc

detailed_placement
optimize_mirroring

if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}

# Connect supply pins of the cells added since the grid
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_setup 5_detail_place
report_register_paths 5_detail_place 10

write_db $build/place.odb
write_def $build/place.def

# Write the netlist for the scan shift simulation, without the pad fillers,
# corners and bond pads, which have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD_SPACER COVER}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/place.v
