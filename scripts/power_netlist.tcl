# Netlist for the gate-level activity run
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $::env(POWER_ODB)

# Leave out cells with no Liberty view (bond pads, corners, fillers)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![string match RM_IHPSG13_* $name] && [get_lib_cells -quiet $name] eq ""} {
      lappend physical $name
    }
  }
}
puts "left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "wrote $::env(POWER_NETLIST) from $::env(POWER_ODB): [llength [get_cells *]] instances"
