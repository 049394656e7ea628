// Four-state reset bench
`timescale 1ns / 1ps

module csw_reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LINE_PERIOD_NS = 10.0;
  localparam real SPI_HALF_NS = 50.0;
  localparam real RELEASE_NS = 200.0;
  localparam real RUN_NS = 21000.0;
  localparam int CELL_NIBBLES = 106;

  logic        core_clk;
  logic        rx_clk;
  logic        tx_clk;
  logic        rst_n;
  logic [31:0] rx_data;
  logic [31:0] tx_data;
  logic        tx_clk_out;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;

  csw_chip dut (
    .rx_data(rx_data),
    .rx_clk(rx_clk),
    .tx_data(tx_data),
    .tx_clk(tx_clk),
    .tx_clk_out(tx_clk_out),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  // Probe lists written by the check script
  `include "probes.vh"

  // Clocks with unrelated phases
  initial begin
    core_clk = 1'b0;
    #1.3;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #3.7;
    forever #(LINE_PERIOD_NS / 2) rx_clk = ~rx_clk;
  end

  initial begin
    tx_clk = 1'b0;
    #6.1;
    forever #(LINE_PERIOD_NS / 2) tx_clk = ~tx_clk;
  end

  // Idle cells on every receive line, each port at its own phase
  function automatic logic [3:0] idle_nibble(input int position);
    logic [7:0] line_byte;
    if (position < 6) begin
      line_byte = 8'h00;
    end else if (position < 8) begin
      line_byte = 8'h01;
    end else if (position < 10) begin
      line_byte = 8'h52;
    end else begin
      line_byte = 8'h6A;
    end
    return position[0] ? line_byte[3:0] : line_byte[7:4];
  endfunction

  int rx_position[8];

  initial begin
    for (int p = 0; p < 8; p++) begin
      rx_position[p] = (13 * p) % CELL_NIBBLES;
      rx_data[4*p +: 4] = idle_nibble(rx_position[p]);
    end
  end

  always @(negedge rx_clk) begin
    for (int p = 0; p < 8; p++) begin
      rx_position[p] = (rx_position[p] + 1) % CELL_NIBBLES;
      rx_data[4*p +: 4] <= idle_nibble(rx_position[p]);
    end
  end

  // Count unknown samples of each probe after the release
  logic   checking = 1'b0;
  integer core_samples = 0;
  integer line_samples = 0;
  integer core_unknown[CORE_PROBES];
  integer line_unknown[LINE_PROBES];
  real    core_first[CORE_PROBES];
  real    line_first[LINE_PROBES];

  initial begin
    for (int i = 0; i < CORE_PROBES; i++) begin
      core_unknown[i] = 0;
      core_first[i] = -1.0;
    end
    for (int i = 0; i < LINE_PROBES; i++) begin
      line_unknown[i] = 0;
      line_first[i] = -1.0;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      for (int i = 0; i < CORE_PROBES; i++) begin
        if ($isunknown(core_probe[i])) begin
          if (core_unknown[i] == 0)
            core_first[i] = $realtime;
          core_unknown[i] = core_unknown[i] + 1;
        end
      end
    end
  end

  always @(negedge tx_clk) begin
    if (checking) begin
      line_samples = line_samples + 1;
      for (int i = 0; i < LINE_PROBES; i++) begin
        if ($isunknown(line_probe[i])) begin
          if (line_unknown[i] == 0)
            line_first[i] = $realtime;
          line_unknown[i] = line_unknown[i] + 1;
        end
      end
    end
  end

  // Watch each transmit line for the start of an idle cell
  logic [39:0] tx_history[8];
  logic [7:0]  idle_seen = 8'h00;

  always @(negedge tx_clk) begin
    for (int p = 0; p < 8; p++) begin
      tx_history[p] = {tx_history[p][35:0], tx_data[4*p +: 4]};
      if (checking && tx_history[p] === 40'h00_0000_0152)
        idle_seen[p] = 1'b1;
    end
  end

  // SPI frames in mode 0
  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SPI_HALF_NS);
    spi_sclk = 1'b1;
    in_bit = spi_miso;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_access(input logic write, input logic [15:0] address, input logic [31:0] write_word,
                            output logic [31:0] read_word);
    logic [31:0] header;
    logic        in_bit;
    header = {write ? 8'h02 : 8'h03, address, 8'h00};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 31; i >= (write ? 8 : 0); i--)
      spi_bit(header[i], in_bit);
    for (int i = 31; i >= 0; i--) begin
      spi_bit(write ? write_word[i] : 1'b0, in_bit);
      read_word[i] = in_bit;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF_NS);
  endtask

  // Reset, configure over SPI, run idle traffic, report
  logic [31:0] id_word;
  logic [31:0] status_word;
  logic [31:0] unused_word;

  initial begin
    rst_n = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // Release the reset away from every clock edge
    #(RELEASE_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("RESETX released %0.1f ns", $realtime);

    // Read the ID and enable every interrupt and the switch
    #(1000.0);
    spi_access(1'b0, 16'h0000, 32'h0, id_word);
    $display("RESETX id %h at %0.1f ns", id_word, $realtime);
    spi_access(1'b1, 16'h0006, 32'h01FF_FFFF, unused_word);
    spi_access(1'b1, 16'h0001, 32'h0000_0001, unused_word);
    $display("RESETX configured at %0.1f ns", $realtime);

    // Let the lines reach SYNC on idle cells, then read the status
    #(RUN_NS - $realtime);
    spi_access(1'b0, 16'h0004, 32'h0, status_word);
    $display("RESETX status %h at %0.1f ns", status_word, $realtime);

    // Report every probe
    $display("RESETX idle_ports %b", idle_seen);
    $display("RESETX samples core %0d line %0d", core_samples, line_samples);
    for (int i = 0; i < CORE_PROBES; i++)
      $display("RESETX probe core %0d unknown %0d first %0.1f", i, core_unknown[i], core_first[i]);
    for (int i = 0; i < LINE_PROBES; i++)
      $display("RESETX probe line %0d unknown %0d first %0.1f", i, line_unknown[i], line_first[i]);
    $display("RESETX done %0.1f ns", $realtime);
    $finish;
  end

  // Watchdog
  initial begin
    #(RUN_NS + 20000.0);
    $display("RESETX watchdog %0.1f ns", $realtime);
    $finish;
  end

endmodule
