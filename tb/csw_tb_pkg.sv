// Testbench types and line formats
`timescale 1ns / 1ps

package csw_tb_pkg;

  localparam int PORTS = 8;
  localparam int CELL_NIBBLES = 106;
  localparam int PAYLOAD_BYTES = 48;
  localparam realtime LINE_PERIOD_NS = 10.0;
  localparam realtime CELL_TIME_NS = 1060.0;
  localparam logic [31:0] IDLE_HEADER = 32'h0000_0001;
  localparam logic [7:0] IDLE_HEC = 8'h52;
  localparam logic [7:0] IDLE_PAYLOAD = 8'h6A;

  // Cell file flags
  localparam int FLAG_BAD_HEC = 1;
  localparam int FLAG_HEADER_ERROR = 2;
  localparam int FLAG_PROBE = 4;

  // One cell queued for a receive line
  typedef struct {
    logic [31:0] header;
    logic [31:0] id;
    logic [7:0]  hec_error;
    logic [31:0] header_error;
    int          gap;
  } line_cell_t;

  line_cell_t rx_queue[PORTS][$];
  realtime    rx_next_boundary[PORTS];
  realtime    last_rx_end;
  int         rx_cells_started[PORTS];
  int         rx_slip[PORTS];

  // Transmit monitor controls and figures
  bit      tx_lenient[PORTS];
  bit      tx_expect_zero[PORTS];
  bit      window_open;
  longint  window_nibbles[PORTS];
  longint  copies_seen[PORTS];
  longint  idle_seen[PORTS];
  realtime last_copy_time[PORTS];
  realtime tx_boundary[PORTS];
  bit      tx_in_sync[PORTS];
  int      first_kind[PORTS];

  // SPI requests, served one at a time by the SPI master
  localparam int SPI_WRITE = 0;
  localparam int SPI_READ = 1;
  localparam int SPI_RAW = 2;

  bit          spi_request;
  bit          spi_busy;
  int          spi_kind;
  logic [15:0] spi_address;
  int          spi_count;
  logic [31:0] spi_words[$];
  logic [63:0] spi_raw;
  int          spi_raw_length;
  realtime     spi_half_period = 50.0;
  realtime     spi_last_rise;

  // SPI time of the run
  realtime     spi_busy_ns;
  realtime     spi_table_ns;
  int          spi_frames;

  // Idle window of the idle run, for the checks bound into the design
  bit      idle_window_open;

  // Error count of the run
  int errors;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (at %0t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // HEC of a header
  function automatic logic [7:0] hec(logic [31:0] header);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc ^ 8'h55;
  endfunction

  // Payload byte of a cell identity; bytes 0 to 3 carry the identity itself
  function automatic logic [7:0] payload_byte(logic [31:0] id, int index);
    logic [31:0] state;
    if (index < 4)
      return id[31 - 8 * index -: 8];
    state = id ^ (32'h9E37_79B9 * (index + 1));
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7:0];
  endfunction

  // Nibble k of a cell on the line
  function automatic logic [3:0] cell_nibble(logic [31:0] header, logic [7:0] hec_value,
                                             logic [31:0] id, bit idle, int k);
    logic [7:0] value;
    int byte_index;
    byte_index = k / 2;
    if (byte_index < 4)
      value = header[31 - 8 * byte_index -: 8];
    else if (byte_index == 4)
      value = hec_value;
    else if (idle)
      value = IDLE_PAYLOAD;
    else
      value = payload_byte(id, byte_index - 5);
    return (k % 2 == 0) ? value[7:4] : value[3:0];
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += value[i];
    return count;
  endfunction

  // Egress address of the copy for one output
  function automatic logic [8:0] egress_address(logic [31:0] conn, int out);
    logic [7:0] below;
    below = conn[7:0] & ((8'd1 << out) - 8'd1);
    return 9'(conn[16:8] + popcount8(below));
  endfunction

endpackage
