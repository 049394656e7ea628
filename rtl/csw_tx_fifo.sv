// Transmit clock crossing FIFO
module csw_tx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic        wr_full,
  output logic        wr_full_next,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_en,
  input  logic        rd_sample,
  output logic [32:0] rd_data,
  output logic [3:0]  rd_count
);

  logic [7:0][32:0] memory;
  logic [3:0]       wr_binary;
  logic [3:0]       wr_gray;
  logic [3:0]       wr_binary_next;
  logic [3:0]       rd_gray_at_wr;
  logic [3:0]       rd_binary;
  logic [3:0]       rd_gray;
  logic [3:0]       rd_binary_next;
  logic [3:0]       wr_gray_at_rd;
  logic [3:0]       wr_binary_at_rd;

  // Write side
  assign wr_full = wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};
  assign wr_binary_next = wr_binary + 4'd1;

  // Full after this cycle's write, against the read pointer seen now. The
  // read pointer only moves on, so this never shows room that is not there.
  logic [3:0] wr_gray_after;

  assign wr_gray_after = wr_en ? (wr_binary_next ^ (wr_binary_next >> 1)) : wr_gray;
  assign wr_full_next = wr_gray_after == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};

  // Load the pointer only on a clear or a write, so that synthesis gates it
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_clear || wr_en) begin
      wr_binary <= wr_clear ? 4'd0 : wr_binary_next;
      wr_gray <= wr_clear ? 4'd0 : (wr_binary_next ^ (wr_binary_next >> 1));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_clear) begin
      memory[wr_binary[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && !wr_clear) begin
      assert (!(wr_en && wr_full))
        else $error("transmit FIFO written while full");
    end
  end

  // Cross the pointers. The read pointer's synchronizer stops while the
  // write side sees the FIFO empty and is not writing: the read pointer
  // cannot pass the write pointer, so it and both stages hold the write
  // pointer's value. The read side clears its pointer first in a soft
  // reset, and the synchronizer runs through the write side's clear, which
  // lasts longer than its two stages.
  logic rd_pointer_moving;

  assign rd_pointer_moving = wr_en || wr_clear || (rd_gray_at_wr != wr_gray);

  csw_sync #(
    .WIDTH(4)
  ) u_rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .enable(rd_pointer_moving),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // The read side looks at the write pointer only when the framer asks for
  // it, so its synchronizer runs only then and through a clear
  csw_sync #(
    .WIDTH(4)
  ) u_wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .enable(rd_clear || rd_sample),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // Read side
  assign wr_binary_at_rd[3] = wr_gray_at_rd[3];
  assign wr_binary_at_rd[2] = wr_binary_at_rd[3] ^ wr_gray_at_rd[2];
  assign wr_binary_at_rd[1] = wr_binary_at_rd[2] ^ wr_gray_at_rd[1];
  assign wr_binary_at_rd[0] = wr_binary_at_rd[1] ^ wr_gray_at_rd[0];
  assign rd_count = wr_binary_at_rd - rd_binary;
  assign rd_data = memory[rd_binary[2:0]];
  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_clear || rd_en) begin
      rd_binary <= rd_clear ? 4'd0 : rd_binary_next;
      rd_gray <= rd_clear ? 4'd0 : (rd_binary_next ^ (rd_binary_next >> 1));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n && !rd_clear) begin
      assert (!(rd_en && (rd_count == 4'd0)))
        else $error("transmit FIFO read while empty");
      assert (rd_count <= 4'd8)
        else $error("transmit FIFO pointers out of range");
    end
  end

endmodule
