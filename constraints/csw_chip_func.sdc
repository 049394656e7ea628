# csw_chip functional mode

set core_period 8.333
set line_period 10.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# rx_clk
create_clock -name rx_clk -period $line_period [get_ports rx_clk]

# tx_clk and the forwarded clock
create_clock -name tx_clk -period $line_period [get_ports tx_clk]
create_generated_clock -name tx_clk_out -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode pins
# Hold test_mode low, so that the clock muxes at the rx_clk and tx_clk roots
# pass the line clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that scan flops take their functional input and clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Cut the core_clk leg of both clock muxes as well. The case on test_mode
# already blocks it for timing, but the timer's clock network ignores the
# constant and would count every receive and transmit register as clocked by
# core_clk too.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_2" *u_cell]

# Board drivers and loads, in the library's pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {tx_data[*] tx_clk_out}]
set_load 10.0 [get_ports {spi_miso irq}]

# Receive data at the pins against rx_clk
set_input_delay -clock rx_clk -max 4.5 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_data[*]}]

# Transmit data at the pins against the forwarded clock
set_output_delay -clock tx_clk_out -max 4.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min -1.0 [get_ports {tx_data[*]}]

# Forwarded clock port
# Refer tx_clk_out to its own source so that the port is not an unconstrained
# endpoint; the clock itself is timed as the generated clock above.
set_output_delay -clock tx_clk 0.0 [get_ports tx_clk_out]

# Asynchronous inputs
set async_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk 0.0 $async_inputs
# Bound the reset and SPI inputs to one core period up to their
# synchronizers, and drop hold, because they have no clock relation to any
# register.
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# Asynchronous outputs
set async_outputs [get_ports {spi_miso irq}]
set_output_delay -clock core_clk 0.0 $async_outputs
# Bound spi_miso and irq to one core period from their registers, and drop
# hold, because the SPI master and the interrupt controller sample them
# through their own synchronizers.
set_max_delay -ignore_clock_latency -to $async_outputs $core_period
set_false_path -hold -to $async_outputs

# Crossings between rx_clk and core_clk
# Bound the receive FIFO's Gray pointers, its held data words, the soft reset
# handshake and the status synchronizers to one core period, and drop hold,
# because the two clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Bound the soft reset request into the receive ports likewise.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Crossings between tx_clk and core_clk
# Bound the transmit FIFO's Gray pointers and held data words and the soft
# reset handshake to one core period, and drop hold, because the two clocks
# are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Bound the read pointer and acknowledge back into the core likewise.
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
