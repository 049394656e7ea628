# Floorplan and scan targets on the placed database

# Inputs
# CASE names a Tcl file that is sourced once the database and the settings
# are read, so that a test can plant faults in either.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/place.odb"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Targets
# The frozen outline was sized at 52% for the frozen netlist
set target_utilization 0.52
set utilization_below 0.01
# Placement may add 0.04 to the starting utilization for ties and repair,
# and 0.01 for the buffer tree that scan_en needs at the fanout limit of 8.
# The RTL repairs after the freeze (two-deep ingress hold, BIST start wait)
# add 17,487 um2 to the synthesized cells, 0.004 of the core.
set utilization_above 0.054
set target_aspect 3.0
set aspect_tolerance 0.02
set halo_range {20.0 40.0}
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bus_channel_minimum 61.44
set region_utilization_ceiling 0.70

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read the kit's abstracts and the database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
puts "Reading $database with settings $settings"
read_db $database
source $settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Planting the faults of $::env(CASE)"
  source $::env(CASE)
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_pitch [expr {$core_height / 8}]
set die [$block getDieArea]

puts "\nSettings"

# Outline frozen at RTL freeze
set die_area_goal 9200000.0
set frozen_die [expr {$die_width * $die_height}]
result settings_die_area [expr {$frozen_die <= $die_area_goal}] \
  [format "die %.0f x %.0f um, %.0f um2, goal at most %.0f um2" $die_width $die_height $frozen_die $die_area_goal]
set outline_ok [expr {abs([microns [$die xMax]] - [microns [$die xMin]] - $die_width) < 1e-3 &&
  abs([microns [$die yMax]] - [microns [$die yMin]] - $die_height) < 1e-3 &&
  abs($core_width - 0.48 * $core_sites) < 1e-3 && abs($core_height - 3.78 * $core_rows) < 1e-3}]
result settings_outline $outline_ok \
  [format "database die %.2f x %.2f um and core %.2f x %.2f um, frozen %.0f x %.0f um and %d sites by %d rows" \
    [expr {[microns [$die xMax]] - [microns [$die xMin]]}] [expr {[microns [$die yMax]] - [microns [$die yMin]]}] \
    $core_width $core_height $die_width $die_height $core_sites $core_rows]

# Halos within the plan's range
set low [lindex $halo_range 0]
set high [lindex $halo_range 1]
result settings_halo [expr {$macro_halo_pin_side >= $low && $macro_halo_pin_side <= $macro_halo && $macro_halo <= $high}] \
  "pin side $macro_halo_pin_side um, other sides $macro_halo um, range $low to $high um"

# Signal layers
set layers_ok [expr {[lsearch $allowed_signal_layers $min_signal_layer] >= 0 && [lsearch $allowed_signal_layers $max_signal_layer] >= 0}]
foreach layer $signal_layers {
  if {[lsearch $allowed_signal_layers $layer] < 0} {
    set layers_ok 0
  }
}
result settings_signal_layers $layers_ok "signals on $min_signal_layer to $max_signal_layer, allowed $allowed_signal_layers"

# Bus channel wide enough for the crossbar's 256 input wires on two layers
result settings_bus_channel [expr {$bus_channel_width >= $bus_channel_minimum}] \
  "bus channel $bus_channel_width um, at least $bus_channel_minimum um"

# Pad order in the settings
# Port p of an edge owns data bits 4p to 4p+3, which must be contiguous and
# run north to south in port order, with the edge's clocks between ports 3
# and 4.
proc port_order_faults {pads prefix clocks} {
  set faults {}
  set positions {}
  for {set port 0} {$port < 8} {incr port} {
    set indices {}
    for {set bit [expr {4 * $port}]} {$bit < 4 * $port + 4} {incr bit} {
      lappend indices [lsearch -exact $pads ${prefix}_$bit]
    }
    set indices [lsort -integer $indices]
    if {[lindex $indices 0] < 0} {
      lappend faults "port $port missing"
      continue
    }
    if {[lindex $indices end] - [lindex $indices 0] != 3} {
      lappend faults "port $port not contiguous"
    }
    lappend positions [lindex $indices 0]
  }
  if {$positions ne [lsort -integer $positions]} {
    lappend faults "ports out of order"
  }
  foreach clock $clocks {
    set index [lsearch -exact $pads $clock]
    if {[llength $positions] == 8 && !($index > [lindex $positions 3] && $index < [lindex $positions 4])} {
      lappend faults "$clock not between ports 3 and 4"
    }
  }
  return $faults
}

