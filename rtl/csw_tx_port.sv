// Transmit port
module csw_tx_port #(
  parameter int TX_DELAY_STAGES = 6,
  parameter int TX_TRIM_STAGES = 1
) (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        soft_reset,
  output logic        soft_reset_ack,
  output logic        reset_busy,
  input  logic        push,
  input  logic [31:0] data,
  input  logic        soc,
  output logic        ready,
  output logic [3:0]  tx_nibble,
  output logic        underrun_event
);

  logic       request;
  logic       ack_at_core;
  logic       pointer_cleared;
  logic       fifo_full;
  logic       write_enable;
  logic       request_at_tx;
  logic       held_in_reset;
  logic       line_reset;
  logic [32:0] head_data;
  logic [3:0] head_count;
  logic       pop;
  logic       sample;
  logic [3:0] line_nibble;
  logic       underrun;

  // Hold the request until the port has acknowledged it and the write
  // pointer has been cleared, so the port never leaves reset while its copy
  // of the write pointer still shows the old value.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      pointer_cleared <= 1'b0;
    end else begin
      pointer_cleared <= ack_at_core;
      if (soft_reset) begin
        request <= 1'b1;
      end else if (ack_at_core && pointer_cleared) begin
        request <= 1'b0;
      end
    end
  end

  csw_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .enable(1'b1),
    .d(request),
    .q(request_at_tx)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      held_in_reset <= 1'b0;
    end else begin
      held_in_reset <= request_at_tx;
    end
  end

  // Hold the line side from the first cycle the request is seen until the
  // acknowledge source drops
  assign line_reset = request_at_tx || held_in_reset;

  csw_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .enable(1'b1),
    .d(held_in_reset),
    .q(ack_at_core)
  );

  assign soft_reset_ack = ack_at_core;
  assign reset_busy = soft_reset || request || ack_at_core;

  // Accept words only while neither side is in reset. Ready comes from a
  // register, because the pushing unit sits across the core and uses it in
  // the same cycle. It is computed for the next cycle from this cycle's write,
  // so it may show full a cycle longer than needed but never room too early.
  // The pushing unit itself stops at once when the port is taken out of
  // service, which covers the cycle in which a soft reset starts.
  logic fifo_full_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !fifo_full_next && !soft_reset && !request && !ack_at_core;
    end
  end

  assign write_enable = push && ready;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(push && !ready))
        else $error("transmit port pushed while not ready");
    end
  end

  // Clear the write pointer once the port is held, both pointers are then
  // at zero before either side leaves reset
  csw_tx_fifo u_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_clear(ack_at_core),
    .wr_en(write_enable),
    .wr_data({soc, data}),
    .wr_full(fifo_full),
    .wr_full_next(fifo_full_next),
    .rd_clk(tx_clk),
    .rd_rst_n(tx_rst_n),
    .rd_clear(line_reset),
    .rd_en(pop),
    .rd_sample(sample),
    .rd_data(head_data),
    .rd_count(head_count)
  );

  csw_tx_framer u_framer (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .clear(line_reset),
    .fifo_data(head_data),
    .fifo_count(head_count),
    .fifo_pop(pop),
    .fifo_sample(sample),
    .line_nibble(line_nibble),
    .underrun(underrun)
  );

  // Report underruns in the core domain
  csw_toggle_sync u_underrun_sync (
    .src_clk(tx_clk),
    .src_rst_n(tx_rst_n),
    .src_pulse(underrun),
    .dst_clk(core_clk),
    .dst_rst_n(core_rst_n),
    .dst_pulse(underrun_event)
  );

  // Delay the line for hold at the far end
  for (genvar i = 0; i < 4; i++) begin : g_delay
    csw_delay_line #(
      .STAGES(TX_DELAY_STAGES),
      .TRIM_STAGES(TX_TRIM_STAGES)
    ) u_delay (
      .a(line_nibble[i]),
      .y(tx_nibble[i])
    );
  end

endmodule
