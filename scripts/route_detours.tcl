# Write each signal net's routed length beside the half-perimeter of its pins
# Reads DATABASE (a routed database, or a globally routed one, whose guides
# then stand for the route) and writes OUT, one line per net:
# name, pin count, half-perimeter (um), route length (um), source (wire or
# guide). Clock nets are included, supply nets skipped. GUIDES=1 takes the
# guides even where a net has a wire.
# scripts/route_detours.py sums up one or two such files.
foreach var {DATABASE OUT} {
  if {![info exists ::env($var)]} {
    error "route_detours.tcl needs $var"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set out [open $::env(OUT) w]
puts $out "net\tpins\thpwl_um\troute_um\tsource"
set counted 0
set guides_only [expr {[info exists ::env(GUIDES)] && $::env(GUIDES)}]

# Wire lengths as the router's report gives them
set wire_lengths [dict create]
if {!$guides_only} {
  set report $::env(OUT).drt
  report_wire_length -net * -detailed_route -file $report
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^drt:\s+(\S+)\s+(\S+)\s+\d+} $line -> name length]} {
      dict set wire_lengths $name $length
    } elseif {$line ne "" && ![string match "tool net*" $line]} {
      error "route_detours.tcl: unread line in $report: $line"
    }
  }
  close $file
  file delete $report
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  set box [$net getTermBBox]
  set hpwl [expr {([$box dx] + [$box dy]) / $units}]
  set name [$net getName]
  if {!$guides_only && ![dict exists $wire_lengths $name]} {
    set name [string map {\\ {}} $name]
  }
  if {!$guides_only && [$net getWire] ne "NULL" && [dict exists $wire_lengths $name]} {
    set length [dict get $wire_lengths $name]
    set source wire
  } else {
    # A guide is a row of routing cells on one layer, one cell wide: a
    # segment from the centre of its first cell to the centre of its last
    # is as long as the row less one cell; a via's guide is a single cell
    set length 0.0
    foreach guide [$net getGuides] {
      set gbox [$guide getBox]
      set length [expr {$length + (max([$gbox dx], [$gbox dy]) - min([$gbox dx], [$gbox dy])) / $units}]
    }
    set source guide
  }
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%s" [$net getName] $pins $hpwl $length $source]
  incr counted
}
close $out
puts "route_detours: $counted nets written to $::env(OUT)"
