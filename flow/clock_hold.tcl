# Hold repair of the receive clock's paths after the clock route stage (ECO)
# Reads the clock route stage's routed database before fill (8_clock_route),
# sign-off's slow extraction of its final database (CLOCK_HOLD_SPEF_DIR,
# the folder parasitics/ of a sign-off run) and the hold endpoints of
# rx_clk's path group that flow/hold_endpoints.tcl listed at the slow,
# typical and fast corners on the same run's extraction
# (build/flow/8_hold_endpoints_CORNER.txt).
#
# The clock route stage laid the receive trees' upper nets along the
# corridor beside the port buffers, which took rx_clk's latest register
# clock pin from 4.269 to 3.492 ns at slow; but the registers behind the
# nets it shortened now arrive before those of the other branches, and on
# the seventeenth pass's clock route database seven receive endpoints
# missed hold at slow (down to -0.477 ns, port 3's delineation position
# register, whose data comes straight from another branch's register) and
# ten at fast (down to -0.185 ns). Each endpoint of rx_clk's group with
# hold slack under 0.05 ns at slow or under 0.03 ns at typical or fast
# gets a delay cell in front of it, the smallest of sg13g2_dlygate4sd1_1 to
# sd3_1 that adds what it needs at slow: 0.05 ns less its slow slack, twice
# what it lacks of 0.03 ns at fast, and one and a half times that at
# typical (a delay cell here takes about twice as long at slow as at fast).
# The stage stops if the largest cell does not add enough or if the
# endpoint's setup slack at slow falls under 0.3 ns.
#
# The cells and their nets take different names (hold_delay and
# hold_delayed): insert_buffer numbers both from one counter, and with one
# prefix a net took the name of another insertion's cell, which sign-off's
# extraction could not map (9 nets with no or partial parasitics).
#
# The new cells are legalized alone and their nets routed again; then
# router calls of eight rounds and the rounds of flow/eco_rounds.tcl.
set flow_corners slow
source $::env(FLOW_DIR)/setup.tcl

set input 8_clock_route
set stage 8_clock_hold
set resume [expr {[info exists ::env(CLOCK_HOLD_RESUME)] && [file exists $build/${stage}_routed.odb]}]
read_db [expr {$resume ? "$build/${stage}_routed.odb" : "$build/$input.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/csw_chip_func.sdc
set_propagated_clock [all_clocks]
set_signal_layers
set_clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0
}

proc route_call {} {
  global build stage
  detailed_route -output_drc $build/${stage}_route_drc.rpt -droute_end_iter 7 -verbose 1
}

if {$resume} {
  puts "$stage: resumed from ${stage}_routed.odb"
} else {
  set spef_file $::env(CLOCK_HOLD_SPEF_DIR)/slow_1p08V_125C.spef
  if {![file exists $spef_file]} {
    error "no parasitics for the slow corner: $spef_file"
  }
  read_spef $spef_file

  # The endpoints and what each needs at slow
  set margins {slow 0.05 typical 0.03 fast 0.03}
  set factors {slow 1.0 typical 1.5 fast 2.0}
  set needs [dict create]
  foreach corner {slow typical fast} {
    set file $build/8_hold_endpoints_$corner.txt
    if {![file exists $file]} {
      error "$stage: no hold endpoints for the $corner corner: $file"
    }
    set listed [open $file]
    foreach line [split [read $listed] \n] {
      if {![llength $line]} {
        continue
      }
      if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "$stage: unread line in $file: $line"
      }
      lassign $line pin slack
      set need [expr {[dict get $factors $corner] * ([dict get $margins $corner] - $slack)}]
      if {$need > 0 && (![dict exists $needs $pin] || $need > [dict get $needs $pin])} {
        dict set needs $pin $need
      }
    }
    close $listed
  }
  puts "$stage: [dict size $needs] rx_clk endpoints to mend"

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set sizes {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set units [$block getDefUnits]
  foreach pin_name [lsort [dict keys $needs]] {
    set need [dict get $needs $pin_name]
    set pin [get_pins $pin_name]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} {
      error "$stage: no instance for $pin_name"
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell [lindex $sizes 0] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name hold_delay -net_name hold_delayed
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    foreach size $sizes {
      if {$size ne [lindex $sizes 0]} {
        replace_cell $cell $size
      }
      set added [expr {[get_property $pin slack_min] - $hold_before}]
      if {$added >= $need} {
        break
      }
    }
    set setup_after [get_property $pin slack_max]
    puts [format "%s: %s before %s: hold at slow %.3f to %.3f ns (needs %.3f more), setup at slow %.3f to %.3f ns" \
      $stage $size $pin_name $hold_before [get_property $pin slack_min] $need $setup_before $setup_after]
    if {$added < $need} {
      error "$stage: $size adds $added ns before $pin_name, which needs $need"
    }
    if {$setup_after < 0.3} {
      error "$stage: setup at slow at $pin_name falls to $setup_after ns"
    }
  }

  # Legalize the new cells alone
  set added_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added_cells $inst
    } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "$stage: [llength $added_cells] delay cells added"
  detailed_placement
  dict for {name status} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $status ne "LOCKED"} {
      $inst setPlacementStatus $status
    }
  }
  if {[catch {check_placement -verbose} message]} {
    error "illegal placement after the hold ECO: $message"
  }

  # Route again every net of a new cell
  set nets [dict create]
  foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt

  for {set call 1} {$call <= 3} {incr call} {
    route_call
    set left [detailed_route_num_drvs]
    puts "$stage: routing call $call left $left violations"
    if {!$left} {
      break
    }
  }
  write_db $build/${stage}_routed.odb
}

source $::env(FLOW_DIR)/eco_rounds.tcl
