// SPI master, mode 0
`timescale 1ns / 1ps

module csw_spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import csw_tb_pkg::*;

  logic [31:0] value;
  logic        in_bit;
  logic [63:0] frame_bits;
  int          frame_length;
  realtime     frame_start;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_busy_ns = 0;
    spi_table_ns = 0;
    spi_frames = 0;
  end

  // Shift one bit; the slave samples on the rising edge and answers after the falling one
  task automatic shift_bit(input logic out_bit, input bit miso_zero);
    spi_mosi = out_bit;
    #(spi_half_period);
    spi_sclk = 1;
    spi_last_rise = $realtime;
    in_bit = spi_miso;
    if (miso_zero && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b outside the data of a read", spi_miso));
    #(spi_half_period);
    spi_sclk = 0;
  endtask

  // Serve one request at a time from the package
  initial begin
    forever begin
      wait (spi_request);
      frame_start = $realtime;
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
      spi_cs_n = 0;
      #(spi_half_period);

      if (spi_kind == SPI_RAW) begin
        for (int i = spi_raw_length - 1; i >= 0; i--)
          shift_bit(spi_raw[i], 1);
      end else begin
        frame_bits = {(spi_kind == SPI_WRITE) ? 8'h02 : 8'h03, spi_address, 40'h0};
        frame_length = (spi_kind == SPI_WRITE) ? 24 : 32;
        for (int i = 0; i < frame_length; i++)
          shift_bit(frame_bits[63 - i], 1);
        for (int k = 0; k < spi_count; k++) begin
          if (spi_kind == SPI_WRITE) begin
            for (int i = 31; i >= 0; i--)
              shift_bit(spi_words[k][i], 1);
          end else begin
            value = 0;
            for (int i = 31; i >= 0; i--) begin
              shift_bit(1'b0, 0);
              value = {value[30:0], in_bit};
            end
            spi_words.push_back(value);
          end
        end
      end

      #(spi_half_period);
      spi_cs_n = 1;
      spi_mosi = 0;
      #(2 * spi_half_period);
      spi_busy_ns += $realtime - frame_start;
      if (spi_address >= 16'h1000 && spi_kind != SPI_RAW)
        spi_table_ns += $realtime - frame_start;
      spi_frames++;

      // list every frame with +spi_trace
      if ($test$plusargs("spi_trace"))
        $display("csw_tb: SPI %0s 0x%04h, %0d words, %0.2f to %0.2f us",
                 spi_kind == SPI_WRITE ? "write" : spi_kind == SPI_READ ? "read" : "raw", spi_address, spi_count,
                 frame_start / 1000.0, $realtime / 1000.0);
      spi_request = 0;
    end
  end

endmodule
