# Detailed placement of csw_chip
source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_global_place.odb
set block [ord::get_db_block]
read_constraints constraints/csw_chip_func.sdc
check_constraints
set_signal_layers

# Legalize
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
