# Clock tree repair of csw_chip on the repaired routed database (ECO)
# Reads the repair stage's routed database before fill (8_eco) and the
# parasitics that sign-off extracted from its final database at the typical
# corner (CLOCK_ECO_SPEF_DIR, the folder parasitics/ of a sign-off run), and
# changes the clock trees alone:
#
# 1. Each clock mux at a tree root (the receive and transmit muxes, which
#    select core_clk in test mode) gets a sg13g2_buf_16 beside it, in front
#    of all its loads. On the fifteenth pass each sg13g2_mux2_2 drove the
#    wire to its tree's root buffers itself: 0.362 pF (rx_clk) and 0.387 pF
#    (tx_clk) at 1.15 and 1.22 ns of slew, 0.91 and 0.98 ns of delay at the
#    slow corner, the largest single share of both trees' insertion delay.
# 2. A driver below sg13g2_buf_16 of a clock net with a register or macro
#    clock pin over 0.14 ns of slew at the typical corner (sign-off's limit
#    is 150 ps at those pins; clock gates' inputs are not counted) is sized
#    up to it. On the fifteenth pass the 74 clock pins over the limit sat on
#    19 nets, 18 of them driven by a sg13g2_buf_16 already, with loads up to
#    1.4 mm from their driver: their slew comes from the wires' resistance.
#
# CLOCK_ECO_TRUNK=1 also puts the trunk rule (clock_trunk, three times
# width and spacing on Metal3 to Metal5, flow/clock_trunk.tcl) on the
# receive trees' nets from the rx_clk mux down while they drive only
# buffers, and on the slow-pin nets of 2. The rule is off by default. In
# the trial on the fifteenth pass's database (0edc1f8 to 133eeda,
# runs/routing_sixteenth_pass.rst) the router laid the receive root net,
# which runs north to south beside the west port rows, in 4.9 mm of wire
# with 1.0 mm of default-width Metal2 (0.16 mm before; the rule covers
# Metal3 to Metal5 only, and why the router took Metal2 was not traced
# further); its resistance rose from 4.4 to
# 7.9 kOhm on the flow's typical extraction, and it still took 1.0 ns from
# driver to far load at typical. The slowest clock pin's net rose from
# 0.617 ns of load slew (sign-off's typical extraction, before) to 0.725 ns
# (the flow's, after), and the router calls left 65 violations in the
# centre column that three calls did not clear.
#
# The new and resized cells are legalized alone, and their nets and the
# nets new to the rule are routed again, much as in the repair stage
# (flow/eco.tcl): router calls of eight rounds, then rounds of antenna
# diodes and of open nets, then finish.tcl's fill and outputs.
set flow_corners typical
source $::env(FLOW_DIR)/setup.tcl

