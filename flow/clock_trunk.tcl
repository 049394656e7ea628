# Wide, spaced trunks on the upper levels of the core_clk trees of csw_chip
# Sourced by flow/global_route.tcl after the tree is built and before pin
# access. The router laid the register tree's root and level-1 nets with
# detours of 2.9 and 3.2 times their span round the crowded Metal4 of the
# centre column, so its latest clock pin came 1.1 ns after the rest. A rule
# of three times the layer's width and spacing on Metal3 to Metal5, on the
# 12 upper nets of both trees, took that pin from 4.585 to 3.464 ns on the
# eleventh pass's global routes for 0.13% more wire and no overflow
# (runs/clock_trunk_trials.rst, trial A). The nets are found by query: the
# feed of each root buffer up to the pad, and the root's and level-1 nets
# that drive only buffers.
create_ndr -name clock_trunk -width {Metal3:Metal5 *3} -spacing {Metal3:Metal5 *3}

proc trunk_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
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
  # The root's net and the level-1 nets, while they drive only buffers
  set level_nets [list [[$inst findITerm X] getNet]]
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
      lappend trunk_nets $net
      foreach iterm $buffers {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set level_nets $next
  }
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
