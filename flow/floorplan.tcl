# Floorplan of csw_chip
source $::env(FLOW_DIR)/setup.tcl

read_verilog $build/1_synth.v
link_design csw_chip
set block [ord::get_db_block]
set dbu [$block getDefUnits]

read_constraints constraints/csw_chip_func.sdc
check_constraints

# Sum the scan-inserted cell area and the macro area
# Each flop counts at the area of its scan twin, which replaces it in the
# next stage, so that the core is sized for the scan-inserted design.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
    if {$master eq "NULL"} {
      error "[$inst getName] has no scan twin $twin_name"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the pad-limited die
# The east edge holds 42 pads of 80 um between two 180 um corners, with the
# bond pads and the seal ring offset outside, so the pad ring alone needs a
# die 2 x (70 + 70 + 180) + 42 x 80 = 4000 um tall. The north edge needs
# 13 x 80 = 1040 um between its corners, so 1680 um of width.
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set pad_width [expr {double([$pad_master getWidth]) / $dbu}]
set pad_height [expr {double([$pad_master getHeight]) / $dbu}]
set io_offset [expr {$seal_ring_offset + $bond_pad_size}]
set ring_depth [expr {$io_offset + $pad_height}]
set edge_pads [expr {max([llength $pads_west], [llength $pads_east])}]
set die_height_pads [expr {2 * $ring_depth + $edge_pads * $pad_width}]
set die_width_pads [expr {2 * $ring_depth + [llength $pads_north] * $pad_width}]

# Check the frozen outline
# The die and core were fixed at RTL freeze. The core is a whole number of
# sites and rows, and each side keeps the ring depth and a margin for the
# core supply ring.
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
if {$die_width < $die_width_pads || $die_height < $die_height_pads} {
  error [format "die %.0f x %.0f um is smaller than the pad ring's %.0f x %.0f um" \
    $die_width $die_height $die_width_pads $die_height_pads]
}
if {$core_width + 2 * ($ring_depth + $ring_margin) > $die_width + 1e-6 ||
    $core_height + 2 * ($ring_depth + $ring_margin) > $die_height + 1e-6} {
  error [format "core %.2f x %.2f um does not fit the die %.0f x %.0f um inside the pad ring" \
    $core_width $core_height $die_width $die_height]
}
set core_area [expr {$core_width * $core_height}]
set placeable_area [expr {($core_width - $west_channel_width) * $core_height}]
puts [format "Cell area %.0f um2, macro area %.0f um2, core area %.0f um2" \
  $cell_area $macro_area $core_area]
puts [format "Pad ring alone %.0f x %.0f um" $die_width_pads $die_height_pads]
puts [format "Die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
puts [format "Utilization %.3f of the core, %.3f of the core beside the west channel" \
  [expr {($cell_area + $macro_area) / $core_area}] [expr {($cell_area + $macro_area) / $placeable_area}]]

# Centre the core on the die, on the site and row grid
set core_x [expr {$site_width * round(($die_width - $core_width) / 2 / $site_width)}]
set core_y [expr {$row_height * round(($die_height - $core_height) / 2 / $row_height)}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site CoreSite

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Spread the pads of one edge evenly over the core's extent, so that each
# port's pads stay level with its logic row, or pack them about the core's
# centre where the edge has no room to spare
proc place_edge {row pads low high descending} {
  global pad_width ring_depth
  set count [llength $pads]
  set pitch [expr {max($pad_width, ($high - $low - $pad_width) / ($count - 1))}]
  set span [expr {$pitch * ($count - 1) + $pad_width}]
  set start [expr {($low + $high - $span) / 2}]
  set index 0
  foreach pad $pads {
    set position [expr {$descending ? $start + $span - $pad_width - $index * $pitch : $start + $index * $pitch}]
    set position [expr {round($position)}]
    place_pad -row $row -location $position $pad
    incr index
  }
}
place_edge IO_WEST $pads_west $core_y $core_top 1
place_edge IO_EAST $pads_east $core_y $core_top 1
place_edge IO_NORTH $pads_north $core_x $core_right 0
place_edge IO_SOUTH $pads_south $core_x $core_right 0

# Close the ring, with its rails on the chip's supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows

# Find the macros by master and path
set buffers {}
set egress_table ""
set connection_table ""
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [regexp {(\d+)\D*u_buffer.u_macro$} $name -> port]} {
    dict set buffers $port $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match *u_egress_table?u_macro $name]} {
    set egress_table $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [string match *u_connection_table?u_macro $name]} {
    set connection_table $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $buffers] != 8 || $egress_table eq "" || $connection_table eq ""} {
  error "expected 8 port buffers, an egress table and a connection table"
}

