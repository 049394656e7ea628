# Trial of the repair stage's open rounds on a routed database
# Reads TRIAL_DB (a routed database with open nets, such as the twelfth
# pass's 8_eco.odb), finds its open nets with flow/open_nets.tcl, removes
# their wires, routes them again from their global-route guides with one
# router call of eight rounds, as a round of flow/eco.tcl does, writes
# TRIAL_OUT and finds the open nets again. With TRIAL_NO_NDR=1 the nets
# under a non-default rule lose it for the router call and get it back
# before the database is written. With TRIAL_FRESH_NDR=1 every net under a
# non-default rule loses its wires too, so the router lays all of them from
# nothing. Run from the project folder:
#   FLOW_DIR=flow FLOW_BUILD=<folder> PLATFORM_DIR=... TRIAL_DB=... TRIAL_OUT=... \
#     openroad -no_init -no_splash -exit scripts/eco_reconnect_trial.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/open_nets.tcl
set_thread_count $route_thread_count
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set_signal_layers
set work [file rootname $::env(TRIAL_OUT)]
set opened [open_nets $::env(TRIAL_DB) ${work}_before.spef]
puts "trial: [llength $opened] open nets before: $opened"
if {![llength $opened]} {
  error "trial: no open net to route again"
}
foreach name $opened {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "trial: no net $name"
  }
  puts "trial: $name has [llength [$net getGuides]] guide boxes"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[info exists ::env(TRIAL_FRESH_NDR)] && $::env(TRIAL_FRESH_NDR)} {
  set fresh 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr fresh
    }
  }
  puts "trial: $fresh more nets under a non-default rule to be routed from nothing"
}
set ruled {}
if {[info exists ::env(TRIAL_NO_NDR)] && $::env(TRIAL_NO_NDR)} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "trial: [expr {[llength $ruled] / 2}] nets without their rule for the router call"
}
detailed_route -output_drc ${work}_route_drc.rpt -droute_end_iter 8 -verbose 1
puts "trial: router left [detailed_route_num_drvs] violations"
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
write_db $::env(TRIAL_OUT)
set after [open_nets $::env(TRIAL_OUT) ${work}_after.spef]
puts "trial: [llength $after] open nets after: $after"
