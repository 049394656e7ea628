# csw_chip scan shift mode

set shift_period 40.0

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]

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
# they reach no register in this mode and tx_clk would otherwise drive
# tx_clk_out unclocked.
set_case_analysis 0 [get_ports {rx_clk tx_clk}]

# Board drivers and loads, in the library's pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {tx_data[*] tx_clk_out}]
set_load 10.0 [get_ports {spi_miso irq}]

# Scan inputs on the receive data pins
set_input_delay -clock core_clk -max 10.0 [get_ports {rx_data[*]}]
set_input_delay -clock core_clk -min 1.0 [get_ports {rx_data[*]}]

# Scan outputs on the transmit data pins
set_output_delay -clock core_clk -max 10.0 [get_ports {tx_data[*]}]
set_output_delay -clock core_clk -min -1.0 [get_ports {tx_data[*]}]

# Asynchronous inputs
set async_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk 0.0 $async_inputs
# Bound the reset and SPI inputs to one functional core period up to their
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
