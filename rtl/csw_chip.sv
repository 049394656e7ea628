// Tantalite-CSW chip with its pad ring
module csw_chip (
  input  logic [31:0] rx_data,
  input  logic        rx_clk,
  output logic [31:0] tx_data,
  input  logic        tx_clk,
  output logic        tx_clk_out,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic [31:0] rx_data_core;
  logic [31:0] tx_data_core;
  logic [31:0] tx_data_drive;
  logic        rx_clk_core;
  logic        tx_clk_core;
  logic        tx_clk_forward;
  logic        tx_clk_out_drive;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        test_mode_core;
  logic        scan_en_core;

  // Core
  csw_core u_core (
    .core_clk(core_clk_core),
    .rx_clk(rx_clk_core),
    .tx_clk(tx_clk_core),
    .rst_n(rst_n_core),
    .rx_data(rx_data_core),
    .tx_data(tx_data_core),
    .tx_clk_forward(tx_clk_forward),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core)
  );

  // West edge: receive ports, rx_clk and core supply
  sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(rx_data_core[0]));
  sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(rx_data_core[1]));
  sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(rx_data_core[2]));
  sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(rx_data_core[3]));
  sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(rx_data_core[4]));
  sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(rx_data_core[5]));
  sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(rx_data_core[6]));
  sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(rx_data_core[7]));
  sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(rx_data_core[8]));
  sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(rx_data_core[9]));
  sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(rx_data_core[10]));
  sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(rx_data_core[11]));
  sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(rx_data_core[12]));
  sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(rx_data_core[13]));
  sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(rx_data_core[14]));
  sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(rx_data_core[15]));
  sg13g2_IOPadIn u_pad_rx_data_16 (.pad(rx_data[16]), .p2c(rx_data_core[16]));
  sg13g2_IOPadIn u_pad_rx_data_17 (.pad(rx_data[17]), .p2c(rx_data_core[17]));
  sg13g2_IOPadIn u_pad_rx_data_18 (.pad(rx_data[18]), .p2c(rx_data_core[18]));
  sg13g2_IOPadIn u_pad_rx_data_19 (.pad(rx_data[19]), .p2c(rx_data_core[19]));
  sg13g2_IOPadIn u_pad_rx_data_20 (.pad(rx_data[20]), .p2c(rx_data_core[20]));
  sg13g2_IOPadIn u_pad_rx_data_21 (.pad(rx_data[21]), .p2c(rx_data_core[21]));
  sg13g2_IOPadIn u_pad_rx_data_22 (.pad(rx_data[22]), .p2c(rx_data_core[22]));
  sg13g2_IOPadIn u_pad_rx_data_23 (.pad(rx_data[23]), .p2c(rx_data_core[23]));
  sg13g2_IOPadIn u_pad_rx_data_24 (.pad(rx_data[24]), .p2c(rx_data_core[24]));
  sg13g2_IOPadIn u_pad_rx_data_25 (.pad(rx_data[25]), .p2c(rx_data_core[25]));
  sg13g2_IOPadIn u_pad_rx_data_26 (.pad(rx_data[26]), .p2c(rx_data_core[26]));
  sg13g2_IOPadIn u_pad_rx_data_27 (.pad(rx_data[27]), .p2c(rx_data_core[27]));
  sg13g2_IOPadIn u_pad_rx_data_28 (.pad(rx_data[28]), .p2c(rx_data_core[28]));
  sg13g2_IOPadIn u_pad_rx_data_29 (.pad(rx_data[29]), .p2c(rx_data_core[29]));
  sg13g2_IOPadIn u_pad_rx_data_30 (.pad(rx_data[30]), .p2c(rx_data_core[30]));
  sg13g2_IOPadIn u_pad_rx_data_31 (.pad(rx_data[31]), .p2c(rx_data_core[31]));
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_core));

  // East edge: transmit ports and their clocks
  // The 30 mA drivers are used for every output. Into the 10 pF board load
  // they take 4.13 ns rising and 3.91 ns falling at the slow corner, against
  // 4.29 and 4.05 ns for the 16 mA drivers, and their tables reach 30 pF.
  sg13g2_IOPadOut30mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(tx_data_drive[0]));
  sg13g2_IOPadOut30mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(tx_data_drive[1]));
  sg13g2_IOPadOut30mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(tx_data_drive[2]));
  sg13g2_IOPadOut30mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(tx_data_drive[3]));
  sg13g2_IOPadOut30mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(tx_data_drive[4]));
  sg13g2_IOPadOut30mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(tx_data_drive[5]));
  sg13g2_IOPadOut30mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(tx_data_drive[6]));
  sg13g2_IOPadOut30mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(tx_data_drive[7]));
  sg13g2_IOPadOut30mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(tx_data_drive[8]));
  sg13g2_IOPadOut30mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(tx_data_drive[9]));
  sg13g2_IOPadOut30mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(tx_data_drive[10]));
  sg13g2_IOPadOut30mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(tx_data_drive[11]));
  sg13g2_IOPadOut30mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(tx_data_drive[12]));
  sg13g2_IOPadOut30mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(tx_data_drive[13]));
  sg13g2_IOPadOut30mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(tx_data_drive[14]));
  sg13g2_IOPadOut30mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(tx_data_drive[15]));
  sg13g2_IOPadOut30mA u_pad_tx_data_16 (.pad(tx_data[16]), .c2p(tx_data_drive[16]));
  sg13g2_IOPadOut30mA u_pad_tx_data_17 (.pad(tx_data[17]), .c2p(tx_data_drive[17]));
  sg13g2_IOPadOut30mA u_pad_tx_data_18 (.pad(tx_data[18]), .c2p(tx_data_drive[18]));
  sg13g2_IOPadOut30mA u_pad_tx_data_19 (.pad(tx_data[19]), .c2p(tx_data_drive[19]));
  sg13g2_IOPadOut30mA u_pad_tx_data_20 (.pad(tx_data[20]), .c2p(tx_data_drive[20]));
  sg13g2_IOPadOut30mA u_pad_tx_data_21 (.pad(tx_data[21]), .c2p(tx_data_drive[21]));
  sg13g2_IOPadOut30mA u_pad_tx_data_22 (.pad(tx_data[22]), .c2p(tx_data_drive[22]));
  sg13g2_IOPadOut30mA u_pad_tx_data_23 (.pad(tx_data[23]), .c2p(tx_data_drive[23]));
  sg13g2_IOPadOut30mA u_pad_tx_data_24 (.pad(tx_data[24]), .c2p(tx_data_drive[24]));
  sg13g2_IOPadOut30mA u_pad_tx_data_25 (.pad(tx_data[25]), .c2p(tx_data_drive[25]));
  sg13g2_IOPadOut30mA u_pad_tx_data_26 (.pad(tx_data[26]), .c2p(tx_data_drive[26]));
  sg13g2_IOPadOut30mA u_pad_tx_data_27 (.pad(tx_data[27]), .c2p(tx_data_drive[27]));
  sg13g2_IOPadOut30mA u_pad_tx_data_28 (.pad(tx_data[28]), .c2p(tx_data_drive[28]));
  sg13g2_IOPadOut30mA u_pad_tx_data_29 (.pad(tx_data[29]), .c2p(tx_data_drive[29]));
  sg13g2_IOPadOut30mA u_pad_tx_data_30 (.pad(tx_data[30]), .c2p(tx_data_drive[30]));
  sg13g2_IOPadOut30mA u_pad_tx_data_31 (.pad(tx_data[31]), .c2p(tx_data_drive[31]));
  sg13g2_IOPadIn u_pad_tx_clk (.pad(tx_clk), .p2c(tx_clk_core));

  sg13g2_IOPadOut30mA u_pad_tx_clk_out (.pad(tx_clk_out), .c2p(tx_clk_out_drive));

  // Transmit pad drivers
  // Every transmit pad, data and forwarded clock alike, is driven by the same
  // cell placed beside it, because the pad's delay follows its input slew.
  for (genvar i = 0; i < 32; i++) begin : g_tx_data_driver
    csw_pad_driver u_driver (
      .a(tx_data_core[i]),
      .y(tx_data_drive[i])
    );
  end

  csw_pad_driver u_tx_clk_out_driver (
    .a(tx_clk_forward),
    .y(tx_clk_out_drive)
  );

  // North edge: core clock, reset, SPI, interrupt and test pins
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_core));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

endmodule
