# Clock tree figures of csw_chip

# Inputs
# CASE names a Tcl file that is sourced once the database and constraints
# are read, so that a test can plant faults.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/5_cts.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Targets
set insertion_limit 3.5
set port_register_limit 0.3
set gated_share_target 0.90

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read the slow corner and the database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Planting the faults of $::env(CASE)"
  source $::env(CASE)
}
source $platform/setRC.tcl
if {$spef ne ""} {
  puts "Reading parasitics from $spef"
  read_spef $spef
} else {
  # Estimate clock wires on Metal3 and Metal4, where the flow routes them
  puts "Estimating parasitics from the placement"
  set_wire_rc -clock -layers {Metal3 Metal4}
  estimate_parasitics -placement
}

puts "\nInsertion delay and skew at the slow corner"

# Measure the clock arrival at a clock pin, or fail on a pin the clock does
# not reach
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Insertion delay and register skew of each clock
foreach clock {core_clk rx_clk tx_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    result insertion_$clock 0 "no register clock pin found"
    continue
  }
  if {[catch {
    set arrivals [lmap pin $pins {arrival $pin}]
  } message]} {
    result insertion_$clock 0 $message
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  result insertion_$clock [expr {$latest <= $insertion_limit}] \
    [format "%.3f ns at most over %d clock pins, limit %.1f ns" $latest [llength $pins] $insertion_limit]
  result skew_$clock 1 [format "%.3f ns between the earliest (%.3f ns) and the latest clock pin" \
    [expr {$latest - $earliest}] $earliest]

  # Give the flip-flops' spread apart from the SRAMs, which the flow clocks
  # earlier or later on purpose by their slack
  set flop_arrivals {}
  foreach pin $pins arrival $arrivals {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flop_arrivals $arrival
    }
  }
  if {[llength $flop_arrivals] < [llength $arrivals]} {
    set flop_latest [tcl::mathfunc::max {*}$flop_arrivals]
    set flop_earliest [tcl::mathfunc::min {*}$flop_arrivals]
    result flop_skew_$clock 1 [format "%.3f ns between the earliest (%.3f ns) and the latest of %d flip-flops" \
      [expr {$flop_latest - $flop_earliest}] $flop_earliest [llength $flop_arrivals]]
  }
}

# Registers on the pin paths within reach of their mean arrival
set port_groups [list \
  rx_data [get_fanout -from [get_ports {rx_data[*]}] -flat -endpoints_only -only_cells] \
  tx_data [get_fanin -to [get_ports {tx_data[*]}] -flat -startpoints_only -only_cells]]
foreach {name cells} $port_groups {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  if {![llength $pins] || [catch {set arrivals [lmap pin $pins {arrival $pin}]} message]} {
    result port_registers_$name 0 "no clock arrival at the registers of $name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [tcl::mathfunc::max {*}[lmap value $arrivals {expr {abs($value - $mean)}}]]
  result port_registers_$name [expr {$spread <= $port_register_limit}] \
    [format "%d registers within %.3f ns of their mean arrival %.3f ns, limit %.1f ns" \
      [llength $pins] $spread $mean $port_register_limit]
}

puts "\nClock gating"

# Find whether a clock net lies behind a clock gate, walking up through
# buffers and inverters
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_*lgcp* $name]} {
      return 1
    }
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name] && ![string match sg13g2_dlygate* $name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      error "clock buffer [[$driver getInst] getName] has no input net"
    }
  }
  error "clock path from [$net getName] deeper than 64 cells"
}

# Share of flip-flops behind a gate
set flops 0
set gated 0
set trouble ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  incr flops
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    set trouble "[$inst getName] has no clock net"
    break
  }
  if {[catch {incr gated [behind_gate $clock_net]} message]} {
    set trouble $message
    break
  }
}
if {$trouble ne "" || !$flops} {
  result gated_share 0 [expr {$flops ? $trouble : "no flip-flop found"}]
} else {
  set share [expr {double($gated) / $flops}]
  result gated_share [expr {$share >= $gated_share_target}] \
    [format "%d of %d flip-flops behind a clock gate, %.1f%%, target %.0f%%" \
      $gated $flops [expr {100 * $share}] [expr {100 * $gated_share_target}]]
}

puts "\n$passed passed, $failed failed"
if {$failed} {
  exit 1
}
