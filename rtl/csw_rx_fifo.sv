// Receive clock crossing FIFO

module csw_rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic        wr_hold,
  input  logic        rd_clk,
  input  logic        rd_sync_clk,
  input  logic        rd_rst_n,
  input  logic        soft_reset,
  output logic        soft_reset_ack,
  output logic        reset_busy,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [32:0] rd_data
);

  logic [3:0][32:0] memory;
  logic [2:0]       wr_binary;
  logic [2:0]       wr_gray;
  logic [2:0]       rd_binary;
  logic [2:0]       rd_gray;
  logic [2:0]       wr_gray_at_rd;
  logic [2:0]       rd_gray_at_wr;
  logic [2:0]       wr_binary_next;
  logic [2:0]       rd_binary_next;
  logic             full;
  logic             request;
  logic             ack_at_rd;
  logic             rd_hold;

  // Hold the request until the write side has acknowledged it, so that a
  // short soft reset still resets both pointers.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= soft_reset || (request && !ack_at_rd);
    end
  end

  // carry the request to the write side
  csw_sync #(.WIDTH(1)) u_request_sync (
    .clk    (wr_clk),
    .rst_n  (wr_rst_n),
    .enable (1'b1),
    .d      (request),
    .q      (wr_hold)
  );

  // carry the acknowledge back
  csw_sync #(.WIDTH(1)) u_ack_sync (
    .clk    (rd_clk),
    .rst_n  (rd_rst_n),
    .enable (1'b1),
    .d      (wr_hold),
    .q      (ack_at_rd)
  );

  assign soft_reset_ack = ack_at_rd;

  // hold the read side from the request until the acknowledge drops
  assign rd_hold = soft_reset || request || ack_at_rd;
  assign reset_busy = rd_hold;

  // write side
  assign full = wr_gray == {~rd_gray_at_wr[2:1], rd_gray_at_wr[0]};
  assign wr_binary_next = wr_binary + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_hold) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_hold) begin
      memory[wr_binary[1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && !wr_hold) begin
      assert (!(wr_en && full))
        else $error("receive FIFO written while full");
    end
  end

  // Stop the read pointer's synchronizer while the write side sees the FIFO
  // empty and is not writing. The read pointer cannot pass the write
  // pointer, so it and both stages then hold the write pointer's value.
  // The pointer jumps to zero when held, so the synchronized copy can show
  // a wrong value for a cycle. Both sides stay held until it has settled,
  // and the synchronizer runs throughout.
  logic rd_pointer_moving;

  assign rd_pointer_moving = wr_en || wr_hold || (rd_gray_at_wr != wr_gray);

  csw_sync #(.WIDTH(3)) u_rd_pointer_sync (
    .clk    (wr_clk),
    .rst_n  (wr_rst_n),
    .enable (rd_pointer_moving),
    .d      (rd_gray),
    .q      (rd_gray_at_wr)
  );

  // The write pointer is synchronized on the free-running clock, because a
  // word must be seen while the read side's clock is stopped
  csw_sync #(.WIDTH(3)) u_wr_pointer_sync (
    .clk    (rd_sync_clk),
    .rst_n  (rd_rst_n),
    .enable (1'b1),
    .d      (wr_gray),
    .q      (wr_gray_at_rd)
  );

  // read side
  assign rd_valid = !rd_hold && (rd_gray != wr_gray_at_rd);
  assign rd_data = memory[rd_binary[1:0]];
  assign rd_binary_next = rd_binary + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_hold) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // The core pops every word in the cycle it appears, which is what keeps
  // four words enough.
  always_ff @(posedge rd_clk) begin
    if (rd_rst_n) begin
      assert (!rd_valid || rd_en)
        else $error("receive word not popped when present");
    end
  end

endmodule
