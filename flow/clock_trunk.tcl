# Wide, spaced trunks on the upper levels of the core_clk trees of csw_chip
# Sourced by flow/global_route.tcl after the tree is built and before pin
# access. A rule of three times the layer's width and spacing on Metal3 to
# Metal5 goes on the feed of each root buffer up to the pad, on the root's
# and level-1 nets that drive only buffers, and on each root clock gate's
# trunk (its chain of single-load buffers and delay cells) with the two
# levels below it. Without the rule the router lays these nets round the
# crowded Metal4 of the centre column at 1.5 to 3.4 times their span, and
# the branches behind them arrive up to 1.4 ns late (runs/clock_trunk_trials.rst,
# runs/clock_balance_corners.rst).
create_ndr -name clock_trunk -width {Metal3:Metal5 *3} -spacing {Metal3:Metal5 *3}

proc trunk_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# List a net and the nets below it, two levels deep, while they drive only
# buffers
proc upper_nets {top} {
  set found {}
  set level_nets [list $top]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $level_nets {
      set loads {}
      set buffers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers $iterm
          }
        }
      }
      if {[llength $buffers] != [llength $loads]} {
        continue
      }
      lappend found $net
      foreach iterm $buffers {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set level_nets $next
  }
  return $found
}

set trunk_nets {}
foreach root {clkbuf_0_core_clk_core_regs clkbuf_0_core_clk_core} {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "clock trunk: no root buffer $root"
  }
  # The feed, back through buffers to the pad
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    lappend trunk_nets $net
    set driver [trunk_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend trunk_nets {*}[upper_nets [[$inst findITerm X] getNet]]
}

# Follow each root gate's trunk to the net where its tree branches
# The trunk runs through the gate's root buffer, the repeaters and any
# balance cells, each with one load.
foreach name $root_clock_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock trunk: no root gate $name"
  }
  set net [[$gate findITerm GCLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set load_master [[[lindex $loads 0] getMaster] getName]
    if {[llength $loads] != 1 || !([string match sg13g2_buf_* $load_master] || [string match sg13g2_dlygate* $load_master])} {
      break
    }
    lappend trunk_nets $net
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
  set before [llength $trunk_nets]
  lappend trunk_nets {*}[upper_nets $net]
  puts "clock trunk: root gate $name, trunk of $depth nets, [expr {[llength $trunk_nets] - $before}] upper nets below"
}
set trunk_nets [lsort -unique $trunk_nets]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts "clock trunk: rule clock_trunk on [$net getName], [llength [$net getITerms]] pins"
}
puts "clock trunk: [llength $trunk_nets] nets with the rule"
if {[llength $trunk_nets] < 8} {
  error "clock trunk: only [llength $trunk_nets] trunk nets found"
}
