# Find the signal nets that a routed database leaves in more than one piece
# Sourced by flow/eco.tcl. The twelfth pass's repair stage left five
# core_clk trunk nets open while its router counted no violation
# (runs/routing_twelfth_pass.rst), so the stage looks for opens itself.
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own (flow/extract_opens.tcl) on a database that
# this session writes; scripts/spef_net_pieces.py --all then joins each
# net's nodes along its resistors. Returns the names of the open nets, and
# stops on anything it cannot read.
proc open_nets {database spef} {
  global build
  file delete $spef
  if {[catch {exec env OPENS_DB=$database OPENS_SPEF=$spef openroad -no_init -no_splash -exit \
      $::env(FLOW_DIR)/extract_opens.tcl > $spef.log 2>@1} message]} {
    error "extraction for the open check failed: $message (see $spef.log)"
  }
  if {![file exists $spef]} {
    error "extraction for the open check wrote no $spef"
  }
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set status 0
  if {[catch {exec $python scripts/spef_net_pieces.py --all $spef} output options]} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code ne "CHILDSTATUS" || [lindex [dict get $options -errorcode] 2] != 1} {
      error "the open check could not run: $output"
    }
    set status 1
  }
  set names {}
  set counted 0
  foreach line [split $output \n] {
    if {[regexp {^(\S+): [0-9]+ pins in [0-9]+ piece} $line -> name]} {
      lappend names $name
    } elseif {[regexp {^([0-9]+) of ([0-9]+) nets in more than one piece$} $line -> count total]} {
      set counted 1
    }
  }
  if {!$counted || $count != [llength $names] || ($status != ([llength $names] > 0))} {
    error "the open check's output was not understood: $output"
  }
  return $names
}