# CLOCK_ECO_INPUT and CLOCK_ECO_STAGE let a trial start from the stage's own
# database; make uses the defaults
set input [expr {[info exists ::env(CLOCK_ECO_INPUT)] ? $::env(CLOCK_ECO_INPUT) : "8_eco"}]
set stage [expr {[info exists ::env(CLOCK_ECO_STAGE)] ? $::env(CLOCK_ECO_STAGE) : "8_clock_eco"}]
# Go on from the router calls' saved routes when told to (CLOCK_ECO_RESUME),
# as the routing stage does
set resume [expr {[info exists ::env(CLOCK_ECO_RESUME)] && [file exists $build/${stage}_routed.odb]}]
read_db [expr {$resume ? "$build/${stage}_routed.odb" : "$build/$input.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
# No layer adjustment for the incremental global routing, as in flow/eco.tcl
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0
}

# Router calls of eight rounds (see below)
proc route_call {} {
  global build stage
  detailed_route -output_drc $build/${stage}_route_drc.rpt -droute_end_iter 7 -verbose 1
}

if {$resume} {
  puts "$stage: resumed from ${stage}_routed.odb"
} else {
  set spef_file $::env(CLOCK_ECO_SPEF_DIR)/typ_1p20V_25C.spef
  if {![file exists $spef_file]} {
    error "no parasitics for the typical corner: $spef_file"
  }
  read_spef $spef_file

  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    error "$stage: the database has no clock_trunk rule"
  }
  set clock_slew_limit 0.14
  set trunk_rules [expr {[info exists ::env(CLOCK_ECO_TRUNK)] ? $::env(CLOCK_ECO_TRUNK) : 0}]
  set clock_muxes {u_core.u_rx_clock_mux.u_cell u_core.u_tx_clock_mux.u_cell}
  set receive_mux u_core.u_rx_clock_mux.u_cell

  proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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
  proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {!([$master isSequential] || [$master isBlock]) || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    return $worst
  }

  # The figures before: each clock's latest register clock pin and the clock
  # pins over the limit, at the typical corner on sign-off's extraction
  proc clock_figures {label} {
    set latest [dict create]
    set over 0
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
          dict set latest $name $arrival
        }
      }
      if {[get_property $pin slew_max] > 0.150} {
        incr over
      }
    }
    dict for {name arrival} $latest {
      puts [format "%s: %s latest register clock pin at %.3f ns" $label $name $arrival]
    }
    puts "$label: $over register clock pins over 150 ps of slew"
  }
  clock_figures ${stage}_before

  # Record every cell's master and place, to find what the stage changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }

  # Choose the nets under the rule (3) before any change: the typical
  # corner's slews are those of sign-off's extraction only until then
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match PAD* [[[[$net getFirstOutput] getInst] getMaster] getType]]} {
      continue
    }
    set worst [worst_sink_slew $net]
    if {$worst > $clock_slew_limit} {
      lappend slow_nets $net
      puts [format "%s: %s, %d loads, worst register or macro clock pin slew %.3f ns at typical" $stage [$net getName] [llength [net_loads $net]] $worst]
    }
  }

  global_route -start_incremental

  # 1. Buffer each clock mux
  set ruled {}
  set mux_buffers 0
  foreach name $clock_muxes {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
      error "$stage: no clock mux $name"
    }
    set net [[$mux findITerm X] getNet]
    set mux_loads [net_loads $net]
    if {[llength $mux_loads] == 1 && [string match clock_mux_buffer* [[[lindex $mux_loads 0] getInst] getName]]} {
      # Buffered by an earlier run of the stage
      set buffer_net [[[[lindex $mux_loads 0] getInst] findITerm X] getNet]
      puts "$stage: $name already drives [[[lindex $mux_loads 0] getInst] getName]"
      if {$name eq $receive_mux} {
        set receive_top $buffer_net
      }
      continue
    }
    set loads [lmap iterm $mux_loads {sta_pin $iterm}]
    lassign [[$mux findITerm X] getAvgXY] found x y
    set units [$block getDefUnits]
    insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_16 \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clock_mux_buffer -net_name clock_mux
    set mux_net [[$mux findITerm X] getNet]
    set mux_loads [net_loads $mux_net]
    set buffer [[lindex $mux_loads 0] getInst]
    if {[llength $mux_loads] != 1 || [dict exists $before [$buffer getName]]} {
      error "$stage: the buffer of $name was not inserted as its only load"
    }
    set buffer_net [[$buffer findITerm X] getNet]
    $buffer_net setSigType CLOCK
    incr mux_buffers
    puts "$stage: $name now drives [$buffer getName], which drives [$buffer_net getName] to [llength [net_loads $buffer_net]] loads"
    if {$name eq $receive_mux} {
      set receive_top $buffer_net
    }
  }

  # 2. The receive trees' upper nets (CLOCK_ECO_TRUNK=1 only)
  set receive_ruled 0
  if {$trunk_rules} {
    # Every net from the mux's buffer down that drives only buffers
    set level [list $receive_top]
    for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
      set next {}
      foreach net $level {
        set loads [net_loads $net]
        set buffers {}
        foreach iterm $loads {
          if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers $iterm
          }
        }
        if {![llength $loads] || [llength $buffers] != [llength $loads]} {
          continue
        }
        lappend ruled $net
        foreach iterm $buffers {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
      set level $next
    }
    set receive_ruled [llength $ruled]
    if {$receive_ruled < 4} {
      error "$stage: only $receive_ruled upper nets found on the receive trees"
    }
  }

  # 3. The nets with a slow clock pin: their drivers, and the rule
  set sized 0
  foreach net $slow_nets {
    if {$trunk_rules} {
      lappend ruled $net
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      replace_cell [sta::find_instance [$driver getName]] sg13g2_buf_16
      puts "$stage: [$driver getName] sized from $master to sg13g2_buf_16"
      incr sized
    }
  }

  # Trial (CLOCK_ECO_REPEAT=1): a sg13g2_buf_16 in front of the slow loads
  # of each buffer-driven clock net, outside the transmit pin registers'
  # tree. Slow loads are register or macro clock pins over the limit above
  # and other pins over 0.40 ns at typical; the repeater stands at the
  # centroid of slow register pins, or halfway from the driver to the
  # centroid of other slow pins.
  set repeaters 0
  if {[info exists ::env(CLOCK_ECO_REPEAT)] && $::env(CLOCK_ECO_REPEAT)} {
    set units [$block getDefUnits]
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match *tx_clk_forward_regs* [$net getName]]} {
        continue
      }
      set slow {}
      set sinks 0
      foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        set sink [expr {([$master isSequential] || [$master isBlock]) && ![string match sg13g2_*lgcp* [$master getName]]}]
        set pin [sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        if {[get_property $pin slew_max] > ($sink ? $clock_slew_limit : 0.40)} {
          lappend slow $iterm
          incr sinks $sink
        }
      }
      if {[llength $slow]} {
        lappend candidates [list $net $driver $slow $sinks]
      }
    }
    foreach candidate $candidates {
      lassign $candidate net driver slow sinks
      set sx 0.0
      set sy 0.0
      foreach iterm $slow {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $slow]}]
      set cy [expr {$sy / [llength $slow]}]
      if {$sinks != [llength $slow]} {
        lassign [[$driver findITerm X] getAvgXY] found dx dy
        set cx [expr {($cx + $dx) / 2.0}]
        set cy [expr {($cy + $dy) / 2.0}]
      }
      insert_buffer -net [sta::find_net [$net getName]] -load_pins [lmap iterm $slow {sta_pin $iterm}] \
        -buffer_cell sg13g2_buf_16 -location [list [expr {$cx / $units}] [expr {$cy / $units}]] \
        -buffer_name clock_repeater -net_name clock_repeat
      incr repeaters
      puts [format "%s: repeater on %s before %d slow loads (%d register pins) at (%.1f, %.1f)" $stage [$net getName] [llength $slow] $sinks [expr {$cx / $units}] [expr {$cy / $units}]]
    }
    foreach inst [$block getInsts] {
      if {[string match clock_repeater* [$inst getName]] && ![dict exists $before [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
      }
    }
  }
  puts "$stage: $repeaters repeaters"

  set ruled [lsort -unique $ruled]
  set newly_ruled 0
  foreach net $ruled {
    if {[$net getNonDefaultRule] eq "NULL"} {
      incr newly_ruled
    }
    $net setNonDefaultRule $trunk_rule
    puts "$stage: rule clock_trunk on [$net getName], [llength [net_loads $net]] loads"
  }
  puts "$stage: $mux_buffers mux buffers, [llength $slow_nets] nets with a slow clock pin, $sized drivers sized up; $receive_ruled receive tree nets and [expr {$trunk_rules ? [llength $slow_nets] : 0}] slow-pin nets under the rule ($newly_ruled new to it)"

  # Legalize the new and resized cells alone
  # Unchanged cells are locked around the detailed placement and get their
  # status back after it.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "$stage: [llength $changed] cells added or resized"
  detailed_placement
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $record 3] ne "LOCKED"} {
      $inst setPlacementStatus [lindex $record 3]
    }
  }
  if {[catch {check_placement -verbose} message]} {
    error "illegal placement after the clock ECO: $message"
  }

  # Route again every net of a changed cell and every net under the rule
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $ruled {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt

  # Router calls, antenna and open-net rounds, as in flow/eco.tcl, whose
  # comments give the reasons, with two differences. No call removes the
  # wires of the nets under a non-default rule: the nets new to the rule lost
  # theirs above and are laid from nothing, the others keep the repair
  # stage's routes, and a net that the open check finds in pieces is laid
  # again from nothing in the next round. And each call ends after its
  # eighth round (-droute_end_iter 7). The stage's first run, whose calls laid
  # all 109 nets under the rule from nothing in nine rounds a call, left 60
  # Metal2 violations after its first call's eighth round, then ran one
  # worker alone for over 10 minutes in the ninth (the router's "guides
  # tiles" round), and a second call would have laid the 109 nets again from
  # nothing; it was stopped there.
  for {set call 1} {$call <= 3} {incr call} {
    route_call
    set left [detailed_route_num_drvs]
    puts "$stage: routing call $call left $left violations"
    if {!$left} {
      break
    }
  }
  write_db $build/${stage}_routed.odb
}

# Spread the cells beside the violations that the calls leave
# As in flow/eco.tcl with ECO_SPREAD=1: cells within 3 um of a
# violation get two sites of padding on each side, are legalized alone, and
# their nets are routed again. On this pass the calls left 65 violations,
# 62 of them at x 1,200 to 1,300 um and y 1,500 to 1,650 um in the centre
# column, where the fourteenth and fifteenth passes' routing stage left
# theirs, and the second and third calls cleared none of them (the stage
# was stopped there, and went on from its saved routes). Up to two
# rounds; what is left fails in finish.tcl.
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
    set diode_name clock_eco_antenna_$diodes
    for {set n $diodes} {[$block findInst $diode_name] ne "NULL"} {incr n} {
      set diode_name clock_eco_antenna_${round}_$n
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
