# Timing repair of csw_chip on the routed database (ECO)
# Reads the routed database before fill and the parasitics that sign-off
# extracted from its final database, one file for each corner (ECO_SPEF_DIR,
# the folder parasitics/ of a sign-off run), repairs setup and then hold,
# legalizes only the new and resized cells, and routes again what changed.
# ECO_INPUT names the database it starts from (default 7_detail_route, with
# the routing stage's violation report 7_route_drc.rpt) and ECO_STAGE the
# one it writes (default 8_eco), so that a second round can start from the
# first round's database with the parasitics of that round's extraction.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

set spef_dir $::env(ECO_SPEF_DIR)
set spef_files [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
dict for {corner file} $spef_files {
  if {![file exists $file]} {
    error "no parasitics for the $corner corner: $file"
  }
}

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_detail_route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
read_db $build/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
# The incremental global routing runs with no layer adjustment unless
# ECO_GR_ADJUST gives its own. On the routed database it sees the other
# nets' wires, and with the routing stage's adjustments (Metal2 0.5, Metal3
# 0.4, Metal4 and Metal5 0.15) a trial that moved 400 cells of the centre
# column by two sites grew their 856 nets' routes by 23.8%, 16 of them by
# over 1 mm; with no adjustment by 11.5%, 4 of them
# (scripts/eco_reroute_trial.tcl, runs/routing_twelfth_pass.rst).
set eco_adjustments [expr {[info exists ::env(ECO_GR_ADJUST)] ? $::env(ECO_GR_ADJUST) : {Metal2 0 Metal3 0 Metal4 0 Metal5 0}}]
foreach {layer adjustment} $eco_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "$stage: global routing adjustments $eco_adjustments"
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
}

proc report_hold {stage} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "%s: worst hold slack %.3f ns, %d failing endpoints" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $paths]]
}
report_setup ${stage}_before
report_hold ${stage}_before

# Find the cells under the routing stage's last violations
# The router leaves a few dozen Metal2 shorts in three 50 um tiles of the
# centre column, where a22oi and nand4 cells crowd their pins, and further
# calls of the router do not clear them. Cells within 3 um of a violation
# get two sites of padding on each side, are legalized with the repaired
# cells, and their nets are routed again, where ECO_SPREAD=1 is given. By
# default (ECO_SPREAD=0, as the layout was built) no cell is spread and the
# violations are left to the router's calls alone, so that no net loses
# wires only for being beside one.
set spread_cells [expr {[info exists ::env(ECO_SPREAD)] ? $::env(ECO_SPREAD) : 0}]
set units [$block getDefUnits]
set margin [expr {3 * $units}]
set boxes {}
set drc_file [expr {$input eq "7_detail_route" ? "$build/7_route_drc.rpt" : "$build/${input}_route_drc.rpt"}]
if {$spread_cells && [file exists $drc_file]} {
  set file [open $drc_file]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
        [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
    }
  }
  close $file
}
set spread [dict create]
if {[llength $boxes]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        dict set spread [$inst getName] 1
        break
      }
    }
  }
}
puts "$stage: [llength $boxes] routing violations left by the routing stage, [dict size $spread] cells beside them"

# Record every cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Repair setup by sizing alone, then hold
# The transmit outputs get budgets they always meet while both corners are
# loaded, since the forwarded clock's latency then mixes them; they are
# judged with one corner loaded. A hold margin of 0.03 ns is left for the
# difference between this session's parasitics of the new nets and
# sign-off's extraction.
set_output_delay -clock tx_clk_out -max -10.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 10.0 [get_ports {tx_data[*]}]
global_route -start_incremental

# Keep out the nets that the resizer may not buffer: those driven by a
# kept cell and those with a kept cell among their loads. Kept cells are the
# pads (dont-use) and the delay lines' cells (dont-touch in the database
# since global placement). Without this the slew and capacitance repair
# stops with RSZ-3006 on the input net of a receive delay line, and the hold
# repair with RSZ-3009 at an input pad's pin or a delay line stage whose
# only load is the next stage. The receive pin registers' hold is budgeted
# at the pins, and a delay line's delay is set in the RTL. The rule holds
# through every repair of this stage.
source $::env(FLOW_DIR)/reset_nets.tcl
set pad_nets {}
set kept_driven 0
set kept_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver_kept 0
  set loads 0
  set loads_kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [expr {[$inst isDoNotTouch] || [string match PAD* [[$inst getMaster] getType]]}]
    if {[$iterm isOutputSignal]} {
      set driver_kept [expr {$driver_kept || $kept}]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      incr loads_kept $kept
    }
  }
  if {$driver_kept} {
    lappend pad_nets $net
    incr kept_driven
  } elseif {$loads_kept} {
    lappend pad_nets $net
    incr kept_loads
  }
}
if {!$kept_driven} {
  error "no net driven by a kept cell found: the pads and delay lines are not kept"
}
reset_nets_dont_touch $pad_nets 1
puts "$stage: [llength $pad_nets] nets kept out of the repairs, $kept_driven driven by kept cells and $kept_loads with kept cells among their loads"

# Repair slew and capacitance first
# Sign-off found 38 pins over their slew and 22 over their capacitance on the
# eighth pass after this stage, among them SRAM data outputs over the
# macro's 64 fF limit at fast, which the repairs on estimated parasitics had
# passed.
repair_design

