# Signal routing layers of csw_chip

# Inputs
# CASE names a Tcl file that is sourced once the database is read, so that
# a test can plant faults.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/final.odb"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Target
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Read the abstracts and the database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
if {![file exists $database]} {
  puts "ROUTING LAYER CHECK FAIL: no database $database"
  exit 1
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Planting the faults of $::env(CASE)"
  source $::env(CASE)
}

# Walk every signal net's wires and special wires
# A via counts by both of its layers. The bond-pad ports are pins of the
# chip on TopMetal2 and belong to no wire, so they are not counted.
set nets 0
set routed 0
set shapes 0
set faults {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layers {}
      if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
        set layers [list [[$decoder getLayer] getName]]
      } else {
        continue
      }
      incr shapes
      foreach layer $layers {
        if {$layer ni $signal_layers} {
          lappend faults "[$net getName] on $layer"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni $signal_layers} {
          lappend faults "[$net getName] special wire on $layer"
        }
      }
    }
  }
}

# Report
puts "Signal nets: $nets, with wires: $routed, shapes and vias read: $shapes"
if {!$routed} {
  puts "ROUTING LAYER CHECK FAIL: no signal net has a wire, the database is not routed"
  exit 1
}
set faults [lsort -unique $faults]
foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "ROUTING LAYER CHECK FAIL: [llength $faults] signal nets or layers outside $signal_layers"
  exit 1
}
puts "ROUTING LAYER CHECK PASS: every signal wire and via on [join $signal_layers {, }]"
