// Receive line driver
`timescale 1ns / 1ps

module csw_rx_driver #(
  parameter int PORT = 0
) (
  input  logic       rx_clk,
  output logic [3:0] nibble
);

  import csw_tb_pkg::*;
  import csw_scoreboard_pkg::*;

  int          position;
  bit          idle;
  logic [31:0] line_header;
  logic [7:0]  line_hec;
  logic [31:0] id;

  initial begin
    nibble = 4'h0;
    position = 0;
    idle = 1;
    line_header = IDLE_HEADER;
    line_hec = IDLE_HEC;
    id = 32'h0;
    rx_next_boundary[PORT] = 0;
    rx_cells_started[PORT] = 0;
    rx_slip[PORT] = 0;
  end

  // Drive on the falling edge so that the port samples a settled nibble. A
  // slip holds the line at a cell boundary for that many nibbles, which
  // moves its framing; only a port held in soft reset should see it.
  always @(negedge rx_clk) begin
    if (position == 0 && rx_slip[PORT] > 0) begin
      rx_slip[PORT]--;
      nibble = 4'h0;
    end else begin
      if (position == 0) begin
        idle = 1;
        line_header = IDLE_HEADER;
        line_hec = IDLE_HEC;

        // take the next cell once its idle gap has passed
        if (rx_queue[PORT].size() > 0) begin
          if (rx_queue[PORT][0].gap > 0)
            rx_queue[PORT][0].gap--;
          else begin
            line_cell_t queued;
            queued = rx_queue[PORT].pop_front();
            idle = 0;
            id = queued.id;
            line_hec = hec(queued.header) ^ queued.hec_error;
            line_header = queued.header ^ queued.header_error;
            rx_cells_started[PORT]++;
            note_start(id, $realtime + LINE_PERIOD_NS / 2);
          end
        end
        rx_next_boundary[PORT] = $realtime + LINE_PERIOD_NS / 2 + CELL_TIME_NS;
      end

      nibble = cell_nibble(line_header, line_hec, id, idle, position);
      if (position == CELL_NIBBLES - 1 && !idle) begin
        note_end(id, $realtime + LINE_PERIOD_NS / 2);
        last_rx_end = $realtime;
      end
      position = (position + 1) % CELL_NIBBLES;
    end
  end

endmodule
