# Receive ports 1 and 2 swapped, port 5 buffer upside down

# Swap the pads of receive ports 1 and 2 in the settings
set swapped {}
foreach pad $pads_west {
  if {[regexp {^u_pad_rx_data_(\d+)$} $pad -> bit] && $bit >= 4 && $bit < 12} {
    set bit [expr {$bit < 8 ? $bit + 4 : $bit - 4}]
    set pad u_pad_rx_data_$bit
  }
  lappend swapped $pad
}
set pads_west $swapped

# Turn the port 5 buffer so that its pins face north, away from its strip
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *5*u_buffer?u_macro [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
