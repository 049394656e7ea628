# End of a routing stage of csw_chip: count what the router left, fill the
# rows, connect the supplies, and write the final database, DEF, netlist and
# parasitics
# Sourced by flow/detail_route.tcl and flow/eco.tcl once their routes are
# done and their antenna repair has run. The stage fails at the end if any
# routing violation or antenna net is left, after writing its outputs.
# The sourcing stage sets stage (its name, also of the database written
# before fill) and drc_report (the router's last violation report).

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set antenna_nets [check_antennas -report_file $build/${stage}_antennas.rpt]
puts "$stage: $violations routing violations, $antenna_nets nets over the antenna ratio"
write_db $build/$stage.odb

# Fill the rows with plain fill cells
# Decap cells are left out, because they break the kit's Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after fill: $message"
}
global_connect

# Stop at any supply pin left off its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

write_db $build/final.odb
write_def $build/final.def

# Write the netlist without the pad fillers, corners and bond pads, which
# have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD_SPACER COVER}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/final.v

# Extract parasitics for the flow's own checks
# This comes after the database and the DEF are written, because extraction
# drops the router's patches.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
if {$violations || $antenna_nets} {
  error "routing left $violations violations and $antenna_nets antenna nets"
}
