# csw_chip scan shift mode

set shift_period 40.0

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# Forwarded clock
# tx_clk_out is taken from the tx_clk tree behind its clock mux, so in test
# mode it carries core_clk.
create_generated_clock -name tx_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk_out]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode pins
# Hold test_mode high, so that the clock muxes at the rx_clk and tx_clk roots
# pass core_clk and every register shifts on it.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold rx_clk and tx_clk low, as the tester does while it shifts, because
# they reach no register in this mode.
set_case_analysis 0 [get_ports {rx_clk tx_clk}]
# Hold rst_n high, as the tester does while it shifts. In test mode the
# reset synchronizers are bypassed and rst_n drives every register's
# asynchronous reset directly, so it is no longer an input to be timed here.
set_case_analysis 1 [get_ports rst_n]
# Hold the receive pins that carry no scan input low as well. They reach
# only the receive nibble registers, which take their scan input here.
set_case_analysis 0 [get_ports {rx_data[1] rx_data[2] rx_data[3] rx_data[5] rx_data[6] rx_data[7]
  rx_data[9] rx_data[10] rx_data[11] rx_data[13] rx_data[14] rx_data[15]
  rx_data[17] rx_data[18] rx_data[19] rx_data[21] rx_data[22] rx_data[23]
  rx_data[25] rx_data[26] rx_data[27] rx_data[29] rx_data[30] rx_data[31]}]

# Board drivers and loads, in the library's pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {tx_data[*] tx_clk_out}]
set_load 10.0 [get_ports {spi_miso irq}]

# Scan inputs on the receive data pins
set_input_delay -clock core_clk -max 10.0 [get_ports {rx_data[*]}]
set_input_delay -clock core_clk -min 1.0 [get_ports {rx_data[*]}]

# Each scan input also reaches bit 0 of its port's nibble register, whose D
# pin is not captured here (next state SCD when SCE is 1, by the scan flop's
# Liberty function). That path runs through the receive delay line, which
# is sized for rx_clk and cannot also cover the longer core_clk tree that the
# register sees through the clock mux. The scan data pins keep their hold.
set_false_path -hold -from [get_ports {rx_data[*]}] -to [get_pins {u_core.g_port*u_rx_port.nibble*0*_reg/D}]

# Line crossings in shift
# In the functional modes these paths cross between core_clk and a line
# clock, with hold cut by the clock-pair exceptions. Here every register runs
# on core_clk, the line registers through the clock muxes and 1 to 2 ns later
# than the core ones, and the capturing registers take SCD, so their D pins
# are not captured. The paths are the transmit FIFO's memory into the
# framer and the delay lines, and the first stage of every synchronizer.
# The scan shift simulation (make scan-check) shows the argument on the
# netlist: with scan_en at 1 every register of every chain takes its
# predecessor's value and nothing from D.
set_false_path -hold -from [get_pins {u_core.g_port*u_tx_port.u_fifo.memory*_reg/CLK}] \
  -to [get_pins {u_core.g_port*u_tx_port.u_framer.*_reg/D u_core.g_port*u_tx_port.g_delay*u_delay.a_reg/D}]
set_false_path -hold -to [get_pins {u_core*sync_stage1*_reg/D}]

# Scan outputs on the transmit data pins
set_output_delay -clock core_clk -max 10.0 [get_ports {tx_data[*]}]
set_output_delay -clock core_clk -min -1.0 [get_ports {tx_data[*]}]

# Forwarded clock port
# Refer tx_clk_out to its own source so that the port is not an unconstrained
# endpoint; the clock itself is timed as the generated clock above.
set_output_delay -clock core_clk 0.0 [get_ports tx_clk_out]

# Asynchronous inputs
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk 0.0 $async_inputs
# Bound the SPI inputs to one functional core period up to their
# synchronizers, and drop hold, because the tester drives them with no
# relation to core_clk.
set_max_delay -ignore_clock_latency -from $async_inputs 8.333
set_false_path -hold -from $async_inputs

# Asynchronous outputs
set async_outputs [get_ports {spi_miso irq}]
set_output_delay -clock core_clk 0.0 $async_outputs
# Bound spi_miso and irq to one functional core period from their registers,
# and drop hold, because their receivers sample them through their own
# synchronizers.
set_max_delay -ignore_clock_latency -to $async_outputs 8.333
set_false_path -hold -to $async_outputs
