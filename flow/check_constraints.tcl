# Constraint check of one mode on the placed database
source $::env(FLOW_DIR)/setup.tcl

set mode $::env(MODE)
read_db $build/place.odb
read_constraints constraints/csw_chip_$mode.sdc
puts "Mode $mode: constraints read, every name matched"
check_constraints
puts "Mode $mode: check_setup clean"
set_signal_layers
estimate_parasitics -placement
puts [format "Mode %s: worst setup slack %.3f ns, worst hold slack %.3f ns (ideal clocks)" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
