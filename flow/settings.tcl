# Flow settings of csw_chip

# Run
# Placement, the trees and the repairs give the same result only at the same
# thread count, and the layout was built at 11 (FLOW_THREADS overrides it)
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 11}]

# Floorplan
# Outline frozen at RTL freeze: 2729 sites by 1008 rows, three times as
# tall as wide, sized at 52% for the frozen netlist
set die_width 2030.0
set die_height 4532.0
set core_sites 2729
set core_rows 1008
set ring_margin 40.0
set seal_ring_offset 70.0
set bond_pad_size 70.0

# Pads, west and east from north to south, north from west to east
set pads_west {
  u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3
  u_pad_rx_data_4 u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7
  u_pad_vdd_w0 u_pad_vss_w0
  u_pad_rx_data_8 u_pad_rx_data_9 u_pad_rx_data_10 u_pad_rx_data_11
  u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15
  u_pad_rx_clk
  u_pad_rx_data_16 u_pad_rx_data_17 u_pad_rx_data_18 u_pad_rx_data_19
  u_pad_rx_data_20 u_pad_rx_data_21 u_pad_rx_data_22 u_pad_rx_data_23
  u_pad_vdd_w1 u_pad_vss_w1
  u_pad_rx_data_24 u_pad_rx_data_25 u_pad_rx_data_26 u_pad_rx_data_27
  u_pad_rx_data_28 u_pad_rx_data_29 u_pad_rx_data_30 u_pad_rx_data_31
}
set pads_east {
  u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3
  u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_data_6 u_pad_tx_data_7
  u_pad_iovdd_e0 u_pad_vdd_e0 u_pad_vss_e0 u_pad_iovss_e0
  u_pad_tx_data_8 u_pad_tx_data_9 u_pad_tx_data_10 u_pad_tx_data_11
  u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_data_14 u_pad_tx_data_15
  u_pad_tx_clk u_pad_tx_clk_out
  u_pad_tx_data_16 u_pad_tx_data_17 u_pad_tx_data_18 u_pad_tx_data_19
  u_pad_tx_data_20 u_pad_tx_data_21 u_pad_tx_data_22 u_pad_tx_data_23
  u_pad_iovdd_e1 u_pad_vdd_e1 u_pad_vss_e1 u_pad_iovss_e1
  u_pad_tx_data_24 u_pad_tx_data_25 u_pad_tx_data_26 u_pad_tx_data_27
  u_pad_tx_data_28 u_pad_tx_data_29 u_pad_tx_data_30 u_pad_tx_data_31
}
set pads_north {
  u_pad_test_mode u_pad_scan_en u_pad_rst_n u_pad_spi_cs_n
  u_pad_vdd_n0 u_pad_vss_n0
  u_pad_core_clk
  u_pad_spi_sclk u_pad_spi_mosi u_pad_spi_miso
  u_pad_iovdd_n0 u_pad_iovss_n0
  u_pad_irq
}
set pads_south {
  u_pad_vdd_s0 u_pad_vss_s0
}

# Macros
set macro_halo 40.0
set macro_halo_pin_side 20.0
set buffer_orient R0
set table_orient R90
set bus_channel_width 100.0
# Vertical routing channel between the core's west edge and the port
# buffers: Metal2 and Metal4 are blocked over the buffers, so nets between
# port rows need a way past them inside the core
set west_channel_width 40.0

# Clock trees
# Root clock gates are clocked straight from the core_clk pad at the north
# entry and drive trunks of their own. Besides the switch gate, each port's
# ingress gate is one: hung on a leaf of the ungated tree in the port rows,
# it put its registers 1.3 ns after the rest of core_clk at global routing
# (up to 4.9 ns of insertion), which cost setup on the paths out of the
# ports and 10,391 hold buffers on the paths into them.
# The resolve gate clocks the copy network and the resolve loop pass by pass.
# Stacked under the switch gate it would add a gate and a tree level to the
# insertion delay, so it takes its own trunk from the entry.
set root_clock_gates {u_core.u_switch_clock_gate.u_cell u_core.u_resolve_clock_gate.u_cell}
for {set port 0} {$port < 8} {incr port} {
  lappend root_clock_gates "u_core.g_port\\\[$port\\\].u_ingress.u_port_clock_gate.u_cell"
}

# Routing
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
# The router's result also follows its thread count: 11, as the layout was
# built (FLOW_ROUTE_THREADS overrides it)
set route_thread_count [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 11}]

# Spare tracks at global routing, most on Metal2 and Metal3, whose crowding
# slows detailed routing most
# With 0.3 and 0.25 there the seventh pass's global routes left Metal5 at
# 5.5% of its resources and its detailed routing spent 3 h 42 min, most of
# its last rounds on Metal2. These figures moved a fifth of the Metal2
# demand to Metal5 for 10% more wire.
set global_route_adjustments [expr {[info exists ::env(FLOW_GR_ADJUST)] ? $::env(FLOW_GR_ADJUST) : {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}}]
set min_clock_layer Metal3
set max_clock_layer Metal5

# Placement
# The cells take 50.6% of the free core. At a target of 0.60 the
# timing-driven rounds raised it to 0.64, and the seventh pass's detailed
# routing spent its last rounds in ingress logic packed to 0.57 to 0.65 in
# the centre column. A target near the mean spreads those clusters.
set place_density 0.55
