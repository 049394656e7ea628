# Netlist, abstract and pad list of csw_chip
source $::env(FLOW_DIR)/setup.tcl
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the cells that have no function: fill, pad fillers, corners, bond pads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match RM_IHPSG13_* $name]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} || [get_lib_cells -quiet $name] eq ""} {
      lappend physical $name
    }
  }
}
puts "handoff: left out of the netlist: [lsort $physical]"

# Write the netlist with the pad cells
write_verilog -remove_cells $physical $out/netlist/csw_chip.v
puts "handoff: wrote netlist/csw_chip.v"

# Write the abstract
# Every routing layer is blocked over the whole die, so that only the bond
# pads' pins are open to the package.
write_abstract_lef -bloat_occupied_layers $out/lef/csw_chip.lef
puts "handoff: wrote lef/csw_chip.lef"

# List the pads by edge, west and east from north to south, north and south
# from west to east, with the bond pad centres
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    error "pad $name has no bond pad"
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set signal ""
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    set signal [[$pad_pin getNet] getName]
  } else {
    set signal [string toupper [regsub {^sg13g2_IOPad} $master {}]]
  }
  set key [dict get {west 0 north 1 east 2 south 3} $edge]
  set along [expr {$edge in {west east} ? -$y : $x}]
  lappend rows [list $key $along $edge $x $y $master $signal $name]
}
set pinout [open $out/lef/csw_chip_pads.txt w]
puts $pinout [format "%-4s %-6s %8s %8s  %-20s %-14s %s" pad edge x_um y_um cell signal instance]
set number 0
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row key along edge x y master signal name
  puts $pinout [format "%-4d %-6s %8.1f %8.1f  %-20s %-14s %s" [incr number] $edge $x $y $master $signal $name]
}
close $pinout
puts "handoff: wrote lef/csw_chip_pads.txt, $number pads, die $width x $height um"
