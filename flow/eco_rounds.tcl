# Routing rounds that end a clock stage on the routed database, sourced by
# flow/clock_hold.tcl once its router calls are done (flow/clock_eco.tcl and
# flow/clock_route.tcl carry the same lines, as they ran): spreading of the
# cells beside violations that the calls leave (up to two rounds), rounds of
# antenna diodes and of open nets, and finish.tcl. The sourcing stage sets
# stage, block, build and the procedure route_call. The reasons are given in
# flow/clock_eco.tcl and flow/eco.tcl.
proc violation_boxes {file} {
  set boxes {}
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
    close $report
  }
  return $boxes
}
set units [$block getDefUnits]
set margin [expr {3 * $units}]
for {set spread_round 1} {$spread_round <= 2} {incr spread_round} {
  set boxes [violation_boxes $build/${stage}_route_drc.rpt]
  if {![llength $boxes]} {
    break
  }
  set spread {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= round($x1 * $units) - $margin && [$box xMin] <= round($x2 * $units) + $margin &&
          [$box yMax] >= round($y1 * $units) - $margin && [$box yMin] <= round($y2 * $units) + $margin} {
        lappend spread $inst
        break
      }
    }
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] && $inst ni $spread} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded [lmap inst $spread {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $padded -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    error "illegal placement after spreading: $message"
  }
  set nets [dict create]
  foreach inst $spread {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_spread_congestion_round$spread_round.rpt
  puts "$stage: spread round $spread_round, [llength $boxes] violations, [llength $spread] cells beside them spread, [dict size $nets] nets routed again"
  route_call
  puts "$stage: spread round $spread_round left [llength [violation_boxes $build/${stage}_route_drc.rpt]] violations"
}
write_db $build/${stage}_spread.odb

source $::env(FLOW_DIR)/open_nets.tcl
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diodes 0
set opened {}
for {set round 1} {1} {incr round} {
  set report $build/${stage}_antennas_round$round.rpt
  set antenna_nets [check_antennas -report_file $report]
  write_db $build/${stage}_check.odb
  set opened [open_nets $build/${stage}_check.odb $build/${stage}_check.spef]
  puts "$stage: before round $round, $antenna_nets antenna nets and [llength $opened] open nets: [lrange $opened 0 9]"
  if {!$antenna_nets && ![llength $opened]} {
    break
  }
  if {$round > 5} {
    if {[llength $opened]} {
      error "$stage: [llength $opened] nets still open after five rounds: $opened"
    }
    # Antenna nets left: finish.tcl writes the databases and fails
    break
  }

  # Read the pins over the ratio
  set pins [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      dict set pins $pin_name $net_name
    }
  }
  close $file

  # Place a diode beside each of them
  global_route -start_incremental
  set added_diodes {}
  set touched [dict create]
  dict for {pin_name net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the database does not have"
    }
    lassign [$iterm getAvgXY] found x y
    set diode_name [string range $stage 2 end]_antenna_$diodes
    for {set n $diodes} {[$block findInst $diode_name] ne "NULL"} {incr n} {
      set diode_name [string range $stage 2 end]_antenna_${round}_$n
    }
    set diode [odb::dbInst_create $block $diode_master $diode_name]
    if {$diode eq "NULL"} {
      error "could not create the antenna diode $diode_name"
    }
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - $diode_width / 2}] [lindex [[$iterm getInst] getLocation] 1]
    $diode setPlacementStatus PLACED
    lappend added_diodes $diode
    dict set touched $net_name $net
    incr diodes
  }

  # Legalize the diodes alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && ![[$inst getMaster] isBlock] && $inst ni $added_diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Add the open nets
  foreach name $opened {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "the open check names $name, which the database does not have"
    }
    dict set touched [$net getName] $net
  }

  # Route their nets again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_antenna_congestion_round$round.rpt
  puts "$stage: round $round, [dict size $pins] antenna pins, [llength $added_diodes] diodes, [llength $opened] open nets, [dict size $touched] nets routed again"
  route_call
}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the antenna diodes: $message"
}

set drc_report $build/${stage}_route_drc.rpt
source $::env(FLOW_DIR)/finish.tcl