# Place a macro with its lower left corner at x, y, moved down and west onto
# the site and row grid
proc place_at {inst x y orient} {
  global dbu site_width row_height core_x core_y
  set x [expr {$core_x + $site_width * floor(($x - $core_x) / $site_width + 1e-6)}]
  set y [expr {$core_y + $row_height * floor(($y - $core_y) / $row_height + 1e-6)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place each port buffer at the top of its port row, a routing channel east
# of the west edge, pins down towards the port's logic strip
set row_pitch [expr {$core_height / 8}]
dict for {port inst} $buffers {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$core_top - $port * $row_pitch - $height}]
  place_at $inst [expr {$core_x + $west_channel_width}] $y $buffer_orient
}

# Place the tables in the centre column east of the bus channel, turned so
# that they fit its width, with their pins to the east
set buffer_width [expr {double([[[dict get $buffers 0] getMaster] getWidth]) / $dbu}]
set table_x [expr {$core_x + $west_channel_width + $buffer_width + $macro_halo + $bus_channel_width + $macro_halo}]
set table_length [expr {double([[$connection_table getMaster] getWidth]) / $dbu}]
place_at $connection_table $table_x [expr {$core_top - $table_length}] $table_orient
place_at $egress_table $table_x $core_y $table_orient

# Stop at a macro outside the core, off the grid or on another macro
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "[$inst getName] lies off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Halos as placement blockages, narrower on the pin side so that the read
# data registers sit at the pins
set halo_blockages {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $macro_halo}]
  set bottom [expr {double([$box yMin]) / $dbu - $macro_halo}]
  set right [expr {double([$box xMax]) / $dbu + $macro_halo}]
  set top [expr {double([$box yMax]) / $dbu + $macro_halo}]
  switch [$inst getOrient] {
    R0 { set bottom [expr {$bottom + $macro_halo - $macro_halo_pin_side}] }
    R90 { set right [expr {$right - $macro_halo + $macro_halo_pin_side}] }
    R270 { set left [expr {$left + $macro_halo - $macro_halo_pin_side}] }
    R180 { set top [expr {$top - $macro_halo + $macro_halo_pin_side}] }
  }
  set left [expr {max($left, $core_x)}]
  set bottom [expr {max($bottom, $core_y)}]
  set right [expr {min($right, $core_right)}]
  set top [expr {min($top, $core_top)}]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  lappend halo_blockages [list $left $bottom $right $top]
}

# Keep the bus channel beside each table free of logic in global placement
set channel_left [expr {$core_x + $west_channel_width + $buffer_width + $macro_halo}]
set channel_right [expr {$table_x - $macro_halo}]
foreach table [list $connection_table $egress_table] {
  set box [$table getBBox]
  set channel [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [$box yMin] \
    [expr {round($channel_right * $dbu)}] [$box yMax]]
  $channel setSoft
}

# Derive the column widths from the macros as placed
# The west column holds the port buffers and their halos, the bus channel
# follows, the centre column holds the turned tables with their pin-side
# halo, and the east column takes the rest. The north band runs across the
# channel and the columns east of it, down to the connection table's halo.
set table_width 0.0
foreach table [list $connection_table $egress_table] {
  set table_width [expr {max($table_width, double([[$table getBBox] getDX]) / $dbu)}]
}
set centre_right [expr {$table_x + $table_width + $macro_halo_pin_side}]
set north_bottom [expr {double([[$connection_table getBBox] yMin]) / $dbu - $macro_halo}]
set columns [list \
  west $core_x $channel_left \
  channel $channel_left $channel_right \
  centre $channel_right $centre_right \
  east $centre_right $core_right]
foreach {name left right} $columns {
  puts [format "Column %s: %.2f um wide" $name [expr {$right - $left}]]
}
puts [format "Port rows: %.2f um, north band: %.2f um" $row_pitch [expr {$core_top - $north_bottom}]]

# Cut rows under the macros
cut_rows

# Record the outline
set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "core %.2f %.2f %.2f %.2f" $core_x $core_y $core_right $core_top]
puts $report [format "die %.2f %.2f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "row_pitch %.2f" $row_pitch]
foreach {name left right} $columns {
  puts $report [format "column_%s %.2f %.2f" $name $left $right]
}
puts $report [format "north_band %.2f %.2f" $north_bottom $core_top]
close $report

write_db $build/2_floorplan.odb
