# Signal wire on TopMetal1

# Add a TopMetal1 segment to the wire of the first routed signal net, or to
# a new wire where no net is routed yet
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set target $net
    break
  }
}
set encoder [odb::dbWireEncoder]
if {$target eq "NULL"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set target $net
      break
    }
  }
  $encoder begin [odb::dbWire_create $target]
} else {
  $encoder append [$target getWire]
}
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 500000 500000
$encoder addPoint 520000 500000
$encoder end
puts "TopMetal1 segment planted on [$target getName]"
