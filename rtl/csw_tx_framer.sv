// Transmit line framer
module csw_tx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [32:0] fifo_data,
  input  logic [3:0]  fifo_count,
  output logic        fifo_pop,
  output logic        fifo_sample,
  output logic [3:0]  line_nibble,
  output logic        underrun
);

  localparam logic [6:0]  LAST_POSITION = 7'd105;
  localparam logic [31:0] IDLE_HEADER = 32'h0000_0001;
  localparam logic [7:0]  IDLE_HEC = 8'h52;
  localparam logic [31:0] IDLE_PAYLOAD = 32'h6A6A_6A6A;

  logic [6:0]  position;
  logic        copy_active;
  logic [27:0] shift_data;
  logic [7:0]  hec_byte;
  logic        start_copy;
  logic        load_payload;
  logic        fifo_empty;
  logic [31:0] header_word;
  logic [31:0] payload_word;
  logic [7:0]  head_hec;
  logic        payload_missing;
  logic [3:0]  idle_nibble;

  // Decode the nibble position within the 106-nibble cell
  assign fifo_empty = fifo_count == 4'd0;
  assign start_copy = (position == 7'd0) && (fifo_count == 4'd8) && fifo_data[32];
  assign load_payload = (position >= 7'd10) && (position[2:0] == 3'b010);
  assign payload_missing = load_payload && copy_active && fifo_empty;

  // Select the header and payload words
  assign header_word = start_copy ? fifo_data[31:0] : IDLE_HEADER;

  assign payload_word = fifo_empty ? 32'h0000_0000 : fifo_data[31:0];

  // Regenerate the HEC from the FIFO head, ahead of the copy decision
  csw_hec u_hec (
    .header(fifo_data[31:0]),
    .hec(head_hec)
  );

  assign fifo_pop = start_copy || (load_payload && copy_active && !fifo_empty);

  // The FIFO count is read at the start decision and within a copy. The
  // write pointer's synchronizer must take its last two samples before the
  // decision, so it runs in the two nibbles ahead of it and through a copy.
  assign fifo_sample = copy_active || (position >= LAST_POSITION - 7'd1);

  // Take the nibbles of an idle cell from the position, so that the shift
  // register rests between copies
  always_comb begin
    if (position >= 7'd10) begin
      idle_nibble = position[0] ? IDLE_PAYLOAD[27:24] : IDLE_PAYLOAD[31:28];
    end else if (position == 7'd7) begin
      idle_nibble = IDLE_HEADER[3:0];
    end else begin
      idle_nibble = 4'h0;
    end
  end

  // Count the nibble position. The upper bits load only on a carry, a wrap
  // or a clear, so that synthesis gates them.
  logic position_restart;

  assign position_restart = clear || (position == LAST_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position[2:0] <= position_restart ? 3'd0 : position[2:0] + 3'd1;
      if (position_restart || (position[2:0] == 3'd7)) begin
        position[6:3] <= position_restart ? 4'd0 : position[6:3] + 4'd1;
      end
    end
  end

  // Step through the cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      shift_data <= '0;
      hec_byte <= '0;
      line_nibble <= '0;
      underrun <= 1'b0;
    end else if (clear) begin
      copy_active <= 1'b0;
      shift_data <= '0;
      hec_byte <= '0;
      line_nibble <= '0;
      underrun <= 1'b0;
    end else begin
      underrun <= payload_missing;

      if (position == 7'd0) begin
        copy_active <= start_copy;
        hec_byte <= start_copy ? head_hec : IDLE_HEC;
        line_nibble <= header_word[31:28];
        if (start_copy) begin
          shift_data <= header_word[27:0];
        end
      end else if (position == 7'd8) begin
        line_nibble <= hec_byte[7:4];
      end else if (position == 7'd9) begin
        line_nibble <= hec_byte[3:0];
      end else if (!copy_active) begin
        line_nibble <= idle_nibble;
      end else if (load_payload) begin
        line_nibble <= payload_word[31:28];
        shift_data <= payload_word[27:0];
      end else begin
        line_nibble <= shift_data[27:24];
        shift_data <= {shift_data[23:0], 4'h0};
      end
    end
  end

  // Check the fill rule held for every copy
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!payload_missing)
        else $error("transmit FIFO ran dry within a cell");
      assert (!((position == 7'd0) && !fifo_empty && !fifo_data[32]))
        else $error("transmit FIFO head at a cell boundary is not a start of cell");
      assert (!(load_payload && copy_active && !fifo_empty && fifo_data[32]))
        else $error("start of cell found within a cell");
    end
  end

endmodule