set faults [port_order_faults $pads_west u_pad_rx_data u_pad_rx_clk]
result settings_west_order [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "receive ports 0 to 7 from north, rx_clk between ports 3 and 4"}]
set faults [port_order_faults $pads_east u_pad_tx_data {u_pad_tx_clk u_pad_tx_clk_out}]
result settings_east_order [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "transmit ports 0 to 7 from north, tx_clk and tx_clk_out between ports 3 and 4"}]
set centre [expr {([llength $pads_north] - 1) / 2}]
result settings_north_clock [expr {[lindex $pads_north $centre] eq "u_pad_core_clk"}] \
  "pad $centre of [llength $pads_north] on the north edge is [lindex $pads_north $centre]"

puts "\nPads"

# Find every pad's edge and position from the database
set edge_of {}
set pads_found {west {} east {} north {} south {}}
set die_width [microns [$die dx]]
set pad_half 40.0
set die_height [microns [$die dy]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict lappend pads_found $edge [list [$inst getName] [$master getName] $x $y]
  dict set edge_of [$inst getName] $edge
}

# Sort each edge as the settings list it: west and east from north, north
# and south from west
set order {}
foreach edge {west east north south} {
  set entries [dict get $pads_found $edge]
  if {$edge eq "west" || $edge eq "east"} {
    set entries [lsort -real -decreasing -index 3 $entries]
  } else {
    set entries [lsort -real -index 2 $entries]
  }
  dict set order $edge [lmap entry $entries {lindex $entry 0}]
  dict set pad_entries $edge $entries
}

# Supply pads per edge
set supply_plan {
  west {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
  east {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  north {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
}
set signal_plan {
  west {u_pad_rx_data_* u_pad_rx_clk}
  east {u_pad_tx_data_* u_pad_tx_clk u_pad_tx_clk_out}
  north {u_pad_core_clk u_pad_rst_n u_pad_spi_* u_pad_irq u_pad_test_mode u_pad_scan_en}
  south {}
}
set edge_counts {west 37 east 42 north 13 south 2}
foreach edge {west east north south} {
  set entries [dict get $pad_entries $edge]
  set faults {}
  if {[llength $entries] != [dict get $edge_counts $edge]} {
    lappend faults "[llength $entries] pads, plan [dict get $edge_counts $edge]"
  }
  dict for {master count} [dict get $supply_plan $edge] {
    set found [llength [lsearch -all -index 1 $entries $master]]
    if {$found != $count} {
      lappend faults "$found $master, plan $count"
    }
  }
  foreach entry $entries {
    lassign $entry name master
    if {[string match *Vdd $master] || [string match *Vss $master]} {
      continue
    }
    set planned 0
    foreach pattern [dict get $signal_plan $edge] {
      if {[string match $pattern $name]} {
        set planned 1
      }
    }
    if {!$planned} {
      lappend faults "$name does not belong here"
    }
  }
  result pads_$edge [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "[llength $entries] pads on their planned edge"}]
}

# Order as placed, against the rules and against the settings
set faults [port_order_faults [dict get $order west] u_pad_rx_data u_pad_rx_clk]
result placed_west_order [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "receive ports in order from north"}]
set faults [port_order_faults [dict get $order east] u_pad_tx_data {u_pad_tx_clk u_pad_tx_clk_out}]
result placed_east_order [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "transmit ports in order from north"}]
foreach edge {west east north south} {
  set planned [set pads_$edge]
  set same [expr {[dict get $order $edge] eq [lrange $planned 0 end]}]
  result placed_${edge}_as_set $same "placed order [expr {$same ? "equals" : "differs from"}] the settings"
}

