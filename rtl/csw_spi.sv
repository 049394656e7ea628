// SPI slave
module csw_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_read_used
);

  localparam logic [2:0] PHASE_COMMAND = 3'd0;
  localparam logic [2:0] PHASE_ADDRESS = 3'd1;
  localparam logic [2:0] PHASE_DUMMY = 3'd2;
  localparam logic [2:0] PHASE_DATA = 3'd3;
  localparam logic [2:0] PHASE_IGNORE = 3'd4;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic        sclk_sync;
  logic        selected;
  logic        mosi_sync;
  logic        sclk_seen;
  logic        sclk_rise;
  logic        sclk_fall;
  logic [2:0]  phase;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] received;
  logic        field_end;
  logic        is_read;
  logic [15:0] address;
  logic [15:0] next_address;
  logic [31:0] read_word;
  logic [30:0] shift_out;
  logic        issue_read;
  logic        issue_write;
  logic        access_pending;

  // Sample the pins. Chip select is synchronized inverted so that the
  // synchronizer comes out of reset at the inactive level.
  csw_sync #(
    .WIDTH(3)
  ) u_input_sync (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d({spi_sclk, !spi_cs_n, spi_mosi}),
    .q({sclk_sync, selected, mosi_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_seen <= 1'b0;
    end else begin
      sclk_seen <= sclk_sync;
    end
  end

  assign sclk_rise = selected && sclk_sync && !sclk_seen;
  assign sclk_fall = selected && !sclk_sync && sclk_seen;

  // Decode the field that ends with this bit
  assign received = {shift_in[30:0], mosi_sync};
  assign next_address = address + 16'd1;

  always_comb begin
    case (phase)
      PHASE_COMMAND: field_end = bit_count == 5'd7;
      PHASE_ADDRESS: field_end = bit_count == 5'd15;
      PHASE_DUMMY: field_end = bit_count == 5'd7;
      default: field_end = bit_count == 5'd31;
    endcase
  end

  assign issue_read = sclk_rise && is_read && (((phase == PHASE_ADDRESS) && field_end) || ((phase == PHASE_DATA) && (bit_count == 5'd23)));
  assign issue_write = sclk_rise && !is_read && (phase == PHASE_DATA) && field_end;

  // Step through the frame on rising SCLK edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_COMMAND;
      bit_count <= '0;
      shift_in <= '0;
      is_read <= 1'b0;
      address <= '0;
    end else if (!selected) begin
      phase <= PHASE_COMMAND;
      bit_count <= '0;
    end else if (sclk_rise) begin
      shift_in <= received[30:0];
      bit_count <= field_end ? 5'd0 : bit_count + 5'd1;

      if (field_end) begin
        case (phase)
          PHASE_COMMAND: begin
            is_read <= received[7:0] == COMMAND_READ;
            if ((received[7:0] == COMMAND_READ) || (received[7:0] == COMMAND_WRITE)) begin
              phase <= PHASE_ADDRESS;
            end else begin
              phase <= PHASE_IGNORE;
            end
          end
          PHASE_ADDRESS: begin
            address <= received[15:0];
            phase <= is_read ? PHASE_DUMMY : PHASE_DATA;
          end
          PHASE_DUMMY: begin
            phase <= PHASE_DATA;
          end
          default: begin
          end
        endcase
      end

      if ((phase == PHASE_DATA) && (is_read ? (bit_count == 5'd23) : field_end)) begin
        address <= next_address;
      end
    end
  end

  // Issue register accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= issue_read || issue_write;
      if (issue_read) begin
        reg_we <= 1'b0;
        reg_addr <= (phase == PHASE_ADDRESS) ? received[15:0] : next_address;
      end
      if (issue_write) begin
        reg_we <= 1'b1;
        reg_addr <= address;
        reg_wdata <= received;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (issue_read || issue_write) begin
      access_pending <= 1'b1;
    end else if (reg_ack) begin
      access_pending <= 1'b0;
    end
  end

  // Tell the registers when the master clocks a captured word, which is at
  // its first rising edge. The last word of a burst is captured but never
  // clocked, because mode 0 gives no sign of the frame end before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_used <= 1'b0;
    end else begin
      reg_read_used <= sclk_rise && is_read && (phase == PHASE_DATA) && (bit_count == 5'd0);
    end
  end

  // Capture read data at the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (reg_ack && !reg_we) begin
      read_word <= reg_rdata;
    end
  end

  // Shift read data out on falling SCLK edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
      shift_out <= '0;
    end else if (!selected) begin
      spi_miso <= 1'b0;
    end else if (sclk_fall) begin
      if (is_read && (phase == PHASE_DATA)) begin
        if (bit_count == 5'd0) begin
          spi_miso <= read_word[31];
          shift_out <= read_word[30:0];
        end else begin
          spi_miso <= shift_out[30];
          shift_out <= {shift_out[29:0], 1'b0};
        end
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

  // Each access completes before the next one is issued
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((issue_read || issue_write) && (access_pending || reg_req)))
        else $error("register access issued while one is outstanding");
      assert (!(sclk_fall && is_read && (phase == PHASE_DATA) && (bit_count == 5'd0) && (access_pending || reg_req)))
        else $error("read word not captured before its first bit");
    end
  end

endmodule
