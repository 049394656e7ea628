# Design, views and parasitics for the power and IR checks
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read typical views, the database and the functional constraints
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_ODB)
read_sdc constraints/csw_chip_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Take parasitics from the routing where there is any, else from placement
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
set spef $::env(CHECK_SPEF)
if {$routed > $signal_nets / 2} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_ODB)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set parasitics "extracted, $routed of $signal_nets signal nets routed"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, $routed of $signal_nets signal nets routed"
}
puts "parasitics: $parasitics"

# Propagate clocks once the tree is built
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
  set clocks "propagated through $tree_buffers tree buffers"
} else {
  set clocks "ideal, no clock tree"
}
puts "clocks: $clocks"
