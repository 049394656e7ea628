// Activity window around the chip bench
`timescale 1ns / 1ps

module csw_power_top (
  output logic window_open
);

  csw_tb tb ();

  string window_kind;
  real   window_from_ns;
  real   window_to_ns;

  // Watch the SPI pins for the write of IRQ_ENABLE, which starts the idle run
  logic [23:0] spi_head;
  int          spi_bits;
  logic        irq_enable_written = 1'b0;

  always @(negedge tb.spi_cs_n) begin
    spi_bits = 0;
  end

  always @(posedge tb.spi_sclk) begin
    if (!tb.spi_cs_n) begin
      if (spi_bits < 24)
        spi_head = {spi_head[22:0], tb.spi_mosi};
      spi_bits = spi_bits + 1;
    end
  end

  always @(posedge tb.spi_cs_n) begin
    if (spi_bits == 56 && spi_head == 24'h02_0006)
      irq_enable_written = 1'b1;
  end

  // Open the window from the traffic start or from that write
  initial begin
    window_open = 1'b0;
    if (!$value$plusargs("power_window=%s", window_kind) ||
        !$value$plusargs("power_from_ns=%f", window_from_ns) ||
        !$value$plusargs("power_to_ns=%f", window_to_ns)) begin
      $display("POWER no window given");
      $finish;
    end
    if (window_kind == "traffic") begin
      wait (tb.traffic_start > 0.0);
      #(tb.traffic_start + window_from_ns - $realtime);
    end else begin
      wait (irq_enable_written);
      #(window_from_ns);
    end
    window_open = 1'b1;
    $display("POWER window opens at %0.1f ns", $realtime);
    #(window_to_ns - window_from_ns);
    window_open = 1'b0;
    $display("POWER window closes at %0.1f ns", $realtime);
  end

endmodule
