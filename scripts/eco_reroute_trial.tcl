# Trial of the repair stage's incremental global routing on a database
# Moves COUNT cells of the congested centre box x 800 to 1250 um, y 1550 to
# 1800 um two sites east, removes their nets' wires as flow/eco.tcl does, and
# routes those nets again inside global_route -start_incremental and
# -end_incremental -allow_congestion, with the layer adjustments ADJ and the
# extra options GR_EXTRA (may be empty). Reads INDB; writes the moved nets'
# names to NETS, the congestion report to RPT and the database to OUTDB, whose
# guides scripts/route_detours.tcl (GUIDES=1) measures against INDB's routes.
# Needs FLOW_DIR, FLOW_BUILD and PLATFORM_DIR as flow/flow.mk exports them.
foreach var {INDB ADJ COUNT NETS RPT OUTDB} {
  if {![info exists ::env($var)]} {
    error "eco_reroute_trial.tcl needs $var"
  }
}
set gr_extra [expr {[info exists ::env(GR_EXTRA)] ? $::env(GR_EXTRA) : {}}]
set flow_corners {slow}
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(INDB)
set block [ord::get_db_block]
set_signal_layers
set_clock_layers
foreach {layer adjustment} $::env(ADJ) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set u [$block getDefUnits]
set box [list [expr {800*$u}] [expr {1550*$u}] [expr {1250*$u}] [expr {1800*$u}]]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
    lappend cells $inst
  }
}
set cells [lrange $cells 0 [expr {$::env(COUNT) - 1}]]
set nets [dict create]
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set out [open $::env(NETS) w]
puts $out [join [dict keys $nets] \n]
close $out
puts "[llength $cells] cells, [dict size $nets] nets"
set t [clock seconds]
global_route -start_incremental
puts "start_incremental took [expr {[clock seconds]-$t}] s"
foreach inst $cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2 * round(0.48*$u)}] $y
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set t [clock seconds]
global_route -end_incremental -allow_congestion {*}$gr_extra -congestion_report_file $::env(RPT)
puts "end_incremental took [expr {[clock seconds]-$t}] s"
write_db $::env(OUTDB)