# core_clk at the centre of the north edge
set entry [lsearch -inline -index 0 [dict get $pad_entries north] u_pad_core_clk]
set offset [expr {abs([lindex $entry 2] - $die_width / 2)}]
result placed_north_clock [expr {$offset <= 40.0}] [format "core_clk %.1f um from the die's centre line" $offset]

# Each port's pads level with its logic row: the group's span overlaps the
# row's band
foreach {edge prefix} {west u_pad_rx_data east u_pad_tx_data} {
  set faults {}
  set worst 0.0
  for {set port 0} {$port < 8} {incr port} {
    set ys {}
    for {set bit [expr {4 * $port}]} {$bit < 4 * $port + 4} {incr bit} {
      lappend ys [lindex [lsearch -inline -index 0 [dict get $pad_entries $edge] ${prefix}_$bit] 3]
    }
    set ys [lsort -real $ys]
    set low_edge [expr {[lindex $ys 0] - $pad_half}]
    set high_edge [expr {[lindex $ys end] + $pad_half}]
    set row_top [expr {$core_top - $port * $row_pitch}]
    set row_bottom [expr {$row_top - $row_pitch}]
    set overlap [expr {min($high_edge, $row_top) - max($low_edge, $row_bottom)}]
    if {$overlap <= 0} {
      lappend faults "port $port pads clear of its row"
    }
    set worst [expr {max($worst, abs(($low_edge + $high_edge) / 2 - ($row_top + $row_bottom) / 2))}]
  }
  result level_$edge [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : [format "every port's pads overlap its row, centres at most %.1f um apart" $worst]}]
}

# Die from the pad ring, or grown around the core with the ring depth and
# the supply ring margin on each side, on 2 um steps
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set ring_depth [expr {$seal_ring_offset + $bond_pad_size + [microns [$pad_master getHeight]]}]
set pad_width [microns [$pad_master getWidth]]
set needed_height [expr {max(2 * $ring_depth + max([llength $pads_west], [llength $pads_east]) * $pad_width,
  $core_height + 2 * ($ring_depth + $ring_margin))}]
set needed_width [expr {max(2 * $ring_depth + [llength $pads_north] * $pad_width,
  $core_width + 2 * ($ring_depth + $ring_margin))}]
set needed_height [expr {2.0 * ceil($needed_height / 2.0 - 1e-6)}]
set needed_width [expr {2.0 * ceil($needed_width / 2.0 - 1e-6)}]
result die_size [expr {abs($die_height - $needed_height) < 0.01 && abs($die_width - $needed_width) < 0.01}] \
  [format "die %.2f x %.2f um, derived %.2f x %.2f um" $die_width $die_height $needed_width $needed_height]

puts "\nCore"

# Utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# The west routing channel beside the port buffers is left out of the
# utilization and the aspect ratio, as the floorplan adds it on top
set placeable_width [expr {$core_width - $west_channel_width}]
set utilization [expr {($cell_area + $macro_area) / ($placeable_width * $core_height)}]
result utilization [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above}] \
  [format "%.3f of the core (cells %.0f um2, macros %.0f um2), target %.2f, allowed %.3f to %.3f after ties, repair and the RTL repairs" \
    $utilization $cell_area $macro_area $target_utilization [expr {$target_utilization - $utilization_below}] [expr {$target_utilization + $utilization_above}]]
set aspect [expr {$core_height / $placeable_width}]
result core_aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, height over width %.3f without the %.0f um west channel" $core_width $core_height $aspect $west_channel_width]

puts "\nMacros"

# Find the macros by master and path
set buffers {}
set tables {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [regexp {(\d+)\D*u_buffer.u_macro$} $name -> port]} {
    dict set buffers $port $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match *u_egress_table?u_macro $name]} {
    dict set tables egress $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [string match *u_connection_table?u_macro $name]} {
    dict set tables connection $inst
  }
}
result macros_found [expr {[dict size $buffers] == 8 && [dict size $tables] == 2 && [llength $macros] == 10}] \
  "[dict size $buffers] port buffers, [dict size $tables] tables, [llength $macros] macros"

