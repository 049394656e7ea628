# Match the latency of the gated branches of core_clk
# The trees are built one gate net at a time, so each gate's registers come
# out with a latency of their own: on the seventh pass the gates' medians
# ran from 2.0 to 3.4 ns at placement, while the registers of any one gate
# lay within 0.06 ns of each other, and the registers spread over 1.516 ns.
# Delay cells go in behind each gate, where they switch only while it is
# open, until its latest register comes within a stage of the clock's
# latest less 0.15 ns. Gates are taken top down, one level at a time. The
# registers that a gate with further gates below it drives itself, and
# those of the ungated tree, are matched at their leaf buffers instead. The
# SRAMs are left to the step after this one.
# Stage delays are those of each cell driving the next at the slow corner,
# rounded up, so that a gate falls short of its target rather than past it.
set balance_stages {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_1 0.10}
set balance_below_latest 0.15

# Find the clock gate nearest above a clock net, or the pad
proc gate_above {net} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return pad
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $name]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name] && ![string match sg13g2_dlygate* $name]} {
      return pad
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock path above [$net getName] deeper than 80 cells"
}

# Collect each register's arrival, group and leaf net
proc register_arrivals {} {
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend registers [list [get_property $pin arrival_max_rise] [gate_above [$iterm getNet]] [$iterm getNet]]
  }
  return $registers
}

# Put delay on a net, in front of the given loads or all of them
# Where the loads are more than one buffer, a buffer at their centre takes
# them first, so that no delay cell drives a spread of clock pins. It is a
# copy of the net's own driver where that is a buffer, which the leaf
# sizing chose for these loads, and a sg13g2_buf_4 behind a gate: a
# sg13g2_buf_4 put in front of three spread registers of the eighth pass
# drove 0.154 pF and brought them to 3.81 ns. The stages then go in beside
# that buffer, the coarsest first, so that each one drives the next finer
# one.
set balance_driver_delay 0.12
proc add_delay {net delay loads} {
  global balance_stages balance_driver_delay dbu balance_cells
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set counts {}
  set left $delay
  set first 1
  foreach {master stage_delay} $balance_stages {
    set count [expr {int($left / $stage_delay)}]
    set left [expr {$left - $count * $stage_delay}]
    lappend counts $master $count
  }
  set stages [tcl::mathop::+ {*}[dict values $counts]]
  if {!$stages} {
    return 0
  }
  set sole [expr {[llength $loads] == 1 ? [sta::sta_to_db_pin [lindex $loads 0]] : "NULL"}]
  if {$sole eq "NULL" || ![string match sg13g2_buf_* [[[$sole getInst] getMaster] getName]]} {
    set xs 0
    set ys 0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr xs $x
      incr ys $y
    }
    set centre [list [expr {double($xs) / [llength $loads] / $dbu}] [expr {double($ys) / [llength $loads] / $dbu}]]
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set balance_driver [[[[$net getFirstOutput] getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $balance_driver] || $balance_driver in {sg13g2_buf_1 sg13g2_buf_2}} {
      set balance_driver sg13g2_buf_4
    }
    set buffer [insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell $balance_driver \
      -location $centre -buffer_name clock_balance -net_name clock_balanced]
    dict incr balance_cells $balance_driver
    set loads [list [sta::find_pin "[get_full_name $buffer]/A"]]
    return [expr {1 + [add_delay $net [expr {$delay - $balance_driver_delay}] $loads]}]
  }
  lassign [$sole getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach {master count} $counts {
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [$sole getNet]
      insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell $master \
        -location $location -buffer_name clock_balance -net_name clock_balanced
      dict incr balance_cells $master
    }
  }
  return $stages
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_cells [dict create]
set registers [register_arrivals]
set latest [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 0}]]
set earliest [tcl::mathfunc::min {*}[lmap register $registers {lindex $register 0}]]
set target [expr {$latest - $balance_below_latest}]
puts [format "Clock balance: registers %.3f to %.3f ns, target %.3f ns" $earliest $latest $target]

# Order the gates by depth below the pad
set parent [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    dict set parent $inst [gate_above [[$inst findITerm CLK] getNet]]
  }
}
set depth [dict create]
set has_children [dict create pad 1]
dict for {gate above} $parent {
  set level 0
  for {set up $above} {$up ne "pad"} {set up [dict get $parent $up]} {
    incr level
  }
  dict set depth $gate $level
  dict set has_children $above 1
}
set deepest [tcl::mathfunc::max {*}[dict values $depth]]

# Delay each gate by what its whole branch lacks, level by level
for {set level 0} {$level <= $deepest} {incr level} {
  set branch_latest [dict create]
  foreach register $registers {
    lassign $register arrival gate
    for {set up $gate} {$up ne "pad"} {set up [dict get $parent $up]} {
      if {![dict exists $branch_latest $up] || [dict get $branch_latest $up] < $arrival} {
        dict set branch_latest $up $arrival
      }
    }
  }
  set delayed 0
  dict for {gate level_of} $depth {
    if {$level_of != $level || ![dict exists $branch_latest $gate]} {
      continue
    }
    if {[add_delay [[$gate findITerm GCLK] getNet] [expr {$target - [dict get $branch_latest $gate]}] {}]} {
      incr delayed
    }
  }
  estimate_parasitics -placement
  set registers [register_arrivals]
  puts "Clock balance level $level: $delayed gates delayed, cells $balance_cells"
}

# Delay the registers that share a net with further gates at their leaves
set leaf_latest [dict create]
foreach register $registers {
  lassign $register arrival gate net
  if {![dict exists $has_children $gate]} {
    continue
  }
  if {![dict exists $leaf_latest $net] || [dict get $leaf_latest $net] < $arrival} {
    dict set leaf_latest $net $arrival
  }
}
set delayed 0
dict for {net arrival} $leaf_latest {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength $loads] == [llength [$net getITerms]] - 1} {
    set loads [list [sta::find_pin "[$driver getName]/A"]]
  }
  if {[add_delay $net [expr {$target - $arrival}] $loads]} {
    incr delayed
  }
}
estimate_parasitics -placement
set registers [register_arrivals]
set after_latest [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 0}]]
set after_earliest [tcl::mathfunc::min {*}[lmap register $registers {lindex $register 0}]]
puts [format "Clock balance leaves: %d delayed, cells %s, registers %.3f to %.3f ns" $delayed $balance_cells $after_earliest $after_latest]
