// Receive port

module csw_rx_port (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rx_nibble,
  input  logic        core_clk,
  input  logic        port_clk,
  input  logic        core_rst_n,
  input  logic        soft_reset,
  output logic        soft_reset_ack,
  output logic        reset_busy,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_soc,
  input  logic        word_pop,
  output logic        in_sync,
  output logic        hec_error_event,
  output logic        lost_delineation_event
);

  logic [3:0]  delayed_nibble;
  logic [3:0]  nibble;
  logic        hold;
  logic        push;
  logic [32:0] push_data;
  logic [32:0] pop_data;
  logic        rx_in_sync;
  logic        hec_error;
  logic        lost_delineation;
  logic        hec_error_toggle;
  logic        lost_toggle;
  logic [2:0]  status_at_core;
  logic        hec_error_seen;
  logic        lost_seen;

  // delay the input bits for hold
  for (genvar i = 0; i < 4; i++) begin : gen_delay
    csw_delay_line #(.STAGES(4)) u_delay (
      .a (rx_nibble[i]),
      .y (delayed_nibble[i])
    );
  end

  // capture the line
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      nibble <= '0;
    end else begin
      nibble <= delayed_nibble;
    end
  end

  csw_delineation u_delineation (
    .clk              (rx_clk),
    .rst_n            (rx_rst_n),
    .hold             (hold),
    .nibble           (nibble),
    .push             (push),
    .push_data        (push_data),
    .in_sync          (rx_in_sync),
    .hec_error        (hec_error),
    .lost_delineation (lost_delineation)
  );

  csw_rx_fifo u_fifo (
    .wr_clk         (rx_clk),
    .wr_rst_n       (rx_rst_n),
    .wr_en          (push),
    .wr_data        (push_data),
    .wr_hold        (hold),
    .rd_clk         (port_clk),
    .rd_sync_clk    (core_clk),
    .rd_rst_n       (core_rst_n),
    .soft_reset     (soft_reset),
    .soft_reset_ack (soft_reset_ack),
    .reset_busy     (reset_busy),
    .rd_en          (word_pop),
    .rd_valid       (word_valid),
    .rd_data        (pop_data)
  );

  assign word_soc = pop_data[32];
  assign word_data = pop_data[31:0];

  // turn status events into toggles for the crossing
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      hec_error_toggle <= 1'b0;
      lost_toggle <= 1'b0;
    end else begin
      hec_error_toggle <= hec_error_toggle ^ hec_error;
      lost_toggle <= lost_toggle ^ lost_delineation;
    end
  end

  csw_sync #(.WIDTH(3)) u_status_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .enable (1'b1),
    .d      ({rx_in_sync, hec_error_toggle, lost_toggle}),
    .q      (status_at_core)
  );

  // turn toggles back into pulses
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hec_error_seen <= 1'b0;
      lost_seen <= 1'b0;
    end else begin
      hec_error_seen <= status_at_core[1];
      lost_seen <= status_at_core[0];
    end
  end

  assign in_sync = status_at_core[2];
  assign hec_error_event = status_at_core[1] ^ hec_error_seen;
  assign lost_delineation_event = status_at_core[0] ^ lost_seen;

endmodule