# The side that a macro's signal pins face, from their placed shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sums $side
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Legal: inside the core, on the grid, fixed, apart
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % 480 || ([$box yMin] - [$core yMin]) % 3780} {
    lappend faults "[$inst getName] off the site and row grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "inside the core, on the site grid, fixed, no overlap"}]

# Port buffers: beside the west routing channel, at the top of their port row, pins down to the
# row's strip
set faults {}
dict for {port inst} $buffers {
  set box [$inst getBBox]
  set row_top [expr {$core_top - $port * $row_pitch}]
  set row_bottom [expr {$row_top - $row_pitch}]
  set channel [expr {[microns [$box xMin]] - [microns [$core xMin]]}]
  if {abs($channel - $west_channel_width) > 0.48} {
    lappend faults [format "buffer $port %.2f um from the west edge, not the %.2f um routing channel" $channel $west_channel_width]
  }
  if {[microns [$box yMax]] > $row_top + 0.01 || [microns [$box yMax]] < $row_top - 3.78 || [microns [$box yMin]] < $row_bottom} {
    lappend faults "buffer $port outside its port row"
  }
  set side [pin_side $inst]
  if {$side ne "south"} {
    lappend faults "buffer $port pins face $side, not its strip to the south"
  }
}
result buffers_placed [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "eight buffers beside the west routing channel, each at the top of its port row, pins to the south"}]

# Tables: north and south ends of the centre column, turned, pins east,
# clear of the bus channel beside the buffers
set faults {}
set buffer_right 0
dict for {port inst} $buffers {
  set buffer_right [expr {max($buffer_right, [microns [[$inst getBBox] xMax]])}]
}
dict for {table inst} $tables {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    lappend faults "$table table not turned ([$inst getOrient])"
  }
  set side [pin_side $inst]
  if {$side ne "east"} {
    lappend faults "$table table pins face $side, not east"
  }
  set gap [expr {[microns [$box xMin]] - $buffer_right}]
  if {$gap < 2 * $low + $bus_channel_minimum} {
    lappend faults [format "$table table %.1f um from the buffers, leaving no bus channel" $gap]
  }
}
if {[dict exists $tables connection]} {
  if {[$core yMax] - [[[dict get $tables connection] getBBox] yMax] >= 3780} {
    lappend faults "connection table not at the north end"
  }
}
if {[dict exists $tables egress]} {
  if {[[[dict get $tables egress] getBBox] yMin] - [$core yMin] >= 3780} {
    lappend faults "egress table not at the south end"
  }
}
result tables_placed [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "connection table north, egress table south, turned, pins east, clear of the bus channel"}]

