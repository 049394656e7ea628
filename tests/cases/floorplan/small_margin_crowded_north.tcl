# Supply ring margin cut, north band crowded

# Cut the supply ring margin in the settings, so that the die no longer
# matches its derivation
set ring_margin 10.0

# Move logic into the north band, east of the bus channel
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[$core xMax] - 450000}]
set bottom [expr {[$core yMax] - 400000}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setLocation [expr {$left + ($moved % 400) * 1000}] [expr {$bottom + ($moved / 400) * 3780 % 380000}]
  incr moved
  if {$moved >= 15000} {
    break
  }
}
