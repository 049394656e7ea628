# Power of one workload at the typical corner
set out $::env(POWER_OUT)
set_thread_count $::env(POWER_THREADS)
source scripts/power_setup.tcl

# Annotate the activity of the window
read_saif -scope dut $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
report_activity_annotation -report_unannotated > $out.unannotated.txt

# Report by group: total, sequential, combinational, clock, macro, pad
report_power > $out.power.rpt
set groups {total sequential combinational clock macro pad}
set kinds {internal switching leakage sum}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != [llength $groups] * [llength $kinds]} {
  error "design_power returned [llength $values] values"
}

# Write the power of every instance
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal\tswitching\tleakage\ttotal"
foreach instance [get_cells *] {
  set figures [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$figures] "\t"]
}
close $table

set result [open $out.result w]
puts $result "parasitics $parasitics"
puts $result "clocks $clocks"
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    puts $result "annotation $source $count"
  }
}
set index 0
foreach group $groups {
  foreach kind $kinds {
    puts $result [format "power %s %s %.6e" $group $kind [lindex $values $index]]
    incr index
  }
}
close $result
puts "wrote $out.result"
