# Clock gate probe for the power check
set here [file dirname [info script]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# Read the cells and the probe
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $here/gated_clock_probe.v
link_design gated_clock_probe
create_clock -name core_clk -period 8.333 [get_ports clk]

# Annotate one microsecond with the gate closed throughout
read_saif -scope tb/dut $here/gated_clock_probe.saif
report_activity_annotation

# Print the activity the timer uses on each clock pin
foreach pin {u_enable/Q u_gate/CLK u_gate/GATE u_gate/GCLK u_gated/CLK u_free/CLK} {
  puts "$pin: [get_property [get_pins $pin] activity]"
}
report_power -instances [get_cells *] -digits 6
