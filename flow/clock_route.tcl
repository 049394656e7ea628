# Clock net rerouting of csw_chip on the clock repair stage's database (ECO)
# Reads the clock repair stage's routed database before fill (8_clock_eco)
# and changes clock nets alone:
#
# 1. The receive trees' upper nets (from the receive clock mux down, nets
#    that drive only buffers or clock gates) whose pins lie on both sides of
#    a port buffer row (the west macro column, x 400 to 816 um, whose
#    abstracts obstruct Metal1 to Metal4) are laid again along a corridor
#    beside the column, under guides that this stage writes: a Metal4 trunk
#    in the corridor, and a Metal3 or Metal5 branch to each pin in the pin's
#    row. On the sixteenth pass the receive root net ran east to the centre
#    column and back (4.7 mm of wire for 794 um between its driver and far
#    load, 0.98 pF, 0.93 ns from driver to far load and 1.76 ns of slew
#    there at the slow corner, on sign-off's extraction), and the global
#    routes that the router followed still gave that detour. The strip west
#    of the column (x 352.8 to 367.2 um) had 3 to 4 of its 30 Metal4 tracks
#    in use over the rows in question, east of the column (x 820.8 to 835.2
#    um) about half. A net is laid so only where its comb is shorter than
#    its present wire by a third.
# 2. Three leaf drivers whose register clock pins all sit in one cluster
#    300 um or more away are moved into the cluster, and two leaf nets with
#    such a cluster and loads of their own near the driver get a
#    sg13g2_buf_16 in front of the cluster. On the sixteenth pass these five
#    nets carried 29 of the 69 register clock pins over 150 ps of slew at
#    the typical corner (sign-off's extraction), from the wire's resistance
#    between driver and cluster.
#
# The moved and new cells are legalized alone, and their nets are routed
# again under new global routes. Then, as in the clock repair stage
# (flow/clock_eco.tcl), router calls of eight rounds, spreading beside
# violations the calls leave, rounds of antenna diodes and of open nets, and
# finish.tcl's fill and outputs.
set flow_corners typical
source $::env(FLOW_DIR)/setup.tcl