# Strengthen the drivers of clock pins with a slow edge
# Sign-off wants at most 150 ps of clock slew at the typical corner. On the
# eighth pass 169 clock pins missed it, up to 344 ps, mostly registers that a
# sg13g2_slgcp_1 drives directly and leaves behind a sg13g2_buf_2. At the
# slow corner loaded here a slew of 0.20 ns stands for that limit. A leaf
# buffer is sized up, and a clock gate gets a sg13g2_buf_4 beside it in
# front of all its loads.
set clock_slew_limit 0.20
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_drivers_sized 0
set clock_drivers_buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $clock_slew_limit} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set index [lsearch $clock_buffer_sizes $master]
  if {$index >= 0 && $index < [llength $clock_buffer_sizes] - 1} {
    replace_cell [sta::find_instance [$inst getName]] [lindex $clock_buffer_sizes [expr {$index + 1}]]
    incr clock_drivers_sized
  } elseif {[string match sg13g2_*lgcp* $master]} {
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
      -buffer_name clock_slew_buffer -net_name clock_slew
    incr clock_drivers_buffered
  }
}
puts "$stage: clock drivers sized up $clock_drivers_sized, clock gates buffered $clock_drivers_buffered"
repair_timing -setup -setup_margin 0.0 -max_passes 5 -sequence "sizeup,swap"
# Hold: delay cells may serve, and the reset distribution stays out, as in
# the hold repair on the global routes (flow/global_route_hold.tcl)
set reset_nets [reset_nets $block]
reset_nets_dont_touch $reset_nets 1


unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.03
set_dont_use sg13g2_dlygate*
reset_nets_dont_touch $pad_nets 0
reset_nets_dont_touch $reset_nets 0
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && ![dict exists $before [$inst getName]]} {
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
puts "$stage: [llength $reset_nets] reset nets kept out of the hold repair; hold cells added by master: $hold_cells"
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]

# Legalize the new and resized cells alone
# Unchanged cells are locked around the detailed placement and get their
# status back after it.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  } elseif {[dict exists $spread $name]} {
    lappend changed $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$stage: $added cells added, $resized resized, [dict size $spread] spread"
set padded {}
foreach name [dict keys $spread] {
  set inst [sta::find_instance $name]
  if {$inst ne "NULL"} {
    lappend padded $inst
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 2 -right 2
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $record 3] ne "LOCKED"} {
    $inst setPlacementStatus [lindex $record 3]
  }
}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the ECO: $message"
}

# Route again every net whose pins were added, resized or moved
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "$stage: $rerouted nets routed again"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt
# Route in calls of eight rounds, as the routing stage does: from the ninth
# round on the router can run a single worker for over half an hour.
# The nets under a non-default rule (the core_clk trunk) lose their wires
# before each call of this stage's router, which lays them again from
# nothing under their rule. The router breaks such a net when it rips up
# part of the wide wires that it read from the database: on the twelfth
# pass the stage's first call left eight trunk nets in pieces with no
# violation counted. Trials on that pass's final database
# (scripts/eco_reconnect_trial.tcl, runs/routing_thirteenth_pass.rst)
# removed the wires of its five open trunk nets and routed them again: all
# five came out whole, and three other trunk nets, whose wires had been
# kept, came out in pieces (two with the rule taken off for the call). A
# net laid from nothing came out whole in every case seen: 12 of 12 in the
# routing stage, 5 of 5 in both trials, 2 of 2 in the antenna rounds.
proc route_call {} {
  global build stage block
  set fresh 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr fresh
    }
  }
  puts "$stage: $fresh nets under a non-default rule to be routed from nothing"
  detailed_route -output_drc $build/${stage}_route_drc.rpt -droute_end_iter 8 -verbose 1
}
for {set call 1} {$call <= 3} {incr call} {
  route_call
  set left [detailed_route_num_drvs]
  puts "$stage: routing call $call left $left violations"
  if {!$left} {
    break
  }
}

# Route the changed nets and save them
write_db $build/${stage}_routed.odb

# Put diodes at the input pins over the antenna ratio, and route again
# After the incremental global routing, which ends with congestion here,
# repair_antennas leaves guides that the router refuses (DRT-0352 on the
# tenth and eleventh passes, with one repair iteration and with five). The
# diodes therefore go in as the repaired cells do: placed at the pins that
# the check reports, legalized, and routed within an incremental global
# routing.
# Each round also routes again, from nothing, every net that the open check
# (flow/open_nets.tcl) finds in more than one piece: on the twelfth pass the
# stage's router left five trunk nets open with no violation counted, while
# the one trunk net whose wires this loop had removed for a diode came out
# whole. The rounds go on while antenna nets or open nets remain, up to
# five; what is left then fails the stage: open nets here, antenna nets in
# finish.tcl.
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
    # A database from an earlier round already holds diodes of this name
    set diode_name eco_antenna_$diodes
    for {set n $diodes} {[$block findInst $diode_name] ne "NULL"} {incr n} {
      set diode_name eco_antenna_${stage}_$n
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
  # Name the congestion report, since without one the router writes it to a
  # file named after whatever string took the earlier name's place
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_antenna_congestion_round$round.rpt
  puts "$stage: round $round, [dict size $pins] antenna pins, [llength $added_diodes] diodes, [llength $opened] open nets, [dict size $touched] nets routed again"
  route_call
}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the antenna diodes: $message"
}

# Time the result on this session's parasitics: the sign-off extraction of
# the old nets, the estimate of the new ones
report_setup $stage
report_hold $stage

set drc_report $build/${stage}_route_drc.rpt
source $::env(FLOW_DIR)/finish.tcl
