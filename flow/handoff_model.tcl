# Timing model of csw_chip at one corner

# Load this corner alone
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses.
set corner $::env(CORNER)
set flow_corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)

# Read the functional constraints without the board's drivers
# write_timing_model adds the clock ports' driving cell to every arc, so the
# model is written from a copy of the constraints without set_driving_cell.
set file [open constraints/csw_chip_func.sdc]
set text [read $file]
close $file
set drivers [regexp -all -line {^set_driving_cell} $text]
if {$drivers == 0} {
  error "no set_driving_cell in constraints/csw_chip_func.sdc to leave out"
}
regsub -all -line {^set_driving_cell.*$} $text {} text

# Time tx_clk_out as an output of tx_clk, not as a generated clock
# A clock generated on the output port gives that port arcs from itself,
# which a reader drops, so the forwarded clock would have no delay from
# tx_clk in the model. The transmit data then count from tx_clk too.
if {![regsub -line {^create_generated_clock -name tx_clk_out .*$} $text {} text]} {
  error "no generated clock tx_clk_out in constraints/csw_chip_func.sdc"
}
regsub -all -- {-clock tx_clk_out } $text {-clock tx_clk } text
set copy $out/lib/csw_chip_func_model.sdc
set file [open $copy w]
puts $file $text
close $file
read_constraints $copy
set_propagated_clock [all_clocks]

# Take the corner's extracted parasitics, or estimate them when told to
set spef_name [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set spef $out/spef/csw_chip_$spef_name.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, spef/csw_chip_$spef_name.spef"
} elseif {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) eq "estimate"} {
  set_signal_layers
  set_clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  error "no parasitics at $spef; run the spef step first"
}

# Write the model
set name csw_chip_$corner
write_timing_model -library_name $name -cell_name csw_chip $out/lib/$name.lib
puts "handoff: wrote lib/$name.lib, parasitics $parasitics"