set input 8_clock_eco
set stage 8_clock_route
set resume [expr {[info exists ::env(CLOCK_ROUTE_RESUME)] && [file exists $build/${stage}_routed.odb]}]
read_db [expr {$resume ? "$build/${stage}_routed.odb" : "$build/$input.odb"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0
}

proc route_call {} {
  global build stage
  detailed_route -output_drc $build/${stage}_route_drc.rpt -droute_end_iter 7 -verbose 1
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

if {$resume} {
  puts "$stage: resumed from ${stage}_routed.odb"
} else {
  set units [$block getDefUnits]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  if {[lindex $grid_x 0] != 0 || [lindex $grid_y 0] != 0 || [lindex $grid_y 1] - [lindex $grid_y 0] != $gcell} {
    error "$stage: the global routing grid is not square from the origin"
  }
  puts "$stage: global routing cells of [um $gcell] um"

  # The port buffer rows of the west macro column
  set rows {}
  set column_x1 1e12
  set column_x2 0
  foreach inst [$block getInsts] {
    if {[string match {u_core.g_port*u_ingress.u_buffer.u_macro} [$inst getName]]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
      set column_x1 [expr {min($column_x1, [$box xMin])}]
      set column_x2 [expr {max($column_x2, [$box xMax])}]
    }
  }
  if {[llength $rows] != 8} {
    error "$stage: [llength $rows] port buffers found, not 8"
  }
  puts "$stage: port buffer column x [um $column_x1] to [um $column_x2] um"
  # Corridors: two routing cells west of the column and two east of it
  set corridors [dict create \
    west [list [expr {int($column_x1 / $gcell) - 6}] [expr {int($column_x1 / $gcell) - 5}]] \
    east [list [expr {int($column_x2 / $gcell) + 1}] [expr {int($column_x2 / $gcell) + 2}]]]
  dict for {side cells} $corridors {
    puts "$stage: $side corridor x [um [expr {[lindex $cells 0] * $gcell}]] to [um [expr {([lindex $cells 1] + 1) * $gcell}]] um"
  }

  # 1. The receive trees' upper nets that cross a port buffer row
  set receive_mux [$block findInst u_core.u_rx_clock_mux.u_cell]
  if {$receive_mux eq "NULL"} {
    error "$stage: no receive clock mux"
  }
  set level [list [[$receive_mux findITerm X] getNet]]
  set upper {}
  for {set depth 0} {$depth < 10 && [llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      set loads [net_loads $net]
      set drives_only_buffers 1
      foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
          set drives_only_buffers 0
        } elseif {[$master isBlock]} {
          set drives_only_buffers 0
        }
      }
      if {!$drives_only_buffers} {
        continue
      }
      lappend upper $net
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set level $next
  }
  puts "$stage: [llength $upper] upper receive tree nets"

  set laid {}
  foreach net $upper {
    set pins {}
    set y1 1e12
    set y2 0
    set x2 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      lassign [pin_xy $iterm] x y
      lappend pins [list $iterm $x $y]
      set y1 [expr {min($y1, $y)}]
      set y2 [expr {max($y2, $y)}]
      set x2 [expr {max($x2, $x)}]
    }
    set crossed 0
    foreach row $rows {
      if {[lindex $row 0] > $y1 && [lindex $row 1] < $y2} {
        incr crossed
      }
    }
    if {!$crossed || $x2 > $column_x2 + 40 * $units} {
      continue
    }
    # The comb's length through each corridor
    set best {}
    dict for {side cells} $corridors {
      set trunk_x [expr {([lindex $cells 0] + 1) * $gcell}]
      set length [expr {$y2 - $y1}]
      foreach pin $pins {
        set length [expr {$length + abs([lindex $pin 1] - $trunk_x)}]
      }
      if {![llength $best] || $length < [lindex $best 1]} {
        set best [list $side $length]
      }
    }
    lassign $best side comb
    set present [wire_length $net]
    puts [format "%s: %s, %d pins over %.0f um, %d port buffer rows crossed, %.0f um of wire; %.0f um by the %s corridor" \
      $stage [$net getName] [llength $pins] [um [expr {$y2 - $y1}]] $crossed [um $present] [um $comb] $side]
    if {$comb < $present * 2.0 / 3.0} {
      lappend laid [list $net $side $pins]
    }
  }
  puts "$stage: [llength $laid] nets to lay along a corridor"

  # 2. Leaf nets with a far cluster of register clock pins
  # driver: the leaf driver, and how it is mended: moved into the cluster,
  # or a repeater in front of the pins 300 um or more away
  set leaf_fixes {
    {clkbuf_3_3_0_u_core.g_port[7].u_ingress.port_clk_regs move}
    {clkbuf_3_6__f__056834_ move}
    {clkbuf_2_0__f__056630_ move}
    {clkbuf_3_4_0_u_core.g_port[0].u_ingress.port_clk_regs repeat}
    {clkbuf_3_4_0_u_core.g_port[1].u_ingress.port_clk_regs repeat}
  }
  set far [expr {300 * $units}]

  # Record every cell's master and place, to find what the stage changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  set moved {}
  set repeaters 0
  foreach fix $leaf_fixes {
    lassign $fix name how
    set driver [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$driver eq "NULL"} {
      set driver [$block findInst $name]
    }
    if {$driver eq "NULL"} {
      error "$stage: no leaf driver $name"
    }
    set net [[$driver findITerm X] getNet]
    lassign [pin_xy [$driver findITerm X]] dx dy
    set cluster {}
    set near {}
    foreach iterm [net_loads $net] {
      lassign [pin_xy $iterm] x y
      set master [[$iterm getInst] getMaster]
      if {abs($x - $dx) + abs($y - $dy) >= $far} {
        if {![$master isSequential]} {
          error "$stage: a far load of $name is not a register: [[$iterm getInst] getName]"
        }
        lappend cluster [list $iterm $x $y]
      } else {
        lappend near $iterm
      }
    }
    if {[llength $cluster] < 5} {
      error "$stage: $name has [llength $cluster] loads 300 um or more away, not 5 or more"
    }
    set sx 0.0
    set sy 0.0
    foreach pin $cluster {
      set sx [expr {$sx + [lindex $pin 1]}]
      set sy [expr {$sy + [lindex $pin 2]}]
    }
    set cx [expr {round($sx / [llength $cluster])}]
    set cy [expr {round($sy / [llength $cluster])}]
    if {$how eq "move"} {
      if {[llength $near]} {
        error "$stage: $name has [llength $near] loads near it and cannot move"
      }
      set master [$driver getMaster]
      $driver setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend moved $driver
      puts [format "%s: %s moved from (%.1f, %.1f) to its %d loads at (%.1f, %.1f)" $stage $name [um $dx] [um $dy] [llength $cluster] [um $cx] [um $cy]]
    } else {
      insert_buffer -net [sta::find_net [$net getName]] -load_pins [lmap pin $cluster {sta::find_pin [[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]}] \
        -buffer_cell sg13g2_buf_16 -location [list [um $cx] [um $cy]] \
        -buffer_name clock_route_repeater -net_name clock_route
      incr repeaters
      puts [format "%s: repeater on %s before its %d loads at (%.1f, %.1f); %d loads stay" $stage [$net getName] [llength $cluster] [um $cx] [um $cy] [llength $near]]
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }

  # Legalize the moved and new cells alone
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $inst in $moved} {
      lappend changed $inst
    } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "$stage: [llength $moved] drivers moved, $repeaters repeaters, [llength $changed] cells to legalize"
  detailed_placement
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $record 3] ne "LOCKED"} {
      $inst setPlacementStatus [lindex $record 3]
    }
  }
  if {[catch {check_placement -verbose} message]} {
    error "illegal placement after the clock route ECO: $message"
  }
  foreach inst $changed {
    lassign [$inst getLocation] x y
    puts [format "%s: %s at (%.1f, %.1f)" $stage [$inst getName] [um $x] [um $y]]
  }

  # Route again every net of a changed cell under new global routes
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach entry $laid {
    if {[dict exists $nets [[lindex $entry 0] getName]]} {
      error "$stage: [[lindex $entry 0] getName] is both a corridor net and a net of a changed cell"
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [dict size $nets] nets of changed cells routed again"
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt

  # The corridor nets' guides, in routing cells: at each pin a stack from
  # Metal1 to Metal5, a branch on Metal3 and one on Metal5 in the pin's row
  # to the corridor, and a trunk on Metal4 over the corridor's two cells
  set metal {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend metal [$tech findLayer $name]
  }
  proc guide {net layer via x1 y1 x2 y2} {
    global gcell metal
    odb::dbGuide_create $net [lindex $metal $layer] [lindex $metal $via] \
      [odb::new_Rect [expr {$x1 * $gcell}] [expr {$y1 * $gcell}] [expr {($x2 + 1) * $gcell}] [expr {($y2 + 1) * $gcell}]] 0
  }
  foreach entry $laid {
    lassign $entry net side pins
    lassign [dict get $corridors $side] c1 c2
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    set r1 1000000
    set r2 0
    foreach pin $pins {
      lassign $pin iterm x y
      set px [expr {int($x / $gcell)}]
      set py [expr {int($y / $gcell)}]
      set r1 [expr {min($r1, $py)}]
      set r2 [expr {max($r2, $py)}]
      set stack [guide $net 0 1 $px $py $px $py]
      $stack setIsConnectedToTerm 1
      guide $net 1 2 $px $py $px $py
      guide $net 2 3 $px $py $px $py
      guide $net 3 4 $px $py $px $py
      # Branches from the pin's cell to the corridor's cells
      set bx1 [expr {min($px, $c1)}]
      set bx2 [expr {max($px, $c2)}]
      guide $net 2 2 $bx1 $py $bx2 $py
      guide $net 4 4 $bx1 $py $bx2 $py
      foreach c [list $c1 $c2] {
        guide $net 2 3 $c $py $c $py
        guide $net 3 4 $c $py $c $py
      }
    }
    guide $net 3 3 $c1 $r1 $c2 $r2
    puts "$stage: [$net getName] guided along the $side corridor, rows [expr {$r1 * $gcell / $units}] to [expr {($r2 + 1) * $gcell / $units}] um, [llength [$net getGuides]] guides"
  }

  for {set call 1} {$call <= 3} {incr call} {
    route_call
    set left [detailed_route_num_drvs]
    puts "$stage: routing call $call left $left violations"
    if {!$left} {
      break
    }
  }
  foreach entry $laid {
    set net [lindex $entry 0]
    puts [format "%s: %s now has %.0f um of wire" $stage [$net getName] [um [wire_length $net]]]
  }
  write_db $build/${stage}_routed.odb
}

# From here on as in flow/clock_eco.tcl, whose comments give the reasons:
# spreading of the cells beside violations that the calls leave (up to two
# rounds), rounds of antenna diodes and of open nets, and finish.tcl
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
    set diode_name clock_route_antenna_$diodes
    for {set n $diodes} {[$block findInst $diode_name] ne "NULL"} {incr n} {
      set diode_name clock_route_antenna_${round}_$n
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