# Keep-outs: no cell within the halo of a macro, the pin side included
set faults 0
set margin [expr {round($low * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set top [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr faults
    }
  }
}
result macro_keepouts [expr {$faults == 0}] "$faults cells within $low um of a macro"

# Soft blockages in the channels
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result channel_blockages [expr {$soft >= 2}] "$soft soft blockages"

# Utilization of each floorplan region
# Free area is the region less the macros and their halos. Cells count where
# their centre lies.
set buffer_right $core_left
dict for {port inst} $buffers {
  set buffer_right [expr {max($buffer_right, [microns [[$inst getBBox] xMax]])}]
}
set table_left $core_right
set table_right $core_left
set north_bottom $core_top
dict for {table inst} $tables {
  set box [$inst getBBox]
  set table_left [expr {min($table_left, [microns [$box xMin]])}]
  set table_right [expr {max($table_right, [microns [$box xMax]])}]
  if {$table eq "connection"} {
    set north_bottom [expr {[microns [$box yMin]] - $macro_halo}]
  }
}
set channel_left [expr {$buffer_right + $macro_halo}]
set channel_right [expr {$table_left - $macro_halo}]
set centre_right [expr {$table_right + $macro_halo_pin_side}]
set regions [list \
  west [list $core_left $core_bottom $channel_left $core_top] \
  channel [list $channel_left $core_bottom $channel_right $north_bottom] \
  centre [list $channel_right $core_bottom $centre_right $north_bottom] \
  east [list $centre_right $core_bottom $core_right $north_bottom] \
  north [list $channel_left $north_bottom $core_right $core_top]]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
proc overlap {a b} {
  lassign $a left bottom right top
  lassign $b other_left other_bottom other_right other_top
  set width [expr {min($right, $other_right) - max($left, $other_left)}]
  set height [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
set region_cells {}
foreach {name box} $regions {
  dict set region_cells $name 0.0
}
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  foreach {name region} $regions {
    lassign $region left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict set region_cells $name [expr {[dict get $region_cells $name] + [microns [$box getDX]] * [microns [$box getDY]]}]
      break
    }
  }
}
set faults {}
set figures {}
foreach {name region} $regions {
  lassign $region left bottom right top
  set free [expr {($right - $left) * ($top - $bottom)}]
  foreach box $hard {
    set free [expr {$free - [overlap $region $box]}]
  }
  set used [expr {$free > 0 ? [dict get $region_cells $name] / $free : 1.0}]
  puts [format "INFO region %s: %.1f x %.1f um, free %.0f um2, cells %.0f um2, utilization %.3f" \
    $name [expr {$right - $left}] [expr {$top - $bottom}] $free [dict get $region_cells $name] $used]
  lappend figures [format "%s %.2f" $name $used]
  if {$used > $region_utilization_ceiling} {
    lappend faults [format "%s at %.2f" $name $used]
  }
}
result region_utilization [expr {![llength $faults]}] \
  "[join [expr {[llength $faults] ? $faults : $figures}] {, }], ceiling $region_utilization_ceiling"

puts "\nScan"

# Every flop a scan flop
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
set total [expr {$scan_flops + [llength $plain_flops]}]
result scan_share [expr {$total > 0 && [llength $plain_flops] == 0}] \
  [format "%d of %d flops are scan flops (%.1f%%)" $scan_flops $total [expr {$total ? 100.0 * $scan_flops / $total : 0}]]

# The pins a net reaches, through buffers
proc reached_iterms {net} {
  set iterms {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc reached_pins {net} {
  lmap iterm [reached_iterms $net] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }
}

# scan_en on every scan enable and clock gate test enable
set scan_enable [reached_pins [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
set scan_enable_pins [dict create {*}[concat {*}[lmap pin $scan_enable {list $pin 1}]]]
set missing 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] || $master eq "sg13g2_slgcp_1"} {
    if {![dict exists $scan_enable_pins "[$inst getName]/SCE"]} {
      incr missing
    }
  }
}
result scan_enable_reach [expr {$missing == 0}] "$missing scan flops or clock gates whose SCE is not on scan_en, [llength $scan_enable] pins reached"

# test_mode on the select of both clock muxes and the three reset bypasses
set test_mode [reached_pins [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
set selects [lsearch -all -inline -glob $test_mode *u_cell/S]
set bypasses [lsearch -all -inline -glob $test_mode *reset_sync.u_bypass/S]
result test_mode_reach [expr {[llength $selects] == 2 && [llength $bypasses] == 3}] \
  "test_mode selects [llength $selects] clock muxes and [llength $bypasses] reset bypasses: [join [concat $selects $bypasses] {, }]"

# The clock domain of a clock net: the core_clk pad or the clock mux at the
# rx_clk or tx_clk root, through buffers and clock gates
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$name eq "u_pad_core_clk"} {
      return core_clk
    } elseif {[string match *u_rx_clock_mux.u_cell $name]} {
      return rx_clk
    } elseif {[string match *u_tx_clock_mux.u_cell $name]} {
      return tx_clk
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_*buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# Trace each chain from its scan input to its scan output
# A chain runs through scan inputs (SCD), lockup latches and, at its end, the
# mux ahead of the output pad that scan_en selects.
set chained {}
set lengths {}
set chain_faults {}
set end_faults {}
set lockup_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bit [expr {4 * $chain}]
  set net [[[$block findInst u_pad_rx_data_$bit] findITerm p2c] getNet]
  set length 0
  set previous ""
  set previous_domain ""
  set latch ""
  while {1} {
    set next {}
    foreach iterm [reached_iterms $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ($master eq "sg13g2_dllrq_1" && $pin eq "D")
          || ([string match sg13g2_mux2_* $master] && $pin eq "A1" && [dict exists $scan_enable_pins "[$inst getName]/S"])} {
        lappend next $iterm
      }
    }
    if {$latch ne ""} {
      set after [$latch getName]
    } elseif {$previous ne ""} {
      set after [$previous getName]
    } else {
      set after "rx_data\[$bit\]"
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain: [llength $next] scan pins after $after"
      break
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[dict exists $chained $name]} {
        lappend chain_faults "chain $chain: loops back to $name"
        break
      }
      dict set chained $name $chain
      incr length
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
      if {$previous_domain ne "" && $domain ne $previous_domain && $latch eq ""} {
        lappend lockup_faults "chain $chain: $previous_domain to $domain at $name without a lockup latch"
      }
      if {$latch ne "" && [[$latch findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
        lappend lockup_faults "chain $chain: [$latch getName] not on the clock of [$previous getName]"
      }
      set latch ""
      set previous $inst
      set previous_domain $domain
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [string match *sync_stage1* [$previous getName]]} {
      lappend end_faults "chain $chain: [$previous getName] ends a segment"
    }
    if {$master eq "sg13g2_dllrq_1"} {
      if {$latch ne ""} {
        lappend lockup_faults "chain $chain: two latches in a row at $name"
      }
      set tie [[[$inst findITerm RESET_B] getNet] getFirstOutput]
      if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        lappend lockup_faults "chain $chain: $name has RESET_B not tied high"
      }
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set pads [lmap iterm [reached_iterms [[$inst findITerm X] getNet]] {[$iterm getInst] getName}]
    if {$pads ne [list u_pad_tx_data_$bit]} {
      lappend chain_faults "chain $chain: ends through $name on [join $pads {, }], not tx_data\[$bit\]"
    }
    dict set lengths $chain $length
    break
  }
}
result scan_chains [expr {[dict size $lengths] == 8 && ![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {, }] : "8 chains, each from rx_data\[4p\] to tx_data\[4p\] through the scan output mux"}]

# Chains balanced to one flop
set counts [dict values $lengths]
set spread [expr {[llength $counts] ? [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] : -1}]
result scan_balance [expr {[llength $counts] == 8 && $spread <= 1}] \
  "lengths [join $counts {, }], spread $spread"

# Every scan flop on a chain, the reset synchronizers included
set unchained {}
foreach inst $cells {
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained $name]} {
    lappend unchained $name
  }
}
result scan_coverage [expr {![llength $unchained]}] \
  "[dict size $chained] flops on chains, [llength $unchained] off every chain[expr {[llength $unchained] ? ": [join [lrange $unchained 0 4] {, }]" : ""}]"

# No chain or domain segment ends on a synchronizer's first stage
result scan_segment_ends [expr {![llength $end_faults]}] \
  [expr {[llength $end_faults] ? [join $end_faults {, }] : "no segment ends on a synchronizer's first stage"}]

# A lockup latch at each change of domain, on the launching flop's clock
result scan_lockups [expr {![llength $lockup_faults]}] \
  [expr {[llength $lockup_faults] ? [join $lockup_faults {, }] : "a lockup latch at every change of domain, on the launching clock, RESET_B tied high"}]

# Share of flops behind a clock gate, for information
set gated 0
foreach inst $cells {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      incr gated
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_mux2_* $master]} {
      break
    }
    set input [expr {[string match sg13g2_mux2_* $master] ? "A0" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
}
puts [format "INFO clock gating: %d of %d flops behind a gate (%.1f%%), not judged here" $gated $total [expr {$total ? 100.0 * $gated / $total : 0}]]

puts "INFO not checked yet: routed layers (no wires yet)"

puts "\n$passed passed, $failed failed"
if {$failed} {
  exit 1
}
